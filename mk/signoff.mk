# whole sign-off: the flow to GDS from an empty build folder, the sign-off
# command with every check, then the project's own target checks
SIGNOFF_OUT ?= build/signoff/ccb
OWN_CHECKS = checks scan-check xcheck

.PHONY: signoff signoff-run own-checks
signoff: views
	$(MAKE) --no-print-directory -j1 gds
	@failed=""; \
	$(MAKE) --no-print-directory -j1 signoff-run || failed="$$failed signoff-run"; \
	$(MAKE) --no-print-directory -j1 own-checks || failed="$$failed own-checks"; \
	[ -z "$$failed" ] || { echo "make signoff failed:$$failed"; exit 1; }

signoff-run:
	signoff run signoff/ccb.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }
