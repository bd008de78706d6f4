export DESIGN_NAME = ccb
export DESIGN_NICKNAME = ccb
export PLATFORM = asap7

CCB_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CCB_ROOT := $(abspath $(CCB_DIR)/../..)

# synthesis
export VERILOG_FILES ?= $(addprefix $(CCB_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(CCB_ROOT)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CCB_ROOT)/constraints/ccb.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(CCB_DIR)/canonicalize.tcl
# flop arrays (class buffers, tracker entries) are meant to map to flops
export SYNTH_MEMORY_MAX_BITS = 65536

# macros and the PHY
CCB_SRAMS = fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
CCB_SRAM_LIBS = $(foreach m,$(CCB_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(CCB_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(CCB_ROOT)/views/d2d_phy.lef
export ADDITIONAL_LIBS = $(CCB_SRAM_LIBS) $(CCB_ROOT)/views/d2d_phy_slow.lib
export GDS_ALLOW_EMPTY = (fake.*|d2d_phy)

# corners, each with the typical-only SRAM views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CCB_SRAM_LIBS) $(CCB_ROOT)/views/d2d_phy_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CCB_SRAM_LIBS) $(CCB_ROOT)/views/d2d_phy_fast.lib

# floorplan
# at 53 the frozen RTL's cells round the core one 0.432 um step wider, past
# the die area goal (69,065 against 69,000 um2)
export CCB_CORE_UTILIZATION = 53.1
export CCB_UTILIZATION_LIMIT = 65
export CCB_ASPECT_RATIO = 1.6
export CCB_EDGE_MARGIN = 1.08
export CCB_SOUTH_MARGIN = 2.16
export CCB_PHY_KEEPOUT = 5
export CCB_BANK_CHANNEL = 12
export CCB_POCKET_CHANNEL = 8
export CCB_WING_EDGE_GAP = 5.4
export CCB_POCKET_GAP = 2.16
export FOOTPRINT_TCL = $(CCB_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CCB_DIR)/macros.tcl
export POST_TAPCELL_TCL = $(CCB_DIR)/clock.tcl
# the unit gates each drive a whole branch from the root, where the synthesized
# ICGx1 took 50 to 130 ps and its enables missed setup (runs/full-5)
export CCB_UNIT_GATE_CELL = ICGx4_ASAP7_75t_L
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(CCB_DIR)/pdn.tcl
export POST_PDN_TCL = $(CCB_DIR)/supply.tcl

# power grid straps, in um: width spacing pitch offset
export CCB_PDN_M5 = 0.12 0.072 10.8 2.7
export CCB_PDN_M6 = 0.288 0.096 10.8 5.4
export CCB_PDN_M7 = 0.544 0.544 5.4 2.7
export CCB_PDN_M8 = 1.6 1.6 12.0 3.0
export CCB_PDN_M9 = 1.6 1.6 21.6 5.4
export CCB_PDN_SRAM_M5 = 0.12 0.072 1.08 0.5

# scan
export CCB_SCAN_CHAINS = clk 8 pclk 1
export CCB_SYNC_FLOPS = *stage_first* *stage_second* *sync.sync_out*

# placement
# the placer's congestion estimate stops short of its default target on the
# wide class-buffer muxes and then spends most of its time in inflation rounds
export PLACE_DENSITY = 0.60
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.25
export POST_GLOBAL_PLACE_TCL = $(CCB_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(CCB_DIR)/supply.tcl
# slew and capacitance repair keeps a fifth in hand for the routed wires,
# which left 3,659 pins up to 18% over the slow corner's slew limit in full-6
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
# the tree is built without timing repair, and the hook repairs once the port
# budgets have been read again against the built tree
export PRE_CTS_TCL = $(CCB_DIR)/cts.tcl
export POST_CTS_TCL = $(CCB_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CCB_FLOW_SDC = $(CCB_ROOT)/constraints/ccb.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CCB_MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
# balance window and clock slew at the slow corner with placement parasitics,
# in ps; extracted skew came out 10% below this estimate in full-6
export CCB_CLOCK_WINDOW = 55
export CCB_CLOCK_WINDOW_TOP = 0.995
export CCB_CLOCK_SLEW_LIMIT = 75
export CCB_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CCB_CLOCK_STRONG_BUFFER = BUFx12f_ASAP7_75t_L
export CCB_CLOCK_BALANCE_ROUNDS = 6
export HOLD_SLACK_MARGIN = 10
# stretch of a scan band, in um, inside which a tree family's leaves are
# taken together (restitch.tcl)
export CCB_SCAN_REACH = 20
# delay cells that hold repair after the tree may use
export CCB_HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export TNS_END_PERCENT = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# the stage reports time every path again at each stage, minutes each at this
# size; the sign-off times the layout, and the hooks report what they repair
export SKIP_REPORT_METRICS = 1
# global-route capacity by layer, set only for the router (route.tcl): M2 and
# M3 are kept for pin access, where half of the detailed router's violations
# were in full-6 under the platform's flat 0.25
export PRE_GLOBAL_ROUTE_TCL = $(CCB_DIR)/route.tcl
export CCB_ROUTE_ADJUST = M2 0.6 M3 0.45 M4 0.25 M5 0.15 M6 0.15 M7 0.1
# the router's extra iterations left a few grid cells one track over on the
# trees of full-7 (after 13) and of full-8's trial A (5 cells at iteration 25,
# two minutes an iteration); on full-9's tree 70 cells were over at the 5th,
# 8 at the 10th and 16 at the 15th, so iterations past 15 gained nothing
# there: those cells go to the detailed router, and the hook stops the stage
# when more than CCB_GRT_MAX_OVERFLOW cells are left
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
export CCB_GRT_MAX_OVERFLOW = 50
# the stock repair after global route ran over an hour on 145,000 cells
# (full-2), so it is left out here and a session of its own repairs after the
# trim (grt_repair_stage.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(CCB_DIR)/grt_repair.tcl

# clock trim
# on the global route's parasitics (grt_clock.tcl), a tree net whose sinks
# spread by more than CCB_CLOCK_SPLIT_SPREAD ps is cut into groups at most
# CCB_CLOCK_SPLIT_SPAN um long, and early pins get delay buffers in
# CCB_CLOCK_TRIM_ROUNDS rounds against CCB_CLOCK_WINDOW. On full-11's global
# route, 25 ps and 60 um left 71.0 ps from the earliest to the latest clock
# pin, and 15 ps and 40 um 86.0 ps; a second round of cuts made the latest pins
# later (runs/full-11.rst, trial C)
export CCB_CLOCK_SPLIT_SPREAD = 25
export CCB_CLOCK_SPLIT_SPAN = 60
export CCB_CLOCK_SPLIT_ROUNDS = 1
export CCB_CLOCK_TRIM_ROUNDS = 3
# the delay buffers bring early pins at most this far past the median arrival,
# in ps (grt_clock.tcl, step 3)
export CCB_CLOCK_TRIM_LIFT = 0

# global-route repair
# slew, capacitance, the worst setup paths in a bounded number of passes, then
# hold against the trimmed tree with the ECO's margin, so that the detailed
# route carries the hold cells; in full-11 they came only in the ECO stage,
# 2,139 of them, and its route of 17,488 nets took 2 h 25 min
export CCB_GRT_REPAIR_PASSES = 1000
export CCB_GRT_HOLD_MARGIN = 15

# detailed routing
# the router has no way to resume: started on a routed database it begins its
# schedule again at the first pass, which rips up and reroutes every net (seen
# on a small design), so the stage runs the whole schedule and the database is
# saved at its end; the further-passes stage serves a route left unfinished
export DETAILED_ROUTE_END_ITERATION ?= 64
# each round of antenna repair after detailed routing reruns the router's
# first passes; the sign-off's antenna check judges the routed wires instead
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# further routing passes
export CCB_ROUTE_MORE_ITERATIONS = 64

# eco
# margins over the sign-off's figures, in ps, for the flow's single
# extraction against the sign-off's own
export CCB_ECO_SETUP_MARGIN = 10
export CCB_ECO_HOLD_MARGIN = 15
# the tree's trim on the extraction (eco_clock.tcl): a band of this many ps,
# 10 ps inside the skew limit of 80 ps for the route's change to the trimmed
# nets, in rounds of stronger cells above the late pins and delay buffers in
# front of the early ones
export CCB_ECO_SKEW_BAND = 70
export CCB_ECO_SKEW_ROUNDS = 3
# and then clock slew at the slow corner, in ps, for the sign-off's limit of
# 60 ps at TT: on full-17's global route every clock pin over 60 ps at TT but
# one was over 72 ps at SS (slews 1.44 times TT's at the median)
export CCB_ECO_CLOCK_SLEW = 72

# final report
export PRE_FINAL_REPORT_TCL = $(CCB_DIR)/final.tcl
