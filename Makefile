LEVELS := exu_asap7 exu_ihp
JOBS ?= 4

.PHONY: test unit bench function early signoff model

# the project's test command: unit benches, then the top-level bench
test: unit bench

unit:
	@for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script || exit 1; done

bench:
	bash tb/run.sh

# four-state run of the netlist through both resets
.PHONY: xcheck
xcheck:
	sh tests/xcheck/run.sh

# sign-off checks on the sources only, one output folder per level
function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function || exit 1; \
	done

# scan shift through every chain of each kit's final netlist
.PHONY: scan-sim
scan-sim:
	@status=0; for kit in asap7 ihp; do \
	  echo "== scan $$kit"; \
	  bash tests/scan/run.sh $$kit build/flow/$$kit/final.v build/flow/$$kit/reports/scan_chains.txt || status=1; \
	done; exit $$status

# one capture edge per stuck register-file write enable on each kit's final netlist
.PHONY: scan-capture
scan-capture:
	@status=0; for kit in asap7 ihp; do \
	  echo "== capture $$kit"; \
	  bash tests/scan/capture.sh $$kit build/flow/$$kit/final.v build/flow/$$kit/reports/scan_chains.txt || status=1; \
	done; exit $$status

-include flow/flow.mk
-include flow/signoff.mk
