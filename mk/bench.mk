# bench on the RTL through the sign-off command
SIGNOFF_JOBS ?= 4
KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: bench lint
bench:
	signoff run signoff/ccb.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# the kit's model of the clock-gate cell is read only for elaboration
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM \
	  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN $(RTL_FILES) sim/*.sv $(KIT_SEQ_MODEL) --top-module ccb
