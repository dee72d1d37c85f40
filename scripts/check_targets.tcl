source scripts/utilization.tcl
set level $::env(BLOCK)
set odb [expr { [info exists ::env(ODB)] ? $::env(ODB) : "build/$level/final/$level.odb" }]
set failures 0

proc verdict { name pass detail } {
  global failures
  if { $pass } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

if { ![file readable $odb] } {
  puts "FAIL database: cannot read $odb"
  puts "TARGET CHECK FAIL: 1"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if { [$block getName] != $level } {
  verdict database 0 "$odb holds [$block getName], not $level"
}

# SLVT SHARE
# Every standard cell of this level counts, tie cells included. Fill, decap
# and tap cells are physical only and are left out, and so are the SRAMs and
# the partitions, whose cells count at their own level.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set flavours {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in $physical || [string match ENDCAP* [$master getType]] } {
    continue
  }
  if { [$master isCore] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] } {
    dict incr flavours $flavour
  } else {
    lappend unknown [$inst getName]
  }
}
set cells [expr { [dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL] }]
verdict cell_flavours [expr { [llength $unknown] == 0 && $cells > 0 }] \
  "$cells standard cells: [dict get $flavours R] R, [dict get $flavours L] L, [dict get $flavours SL] SL;\
   [llength $unknown] of no known flavour [lrange $unknown 0 4]"
set share [expr { $cells > 0 ? 100.0 * [dict get $flavours SL] / $cells : 100.0 }]
verdict slvt_share [expr { $share <= 28.0 }] [format "%.2f%% of the cells of %s in %s, limit 28%%" $share $level $odb]

# UTILIZATION
# The partition's 54% is judged on the placed scan netlist and holds when the
# figure rounds to 54%.
if { $level == "spb_part" } {
  set placed_odb [expr { [info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "build/spb_part/placed.odb" }]
  if { [file readable $placed_odb] } {
    set placed [odb::dbDatabase_create]
    odb::read_db $placed $placed_odb
    set fraction [utilization [[$placed getChip] getBlock]]
    verdict utilization [expr { $fraction >= 0.535 && $fraction < 0.545 }] \
      [format "%.2f%% in %s, target 54%% (53.5%% to 54.5%%)" [expr { 100 * $fraction }] $placed_odb]
  } else {
    verdict utilization 0 "cannot read $placed_odb"
  }
}

if { $failures > 0 } {
  puts "TARGET CHECK FAIL: $failures"
  exit 1
}
puts "TARGET CHECK PASS"
