set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend banks $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { [llength $banks] != 4 } {
  utl::error FLW 201 "Expected four register-file banks, found [llength $banks]."
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]
set row_height 0.27
set site_width 0.054
set tap_area [expr { 0.108 * $row_height }]

# Taps are placed every 25 um along each row, with one at each row end and at
# each side of the bank group.
set core_area [expr { ($cell_area + $macro_area) / $target_utilization }]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set core_width [expr { sqrt($core_area / $core_aspect) }]
  set core_height [expr { $core_width * $core_aspect }]
  set rows [expr { $core_height / $row_height }]
  set taps [expr { $rows * ($core_width / 25.0 + 4) }]
  set core_area [expr { ($cell_area + $macro_area + $taps * $tap_area) / $target_utilization }]
}

# The two banks of a column are stacked, with room for a few rows above and
# below them.
set stack_height [expr { 2 * $bank_height + 2 * $macro_halo + 8 * $row_height }]
if { $core_height < $stack_height } {
  set core_height $stack_height
  set core_width [expr { $core_area / $core_height }]
}
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
utl::info FLW 202 [format "Cells %.0f um2, banks %.0f um2, taps about %.0f um2: core %.3f x %.3f um for %.0f%%." \
  $cell_area $macro_area [expr { $taps * $tap_area }] $core_width $core_height [expr { 100 * $target_utilization }]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
# A 2 x 2 group at the west edge, every bank mirrored so that its pins face
# east. The channel between the columns holds the west banks' pin logic.
# Bank rows sit on a multiple of the M4 pitch, so every pin lies on a track.
set banks [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set pitch_m4 0.048
set stack_bottom [expr { $core_margin + ($core_height - 2 * $bank_height) / 2 }]
set stack_bottom [expr { round($stack_bottom / $pitch_m4) * $pitch_m4 }]
set west_x $core_margin
set east_x [expr { $west_x + $bank_width + $bank_channel }]
set bank_places [list \
  [list $west_x [expr { $stack_bottom + $bank_height }]] \
  [list $east_x [expr { $stack_bottom + $bank_height }]] \
  [list $west_x $stack_bottom] \
  [list $east_x $stack_bottom]]
foreach inst $banks place $bank_places {
  place_macro -macro_name [$inst getName] -location $place -orientation MY -exact
}

# Low-density strips in front of each bank's pin edge keep room for the
# hold buffers that its inputs need after the clock tree. The east column's
# strip is wider and sparser, because every net of that column's pins turns
# there, and a dense strip left the router no vertical tracks (grt-1). A strip
# starts past the row's end cap, because the legalizer counts a fixed cell
# inside a blockage as off its row.
set end_cap 0.216
foreach inst $banks {
  set box [$inst getBBox]
  set x [expr { double([$box xMax]) / $dbu + $macro_halo + $end_cap }]
  set y_low [expr { double([$box yMin]) / $dbu }]
  set y_high [expr { double([$box yMax]) / $dbu }]
  if { [$box xMin] > $west_x * $dbu + 1 } {
    create_blockage -region [list $x $y_low [expr { $x + $east_strip }] $y_high] -max_density $east_strip_density
  } else {
    create_blockage -region [list $x $y_low [expr { $x + $hold_strip }] $y_high] -max_density 50
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
# Straps at the platform's 10.8 um pitch. At half that pitch, the M2 to M5
# via stacks block twice as many M3 and M4 tracks.
set pdn_pin_layers M6
set strap_pitch 10.8
source flow/common/pdn.tcl
pdngen

# PINS
# The load-store port takes the north end of the east edge. The release,
# clock, reset, scan, shuffle and op pins follow it southwards, which puts the
# shuffle pins near the middle of the edge, nearest the crossbar.
set load_store [port_names {ls_*}]
set middle [port_names {rel_* fault_* evt_* core_clk core_rst_n scan_en scan_in* scan_out* shf_* op_*}]
set split [expr { 0.70 * $die_height }]
place_edge_pins $load_store east [expr { $die_height - 2 }] [expr { $split + 1 }] $pin_layers
place_edge_pins $middle east $split [expr { 0.25 * $die_height }] $pin_layers
