# PARTITION PORT BUDGETS
# Delays in ps from the mean clock arrival at the partition's registers. One
# set serves all four placements: each maximum is taken at the farthest
# placement and the slow corner, each minimum at the nearest placement and the
# fast corner.
#
# Floorplan: die 342.144 x 256.5 um, partitions of 142.182 x 110.7 um in
# channels of 11.7 um, spine from x = 148.2 to 194.0 um, die centre at
# (171.1, 128.3) um. u_part0 and u_part1 are placed west in R0 at y = 134.0 and
# 11.7 um, u_part3 and u_part2 east in MY, so every pin edge faces the spine.
# Partition pins, measured up from the partition's south edge: load-store
# 78.5 to 108.7 um, release and status 75.2 to 77.4, core_rst_n 74.8, scan
# 73.0 to 74.6, shuffle 47.2 to 72.8, op data 28.2 to 47.0, op_ready and
# op_valid 28.0. The 907 north pins run from x = 80.2 to 261.6 um, 31.2 um
# for each load-store port, and the scan pins leave south under the spine.
#
# Slow corner, 5% late derate:
#   repeated wire      0.84 ps/um (RVT BUFx8 every 100 um on M5, 19 ohm and
#                      0.17 fF per um), plus 30 ps for the buffer at the pin
#   top register       86 ps clock to output, 40 ps setup (SDFHx1, RVT)
#   clock skew         30 ps between the top's and the partition's registers
# Fast corner, 5% early derate:
#   short wire         0.1 ps/um (driver resistance into the wire only)
#   top register       25 ps clock to output (SDFHx1, SLVT), 4 ps hold
#
# Input from a top register   max = skew + clock to output + wire + top logic
#                             min = clock to output - skew + wire
# Output to a top register    max = skew + wire + top logic + setup
#                             min = wire - hold - skew
# Port passed through the top max = top budget + skew + wire
#                             min = top minimum - skew + wire
# Partition share             period - 30 ps of setup uncertainty - max,
#                             the partition's own time (1081 - max)
#
# ports             top end                     nearest    farthest   top logic  min   max  share
# op_data op_const  fan-out register            u_part0 10 u_part2 187    30      -5   335   746
# op_valid          issue gate after op_ready   u_part0 10 u_part2 168  see below  -5   770   311
# op_ready          issue gate, then op_valid   u_part0 10 u_part2 168  see below -35   770   311
# core_rst_n        core reset synchronizer     -          -          see below  -5   700   381
# shf_in shf_credit crossbar output register    each    10 u_part0 102    30      -5   265   816
# shf_out           staging slots               each    10 u_part0 102    90     -35   280   801
# rel               release register            each    10 u_part1 214    30     -35   310   771
# fault evt         status registers            each    10 u_part1 214   100     -35   380   701
# ls inputs         north pins, 500 ps          u_part3 14 u_part2 218     -     -30   745   336
# ls outputs        north pins, 445 ps          u_part3 14 u_part2 218     -     -30   690   391
# scan, functional  south pins, 445 ps          u_part1 85 u_part0 254     -     -30   720   361
# scan, shift       south pins, 4000 ps         u_part1 85 u_part0 254     -     -30  4275  5695
#
# Top logic: 30 ps for a branch to several loads or one gate, 90 for the
# twelve staging slots of a bit and the slot decode into their clock gates,
# 100 for a status bit's set logic or a counter's clock-gate enable.
#
# The top drives op_valid straight from its issue gate, which ANDs the four
# op_ready pins, so one cycle runs from a partition's op_ready register over
# the spine and back into every partition. The gate may sit anywhere between
# the four op_ready pins, which lie 45.8 um apart across the spine and
# 122.3 um apart along it, so each wire is at most 168 um. The top keeps
# 30 ps of skew, two such wires, 50 ps for the gate and 30 ps for its
# four-way branch, 453 ps in all. Of the remaining 628 ps, a partition gets
# 311 ps from its clock to op_ready and 311 ps from op_valid to its
# registers, and 6 ps are left to the top.
#
# core_rst_n comes from the second stage of the top's core reset
# synchronizer by the clock pin, whose net fans out through a buffer tree to
# every core register of the top and to the four partition pins. On the last
# layout the tree took the op_rel1_valid output 620 ps after the
# synchronizer's clock, through one more gate, an output buffer and the wire
# to the north edge. The budget takes those 620 ps, 30 ps of skew and 50 ps
# for a partition pin one tree level deeper than that gate. Inside, the pin
# feeds the partition's reset register and the port registers of op_ready,
# rel_valid, shf_out_valid, ls_up and the link state through at most one
# gate each, at most 47 um from the pin, which needs about 150 ps of the 381.
#
# Fan-out, release and status registers may sit anywhere in the spine. Each
# partition's staging slots and crossbar outputs sit in its own quarter of
# the crossbar block at the die centre, which keeps the shuffle wires alike
# in all four placements.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set partition_budgets {
  {op_data op_const}          input   -5  335
  op_valid                    input   -5  770
  op_ready                    output -35  770
  core_rst_n                  input   -5  700
  {shf_in_* shf_credit}       input   -5  265
  shf_out_*                   output -35  280
  rel_*                       output -35  310
  {fault_* evt_*}             output -35  380
  ls_*                        input  -30  745
  ls_*                        output -30  690
}

foreach {names direction min max} $partition_budgets {
  set ports [get_ports $names -filter "direction == $direction"]
  set_${direction}_delay {*}$core -max $max $ports
  set_${direction}_delay {*}$core -min $min $ports
}
