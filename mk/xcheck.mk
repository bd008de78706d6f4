# four-state reset simulation of the top in Icarus
.PHONY: xcheck
xcheck:
	tclsh tests/xcheck/xcheck.tcl -out build/xcheck
