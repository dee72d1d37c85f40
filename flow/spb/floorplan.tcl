set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "spb_part" } {
    lappend partitions $inst
  } elseif { [$master isBlock] } {
    lappend banks $inst
  } else {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
if { [llength $partitions] != 4 || [llength $banks] != 2 } {
  utl::error FLW 211 "Expected four partitions and two constant banks, found [llength $partitions] and [llength $banks]."
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}
proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

set part_master [[lindex $partitions 0] getMaster]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set bank_area [expr { 2 * ($bank_width + 2 * $macro_halo) * ($bank_height + 2 * $macro_halo) }]

# OUTLINE
# The spine runs the full height between the partition columns, so its width
# follows from the top's cells and banks over about two partition heights. It
# can be no wider than the 4:3 outline allows with channels at their limit.
set spine_width [expr { ($cell_area + $bank_area) / $spine_density / (2 * $part_height + 3 * $channel_limit) }]
set spine_limit [expr { 4.0 / 3.0 * (2 * $part_height + 3 * $channel_limit - 1.0) - 2 * $part_width - 2 * $side_gap }]
set spine_width [expr { min(max($spine_width, $spine_min_width), $spine_limit) }]
set spine_width [expr { floor($spine_width / 0.432) * 0.432 }]
set die_width [expr { 2 * $part_width + $spine_width + 2 * $side_gap }]
set die_width [expr { ceil($die_width / 0.432) * 0.432 }]
set die_height [snap [expr { 0.75 * $die_width }] 0.27]
set gap [expr { ($die_height - 2 * $part_height) / 3 }]
if { $gap > $channel_limit || $gap < 2 * $macro_halo } {
  utl::error FLW 212 [format "Horizontal channels of %.2f um are outside 4 to %.0f um." $gap $channel_limit]
}
utl::info FLW 213 [format "Top cells %.0f um2: spine %.2f um at %.0f%%, die %.3f x %.3f um, channels %.2f um, side gaps %.2f um." \
  $cell_area $spine_width [expr { 100 * ($cell_area + $bank_area) / $spine_width / (2 * $part_height + 3 * $gap) }] \
  $die_width $die_height $gap $side_gap]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $die_width - $core_margin }] [expr { $die_height - $core_margin }]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# West partitions in R0 and east ones mirrored, so that every partition's pin
# edge faces the spine. Rows sit on a multiple of 0.192 um, the common pitch
# of M4 and M6, which keeps the partition pins on the top's tracks.
set west_x $side_gap
set east_x [expr { $die_width - $side_gap - $part_width }]
set south_y [snap $gap 0.192]
set north_y [snap [expr { $gap + $part_height + $gap }] 0.192]
set partition_places [dict create \
  u_part0 [list $west_x $north_y R0] \
  u_part1 [list $west_x $south_y R0] \
  u_part2 [list $east_x $south_y MY] \
  u_part3 [list $east_x $north_y MY]]
foreach inst $partitions {
  lassign [dict get $partition_places [$inst getName]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# CONSTANT BANKS
# Stacked at the west side of the spine with their pins facing east, into the
# spine's logic, and just below the north partitions' load-store pins, which
# keep the edge above them free for that port's wires.
set load_store_low $part_height
foreach mterm [$part_master getMTerms] {
  if { [string match ls_* [$mterm getName]] } {
    set load_store_low [expr { min($load_store_low, [um [[$mterm getBBox] yMin]]) }]
  }
}
set spine_x [expr { $west_x + $part_width }]
set bank_x [snap [expr { $spine_x + $macro_halo }] 0.048]
set bank_top [expr { $north_y + $load_store_low - 2 * $macro_halo }]
set banks [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
foreach inst $banks index {1 2} {
  set y [snap [expr { $bank_top - $index * $bank_height - ($index - 1) * 2 * $macro_halo }] 0.048]
  place_macro -macro_name [$inst getName] -location [list $bank_x $y] -orientation MY -exact
}

# SPINE ROWS
# Rows stay only in the spine. With rows in every channel and side gap the
# placer put a third of the crossbar there, up to 140 um from the spine, where
# it took the channels' horizontal tracks and sent its wires over the
# partitions, which leave no track below M7 (top-place-2). Rows in the north
# channel filled with logic at a lower density and overflowed the north pins'
# wires there (top-place-6). The channels are left to the wires.
set spine_low [expr { round($spine_x * $dbu) }]
set spine_high [expr { round($east_x * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $spine_low && [$box xMax] <= $spine_high } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x_low [expr { max([$box xMin], $spine_low) }]
  set x_low [expr { [$box xMin] + (($x_low - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
  set count [expr { (min([$box xMax], $spine_high) - $x_low) / $site_width }]
  odb::dbRow_destroy $row
  if { $count > 0 } {
    odb::dbRow_create $block $name $site $x_low $y $orient HORIZONTAL $count $site_width
  }
}

# TAPS
# Rows end one row pair beyond each bank's halo above and below it. pdngen
# stops the core straps at the halo's edge, so the first rows past it had one
# rail with no strap, and cells there drew their current along 19 um of M1,
# which read 3.32% of VSS drop at sign-off (top-drt-1).
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y [expr { $macro_halo + 0.54 }]

# POWER
# The partition-level grid up to M6 serves the spine's rows, and an M7, M8
# and M9 mesh covers the die. M7 crosses the partitions and takes their M6
# supply pins. The cut pitches keep the stacked vias on V6 and V8 apart by the
# deck's spacing, which pdngen's default arrays break.
# Sign-off feeds each partition's whole current into one node of its grid, so
# the M7 pitch over the partitions sets the top's drop. At 10.8 um it read
# 2.21% (top-drt-1), and at 5.4 um 1.63% on the same floor plan.
set pdn_pin_layers M9
set strap_pitch 5.4
source flow/common/pdn.tcl
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The core straps up to M6 stop this far from each partition. They ran to the
# M7 straps' outer edges, 0.11 um from the east partitions' pins, where M6
# pins whose track the strap covered had no way out but over their neighbours
# (top-drt-3).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells spb_part \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# PINS
# North edge, west to east: the four load-store ports, then op, fill and
# AXI4-Lite, each in name order with bit 0 westmost. Clock, resets, scan and
# the divider phase leave south under the spine.
# The north pins lie on a span centred on the spine, at $north_pin_pitch
# apiece. Spread over the whole edge, the outermost pins lay 146 um from the
# spine, above partitions that leave no rows and no horizontal track below
# M7, and an input's driver drove that whole channel wire to its buffer in
# the spine: 320.7 ps of slew at ls0_in_data[28]'s buffer (top-eco-8), and
# 334.9 ps at axi_wdata[7]'s on top-drt-5's hold-stage database with
# global route parasitics. Repair cannot buffer those wires, since the rows
# nearest their pins are the spine's.
set north [port_names {ls0_* ls1_* ls2_* ls3_* op_* fill_* axi_*}]
set north [lsearch -all -inline -not -exact $north axi_rst_n]
set north_span [expr { [llength $north] * $north_pin_pitch }]
set north_from [expr { max(2.0, $spine_x + $spine_width / 2 - $north_span / 2) }]
set north_to [expr { min($die_width - 2.0, $north_from + $north_span) }]
utl::info FLW 214 [format "%d north pins from %.2f to %.2f um." [llength $north] $north_from $north_to]
place_edge_pins $north north $north_from $north_to $pin_layers
set south [port_names {core_clk core_rst_n axi_rst_n clkdiv_phase scan_en scan_in* scan_out*}]
place_edge_pins $south south $spine_x [expr { $spine_x + $spine_width }] $pin_layers
