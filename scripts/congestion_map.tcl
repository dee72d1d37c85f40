# Writes the global route guides of every signal and clock net of ODB as
# one line per guide (net, type, layer, box in DBU) to OUT, for
# scripts/congestion_map.py.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set count 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out [join [list [$net getName] [$net getSigType] [[$guide getLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    incr count
  }
}
close $out
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    puts "LAYER [$layer getName] [$layer getPitch] [$layer getDirection]"
  }
}
set die [$block getDieArea]
puts "GUIDES $count [$block getDbUnitsPerMicron] [$die xMax] [$die yMax]"
if { $count == 0 } {
  error "$::env(ODB) has no global route guides"
}
