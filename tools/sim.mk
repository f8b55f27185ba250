# ----------------------------------------------------------------------------
# sim.mk
# Bench runs of both levels in the four-state simulator
# ----------------------------------------------------------------------------

POPPY      ?= /usr/local/bin/poppy
SIM_BUILD  ?= $(BUILD)/sim
SIM_SEED   ?= 1
SIM_LEVELS := dsa_part:designs/dsa_part.json:signoff/dsa_part.toml dsa_top:design.json:signoff/dsa_top.toml

.PHONY: sim

# Writes NAME.K.f, NAME.K.top and NAME.K.runs for the design's bench (K = 0)
# and for each extra bench of the sign-off configuration. A file list is the
# design's RTL, the macro and clock-gate models, then the bench.
define SIM_BENCHES
import glob, json, sys, tomllib
name, design, config, out = sys.argv[1:5]
stated = json.load(open(design))
extra = []
pending = [config]
while pending:
    settings = tomllib.load(open(pending.pop(0), "rb"))
    extra += settings.get("extra_bench", [])
    included = settings.get("include", [])
    pending += [included] if isinstance(included, str) else included
for number, bench in enumerate([stated["bench"]] + extra):
    files = stated["files"] + sorted(glob.glob("tb/macros/*.sv")) + bench["files"]
    open(f"{out}/{name}.{number}.f", "w").write("\n".join(files) + "\n")
    open(f"{out}/{name}.{number}.top", "w").write(bench["top"] + "\n")
    open(f"{out}/{name}.{number}.runs", "w").write("\n".join(bench["plusargs"]) + "\n")
endef
export SIM_BENCHES

# Each run passes only when its last BENCH line says PASS
sim:
	mkdir -p $(SIM_BUILD)
	failed=0; \
	for level in $(SIM_LEVELS); do \
	  name=$${level%%:*}; rest=$${level#*:}; json=$${rest%%:*}; config=$${rest#*:}; \
	  rm -f $(SIM_BUILD)/$$name.*.f; \
	  python3 -c "$$SIM_BENCHES" $$name $$json $$config $(SIM_BUILD); \
	  for list in $(SIM_BUILD)/$$name.*.f; do \
	    bench=$${list%.f}; top=$$(cat $$bench.top); \
	    while read -r run; do \
	      log=$(SIM_BUILD)/$$name.$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; \
	      $(POPPY) sim -f $$list --top $$top --seed $(SIM_SEED) --threads 1 --build-threads 4 \
	        --cache $(SIM_BUILD)/cache $$run +period_ns=1.0 > $$log 2>&1 < /dev/null; \
	      verdict=$$(grep -a '^BENCH' $$log | tail -1); \
	      echo "$$name $$run: $${verdict:-no verdict}"; \
	      case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	    done < $$bench.runs; \
	  done; \
	done; \
	test $$failed = 0
