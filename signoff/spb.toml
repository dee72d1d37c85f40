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
