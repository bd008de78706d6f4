# physical flow of ccb through placement, with ORFS as the engine
export FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow-ccb
FLOW_THREADS ?= 8
FLOW_CONFIG := $(abspath flow/ccb/config.mk)
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/ccb/base
FLOW_OBJECTS = $(FLOW_BUILD)/objects/asap7/ccb/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# the platform overwrites DONT_USE_CELLS from the design's setup, so it goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# the engine's stage targets must run in order, whatever -j the caller gives
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_BUILD)) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(abspath $(FLOW_RTL))' $(FLOW_ORFS_ARGS)
FLOW_ENV = . $(FLOW_OBJECTS)/vars.sh &&
FLOW_OPENROAD = openroad -no_splash -exit -threads $(FLOW_THREADS)

# CI's placement is neither timing- nor congestion-driven and writes no stage
# reports, which saves most of the place stage, and its checks depend on none of these
FLOW_CI_PLACE_ARGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
FLOW_CI_ORFS_ARGS = SKIP_REPORT_METRICS=1
FLOW_CI_LEGALIZE_ARGS = ENABLE_DPO=0 POST_DETAIL_PLACE_TCL=
FLOW_PLACE_ARGS ?= $(if $(filter true,$(CI)),$(FLOW_CI_PLACE_ARGS))
FLOW_ORFS_ARGS ?= $(if $(filter true,$(CI)),$(FLOW_CI_ORFS_ARGS))

