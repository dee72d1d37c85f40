source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set corners {slow fast}
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $out_dir/placed.odb
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers that launch into them and capture from them. Their
# clock pins leave the net for the build and join the register tree after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# The builder moves every tree point that falls on a bank out past the bank's
# far edge. The collectors' gated trees, whose registers lie on both sides of
# a bank column, then had leaf buffers up to 70 um from their registers and
# leaf nets that crossed the column. Without that step a point on a bank is
# only legalized to the nearest row beside it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -no_obstruction_aware

# Each SRAM clock pin gets a buffer of its own beside the pin, driven from the
# input of the leaf buffer nearest to it, among those that drive register
# clock pins straight from the clock port, ahead of every clock gate. The bank
# is then clocked at the level of that leaf's registers. Hung on the leaf net
# itself, two banks' 25 fF pins and 42 um of wire held that net's registers
# at 77 ps of clock slew at TT, and with the banks along the north edge the
# leaf wire grew to 86 um and clocked a bank at 575 ps at SS, against 145 to
# 339 ps at the registers (grt-8).
proc ungated { buffer } {
  while { 1 } {
    set net [[$buffer findITerm A] getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "" } {
      return 0
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] == "NULL" } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { ![ungated $inst] } {
    continue
  }
  foreach load [$net getITerms] {
    if { [[$load getMTerm] getName] == "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]] } {
      lappend leaves [list $inst $net]
      break
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 502 "No clock buffer drives registers straight from the clock port."
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer net
    lassign [$buffer getLocation] bx by
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $buffer
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr { $x - [$sram_buffer_master getWidth] / 2 }] [expr { $y - [$sram_buffer_master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  incr index
  utl::info FLW 501 "[[$iterm getInst] getName] clock from [$buffer getName] on [$parent getName], the input of [$best getName]."
}
global_connect

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree exists, with the wires estimated first as
# sign-off reads its SPEF first. Read before any estimate, the SDC chose
# u_lsu/store_target[0]_reg, whose clock is 28 ps earlier than the register
# sign-off chose at SS, and every input read 28 ps early: op_valid took a
# hold buffer it did not need and its setup read +12.1 ps at global route
# where sign-off's order read -15.9 ps (part-route-5).
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC)
source flow/common/scan_timing.tcl
estimate_parasitics -placement
report_stage cts_built

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# LEGALIZATION
# The first hold pass stops with misses on scan paths between gated
# branches, which a second pass on the legalized cells clears.
detailed_placement -max_displacement $legalizer_reach
optimize_mirroring
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement -max_displacement $legalizer_reach
check_placement
global_connect
estimate_parasitics -placement

# CHECKS
check_constraints
check_supplies

# REPORTS
report_design_area
report_stage cts
tee -file $reports/cts_clock.txt {report_clock_skew -digits 1}
tee -append -file $reports/cts_clock.txt {report_clock_latency -digits 1}
write_db $out_dir/cts.odb.tmp
