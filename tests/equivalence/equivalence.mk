# ----------------------------------------------------------------------------
# equivalence.mk
# Proofs that a surviving mutant changes no port
# ----------------------------------------------------------------------------

# make -f tests/equivalence/equivalence.mk transit
# Each proof starts from all flops at zero, with every input free, as the
# sign-off mutation check does. The changed copy's modules carry _mutant.

EQ_DIR   := tests/equivalence
EQ_OUT   ?= $(or $(BUILD),build)/equivalence
EQ_PART  := designs/dsa_part.json
YOSYS    ?= yosys
ABC      ?= yosys-abc

eq_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Changed copies of the design's files, as mutant_rtl.py names them in DIR
eq_copies = $(addprefix $(2)/,$(notdir $(filter-out %_pkg.sv,$(call eq_files,$(1)))))

# $(call eq_aiger,TOP,FILES,AIGER[,PASSES]) elaborates TOP and writes it as
# AIGER, with PASSES run on the processes' result
define eq_aiger
$(YOSYS) -q -l $(3:.aig=.log) -p 'read_slang $(2) --top $(1); hierarchy -top $(1); proc; $(4) chformal -lower; \
  flatten; opt -full; memory_collect; memory_map; opt -full; delete t:$$scopeinfo; techmap; opt -fast; \
  dffunmap; setundef -init -zero; setundef -undriven -expose; aigmap; opt_clean; write_aiger -zinit $(3)' 2>/dev/null
endef

# Passes only on a proof: a sequential one, or no flop left
eq_verdict = grep -a -q -E '^(Networks are equivalent|UNSATISFIABLE)' $(1) \
               && echo "$(2): proved" || { echo "$(2): not proved, see $(1)"; exit 1; }

.PHONY: transit clearing default_page alloc_page

# ----------------------------------------------------------------------------
# Release transit of warp 11, vpage 15 in the partition map
# ----------------------------------------------------------------------------

# The lemma is proved on the partition first, then assumed of the unchanged
# copy in the miter. The changed bit feeds only the release's stalled flag,
# which a spill decision reads, and no entry spills then. The proof covers
# the partition's ports, so it holds for the copy in the top as well, which
# reaches a partition only through them.
transit:
	mkdir -p $(EQ_OUT)/transit
	python3 $(EQ_DIR)/mutant_rtl.py $(EQ_PART) transit $(EQ_OUT)/transit/rtl
	$(call eq_aiger,part_spilling,$(call eq_files,$(EQ_PART)) $(EQ_DIR)/fakeram_free.sv $(EQ_DIR)/part_spilling.sv,$(EQ_OUT)/transit/lemma.aig)
	$(ABC) -c 'read $(EQ_OUT)/transit/lemma.aig; scorr; dprove' > $(EQ_OUT)/transit/lemma.abc.log 2>&1
	$(call eq_verdict,$(EQ_OUT)/transit/lemma.abc.log,transit lemma)
	$(call eq_aiger,part_miter,$(call eq_files,$(EQ_PART)) $(call eq_copies,$(EQ_PART),$(EQ_OUT)/transit/rtl) \
	  $(EQ_DIR)/fakeram_free.sv $(EQ_DIR)/part_miter.sv,$(EQ_OUT)/transit/miter.aig)
	$(ABC) -c 'read $(EQ_OUT)/transit/miter.aig; scorr -c; fold; dprove' > $(EQ_OUT)/transit/miter.abc.log 2>&1
	$(call eq_verdict,$(EQ_OUT)/transit/miter.abc.log,transit miter)

# ----------------------------------------------------------------------------
# Clearing entries left out of the release transit in the partition map
# ----------------------------------------------------------------------------

