include = "signoff/spb_part.limits.toml"
design = "designs/spb_part.json"

[files]
synth = "build/spb_part/synth.v"
odb = "build/spb_part/final/spb_part.odb"
gds = "build/spb_part/final/spb_part.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spb_part_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after placement"

# PORT BUDGETS
# The same figures as the partition's SDC, derived there from the floorplan:
# maxima from the farthest placement, minima from the nearest.
[[timing.port]]
name = ["op_data", "op_const"]
input_ns = [-0.005, 0.34]

# op_valid comes from the top's issue gate, which ANDs the four op_ready pins,
# so the two budgets share one cycle.
[[timing.port]]
name = ["op_valid"]
input_ns = [-0.005, 0.785]

[[timing.port]]
name = ["op_ready"]
output_ns = [-0.035, 0.79]

[[timing.port]]
name = ["core_rst_n"]
input_ns = [-0.005, 0.33]

[[timing.port]]
name = ["shf_*"]
input_ns = [-0.005, 0.225]
output_ns = [-0.035, 0.27]

[[timing.port]]
name = ["rel_*"]
output_ns = [-0.035, 0.29]

[[timing.port]]
name = ["fault_*", "evt_*"]
output_ns = [-0.035, 0.36]

# Load-store ports pass the top unregistered: the top's 500 and 445 ps plus the
# wire to the north edge.
[[timing.port]]
name = ["ls_*"]
input_ns = [-0.03, 0.74]
output_ns = [-0.03, 0.685]

# Chain ends: the top's 40% of the cycle plus the wire to the south edge.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [-0.03, 0.69]
output_ns = [-0.03, 0.69]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [-0.03, 4.245]
output_ns = [-0.03, 4.245]

# The top drives every pin from a mid-size repeater, and each output sees one
# repeater input behind a short stub of wire.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# POWER
[power]
workload = "test=workload"
