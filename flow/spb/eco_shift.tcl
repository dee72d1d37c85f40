# The top's ECO, first session: hold repair in shift mode on the routed
# database, with the shift SDC that sign-off reads. The flow's other stages
# time the functional SDC alone, where the AXI4-Lite inputs count from
# axi_clk's mean arrival; in shift mode they count from core_clk's, which
# reaches its registers earlier, and top-drt-4 missed hold there by 38.1 ps
# at SS and 13.0 ps at FF (axi_araddr to u_axi/ar_word, 17 endpoints).
# Shift mode has one clock and no generated one, so both corners are timed
# in this session without the divider's latency mixing them.
#
# The cells are placed here and the nets of every new, moved or resized cell
# lose their wires; their names go to eco_shift_nets.txt, and the second
# session (flow/spb/eco.tcl) routes them with its own repairs.
source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# The SPEF is read before the SDC and again after it, as in sign-off's
# timing sessions and flow/spb/vt_eco.tcl: the SDC picks the ports'
# reference register by the mean clock arrival, with the wires.
source flow/spb/eco_common.tcl
read_db $out_dir/routed.odb
read_corners $out_dir/routed.spef
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
# With scan_en held at 1, OpenSTA passes no clock edge through a clock gate
# whose test enable is 1, and every register behind one, those of u_axi among
# them, went untimed: this session first read +28.3 ps of hold at SS and no
# path from axi_araddr at all, where sign-off, which times them, read
# -38.1 ps. scan_en is left free here, as in the other stages, so that the
# gates pass core_clk; the scan flops' D paths are then timed beside their
# scan paths, against the same edge.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set far_displacement {160 130}
set block [ord::get_db_block]

read_corners $out_dir/routed.spef
report_stage eco_shift_initial

# REPAIR
set before [record_cells $block]
# No margin: with both corners loaded, the ports' reference register is the
# one nearest the mean at both, and the flow read the worst path 12.8 ps
# worse at SS and 8.4 ps worse at FF than sign-off did (-50.9 and -21.4 ps
# against -38.1 and -13.0, top-drt-4), which leaves that much in hand. With
# the stage's margin of 8 ps, 90 endpoints failed, and the repair legalizes
# the spine every few buffers, about once a minute.
global_route -start_incremental
repair_timing -hold -hold_margin 0 -max_buffer_percent 1
report_stage eco_shift
legalize_changed $block $before $far_displacement
check_placement
global_connect
set changed [changed_nets $block $before]
set names {}
dict for {name net} $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names $name
}
utl::info FLW 611 "[llength $names] nets to be routed again in the second session."

write_db $out_dir/eco_shift.odb.tmp
set file [open $out_dir/eco_shift_nets.txt w]
puts $file [join $names \n]
close $file
