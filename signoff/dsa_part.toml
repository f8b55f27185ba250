# ----------------------------------------------------------------------------
# dsa_part.toml
# Sign-off configuration of the hardened partition
# ----------------------------------------------------------------------------

include = "signoff/dsa_part.limits.toml"
design  = "designs/dsa_part.json"
patience = 3

[files]
synth = "build/dsa_part/synth/dsa_part.v"
def   = "build/dsa_part/final/dsa_part.def"
gds   = "build/dsa_part/final/dsa_part.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dsa_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsa_part_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition (not locked: they follow the top's timing)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "q_*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties the scan outputs low"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

# The design's bench holds twelve runs, so the owed-fill, dropped-slot,
# read-record, unlooked-release, shared-read, many-waiting, shared-budget,
# record-slot, record-count, high-count, spill-race, deep high-count and
# dropped-entry runs stand here as extra runs of the same bench. The deep
# high-count runs place the high record in slots 1, 2, 3, 5, 12 and 23. The
# dropped-entry run drops an out-of-range half from each of the four buffer
# entries while every register page holds data that it reads back.
[[extra_bench]]
top      = "dsa_part_tb"
files    = ["model/dsa_part_model.sv", "tb/part/dsa_part_tb.sv"]
plusargs = ["+test=owed_order", "+test=owed_sweep", "+test=dropped_slot", "+test=replay_other", "+test=held_reads",
            "+test=record_drop", "+test=release_unlooked", "+test=shared_read", "+test=many_waiting",
            "+test=many_waiting +reads=24", "+test=many_waiting +reads=32 +pages=24",
            "+test=many_waiting +reads=40 +pages=20", "+test=shared_budget", "+test=record_slots",
            "+test=record_count", "+test=record_count +pages=24", "+test=record_high", "+test=record_high +reads=31",
            "+test=record_high +reads=32", "+test=record_high_hit", "+test=record_high_hit +reads=64",
            "+test=spill_race", "+test=record_high_deep", "+test=record_high_deep +depth=1",
            "+test=record_high_deep +depth=2", "+test=record_high_deep +depth=3", "+test=record_high_deep +depth=12",
            "+test=record_high_deep +depth=23", "+test=dropped_every_entry"]


[[coverage.exclude]]
module = "dsa_part_control"
text   = ["default: begin"]
reason = "The phase register is reset to the start phase and only ever loads one of the six named phases, so no input leads to codes 6 and 7."