# Only a spill decision reads the release's stalled flag. When one decides,
# a named CLEARING page still has its faulting half waiting unlooked, which
# stalls the release anyway, because CMD_GRANT, the other way to CLEARING,
# finishes before the next command. The lemma states this of the partition
# and the miter assumes it of the unchanged copy. The lemma is still
# undecided, so this target fails at its first verdict.
clearing:
	mkdir -p $(EQ_OUT)/clearing
	python3 $(EQ_DIR)/mutant_rtl.py $(EQ_PART) clearing $(EQ_OUT)/clearing/rtl
	$(call eq_aiger,part_clearing,$(call eq_files,$(EQ_PART)) $(EQ_DIR)/fakeram_free.sv $(EQ_DIR)/part_clearing.sv,$(EQ_OUT)/clearing/lemma.aig)
	$(ABC) -c 'read $(EQ_OUT)/clearing/lemma.aig; scorr; dprove' > $(EQ_OUT)/clearing/lemma.abc.log 2>&1
	$(call eq_verdict,$(EQ_OUT)/clearing/lemma.abc.log,clearing lemma)
	$(call eq_aiger,part_clearing_miter,$(call eq_files,$(EQ_PART)) $(call eq_copies,$(EQ_PART),$(EQ_OUT)/clearing/rtl) \
	  $(EQ_DIR)/fakeram_free.sv $(EQ_DIR)/part_clearing_miter.sv,$(EQ_OUT)/clearing/miter.aig)
	$(ABC) -c 'read $(EQ_OUT)/clearing/miter.aig; scorr -c; fold; dprove' > $(EQ_OUT)/clearing/miter.abc.log 2>&1
	$(call eq_verdict,$(EQ_OUT)/clearing/miter.abc.log,clearing miter)

# ----------------------------------------------------------------------------
# Page of the control unit's default choice: 8 in place of 0
# ----------------------------------------------------------------------------

# The changed page reaches the map only with CLEARING or FILLING, where no
# unit reads it, and the event pins only on EVT_FAULT, EVT_FILL and a dropped
# result's EVT_ERROR, where the interface names no page. The miter compares
# every port but the event page, and that on the events that name it, with
# the steps of the induction asserted beside. alloc_page then shows that the
# top does not read the page of the other events.
default_page:
	mkdir -p $(EQ_OUT)/default_page
	python3 $(EQ_DIR)/mutant_rtl.py $(EQ_PART) default_page $(EQ_OUT)/default_page/rtl
	$(call eq_aiger,part_page_miter,$(call eq_files,$(EQ_PART)) $(call eq_copies,$(EQ_PART),$(EQ_OUT)/default_page/rtl) \
	  $(EQ_DIR)/fakeram_free.sv $(EQ_DIR)/part_page_miter.sv,$(EQ_OUT)/default_page/miter.aig)
	$(ABC) -c 'read $(EQ_OUT)/default_page/miter.aig; scorr -c; fold; dprove' > $(EQ_OUT)/default_page/miter.abc.log 2>&1
	$(call eq_verdict,$(EQ_OUT)/default_page/miter.abc.log,default_page miter)

# ----------------------------------------------------------------------------
# The allocator reads an event's page only where the interface names it
# ----------------------------------------------------------------------------

# Two allocators whose event pages may differ wherever an event names no
# page. Their outputs are compared as their readers take them, spill_ppn with
# spill_valid and xl_ppn with xl_valid. The allocator's own check on
# outstanding faults, which holds of partitions and not of free inputs, is
# left out.
alloc_page:
	mkdir -p $(EQ_OUT)/alloc_page
	$(call eq_aiger,alloc_page_miter,rtl/common/dsa_pkg.sv rtl/top/dsa_alloc.sv $(EQ_DIR)/alloc_page_miter.sv,\
	  $(EQ_OUT)/alloc_page/miter.aig,chformal -remove t:$$check a:src=*dsa_alloc.sv* %i;)
	$(ABC) -c 'read $(EQ_OUT)/alloc_page/miter.aig; scorr -c; fold; dprove' > $(EQ_OUT)/alloc_page/miter.abc.log 2>&1
	$(call eq_verdict,$(EQ_OUT)/alloc_page/miter.abc.log,alloc_page miter)
