# full rebuild to GDS, sign-off of both levels with their figures recorded in runs/signoff.csv,
# and the own checks; it takes hours and runs outside CI
.PHONY: signoff
signoff:
	$(MAKE) asap7-final ihp-final asap7-views ihp-views FLOW_CORES=6 -j 2
	@mkdir -p build/signoff
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== signoff $$level"; \
	  signoff run signoff/$$level.toml -j 8 --record > build/signoff/$$level.log 2>&1 || status=1; \
	  tail -n 3 build/signoff/$$level.log; \
	done; \
	for check in xcheck scan-sim scan-capture flow-check-final; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 || status=1; \
	  tail -n 2 build/signoff/$$check.log; \
	done; \
	exit $$status
