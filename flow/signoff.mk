# full rebuild to GDS, sign-off of both levels and the own scripts, recorded in runs/signoff.csv;
# it takes hours and runs outside CI
.PHONY: signoff
signoff:
	$(MAKE) asap7-final ihp-final FLOW_CORES=4 -j 2
	@mkdir -p build/signoff
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== signoff $$level"; \
	  signoff run signoff/$$level.toml -j 8 > build/signoff/$$level.log 2>&1 || status=1; \
	  tail -n 3 build/signoff/$$level.log; \
	done; \
	for check in xcheck scan-sim flow-check-final; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 || status=1; \
	  tail -n 2 build/signoff/$$check.log; \
	done; \
	python3 flow/record_signoff.py xcheck scan-sim flow-check-final || status=1; \
	exit $$status
