# bench on the RTL through the sign-off command
SIGNOFF_JOBS ?= 4

.PHONY: bench lint
bench:
	signoff run signoff/ccb.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  -Isim $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv sim/fakeregfile_32x46.sv --top-module ccb
