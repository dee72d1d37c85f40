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

# OP FIELDS READ AT THE TOP
# The op bus carries every field to every partition. The constant index and
# the shuffle fields (op_data[36:27], [22:10]) are used by the top's constant
# banks and shuffle unit, and op_data[9:0] is reserved.
[[allow]]
what = "unread_input"
names = ["op_data[0]", "op_data[1]", "op_data[2]", "op_data[3]", "op_data[4]", "op_data[5]", "op_data[6]", "op_data[7]", "op_data[8]", "op_data[9]", "op_data[10]", "op_data[11]", "op_data[12]", "op_data[13]", "op_data[14]", "op_data[15]", "op_data[16]", "op_data[17]", "op_data[18]", "op_data[19]", "op_data[20]", "op_data[21]", "op_data[22]", "op_data[27]", "op_data[28]", "op_data[29]", "op_data[30]", "op_data[31]", "op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]", "op_data[36]"]
reason = "the partition reads the constant value and the shuffle result from their own ports, not these op fields"

# PORT BUDGETS
# The same figures as the partition's SDC, derived there from the floorplan:
# maxima from the farthest placement, minima from the nearest.
[[timing.port]]
name = ["op_data", "op_const"]
input_ns = [-0.005, 0.335]

# op_valid comes from the top's issue gate, which ANDs the four op_ready pins,
# so the two budgets share one cycle.
[[timing.port]]
name = ["op_valid"]
input_ns = [-0.005, 0.77]

[[timing.port]]
name = ["op_ready"]
output_ns = [-0.035, 0.77]

[[timing.port]]
name = ["core_rst_n"]
input_ns = [-0.005, 0.7]

[[timing.port]]
name = ["shf_*"]
input_ns = [-0.005, 0.265]
output_ns = [-0.035, 0.28]

[[timing.port]]
name = ["rel_*"]
output_ns = [-0.035, 0.31]

[[timing.port]]
name = ["fault_*", "evt_*"]
output_ns = [-0.035, 0.38]

# Load-store ports pass the top unregistered: the top's 500 and 445 ps plus the
# wire to the north edge.
[[timing.port]]
name = ["ls_*"]
input_ns = [-0.03, 0.745]
output_ns = [-0.03, 0.69]

# Chain ends: the top's 40% of the cycle plus the wire to the south edge.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [-0.03, 0.72]
output_ns = [-0.03, 0.72]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [-0.03, 4.275]
output_ns = [-0.03, 4.275]

# The top drives every pin from a mid-size repeater, and each output sees one
# repeater input behind a short stub of wire.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# POWER
[power]
workload = "test=workload"
