# ccb: RTL to GDS, bench, models and sign-off
# each part of the build lives in mk/

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
