# what CI runs on every landing: the README's test command
# CI runs on a machine of its own once the long runs have stopped, so its
# parts take what the machine has: synthesis is single-threaded but placement
# is not, and the sign-off's RTL checks (the mutants most) run beside the flow.
# At 3 jobs and 1 flow thread the two halves took 16 minutes each and the
# early run on the placed database 10 more, against an aim of about 20.
CI_SIGNOFF_JOBS ?= 8
CI_FLOW_THREADS ?= 4
CI_EARLY_JOBS ?= 8

.PHONY: ci ci-signoff ci-early ci-floorplan
ci:
	$(MAKE) --no-print-directory -j 2 ci-signoff ci-place FLOW_THREADS=$(CI_FLOW_THREADS)
	$(MAKE) --no-print-directory -j 2 ci-early ci-floorplan

ci-signoff:
	signoff run signoff/ccb.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci

# -o keeps the database that ci-place wrote from being placed again. At -j 2
# and -j 3 the early run's two audits at SS ran one after the other, about 3.5
# minutes each, and they set the length of this part.
ci-early:
	$(MAKE) --no-print-directory -o $(FLOW_RESULTS)/3_place.odb early FLOW_THREADS=$(CI_EARLY_JOBS)

# the place stage checks the grid against the placed cells after detailed
# placement, which ci-place leaves out, so the check runs here
ci-floorplan:
	@mkdir -p $(FLOW_BUILD)/ci
	@printf 'read_db %s\nsource flow/ccb/supply.tcl\n' $(FLOW_RESULTS)/3_place.odb > $(FLOW_BUILD)/ci/supply.tcl
	@failed=""; \
	$(MAKE) --no-print-directory -o $(FLOW_RESULTS)/3_place.odb check-floorplan FLOW_THREADS=1 || failed="$$failed rules"; \
	openroad -no_splash -exit -threads 1 $(FLOW_BUILD)/ci/supply.tcl || failed="$$failed supply"; \
	[ -z "$$failed" ] || { echo "placed database failed:$$failed"; exit 1; }
