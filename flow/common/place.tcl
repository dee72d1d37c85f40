source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set corners slow
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_db $out_dir/floorplan.odb
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $place_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL PLACEMENT
remove_buffers
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# PORT BUFFERS AT THEIR PINS
# Global placement put the port buffers beside the logic, so that a buffer
# drove the whole wire to an output pin (ls_out_data[8], 381.9 ps at the
# port at SS with the routed extraction) and an input pin carried its whole
# internal net (up to 31 fF). Each buffer that buffer_ports added moves to
# the core's edge beside its pin, and the legalizer finds it a row there;
# repair_design then buffers the nets behind them.
proc move_port_buffers { block } {
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [regexp {^(input|output)[0-9]+$} [$inst getName]] } {
        set buffer $inst
      }
    }
    if { $buffer eq "" } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set master [$buffer getMaster]
    set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
    set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
    $buffer setLocation $x $y
    incr moved
  }
  utl::info FLW 650 "$moved port buffers moved beside their pins."
}
move_port_buffers [ord::get_db_block]

# TIE CELLS
# Synthesis gives each module a single tie cell of each kind, and a lane's
# tie-low net reached 154 inputs. A tie cell has no timing arc, so the slew at
# those inputs comes from the wire and the inputs' capacitance alone, which is
# highest at FF, and repair_design leaves constant nets untouched. Every input
# gets a tie cell of its own beside it.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [[[lindex [get_lib_cells */$cell] 0] liberty_library] name]
  repair_tie_fanout $library/$cell/$port
}

# SCAN CHAINS
scan_stitch $scan_chains $scan_first_chain $scan_column $out_dir/scan_chains.txt

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -skip_buffer_removal

# LEGALIZATION
detailed_placement -max_displacement $legalizer_reach
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# CHECKS
check_constraints
check_supplies
check_macros $macro_orientations 0.048

# REPORTS
set reports $out_dir/reports
report_design_area
tee -file $reports/place_timing.txt {report_tns}
tee -append -file $reports/place_timing.txt {report_wns}
tee -append -file $reports/place_timing.txt {report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1}
tee -file $reports/place_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_db $out_dir/placed.odb.tmp

# CONGESTION
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
tee -file $reports/place_congestion.txt "global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt"
