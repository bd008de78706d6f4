# scan shift simulation of a netlist with scan
SCAN_NETLIST ?= build/flow-ccb/results/asap7/ccb/base/6_final.v
SCAN_THREADS ?= 4
SCAN_CHECK = python3 checks/scan/scan_check.py --threads $(SCAN_THREADS)
SCAN_BAD_OUT = build/scan-check/bad

.PHONY: scan-check scan-check-bad
scan-check:
	$(SCAN_CHECK) --netlist $(SCAN_NETLIST) --out build/scan-check/ccb

# the bad netlist must fail the check itself (exit code 1, not 2 for a check that cannot run)
# and show every expected line
scan-check-bad:
	@mkdir -p $(SCAN_BAD_OUT)
	@$(SCAN_CHECK) --netlist tests/cases/scan_bad_chain.v --out $(SCAN_BAD_OUT) > $(SCAN_BAD_OUT)/output.txt; \
	  status=$$?; cat $(SCAN_BAD_OUT)/output.txt; \
	  if [ $$status -ne 1 ]; then echo "scan-check-bad: exit code $$status, expected 1"; exit 1; fi
	@while read -r line; do \
	  grep -Eq "$$line" $(SCAN_BAD_OUT)/output.txt || { echo "scan-check-bad: nothing matches '$$line'"; exit 1; }; \
	done < tests/cases/scan_bad_chain.expect
	@echo "scan-check-bad: the check fails on the bad netlist as expected"
