include = ["signoff/ept_tile.limits.toml", "signoff/ept_tile.bumps.toml"]
design = "design.json"

[files]
synth = "build/ept_tile/synth.v"
def = "build/ept_tile/final.def"
gds = "build/ept_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ept_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ept_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# the hardened lane, four copies: the routed lane's abstract, its GDS, and a timing view for each
# corner written in a session of its own from constraints without the port drivers
[[macro]]
name = "ept_lane"
lef = "build/ept_lane/ept_lane.lef"
gds = "build/ept_lane/final.gds"
lib = { slow = "build/ept_lane/ept_lane_SS.lib", typical = "build/ept_lane/ept_lane_TT.lib", fast = "build/ept_lane/ept_lane_FF.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
reason = "each reset is asserted at once and released through three flops of its own clock (ept_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["u_reset_main.stage*"]
reason = "the synchronized main reset releases the register port's view of it through three flops of clk_reg"

# register port handshake, clk_reg and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.u_port.cross_req*", "u_reg_block.u_bridge.cross_ack*", "u_reg_block.u_bridge.cross_busy*"]
reason = "the four-phase request crosses to clk, its acknowledge and busy flag back to clk_reg, two flops each (ept_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.u_port.cross_write*", "u_reg_block.u_port.cross_addr*", "u_reg_block.u_port.cross_wdata*"]
reason = "captured in clk_reg before the request rises and held until its acknowledge; taken in clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.u_bridge.cross_rdata*"]
reason = "loaded in clk before the acknowledge rises and held until the request falls; taken in clk_reg under the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's five scan chains are stitched after global placement; the RTL ties their scan_out bits low and passes the lanes' 32 chains through a register at either end"
