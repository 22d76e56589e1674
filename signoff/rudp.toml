include = "signoff/rudp.limits.toml"
design = "design.json"
patience = 4

# clk and axi_aclk come from one PLL with coincident rising edges, and the
# constraints time every path between them as synchronous
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rudp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rudp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design, and test pins are held inactive in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset pin passes a two-flop synchronizer that asserts and releases synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "in test mode the reset pins bypass the synchronizers and the tester holds them steady during shift"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of every AXI4-Lite response is 0"
