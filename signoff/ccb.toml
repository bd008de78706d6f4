include = "signoff/ccb.limits.toml"
design = "design.json"

# about 130,000 cells flat, so every tool gets four times its usual time
patience = 4

# the flow's stage to judge; -D stage=3_place serves the netlist checks before routing
[vars]
stage = "6_final"

[files]
synth = "build/flow-ccb/results/asap7/ccb/base/1_2_yosys.v"
odb = "build/flow-ccb/results/asap7/ccb/base/$stage.odb"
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

# interface bits that the specification fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["l2_release_data[10]", "l2_release_data[11]", "l2_release_data[12]", "l2_release_data[13]", "l2_release_data[14]", "l2_release_data[15]"]
reason = "release data bits 15:10 are zero by the interface, above the parity, far-copy and tag fields"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit and word aligned, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["l2_iack_data[8]", "l2_iack_data[9]", "l2_iack_data[10]", "l2_iack_data[11]", "l2_iack_data[12]", "l2_iack_data[13]", "l2_iack_data[14]", "l2_iack_data[15]"]
reason = "an invalidation acknowledgment carries only its 8-bit tracker id, and bits 15:8 are ignored by the interface"

# crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_first"]
reason = "rst_n is asynchronous at the pin and enters the clk domain through ccb_reset_sync"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb_reset_sync.stage_first"]
reason = "preset_n is asynchronous at the pin and enters the pclk domain through ccb_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage_second"]
reason = "the core's synchronized reset is read in the pclk domain through a ccb_sync, so that the APB side waits for the core to leave reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_req", "u_core_regs.core_ack"]
reason = "request and acknowledge of the APB window handshake, each through a ccb_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_write", "u_apb.core_wdata", "u_apb.core_addr"]
reason = "held by the pclk side from the request to the acknowledge, and sampled in the clk domain only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_rdata", "u_core_regs.core_error"]
reason = "held by the clk side from the acknowledge to the next request, and read in the pclk domain only after the synchronized acknowledge"
