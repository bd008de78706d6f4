# whole sign-off: the flow to GDS from an empty build folder, the sign-off
# command with every check, then the project's own target checks
SIGNOFF_OUT ?= build/signoff/ccb
OWN_CHECKS = checks scan-check xcheck
# the sign-off runs alone once the layout is built
SIGNOFF_JOBS ?= 12

.PHONY: signoff signoff-run own-checks
signoff: views
	$(MAKE) --no-print-directory -j1 gds
	@failed=""; \
	$(MAKE) --no-print-directory -j1 signoff-run || failed="$$failed signoff-run"; \
	$(MAKE) --no-print-directory -j1 own-checks || failed="$$failed own-checks"; \
	[ -z "$$failed" ] || { echo "make signoff failed:$$failed"; exit 1; }

# the whole run writes the figures that the specification records
SIGNOFF_RECORD ?= --record
signoff-run:
	signoff run signoff/ccb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }
