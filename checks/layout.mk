# ----------------------------------------------------------------------------
# layout.mk
# Layout checks of both levels on their databases
# ----------------------------------------------------------------------------

CHECK_LAYOUT_DIR := checks/layout
CHECK_BUILD      := $(or $(BUILD),build)
PYTHON           ?= python3

# ---- Inputs ----------------------------------------------------------------

CHECK_PART_DB        ?= $(CHECK_BUILD)/dsa_part/final/dsa_part.odb
CHECK_TOP_DB         ?= $(CHECK_BUILD)/dsa_top/final/dsa_top.odb
CHECK_CONGESTION_LOG ?= $(CHECK_BUILD)/dsa_top/route/congestion.log
CHECK_PART_SIGNOFF   ?= $(CHECK_BUILD)/signoff/dsa_part/report.json
CHECK_TOP_SIGNOFF    ?= $(CHECK_BUILD)/signoff/dsa_top/report.json
CHECK_TOP_NAME       ?= dsa_top

# ---- Limits ----------------------------------------------------------------

CHECK_PART_UTILIZATION := 46
CHECK_TOP_UTILIZATION  := 48
CHECK_SLVT_SHARE       := 28
CHECK_CORRIDOR_SHARE   := 60
CHECK_IR_DROP_SUM      := 3

# ---- Rules of each level ---------------------------------------------------

# Reserved phase k mod 5 of the full track grid, as each level's rules.tcl
# leaves it out, and the layers of the clock nets above the leaf buffers
CHECK_PART_RULES = RESERVED_LAYER=M6 RESERVED_PHASE=2 CLOCK_PORTS=clk CLOCK_LAYERS='M5 M6'
CHECK_TOP_RULES  = RESERVED_LAYER=M7 RESERVED_PHASE=4 CLOCK_PORTS='clk aclk' CLOCK_LAYERS='M6 M7'

# Each run leaves a summary of its counts and faults here
RULES_DIR ?= $(CHECK_BUILD)/checks/rules

# Trunk wire below the clock layers passes as a pin-access stub while both
# its ends lie within this many um of one pin of its net. On the routed
# partition the via stacks from the cell pins reach at most 0.53 um.
CHECK_STUB_REACH := 1.0

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: check-utilization check-utilization-part check-utilization-top \
        check-slvt check-slvt-part check-slvt-top \
        check-corridors check-ir-sum \
        check-rules check-rules-part check-rules-top doc-rules

check-utilization: check-utilization-part check-utilization-top
check-slvt:        check-slvt-part check-slvt-top
check-rules:       check-rules-part check-rules-top

check-utilization-part:
	CHECK_DB=$(CHECK_PART_DB) CHECK_LEVEL=part UTILIZATION_LIMIT=$(CHECK_PART_UTILIZATION) \
	  $(LAYOUT_SHELL) $(CHECK_LAYOUT_DIR)/utilization.tcl

check-utilization-top:
	CHECK_DB=$(CHECK_TOP_DB) CHECK_LEVEL=top UTILIZATION_LIMIT=$(CHECK_TOP_UTILIZATION) \
	  $(LAYOUT_SHELL) $(CHECK_LAYOUT_DIR)/utilization.tcl

check-slvt-part:
	CHECK_DB=$(CHECK_PART_DB) SLVT_LIMIT=$(CHECK_SLVT_SHARE) $(LAYOUT_SHELL) $(CHECK_LAYOUT_DIR)/slvt.tcl

check-slvt-top:
	CHECK_DB=$(CHECK_TOP_DB) SLVT_LIMIT=$(CHECK_SLVT_SHARE) $(LAYOUT_SHELL) $(CHECK_LAYOUT_DIR)/slvt.tcl

check-corridors:
	$(PYTHON) $(CHECK_LAYOUT_DIR)/corridors.py $(CHECK_CONGESTION_LOG) $(CHECK_CORRIDOR_SHARE)

check-ir-sum:
	$(PYTHON) $(CHECK_LAYOUT_DIR)/ir_sum.py $(CHECK_IR_DROP_SUM) \
	  $(CHECK_TOP_NAME)=$(CHECK_TOP_SIGNOFF) dsa_part=$(CHECK_PART_SIGNOFF)

check-rules-part:
	@mkdir -p $(RULES_DIR)
	CHECK_DB=$(CHECK_PART_DB) $(CHECK_PART_RULES) STUB_REACH=$(CHECK_STUB_REACH) \
	RULES_SUMMARY=$(RULES_DIR)/dsa_part.txt \
	  $(LAYOUT_SHELL) $(CHECK_LAYOUT_DIR)/rule_report.tcl

check-rules-top:
	@mkdir -p $(RULES_DIR)
	CHECK_DB=$(CHECK_TOP_DB) $(CHECK_TOP_RULES) STUB_REACH=$(CHECK_STUB_REACH) \
	RULES_SUMMARY=$(RULES_DIR)/dsa_top.txt \
	  $(LAYOUT_SHELL) $(CHECK_LAYOUT_DIR)/rule_report.tcl

# ---- Rule report document --------------------------------------------------

# The rule report document from both levels' summaries, named after the run given as
# RULES_RUN. The old summaries are removed first, so that a level whose
# script stops early leaves none and the document is not written. The
# document is written before the target fails on a violation.
RULES_COMMIT ?= $(SOURCE_COMMIT)
RULES_DOC    ?= doc/rules.rst

doc-rules:
	@test -n '$(RULES_RUN)' || { echo "RULES_RUN must name the run of the databases"; false; }
	rm -f $(RULES_DIR)/dsa_part.txt $(RULES_DIR)/dsa_top.txt
	failed=; \
	$(MAKE) --no-print-directory check-rules-part || failed="$$failed dsa_part"; \
	$(MAKE) --no-print-directory check-rules-top || failed="$$failed dsa_top"; \
	$(PYTHON) $(CHECK_LAYOUT_DIR)/rules_doc.py --run '$(RULES_RUN)' --commit '$(RULES_COMMIT)' \
	  --output $(RULES_DOC) $(RULES_DIR)/dsa_part.txt $(RULES_DIR)/dsa_top.txt || failed="$$failed document"; \
	if [ -n "$$failed" ]; then echo "rule report failed:$$failed"; exit 1; fi
