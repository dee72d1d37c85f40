source flow/common/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set corners slow
source flow/common/load.tcl

read_db $::env(ABSTRACT_DB)
set lef $::env(ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $lef.raw

# OBSTRUCTIONS
# The top is placed and routed on the abstract of the partition's floor plan
# and signs off on that of its final database, and sign-off's macro check
# holds the two to one another. The occupied boundary moves with the route,
# which uses the core margin (0.963 um from the north edge at the floor plan,
# 0.175 um after routing in part-route-5), and the SLVT implants come with
# the clock tree, so every threshold implant and every routing layer that
# the block occupies is obstructed over the whole outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  { expr { double($value) / $dbu } }]]
set input [open $lef.raw]
set text [read $input]
close $input
if { ![regexp {\n(\s*)OBS\s*\n(.*?)\n\s*END\s*\n} $text section indent body] } {
  utl::error FLW 680 "The abstract of $::env(ABSTRACT_DB) has no obstruction."
}
set occupied [regexp -all -inline {LAYER (\S+) ;} $body]
set lines [list "${indent}OBS"]
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  if { [regexp {^S?L?R?VT[NP]$} $name] || [lsearch -exact $occupied $name] >= 0 } {
    lappend lines "$indent  LAYER $name ;" "$indent   $outline"
  }
}
lappend lines "${indent}END"
set output [open $lef.tmp w]
puts -nonewline $output [string map [list $section "\n[join $lines \n]\n"] $text]
close $output
file delete $lef.raw
utl::info FLW 681 "[expr { [llength $lines] / 2 - 1 }] layers obstructed over the outline ($outline)."
