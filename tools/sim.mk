# ----------------------------------------------------------------------------
# sim.mk
# Bench runs of both levels in the four-state simulator
# ----------------------------------------------------------------------------

POPPY      ?= /usr/local/bin/poppy
SIM_BUILD  ?= $(BUILD)/sim
SIM_SEED   ?= 1
SIM_LEVELS := dsa_part:designs/dsa_part.json dsa_top:design.json

.PHONY: sim

# Each run passes only when its last BENCH line says PASS. The file list is
# the design's RTL, the macro and clock-gate models, then the bench.
sim:
	mkdir -p $(SIM_BUILD)
	failed=0; \
	for level in $(SIM_LEVELS); do \
	  name=$${level%%:*}; json=$${level#*:}; \
	  python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"] + sorted(__import__("glob").glob("tb/macros/*.sv")) + d["bench"]["files"]))' $$json > $(SIM_BUILD)/$$name.f; \
	  top=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $$json); \
	  python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$json > $(SIM_BUILD)/$$name.runs; \
	  while read -r run; do \
	    log=$(SIM_BUILD)/$$name.$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; \
	    $(POPPY) sim -f $(SIM_BUILD)/$$name.f --top $$top --seed $(SIM_SEED) --threads 1 --build-threads 4 \
	      --cache $(SIM_BUILD)/cache $$run +period_ns=1.0 > $$log 2>&1 < /dev/null; \
	    verdict=$$(grep -a '^BENCH' $$log | tail -1); \
	    echo "$$name $$run: $${verdict:-no verdict}"; \
	    case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	  done < $(SIM_BUILD)/$$name.runs; \
	done; \
	test $$failed = 0
