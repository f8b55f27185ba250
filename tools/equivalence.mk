# ----------------------------------------------------------------------------
# equivalence.mk
# Placed partition netlist against its RTL
# ----------------------------------------------------------------------------

# The netlist is that of global placement, after the scan swap and the
# stitching. Included by the partition build, whose variables it uses.

EQCHECK ?= /usr/local/bin/eqcheck

PART_EQ_DIR    := $(PART_DIR)/equivalence
PART_EQ_BUDGET ?= 1800
PART_EQ_LIBRARIES = $(call part_corner_libraries,SS)
PART_EQ_KEY    := $(call hash,$(addprefix $(TOOLS_DIR)/,equivalence.mk netlist.tcl remove_ports.py),$(PART_PLACE_KEY) $(PART_EQ_BUDGET))

.PHONY: part-equivalence
part-equivalence: $(PART_STAMPS)/equivalence-$(PART_EQ_KEY)

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below. The
# scan outputs leave both designs, and scan_en is held low. The reference has
# x where the RTL indexes past an array's end or assigns x, and synthesis may
# give those any value, so they are taken as don't-care.
$(PART_STAMPS)/equivalence-%: | $(PART_STAMPS)/place-$(PART_PLACE_KEY)
	rm -rf $(PART_EQ_DIR) $(PART_STAMPS)/equivalence-*
	mkdir -p $(PART_EQ_DIR)/inputs/lib
	NETLIST_DB=$(PART_RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(PART_EQ_DIR)/inputs/placed.v \
	  $(LAYOUT_SHELL) $(TOOLS_DIR)/netlist.tcl > $(PART_EQ_DIR)/netlist.log 2>&1
	python3 $(TOOLS_DIR)/remove_ports.py $(PART_EQ_DIR)/inputs/placed.v $(PART_EQ_DIR)/inputs/netlist.v scan_out
	$(GATESYN) ref --top dsa_part $(addprefix --lib ,$(PART_LIBRARIES) $(PART_MACRO_LIBRARY)) \
	  --remove-port scan_out --ignore-assertions --findings $(PART_EQ_DIR)/inputs/ref.findings \
	  -o $(PART_EQ_DIR)/inputs/ref.v $(PART_SOURCES) > $(PART_EQ_DIR)/ref.log 2>&1
	cp -r $(PART_DIR)/synth/stages $(PART_EQ_DIR)/inputs/stages
	for library in $(PART_EQ_LIBRARIES); do \
	  zcat -f $$library > $(PART_EQ_DIR)/inputs/lib/$$(basename $$library .gz); \
	done
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dsa_part'"; \
	  echo "verilog_design2_top: 'dsa_part'"; \
	  echo "liberty_files: [$$(cd $(PART_EQ_DIR) && ls inputs/lib/* | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(PART_THREADS)"; \
	  echo "budget_wall_s: $(PART_EQ_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	} > $(PART_EQ_DIR)/job.yaml
	cd $$(realpath $(PART_EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	tail -5 $(PART_EQ_DIR)/eqcheck.log
	touch $@
