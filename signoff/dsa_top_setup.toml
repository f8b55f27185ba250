# ----------------------------------------------------------------------------
# dsa_top_setup.toml
# Top sign-off settings shared by its configurations
# ----------------------------------------------------------------------------

include = "signoff/dsa_top.limits.toml"
design  = "design.json"
patience = 4
related_clocks = [["clk", "aclk"]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dsa_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsa_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift mode: the functional budgets, held in both modes
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "q*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ls_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "l1_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "dsa_part"
lef  = "build/dsa_part/views/dsa_part.lef"
gds  = "build/dsa_part/final/dsa_part.gds"
lib  = { slow = "build/dsa_part/views/dsa_part_SS.lib", typical = "build/dsa_part/views/dsa_part_TT.lib", fast = "build/dsa_part/views/dsa_part_FF.lib" }

# ----------------------------------------------------------------------------
# Power: feed points 50 um apart on crossings of each rail's M8 and M9 straps
# ----------------------------------------------------------------------------

[power]
sources.VDD = [
    ["M9", 47.5, 27.5], ["M9", 47.5, 77.5], ["M9", 47.5, 127.5], ["M9", 47.5, 177.5], ["M9", 47.5, 227.5],
    ["M9", 47.5, 277.5], ["M9", 47.5, 327.5], ["M9", 97.5, 27.5], ["M9", 97.5, 77.5], ["M9", 97.5, 127.5],
    ["M9", 97.5, 177.5], ["M9", 97.5, 227.5], ["M9", 97.5, 277.5], ["M9", 97.5, 327.5], ["M9", 147.5, 27.5],
    ["M9", 147.5, 77.5], ["M9", 147.5, 127.5], ["M9", 147.5, 177.5], ["M9", 147.5, 227.5], ["M9", 147.5, 277.5],
    ["M9", 147.5, 327.5], ["M9", 197.5, 27.5], ["M9", 197.5, 77.5], ["M9", 197.5, 127.5], ["M9", 197.5, 177.5],
    ["M9", 197.5, 227.5], ["M9", 197.5, 277.5], ["M9", 197.5, 327.5], ["M9", 247.5, 27.5], ["M9", 247.5, 77.5],
    ["M9", 247.5, 127.5], ["M9", 247.5, 177.5], ["M9", 247.5, 227.5], ["M9", 247.5, 277.5], ["M9", 247.5, 327.5],
    ["M9", 297.5, 27.5], ["M9", 297.5, 77.5], ["M9", 297.5, 127.5], ["M9", 297.5, 177.5], ["M9", 297.5, 227.5],
    ["M9", 297.5, 277.5], ["M9", 297.5, 327.5], ["M9", 347.5, 27.5], ["M9", 347.5, 77.5], ["M9", 347.5, 127.5],
    ["M9", 347.5, 177.5], ["M9", 347.5, 227.5], ["M9", 347.5, 277.5], ["M9", 347.5, 327.5], ["M9", 397.5, 27.5],
    ["M9", 397.5, 77.5], ["M9", 397.5, 127.5], ["M9", 397.5, 177.5], ["M9", 397.5, 227.5], ["M9", 397.5, 277.5],
    ["M9", 397.5, 327.5], ["M9", 447.5, 27.5], ["M9", 447.5, 77.5], ["M9", 447.5, 127.5], ["M9", 447.5, 177.5],
    ["M9", 447.5, 227.5], ["M9", 447.5, 277.5], ["M9", 447.5, 327.5], ["M9", 497.5, 27.5], ["M9", 497.5, 77.5],
    ["M9", 497.5, 127.5], ["M9", 497.5, 177.5], ["M9", 497.5, 227.5], ["M9", 497.5, 277.5], ["M9", 497.5, 327.5],
]
sources.VSS = [
    ["M9", 22.5, 2.5], ["M9", 22.5, 52.5], ["M9", 22.5, 102.5], ["M9", 22.5, 152.5], ["M9", 22.5, 202.5],
    ["M9", 22.5, 252.5], ["M9", 22.5, 302.5], ["M9", 72.5, 2.5], ["M9", 72.5, 52.5], ["M9", 72.5, 102.5],
    ["M9", 72.5, 152.5], ["M9", 72.5, 202.5], ["M9", 72.5, 252.5], ["M9", 72.5, 302.5], ["M9", 122.5, 2.5],
    ["M9", 122.5, 52.5], ["M9", 122.5, 102.5], ["M9", 122.5, 152.5], ["M9", 122.5, 202.5], ["M9", 122.5, 252.5],
    ["M9", 122.5, 302.5], ["M9", 172.5, 2.5], ["M9", 172.5, 52.5], ["M9", 172.5, 102.5], ["M9", 172.5, 152.5],
    ["M9", 172.5, 202.5], ["M9", 172.5, 252.5], ["M9", 172.5, 302.5], ["M9", 222.5, 2.5], ["M9", 222.5, 52.5],
    ["M9", 222.5, 102.5], ["M9", 222.5, 152.5], ["M9", 222.5, 202.5], ["M9", 222.5, 252.5], ["M9", 222.5, 302.5],
    ["M9", 272.5, 2.5], ["M9", 272.5, 52.5], ["M9", 272.5, 102.5], ["M9", 272.5, 152.5], ["M9", 272.5, 202.5],
    ["M9", 272.5, 252.5], ["M9", 272.5, 302.5], ["M9", 322.5, 2.5], ["M9", 322.5, 52.5], ["M9", 322.5, 102.5],
    ["M9", 322.5, 152.5], ["M9", 322.5, 202.5], ["M9", 322.5, 252.5], ["M9", 322.5, 302.5], ["M9", 372.5, 2.5],
    ["M9", 372.5, 52.5], ["M9", 372.5, 102.5], ["M9", 372.5, 152.5], ["M9", 372.5, 202.5], ["M9", 372.5, 252.5],
    ["M9", 372.5, 302.5], ["M9", 422.5, 2.5], ["M9", 422.5, 52.5], ["M9", 422.5, 102.5], ["M9", 422.5, 152.5],
    ["M9", 422.5, 202.5], ["M9", 422.5, 252.5], ["M9", 422.5, 302.5], ["M9", 472.5, 2.5], ["M9", 472.5, 52.5],
    ["M9", 472.5, 102.5], ["M9", 472.5, 152.5], ["M9", 472.5, 202.5], ["M9", 472.5, 252.5], ["M9", 472.5, 302.5],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The functional constraints time no setup from the scan inputs, so the
# search takes them as asynchronous there. Each drives only scan-in pins
# (the scan trace check proves it on the netlist), which a flop ignores
# while scan_en is 0; in shift mode they are timed at 100 MHz.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func"]
reason = "scan inputs reach only scan-in pins, which are not sampled while scan_en is 0; timed in shift mode"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties the top's scan outputs low"

# ----------------------------------------------------------------------------
# Clock, reset and scan ports, in both modes
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Inputs that no logic reads
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the control registers are 32-bit words, so address bits [1:0] are ignored, and the protection bits are ignored, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[6]", "axi_wdata[7]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]",
          "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
          "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
          "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
          "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable field of any control register lies in these data bits, so their data and the strobes of bytes 2 and 3 select nothing"

# ----------------------------------------------------------------------------
# Runs beyond the design's twelve: victim refusals, dropped result halves,
# load/store allocations in an over-subscribed pool, refused reads sent late
# or held back, two refused reads of one register or beat, up to 16 or 24
# refused reads waiting at once, 32 or 40 waiting on 24 or 20 pages, and
# bursts of 18 or 40 refused reads of one page among up to 50 waiting
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "dsa_top_tb"
files    = ["model/dsa_top_model.sv", "tb/top/dsa_top_tb_pkg.sv", "tb/top/dsa_top_tb_l1.sv", "tb/top/dsa_top_tb.sv"]
plusargs = ["+test=victims", "+test=dropped_halves", "+test=ls_starve", "+test=ls_stream", "+test=slow_read", "+test=ls_owed", "+test=ls_owed_sweep",
            "+test=replay_other +seed=1", "+test=replay_other +seed=2", "+test=ls_replay_other",
            "+test=shared_read +seed=1", "+test=shared_read +seed=2", "+test=ls_shared_read",
            "+test=many_waiting +seed=1", "+test=many_waiting +seed=2",
            "+test=many_waiting +reads=24 +seed=1", "+test=many_waiting +reads=24 +seed=2",
            "+test=many_waiting +reads=32 +pages=24 +seed=1", "+test=many_waiting +reads=32 +pages=24 +seed=2",
            "+test=many_waiting +reads=40 +pages=20 +seed=1", "+test=many_waiting +reads=40 +pages=20 +seed=2",
            "+test=held_reads +seed=1", "+test=held_reads +seed=2", "+test=held_reads +seed=3",
            "+test=page_bursts +seed=1", "+test=page_bursts +burst=40 +seed=2"]

# ----------------------------------------------------------------------------
# Coverage exclusions of the top bench
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "dsa_part_control"
text   = ["default: begin"]
reason = "the command phase is reset to a listed code and only ever loaded with listed codes, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "dsa_spill"
text   = ["if (sp_write_ok) begin"]
reason = "sp_write_ok is high in every cycle of the two copy-write states, so the engine never waits in them"

[[coverage.exclude]]
module = "dsa_csr"
text   = ["end else if (!err_valid && lerr_r) begin"]
reason = "a load/store error alone needs a translation owner mismatch, and every entry made resident was written with its own vpage, so only a macro fault gives one"
