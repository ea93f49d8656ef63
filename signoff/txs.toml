include = "signoff/txs.limits.toml"
design = "design.json"

[files]
synth = "build/txs/synth/txs.v"
def = "build/txs/final/txs.def"
gds = "build/txs/final/txs.gds"

[[mode]]
name = "func"
sdc = ["constraints/txs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.sv"]

# scan outputs in functional mode
# The chains stay stitched in func, but the pins carry nothing there; the
# constraints give the outputs half a period.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.446]

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_q*"]
to = ["u_cfg_port.req_stage1*"]
gated_by = ["u_reset_ctrl.u_cfg_sync.stage2*", "u_reset_ctrl.u_core_cfg_sync.stage2*"]
reason = "the registered request enters clk_core through two flops, the first cleared at once by either reset pin through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.core_ack*"]
to = ["u_cfg_port.u_ack_sync.stage1*"]
gated_by = ["u_reset_ctrl.cfg_rst_n*"]
reason = "the core acknowledge enters clk_cfg through two flops, cleared by the register port reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.field_*"]
reason = "the request fields are held while the request is up and are captured behind a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_rdata*"]
reason = "the read data is held until the acknowledge falls and is loaded behind a clock gate that the synchronized acknowledge opens"

# resets and test pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously into a two-flop synchronizer of its domain, and rst_core_n into one of clk_cfg too"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.u_cfg_sync.stage2", "u_reset_ctrl.u_core_cfg_sync.stage2"]
modes = ["func"]
reason = "the register port's synchronized reset clears the first stage of the clk_core request synchronizer at once and releases it while the request register is held low by the tree"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test_mode is set before a mode starts and held through it, and so is scan_en in func; in shift scan_en changes between shift and capture on the tester's clock, which drives both clocks in phase, and its paths to the flops of both are timed there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the 16 chains; the RTL leaves scan_in unread and ties scan_out low"

# scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the layout puts a lockup latch where chain 12 passes from its clk_cfg flops to its clk_core flops"

# register port width
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are at most 16 bits wide, so the upper half of the write data is not read"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "reads return the 16-bit registers zero-extended to 32 bits"

[power]
workload = "test=workload"

[routing]
top_supply_layer = "M9"
