# ----------------------------------------------------------------------------
# sim.mk
# Scan shift and reset simulations of both levels
# ----------------------------------------------------------------------------

CHECK_SIM_OUT ?= $(or $(BUILD),build)/checks
CHECK_PART_NETLIST ?= $(BUILD)/dsa_part/final/dsa_part.v
CHECK_TOP_NETLIST  ?= $(BUILD)/dsa_top/final/dsa_top.v
CHECK_CELL_DIR     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

CHECK_CELL_MODELS  = $(sort $(wildcard $(CHECK_CELL_DIR)/asap7sc7p5t_*.v))
CHECK_MACRO_MODELS = $(sort $(wildcard tb/macros/*.sv))

# Empty modules stand in for tap and fill cells. The project's clock-gate
# model comes after the kit's, so that it replaces the kit's.
CHECK_GATE_MODELS  = $(CHECK_CELL_MODELS) $(wildcard $(CHECK_CELL_DIR)/empty.v) $(CHECK_SIM_OUT)/vt_models.v \
                     $(CHECK_MACRO_MODELS)

.PHONY: check-scan check-scan-part check-scan-top check-scan-case check-scan-mutant
.PHONY: check-reset check-reset-rtl-part check-reset-rtl-top check-reset-net-part check-reset-net-top
.PHONY: check-reset-mutant check-reset-mutant-tag

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

# Fails with a message when the simulator or a netlist is missing
check_needs = for file in $(CHECK_SIMULATOR) $(1); do \
                test -s $$file || { echo "missing: $$file"; exit 1; }; \
              done

# The kit's models cover regular Vt only
$(CHECK_SIM_OUT)/vt_models.v: checks/scan/vt_models.py
	@mkdir -p $(@D)
	test -n "$(CHECK_CELL_MODELS)" || { echo "missing: cell models in $(CHECK_CELL_DIR)"; exit 1; }
	python3 $< $@ $(CHECK_CELL_MODELS)

# Passes when the run exits 0 and its last verdict line is $(2)
# $(call check_verdict,LOG,WORD)
check_verdict = verdict=$$(grep -a -E '^(SCAN|RESET) (PASS|FAIL)' $(1) | tail -1); \
                echo "$(notdir $(1)): $${verdict:-no verdict}"; \
                case "$$verdict" in "$(2)"*) ;; *) exit 1 ;; esac

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan: check-scan-part check-scan-top

# Clock and partition of each chain
CHECK_PART_CLOCKS := --clock 0-3=clk
CHECK_TOP_CLOCKS  := --clock 0-16=clk --clock 17=aclk --partitions 4

# $(call scan_run,DIR,TOP,CHAINS,NETLISTS,DEFINES,CLOCKS) traces the chains,
# then shifts through them. The top's partitions come from the partition
# netlist unless the top netlist holds its own copy.
define scan_run
mkdir -p $(1)
python3 checks/scan/trace_chains.py --top $(2) --chains $(3) --out $(1) $(6) $(4) > $(1)/trace.log 2>&1 \
  || { cat $(1)/trace.log; exit 1; }
cat $(1)/chains.txt
status=0; $(CHECK_SIM_GATES) scan_shift_tb $(call check_sim_define,SCAN_DUT=$(2)) \
  $(call check_sim_define,SCAN_CHAINS=$(3)) $(5) $(call check_sim_options,$(1)/chains.args) \
  $(CHECK_GATE_MODELS) $(4) checks/scan/scan_shift_tb.sv > $(1)/shift.log 2>&1 < /dev/null || status=$$?; \
  grep -a '^chain ' $(1)/shift.log || true; \
  $(call check_verdict,$(1)/shift.log,SCAN PASS); test $$status = 0
endef

check-scan-part: $(CHECK_SIM_OUT)/vt_models.v
	@$(call check_needs,$(CHECK_PART_NETLIST))
	$(call scan_run,$(CHECK_SIM_OUT)/scan/dsa_part,dsa_part,4,$(CHECK_PART_NETLIST),,$(CHECK_PART_CLOCKS))

check-scan-top: $(CHECK_SIM_OUT)/vt_models.v
	@$(call check_needs,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))
	$(call scan_run,$(CHECK_SIM_OUT)/scan/dsa_top,dsa_top,18,$(CHECK_TOP_NETLIST) \
	  $$(grep -q -w '^module dsa_part' $(CHECK_TOP_NETLIST) || echo $(CHECK_PART_NETLIST)), \
	  $(call check_sim_define,SCAN_AXI_CLOCK),$(CHECK_TOP_CLOCKS))

# A small two-level netlist of the top's shape, with its expected table
check-scan-case: $(CHECK_SIM_OUT)/vt_models.v
	$(call scan_run,$(CHECK_SIM_OUT)/scan/case,dsa_top,18,tests/cases/scan_top_small.v, \
	  $(call check_sim_define,SCAN_AXI_CLOCK),$(CHECK_TOP_CLOCKS))
	awk 'NR > 1 && /^ +[0-9]/ { print $$1, $$2, $$3, $$4 }' $(CHECK_SIM_OUT)/scan/case/chains.txt \
	  | diff tests/cases/scan_top_small.chains -
	@echo "scan case: table as expected"

# Seen to fail: a copy of the partition netlist with two SI nets swapped and
# one with an SI pin cut. The tracer must refuse both, and the shift bench,
# given the chains of the good netlist, must fail on both. A third copy,
# whose scan_in[0] also drives a flop's D pin, must be refused by the
# tracer, since the functional constraints hold no setup from scan inputs.
CHECK_SCAN_MUTANT = $(CHECK_SIM_OUT)/scan/mutant

check-scan-mutant: check-scan-part
	@mkdir -p $(CHECK_SCAN_MUTANT)
	for mode in swap cut; do \
	  dir=$(CHECK_SCAN_MUTANT)/$$mode; mkdir -p $$dir; \
	  python3 checks/scan/break_chain.py $(CHECK_PART_NETLIST) $$dir/dsa_part.v $$mode; \
	  if python3 checks/scan/trace_chains.py --top dsa_part --chains 4 --out $$dir $$dir/dsa_part.v > $$dir/trace.log; then \
	    echo "$$mode: tracer passed a broken netlist"; exit 1; fi; \
	  grep '^FAULT' $$dir/trace.log | head -4; \
	  if $(CHECK_SIM_GATES) scan_shift_tb $(call check_sim_define,SCAN_DUT=dsa_part) $(call check_sim_define,SCAN_CHAINS=4) \
	       $(call check_sim_options,$(CHECK_SIM_OUT)/scan/dsa_part/chains.args) $(CHECK_GATE_MODELS) $$dir/dsa_part.v \
	       checks/scan/scan_shift_tb.sv > $$dir/shift.log 2>&1 < /dev/null; then \
	    echo "$$mode: shift bench passed a broken netlist"; exit 1; fi; \
	  grep -a -m 3 'ERROR\|SCAN FAIL' $$dir/shift.log; \
	  grep -q '^SCAN FAIL' $$dir/shift.log; \
	done
	@echo "scan mutants: both refused by the tracer and failed by the bench"
	dir=$(CHECK_SCAN_MUTANT)/tap; mkdir -p $$dir; \
	python3 checks/scan/break_chain.py $(CHECK_PART_NETLIST) $$dir/dsa_part.v tap 5; \
	if python3 checks/scan/trace_chains.py --top dsa_part --chains 4 --out $$dir $$dir/dsa_part.v > $$dir/trace.log; then \
	  echo "tap: tracer passed a scan input that drives a data pin"; exit 1; fi; \
	grep '^FAULT' $$dir/trace.log | head -2
	@echo "scan mutant tap: refused by the tracer"

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

check-reset: check-reset-rtl-part check-reset-rtl-top check-reset-net-part check-reset-net-top

# $(call rtl_files,DESIGN.json) lists the design's RTL
rtl_files = $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(call reset_run,LOG,SIMULATOR,BENCH,FILES) runs a reset bench, shows its
# unknown, unjudged and judged outputs and passes on its verdict
define reset_run
mkdir -p $(dir $(1))
status=0; $(2) $(3) $(4) checks/reset/$(3).sv > $(1) 2>&1 < /dev/null || status=$$?; \
  grep -a -E '^(UNKNOWN|UNJUDGED|JUDGED|TRAFFIC) ' $(1) || true; \
  $(call check_verdict,$(1),RESET PASS); test $$status = 0
endef

check-reset-rtl-part:
	@$(call check_needs,designs/dsa_part.json)
	$(call reset_run,$(CHECK_SIM_OUT)/reset/rtl_part.log,$(CHECK_SIM_RTL),dsa_part_reset_tb, \
	  $(call rtl_files,designs/dsa_part.json) $(CHECK_MACRO_MODELS))

check-reset-rtl-top:
	@$(call check_needs,design.json)
	$(call reset_run,$(CHECK_SIM_OUT)/reset/rtl_top.log,$(CHECK_SIM_RTL),dsa_top_reset_tb, \
	  $(call rtl_files,design.json) $(CHECK_MACRO_MODELS))

check-reset-net-part: $(CHECK_SIM_OUT)/vt_models.v
	@$(call check_needs,$(CHECK_PART_NETLIST))
	$(call reset_run,$(CHECK_SIM_OUT)/reset/net_part.log,$(CHECK_SIM_GATES),dsa_part_reset_tb, \
	  $(CHECK_GATE_MODELS) $(CHECK_PART_NETLIST))

# The partitions come from the partition netlist unless the top netlist holds
# its own copy
check-reset-net-top: $(CHECK_SIM_OUT)/vt_models.v
	@$(call check_needs,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))
	$(call reset_run,$(CHECK_SIM_OUT)/reset/net_top.log,$(CHECK_SIM_GATES),dsa_top_reset_tb, \
	  $(CHECK_GATE_MODELS) $(CHECK_TOP_NETLIST) \
	  $$(grep -q -w '^module dsa_part' $(CHECK_TOP_NETLIST) || echo $(CHECK_PART_NETLIST)))

# $(call reset_mutant_run,DIR,FILE,COPY) runs the partition bench on the RTL
# with FILE replaced by COPY, which must fail and name an output that the
# unchanged RTL does not
define reset_mutant_run
-$(CHECK_SIM_RTL) dsa_part_reset_tb $(call rtl_files,designs/dsa_part.json) $(CHECK_MACRO_MODELS) \
  checks/reset/dsa_part_reset_tb.sv > $(1)/before.log 2>&1 < /dev/null
files=$$(echo $(call rtl_files,designs/dsa_part.json) | sed 's|$(strip $(2))|$(strip $(3))|'); \
if $(CHECK_SIM_RTL) dsa_part_reset_tb $$files $(CHECK_MACRO_MODELS) checks/reset/dsa_part_reset_tb.sv \
     > $(1)/rtl_part.log 2>&1 < /dev/null; then \
  echo "reset mutant: bench passed"; exit 1; fi
grep -a -E '^(UNKNOWN|UNJUDGED|TRAFFIC) ' $(1)/rtl_part.log
{ grep -a '^UNKNOWN' $(1)/before.log || true; } | awk '{ print $$2 }' | sort > $(1)/before.txt
grep -a '^UNKNOWN' $(1)/rtl_part.log | awk '{ print $$2 }' | sort > $(1)/after.txt
comm -13 $(1)/before.txt $(1)/after.txt | grep . || { echo "reset mutant: no new unknown output"; exit 1; }
endef

# Seen to fail: the partition RTL with the reset of the memory port's held
# flag removed
CHECK_RESET_MUTANT_FILE    := rtl/part/dsa_part_memory.sv
CHECK_RESET_MUTANT_PATTERN := ^\s*held\s*<=\s*1'b0;
CHECK_RESET_MUTANT         := $(CHECK_SIM_OUT)/reset/mutant

check-reset-mutant:
	@mkdir -p $(CHECK_RESET_MUTANT)
	python3 checks/reset/drop_reset.py $(CHECK_RESET_MUTANT_FILE) \
	  $(CHECK_RESET_MUTANT)/$(notdir $(CHECK_RESET_MUTANT_FILE)) "$(CHECK_RESET_MUTANT_PATTERN)"
	$(call reset_mutant_run,$(CHECK_RESET_MUTANT),$(CHECK_RESET_MUTANT_FILE), \
	  $(CHECK_RESET_MUTANT)/$(notdir $(CHECK_RESET_MUTANT_FILE)))
	@echo "reset mutant: failed as it must"

# Seen to fail on a qualified field: the partition RTL with q_opd_tag loaded
# unknown whenever q_opd_valid is loaded high. The run must name q_opd_tag.
CHECK_RESET_TAG_FILE      := rtl/part/dsa_part_collector.sv
CHECK_RESET_TAG_PATTERN   := ^\s*q_opd_tag\s*<=\s*output_tag;
CHECK_RESET_TAG_CONDITION := output_operand
CHECK_RESET_TAG_MUTANT    := $(CHECK_SIM_OUT)/reset/mutant_tag

check-reset-mutant-tag:
	@mkdir -p $(CHECK_RESET_TAG_MUTANT)
	python3 checks/reset/mark_unknown.py $(CHECK_RESET_TAG_FILE) \
	  $(CHECK_RESET_TAG_MUTANT)/$(notdir $(CHECK_RESET_TAG_FILE)) "$(CHECK_RESET_TAG_PATTERN)" \
	  "$(CHECK_RESET_TAG_CONDITION)"
	$(call reset_mutant_run,$(CHECK_RESET_TAG_MUTANT),$(CHECK_RESET_TAG_FILE), \
	  $(CHECK_RESET_TAG_MUTANT)/$(notdir $(CHECK_RESET_TAG_FILE)))
	grep -a -q '^UNKNOWN q_opd_tag .* with q_opd_valid high' $(CHECK_RESET_TAG_MUTANT)/rtl_part.log
	@echo "reset tag mutant: failed as it must"
