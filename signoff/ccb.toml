include = "signoff/ccb.limits.toml"
design = "design.json"

[files]
synth = "build/flow-ccb/results/asap7/ccb/base/1_2_yosys.v"
odb = "build/flow-ccb/results/asap7/ccb/base/6_final.odb"
gds = "build/flow-ccb/results/asap7/ccb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccb_shift.sdc"]

# the kit's SRAM models have other ports than their LEF and Liberty
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# the PHY is a black box, with views written from its data sheet
[[macro]]
name = "d2d_phy"
lef = "views/d2d_phy.lef"
lib = { slow = "views/d2d_phy_slow.lib", typical = "views/d2d_phy_typical.lib", fast = "views/d2d_phy_fast.lib" }
model = ["tb/d2d_phy_model.sv"]

[[rebuilt]]
committed = "views/d2d_phy*.l*"
built = "build/flow-views/d2d_phy*.l*"

# every functional flop but the synchronizer stages becomes its scan twin at the
# floorplan, and the chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their ports are added by the flow after synthesis"
