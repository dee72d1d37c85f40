# PARTITION PORT BUDGETS
# Delays in ps from the mean clock arrival at the partition's registers. One
# set serves all four placements: each maximum is taken at the farthest
# placement and the slow corner, each minimum at the nearest placement and the
# fast corner.
#
# Floorplan: die 312 x 234 um, spine from x = 135 to 177 um with the crossbar
# at the die centre, partitions of 133 x 103 um, u_part0 and u_part1 west in
# R0, u_part3 and u_part2 east in MY. Partition pins face the spine: the
# load-store port at the north end of that edge, the other groups 26 to 72 um
# above the partition's south edge, with the op pins lowest.
#
# Slow corner, 5% late derate:
#   repeated wire      0.84 ps/um (RVT BUFx8 every 100 um on M5, 19 ohm and
#                      0.17 fF per um), plus 30 ps for the repeater at the pin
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
#
# ports             top end                    nearest     farthest     top logic  min   max
# op_data op_const  fan-out register           u_part0  10 u_part1 190   30         -5   340
# op_valid          issue gate after op_ready  u_part0  10 u_part1 190   see below  -5   785
# op_ready          issue gate, then op_valid  u_part0  10 u_part1 190   see below -35   790
# core_rst_n        partition reset registers  u_part1  20 u_part0 215    0         -5   330
# shf_in shf_credit crossbar output register   each     10 each      90   0         -5   225
# shf_out           staging slots              each     10 each      90  90        -35   270
# rel               release register           u_part0  10 u_part1 185   30        -35   290
# fault evt         status registers           u_part0  10 u_part1 185  100        -35   360
# ls inputs         north pins, 500 ps         u_part3  20 u_part1 210    -        -30   740
# ls outputs        north pins, 445 ps         u_part3  20 u_part1 210    -        -30   685
# scan, functional  south pins, 445 ps         u_part1  40 u_part0 220    -        -30   690
# scan, shift       south pins, 4000 ps        u_part1  40 u_part0 220    -        -30  4245
#
# Top logic: 30 ps for a branch to several loads or one gate, 90 for the
# twelve staging slots of a bit and the slot decode into their clock gates,
# 100 for a status bit's set logic or a counter's clock-gate enable.
#
# The top drives op_valid straight from its issue gate, which ANDs the four
# op_ready pins, so one cycle runs from a partition's op_ready register over
# the spine and back into every partition. The top keeps 30 ps of skew, two
# 190 um wires, 50 ps for the gate and 30 ps for its four-way branch. Of the
# rest, a partition gets 291 ps from its clock to op_ready, where the reset
# register's branch into the port gate must stay short, and 296 ps from
# op_valid to its registers.
#
# Fan-out and release registers may sit anywhere in the spine north of the
# crossbar, the status registers beside the AXI4-Lite block, and the reset
# registers by the clock pin. Each partition's staging slots and crossbar
# outputs sit in its own quarter of the crossbar block, which makes the
# shuffle wires equal in all four placements.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set partition_budgets {
  {op_data op_const}          input   -5  340
  op_valid                    input   -5  785
  op_ready                    output -35  790
  core_rst_n                  input   -5  330
  {shf_in_* shf_credit}       input   -5  225
  shf_out_*                   output -35  270
  rel_*                       output -35  290
  {fault_* evt_*}             output -35  360
  ls_*                        input  -30  740
  ls_*                        output -30  685
}

foreach {names direction min max} $partition_budgets {
  set ports [get_ports $names -filter "direction == $direction"]
  set_${direction}_delay {*}$core -max $max $ports
  set_${direction}_delay {*}$core -min $min $ports
}
