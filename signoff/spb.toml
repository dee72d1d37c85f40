include = "signoff/spb.limits.toml"
design = "designs/spb.json"

[files]
synth = "build/spb/synth.v"
odb = "build/spb/final/spb.odb"
gds = "build/spb/final/spb.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spb_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

[[macro]]
name = "spb_part"
lef = "build/spb_part/views/spb_part.lef"
gds = "build/spb_part/final/spb_part.gds"
lib = { slow = "build/spb_part/views/spb_part_slow.lib", typical = "build/spb_part/views/spb_part_typical.lib", fast = "build/spb_part/views/spb_part_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the top's four chains after placement"

# RESETS
# One entry serves both modes. Shift mode holds every scan flop on its scan
# input, so that mode is not searched once the chains are in, and an entry of
# its own would match nothing there.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
reason = "asynchronous reset pins, each sampled by two-stage synchronizers: core_rst_n on core_clk, axi_rst_n on axi_clk and on core_clk for the divider"

# UNUSED PORT BITS
# AXI4-Lite answers only OKAY (0) and SLVERR (2), so bit 0 of each response
# is constant.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the control block answers OKAY or SLVERR only, both with bit 0 low"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are word-aligned, and no register has a field above bit 8"

[[allow]]
what = "unread_input"
names = ["op_data[0]", "op_data[1]", "op_data[2]", "op_data[3]", "op_data[4]", "op_data[5]", "op_data[6]", "op_data[7]", "op_data[8]", "op_data[9]"]
reason = "op_data[9:0] is reserved in the op encoding"

# PORT BUDGETS
# Register outputs behind a port buffer get the load-store outputs' 445 ps,
# so the neighbour keeps one share for every core_clk output. clkdiv_phase is
# timed on core_clk, not with the axi_* group.
[[timing.port]]
name = ["op_ready", "op_rel*", "fill_ready", "clkdiv_phase"]
modes = ["func"]
output_ns = [0.0, 0.445]

# Chain ends: 40% of the cycle to the tester each way, in every mode.
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0, 40]
output_pct = [0, 40]

# While the chains shift, the tester owns every pin and gets 40% of the cycle
# each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# The neighbours drive every pin from a mid-size buffer, and each output sees
# one buffer input behind about 15 um of wire.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# POWER
[power]
workload = "test=workload"
