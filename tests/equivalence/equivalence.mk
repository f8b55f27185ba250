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

# $(call eq_aiger,TOP,FILES,AIGER) elaborates TOP and writes it as AIGER
define eq_aiger
$(YOSYS) -q -l $(3:.aig=.log) -p 'read_slang $(2) --top $(1); hierarchy -top $(1); proc; chformal -lower; \
  flatten; opt -full; memory_collect; memory_map; opt -full; delete t:$$scopeinfo; techmap; opt -fast; \
  dffunmap; setundef -init -zero; setundef -undriven -expose; aigmap; opt_clean; write_aiger -zinit $(3)' 2>/dev/null
endef

# Passes only on a proof: a sequential one, or no flop left
eq_verdict = grep -a -q -E '^(Networks are equivalent|UNSATISFIABLE)' $(1) \
               && echo "$(2): proved" || { echo "$(2): not proved, see $(1)"; exit 1; }

.PHONY: transit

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
