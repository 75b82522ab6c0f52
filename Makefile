LEVELS := exu_asap7 exu_ihp
JOBS ?= 4

.PHONY: test unit bench function early signoff model

# the project's test command: unit benches, then the top-level bench
test: unit bench

unit:
	@for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script || exit 1; done

bench:
	bash tb/run.sh

# sign-off checks on the sources only, one output folder per level
function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/$$level.function || exit 1; \
	done

-include flow/flow.mk
