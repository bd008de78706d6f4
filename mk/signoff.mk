# whole sign-off: the flow to GDS from an empty build folder, the sign-off
# command with every check, then the project's own target checks
SIGNOFF_OUT ?= build/signoff/ccb

.PHONY: signoff signoff-run
signoff: views
	$(MAKE) --no-print-directory -j1 gds
	$(MAKE) --no-print-directory -j1 signoff-run

signoff-run:
	signoff run signoff/ccb.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)
