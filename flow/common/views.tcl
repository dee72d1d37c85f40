source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set corners [list $corner]
source flow/common/load.tcl
source flow/common/checks.tcl

# The final database's views are written with its extraction. The early
# views, on which the top is placed and routed while the partition routes,
# come from the global route with its parasitics.
set view_dir $::env(VIEW_DIR)
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_constraints [lmap file $::env(SDC) { file join $view_dir $file }]
source flow/common/scan_timing.tcl
if { $::env(VIEW_SPEF) ne "" } {
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
}

set lib $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib.model

# ON-CHIP VARIATION AT THE INPUTS
# write_timing_model gives the setup and hold constraints at an input pin
# from nominal delays inside the block, with set_timing_derate left out
# (the same values with every derate at 1.0; its delay arcs do change with
# the derates). The parent derates its own cells and the model's delay
# arcs, but no constraint, so the block's internal clock and data paths
# went without their variation there: at ls_in_data[19] the slow view's
# setup was -14.8 ps where the derated paths need +6.0 ps, and flat timing
# found that pin's path at the top 15.6 ps worse than the views did
# (flat-6).
# Each input pin's constraints are raised by the difference between the
# derated and the nominal paths from it, for each data edge: for setup
# (A + S) nominal less (A + S) derated, for hold (A - S) derated less
# (A - S) nominal, where A is the input's arrival and S the worst slack
# from it to a register or macro. A pin whose difference is negative keeps
# the model's value.
# The delay arcs stay as written. At u_part3's rel_tag[3] the fast view's
# arc gave the top's hold check 8.5 ps more than flat timing (flat-6),
# which judges those paths with each level's own netlist.
proc input_terms { side } {
  set terms {}
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      # The worst path to a register or macro: one to an output port is a
      # delay arc of the model, which the parent derates.
      set path ""
      foreach candidate [find_timing_paths -${edge}_from $port -path_delay $side -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
        if { ![[get_property $candidate endpoint] is_top_level_port] } {
          set path $candidate
          break
        }
      }
      if { $path eq "" } {
        continue
      }
      set slack [get_property $path slack]
      if { $slack eq "" || abs($slack) > 1e6 } {
        continue
      }
      set arrival [get_property [lindex [get_property $path points] 0] arrival]
      dict set terms [get_full_name $port] $edge [expr { $side eq "max" ? $arrival + $slack : $arrival - $slack }]
    }
  }
  return $terms
}
set derated_setup [input_terms max]
set derated_hold [input_terms min]

# BUDGET PADS
# The top is placed and routed on the early views, whose inputs are padded
# to the partition's port budgets, so that the top's repair works toward
# the budgets and not only toward the partition's present paths. Each input's
# setup constraint is raised by the partition's own slack from that pin
# under its budget, and the top then reads zero slack at a pin that it
# serves exactly at the budget. Outputs get no pad: a clock arc serves the
# hold checks too, which a later arc would leave short. The final views, on
# which the top signs off, have no pads.
set input_pads {}
if { [info exists ::env(VIEW_BUDGET_PADS)] && $::env(VIEW_BUDGET_PADS) } {
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      set path ""
      foreach candidate [find_timing_paths -${edge}_from $port -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
        if { ![[get_property $candidate endpoint] is_top_level_port] } {
          set path $candidate
          break
        }
      }
      if { $path eq "" } {
        continue
      }
      set slack [get_property $path slack]
      if { $slack ne "" && abs($slack) < 1e6 && $slack > 0 } {
        dict set input_pads [get_full_name $port] $edge $slack
      }
    }
  }
}

unset_timing_derate
set nominal_setup [input_terms max]
set nominal_hold [input_terms min]

set margins {}
set raised 0
set widest 0.0
dict for {pin edges} $derated_setup {
  dict for {edge term} $edges {
    if { ![dict exists $nominal_setup $pin $edge] } {
      error "views: $pin $edge has a derated setup path and no nominal one"
    }
    set margin [expr { [dict get $nominal_setup $pin $edge] - $term }]
    if { $margin > 0 } {
      dict set margins $pin setup $edge $margin
      incr raised
      set widest [expr { max($widest, $margin) }]
    }
  }
}
dict for {pin edges} $derated_hold {
  dict for {edge term} $edges {
    if { ![dict exists $nominal_hold $pin $edge] } {
      error "views: $pin $edge has a derated hold path and no nominal one"
    }
    set margin [expr { $term - [dict get $nominal_hold $pin $edge] }]
    if { $margin > 0 } {
      dict set margins $pin hold $edge $margin
      incr raised
      set widest [expr { max($widest, $margin) }]
    }
  }
}

dict for {pin edges} $input_pads {
  dict for {edge pad} $edges {
    set margin [expr { [dict exists $margins $pin setup $edge] ? [dict get $margins $pin setup $edge] : 0.0 }]
    dict set margins $pin setup $edge [expr { $margin + $pad }]
  }
}

# The model is rewritten with each constraint raised (flow/common/view_margins.tcl).
source flow/common/view_margins.tcl
raise_constraints $lib.model $lib.tmp $margins
file delete $lib.model

# INPUT SLEW LIMITS
# Every max_transition in the kit's standard-cell Liberty files is 320 ps,
# on each input pin, and each partition input drives standard cells alone
# (its port buffer, a hold buffer or the clock tree's root), which is
# checked here. The view's input pins take that limit
# (flow/common/view_margins.tcl).
set input_limit 320
set inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    error "views: input [$bterm getName] has no net"
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![string match *_ASAP7_75t_* $master] } {
      error "views: input [$bterm getName] drives [[$iterm getInst] getName] of $master, not a standard cell"
    }
  }
  lappend inputs [$bterm getName]
}
set limited [add_input_slew_limits $lib.tmp $lib.limit $input_limit $inputs]
file delete $lib.tmp
file rename -force $lib.limit $lib
utl::info FLW 640 "Views $corner: $raised input constraints raised for on-chip variation, by up to [format %.2f $widest] ps; $limited input pins limited to $input_limit ps of slew."
if { [info exists ::env(VIEW_BUDGET_PADS)] && $::env(VIEW_BUDGET_PADS) } {
  utl::info FLW 641 "Views $corner: [dict size $input_pads] inputs padded to the port budgets."
}
