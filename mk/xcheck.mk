# four-state reset simulation of the top in Icarus
.PHONY: xcheck
xcheck:
	tclsh tests/xcheck/xcheck.tcl -out build/xcheck

# A top with the ports of ccb whose l2_in0_valid flop has no reset must fail with that output
# unknown. The script wants every macro of design.json among its files, hence rtl/d2d_phy.sv.
XCHECK_BAD_OUT = build/scan-check/xcheck-bad

.PHONY: xcheck-bad
xcheck-bad:
	@mkdir -p $(XCHECK_BAD_OUT)
	@tclsh tests/xcheck/xcheck.tcl -out $(XCHECK_BAD_OUT) \
	  -files "tests/cases/xcheck_bad_ccb.sv rtl/d2d_phy.sv" > $(XCHECK_BAD_OUT)/output.txt; \
	  status=$$?; cat $(XCHECK_BAD_OUT)/output.txt; \
	  if [ $$status -eq 0 ]; then echo "xcheck-bad: the check passed a design with an unknown output"; exit 1; fi
	@grep -q '^XCHECK l2_in0_valid is x' $(XCHECK_BAD_OUT)/output.txt || { echo "xcheck-bad: l2_in0_valid not reported"; exit 1; }
	@grep -q '^XCHECK FAIL: [0-9]* unknown control outputs$$' $(XCHECK_BAD_OUT)/output.txt || { echo "xcheck-bad: no XCHECK FAIL line"; exit 1; }
	@if grep 'is x' $(XCHECK_BAD_OUT)/output.txt | grep -qv l2_in0_valid; then echo "xcheck-bad: other outputs unknown"; exit 1; fi
	@echo "xcheck-bad: the check fails on the bad design as expected"