# a stage reruns only when the content of its inputs changes, and synthesis
# reads only the part of the setup above its floorplan section
FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(wildcard views/*.lib) flow/ccb/canonicalize.tcl
FLOW_SYNTH_SETUP = $(shell sed -n '1,/^\# floorplan/p' flow/ccb/config.mk | md5sum)
FLOW_SDC_INPUTS = $(wildcard constraints/*.sdc)
flow_setup_to = $(shell sed -n '1,/^\# $(1)/p' flow/ccb/config.mk | md5sum)
FLOW_FLOORPLAN_INPUTS = flow/lib/flow.tcl flow/lib/scan.tcl \
  $(addprefix flow/ccb/,outline.tcl floorplan.tcl plan.tcl macros.tcl pins.tcl clock.tcl pdn.tcl supply.tcl) \
  $(wildcard constraints/*.sdc) $(wildcard views/*.lef views/*.lib)
FLOW_PLACE_INPUTS = flow/lib/flow.tcl flow/lib/scan.tcl flow/ccb/place.tcl flow/ccb/supply.tcl
FLOW_CTS_INPUTS = flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/restitch.tcl flow/ccb/cts.tcl flow/ccb/cts_repair.tcl flow/ccb/cts_balance.tcl
FLOW_ROUTE_INPUTS = flow/lib/flow.tcl flow/ccb/route.tcl flow/ccb/grt_repair.tcl
FLOW_TRIM_INPUTS = flow/lib/flow.tcl flow/ccb/grt_clock.tcl flow/ccb/grt_clock_stage.tcl
FLOW_GRT_REPAIR_INPUTS = flow/lib/flow.tcl flow/ccb/grt_repair_stage.tcl
FLOW_MORE_INPUTS = flow/ccb/route_more.tcl
FLOW_ECO_TRIM_INPUTS = flow/lib/flow.tcl flow/ccb/eco_trim.tcl flow/ccb/eco_clock.tcl flow/ccb/final.tcl
FLOW_ECO_INPUTS = flow/lib/flow.tcl flow/ccb/eco.tcl flow/ccb/final.tcl
FLOW_ECO_ROUTE_INPUTS = flow/ccb/eco_route.tcl flow/ccb/eco_pins.tcl flow/eco_pins.py
FLOW_FINAL_INPUTS = flow/ccb/final.tcl

define flow_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: synth floorplan place cts grt route route-more eco final gds ci-place check-floorplan early views flow-stamps layout-png

flow-stamps:

$(FLOW_STAMPS)/synth.md5: flow-stamps
	$(call flow_stamp,$(FLOW_SYNTH_INPUTS),$(FLOW_RTL) $(FLOW_DONT_USE) $(FLOW_SYNTH_SETUP))

$(FLOW_STAMPS)/sdc.md5: flow-stamps
	$(call flow_stamp,$(FLOW_SDC_INPUTS))

$(FLOW_STAMPS)/floorplan.md5: flow-stamps
	$(call flow_stamp,$(FLOW_FLOORPLAN_INPUTS),$(call flow_setup_to,placement))

$(FLOW_STAMPS)/place.md5: flow-stamps
	$(call flow_stamp,$(FLOW_PLACE_INPUTS),$(FLOW_PLACE_ARGS) $(call flow_setup_to,clock tree))

$(FLOW_STAMPS)/cts.md5: flow-stamps
	$(call flow_stamp,$(FLOW_CTS_INPUTS),$(call flow_setup_to,routing))

$(FLOW_STAMPS)/route.md5: flow-stamps
	$(call flow_stamp,$(FLOW_ROUTE_INPUTS),$(call flow_setup_to,clock trim))

$(FLOW_STAMPS)/trim.md5: flow-stamps
	$(call flow_stamp,$(FLOW_TRIM_INPUTS),$(call flow_setup_to,global-route repair))

$(FLOW_STAMPS)/grtrepair.md5: flow-stamps
	$(call flow_stamp,$(FLOW_GRT_REPAIR_INPUTS),$(call flow_setup_to,detailed routing))

$(FLOW_STAMPS)/detail.md5: flow-stamps
	$(call flow_stamp,$(FLOW_ROUTE_INPUTS) $(FLOW_TRIM_INPUTS) $(FLOW_GRT_REPAIR_INPUTS),$(call flow_setup_to,further routing passes))

$(FLOW_STAMPS)/more.md5: flow-stamps
	$(call flow_stamp,$(FLOW_MORE_INPUTS),$(call flow_setup_to,eco))

$(FLOW_STAMPS)/ecotrim.md5: flow-stamps
	$(call flow_stamp,$(FLOW_ECO_TRIM_INPUTS),$(call flow_setup_to,final report))

$(FLOW_STAMPS)/eco.md5: flow-stamps
	$(call flow_stamp,$(FLOW_ECO_INPUTS),$(call flow_setup_to,final report))

$(FLOW_STAMPS)/ecoroute.md5: flow-stamps
	$(call flow_stamp,$(FLOW_ECO_ROUTE_INPUTS),$(call flow_setup_to,final report))

$(FLOW_STAMPS)/final.md5: flow-stamps
	$(call flow_stamp,$(FLOW_FINAL_INPUTS),$(shell md5sum < flow/ccb/config.mk))

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.md5
	rm -f $(FLOW_RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys

# the constraints reach the database here, so a change to them skips Yosys
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/sdc.md5
	$(ORFS) do-1_synth

# floorplan from the synthesized area
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.md5
	$(ORFS) vars
	$(FLOW_ENV) CCB_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb CCB_OUTLINE_FILE=$(FLOW_BUILD)/outline.env \
	  $(FLOW_OPENROAD) flow/ccb/outline.tcl
	. $(FLOW_BUILD)/outline.env && $(ORFS) DIE_AREA="$$DIE_AREA" CORE_AREA="$$CORE_AREA" do-floorplan

# placement, stitching, repair and legalization
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.md5
	$(ORFS) $(FLOW_PLACE_ARGS) do-place

# clock tree, with the repair against the built tree
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.md5
	$(ORFS) do-cts

# global and detailed routing
grt: $(FLOW_RESULTS)/5_1_grt.odb

# the main route, then the clock tree's trim and the repair, each in a session
# of its own on the database before it (flow/ccb/grt_clock_stage.tcl,
# grt_repair_stage.tcl), so that a change to one redoes only it and what follows
$(FLOW_RESULTS)/5_1_grt_main.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.md5
	$(ORFS) do-grt
	mv $(FLOW_RESULTS)/5_1_grt.odb $@

$(FLOW_RESULTS)/5_1_grt_clock.odb: $(FLOW_RESULTS)/5_1_grt_main.odb $(FLOW_STAMPS)/trim.md5
	$(FLOW_STAGE) flow/ccb/grt_clock_stage.tcl > $(FLOW_LOGS)/5_1_grt_clock.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/5_1_grt_clock.log; false)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/5_1_grt_clock.odb $(FLOW_STAMPS)/grtrepair.md5
	$(FLOW_STAGE) flow/ccb/grt_repair_stage.tcl > $(FLOW_LOGS)/5_1_grt_repair.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/5_1_grt_repair.log; false)

route: $(FLOW_RESULTS)/5_2_route.odb

route-more: $(FLOW_RESULTS)/5_2_route_more.odb

eco: $(FLOW_RESULTS)/5_route.odb

# The detailed router keeps each batch of workers (a quarter of the die) until
# the batch ends; with the C library's allocator the freed memory is not used
# again and the first pass outgrew 48 GB at 145,000 cells, while jemalloc hands
# it back at each batch's end (about 45 GB peak in full-3, so keep some swap)
FLOW_MALLOC ?= $(firstword $(wildcard /lib/x86_64-linux-gnu/libjemalloc.so.2 /usr/lib/x86_64-linux-gnu/libjemalloc.so.2))
FLOW_ROUTE_ENV = $(if $(FLOW_MALLOC),LD_PRELOAD=$(FLOW_MALLOC) MALLOC_CONF=background_thread:true$(,)dirty_decay_ms:2000$(,)muzzy_decay_ms:0)
, := ,

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/detail.md5
	$(if $(FLOW_MALLOC),,$(error the detailed router needs jemalloc (apt package libjemalloc2)))
	$(FLOW_ROUTE_ENV) $(ORFS) do-5_2_route

# further passes of the router, then the ECO: repair against extracted
# parasitics, the changed nets routed again, and fill
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/ccb/base
FLOW_STAGE = $(ORFS) vars && $(FLOW_ENV) $(FLOW_STAGE_ENV) SCRIPTS_DIR=$(FLOW_HOME)/scripts $(FLOW_OPENROAD)

$(FLOW_RESULTS)/5_2_route_more.odb: FLOW_STAGE_ENV = $(FLOW_ROUTE_ENV)

$(FLOW_RESULTS)/5_2_route_more.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/more.md5
	$(FLOW_STAGE) flow/ccb/route_more.tcl > $(FLOW_LOGS)/5_2_route_more.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_2_route_more.log; false)

# The ECO stage repairs against the sign-off's own extraction of the routed
# database: the sign-off's parasitics check writes one SPEF for each corner. No
# session of the flow extracts and then writes a database, since odb's wire
# ordering in extract_parasitics rewrites the wires that it reads; in full-10
# that extraction, run inside the repair session, also crashed in four of seven
# starts, while each of nine extractions alone in a session of their own
# completed. The repair runs with the C library's allocator and its detailed
# route under jemalloc, since without it the router outgrew the machine.
FLOW_ECO_SIGNOFF = $(FLOW_BUILD)/eco-signoff

$(FLOW_ECO_SIGNOFF)/parasitics/SS.spef: $(FLOW_RESULTS)/5_2_route_more.odb
	signoff run signoff/ccb.toml --only parasitics -D stage=5_2_route_more -j $(FLOW_THREADS) \
	  --out $(FLOW_ECO_SIGNOFF) > $(FLOW_LOGS)/5_3_eco_parasitics.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_3_eco_parasitics.log; false)

# the tree's trim and the repair run in sessions of their own, since an
# estimate set after the trim's incremental route left every driver without
# parasitics (runs/full-18.rst)
$(FLOW_RESULTS)/5_3_eco_trim.odb: FLOW_STAGE_ENV = CCB_ECO_PARASITICS=$(abspath $(FLOW_ECO_SIGNOFF))/parasitics
$(FLOW_RESULTS)/5_3_eco_trim.odb: $(FLOW_RESULTS)/5_2_route_more.odb $(FLOW_ECO_SIGNOFF)/parasitics/SS.spef $(FLOW_STAMPS)/ecotrim.md5
	$(FLOW_STAGE) flow/ccb/eco_trim.tcl > $(FLOW_LOGS)/5_3_eco_trim.log 2>&1 || (rm -f $@; tail -20 $(FLOW_LOGS)/5_3_eco_trim.log; false)

$(FLOW_RESULTS)/5_3_eco_repair.odb: FLOW_STAGE_ENV = CCB_ECO_PARASITICS=$(abspath $(FLOW_ECO_SIGNOFF))/parasitics
$(FLOW_RESULTS)/5_3_eco_repair.odb: $(FLOW_RESULTS)/5_3_eco_trim.odb $(FLOW_ECO_SIGNOFF)/parasitics/SS.spef $(FLOW_STAMPS)/eco.md5
	$(FLOW_STAGE) flow/ccb/eco.tcl > $(FLOW_LOGS)/5_3_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_3_eco.log; false)

$(FLOW_RESULTS)/5_3_eco_route.odb: FLOW_STAGE_ENV = $(FLOW_ROUTE_ENV)
# The router may stop on a pin that it finds without an access point in its
# work area (DRT-1231), on a net that the repair did not touch: in full-10, a
# scan flop's enable beside two new hold buffers, 27 minutes in. The pin's net
# then loses its wire too, and the route starts again, at most four times. The
# list holds for the repaired database that it was made on. Each start runs in
# a subshell, since the stage's settings that one start reads would otherwise
# reach the next start's generation of them (ORFS then misses its defaults).
FLOW_ECO_REROUTE = $(FLOW_RESULTS)/5_3_eco_reroute.txt

# the nets whose wire meets a pin away from its preferred access point, from
# the router's pin access on the repaired database
$(FLOW_RESULTS)/5_3_eco_pins.txt: $(FLOW_RESULTS)/5_3_eco_repair.odb $(FLOW_STAMPS)/ecoroute.md5
	$(FLOW_STAGE) flow/ccb/eco_pins.tcl > $(FLOW_LOGS)/5_3_eco_pins.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_3_eco_pins.log; false)
	openroad -python -no_splash -exit flow/eco_pins.py $(FLOW_RESULTS)/5_3_eco_pins.odb $@.new >> $(FLOW_LOGS)/5_3_eco_pins.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_3_eco_pins.log; false)
	grep '^eco_pins:' $(FLOW_LOGS)/5_3_eco_pins.log
	rm -f $(FLOW_RESULTS)/5_3_eco_pins.odb
	mv $@.new $@

$(FLOW_RESULTS)/5_3_eco_route.odb: $(FLOW_RESULTS)/5_3_eco_repair.odb $(FLOW_RESULTS)/5_3_eco_pins.txt $(FLOW_STAMPS)/ecoroute.md5
	@[ $(FLOW_ECO_REROUTE) -nt $< ] || rm -f $(FLOW_ECO_REROUTE)
	@for try in 1 2 3 4; do \
	  echo "eco route: start $$try"; \
	  if ( $(FLOW_STAGE) flow/ccb/eco_route.tcl ) > $(FLOW_LOGS)/5_3_eco_route.log 2>&1; then exit 0; fi; \
	  cp $(FLOW_LOGS)/5_3_eco_route.log $(FLOW_LOGS)/5_3_eco_route_$$try.log; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(FLOW_LOGS)/5_3_eco_route.log); \
	  if [ -z "$$pins" ]; then tail -20 $(FLOW_LOGS)/5_3_eco_route.log; exit 1; fi; \
	  echo "$$pins" | tee -a $(FLOW_ECO_REROUTE); \
	done; echo "eco route: DRT-1231 in each of four starts"; exit 1

# the ECO's figures after its route are the whole sign-off's
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_eco_route.odb
	cp $(FLOW_RESULTS)/5_3_eco_route.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $< $@

# fill, final report and GDS
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.md5
	$(ORFS) do-finish

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) vars
	$(FLOW_ENV) CCB_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb CCB_CHECK_ODB=$(FLOW_CHECK_ODB) \
	  $(FLOW_OPENROAD) flow/check_floorplan.tcl

early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/ccb.toml --early $(FLOW_RESULTS)/3_place.odb -j $(FLOW_THREADS) --out $(FLOW_BUILD)/early

# CI: the flow on a fresh build folder up to legal placement, for the checks in
# mk/ci.mk. The place stage's first two steps leave the floorplan's database as
# it is, since the pins are placed there, so global placement starts from it.
# Legalization follows without the resizer or detailed improvement, and the grid
# check that the stage runs after detailed placement runs in ci-floorplan. With
# no resizer buffers, the placed utilization that check-floorplan reads is about
# a point below the full stage's (57.7% against 58.9% on RTL 00cb651).
ci-place:
	rm -rf $(FLOW_BUILD)
	$(MAKE) -j1 --no-print-directory floorplan FLOW_ORFS_ARGS='$(FLOW_CI_ORFS_ARGS)'
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) $(FLOW_CI_ORFS_ARGS) $(FLOW_CI_PLACE_ARGS) do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) $(FLOW_CI_ORFS_ARGS) $(FLOW_CI_LEGALIZE_ARGS) do-3_5_place_dp do-3_place do-3_place.sdc

# the layout picture of a stage's database, drawn from its DEF; for a routed
# stage the wires of M2 to M7 are drawn too
PNG_STAGE ?= 6_final
PNG_OUT ?= $(FLOW_BUILD)/$(PNG_STAGE).png
PNG_ROUTED ?= $(if $(filter 5_% 6_%,$(PNG_STAGE)),1,0)

layout-png: $(FLOW_RESULTS)/$(PNG_STAGE).odb
	$(ORFS) vars
	$(FLOW_ENV) echo 'read_db $(FLOW_RESULTS)/$(PNG_STAGE).odb; write_def $(FLOW_BUILD)/$(PNG_STAGE).def' | \
	  openroad -no_splash -exit
	$(FLOW_ENV) CCB_PNG_ROUTED=$(PNG_ROUTED) $${PYTHON_EXE:-python3} flow/layout_png.py $(PNG_OUT) \
	  $(FLOW_BUILD)/$(PNG_STAGE).def $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

views:
	tclsh views/d2d_phy_views.tcl build/flow-views
