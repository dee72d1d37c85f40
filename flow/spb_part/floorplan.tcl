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

# The bank row spans four banks and three channels.
set row_width [expr { 4 * $bank_width + 3 * $bank_channel + 2 * $macro_halo }]
if { $core_width < $row_width } {
  set core_width $row_width
  set core_height [expr { $core_area / $core_width }]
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
# One row along the north edge of the core, from the west corner, every bank
# mirrored so that its pins face east into a channel of its own. A channel's
# nets leave southwards on M3 and M5 into the logic. In a 2 x 2 group, the
# west banks' nets crossed the east banks on M6 and came down just east of
# them, where the router stalled (drt-3, drt-4).
# Bank rows sit on a multiple of the M4 pitch, so every pin lies on a track.
set banks [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set pitch_m4 0.048
set bank_y [expr { floor(($core_margin + $core_height - $bank_height) / $pitch_m4) * $pitch_m4 }]
set index 0
foreach inst $banks {
  set x [expr { $core_margin + $index * ($bank_width + $bank_channel) }]
  set x [expr { round($x / $site_width) * $site_width }]
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation MY -exact
  incr index
}

# The channels hold no cells, so the bank pins' nets have the channel's
# tracks to themselves and leave it southwards. With rows of 3.6 um beside a
# 4 um strip, the placer filled the channels with the shuffle's data store,
# whose gated clock nets then crossed a bank to reach them and held 8 clock
# pins over 60 ps at TT (grt-10). A blockage starts past the row's end cap,
# because the legalizer counts a fixed cell inside a blockage as off its row.
set end_cap 0.216
set channel_strip [expr { $bank_channel - 2 * $macro_halo - 2 * $end_cap }]
foreach inst $banks {
  set box [$inst getBBox]
  set x [expr { double([$box xMax]) / $dbu + $macro_halo + $end_cap }]
  set y_low [expr { double([$box yMin]) / $dbu }]
  set y_high [expr { double([$box yMax]) / $dbu }]
  create_blockage -region [list $x $y_low [expr { $x + $channel_strip }] $y_high]
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
# Straps at 5.4 um, as at the top. At 10.8 um the rails between straps
# dropped 1.71% (sign-off run of drt-4), and a channel's rows, 8 um long,
# could miss a strap altogether.
set pdn_pin_layers M6
set strap_pitch 5.4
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
