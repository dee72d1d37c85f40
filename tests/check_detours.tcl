# detoured_nets (flow/spb/eco_common.tcl), with which the ECO stops its route
# when a net's guides run over 200 um beyond its pins (FLW-0609,
# flow/spb/eco.tcl), on the database DETOUR_DB: with DETOUR_EXPECT = 0 it
# must find no such net, with DETOUR_EXPECT = N at least N.
source flow/spb/eco_common.tcl
set db $::env(DETOUR_DB)
set expect $::env(DETOUR_EXPECT)
if { ![file exists $db] } {
  puts "DETOUR GUARD TEST FAIL: no database $db"
  exit 1
}
read_db $db
set detours [detoured_nets [ord::get_db_block] 200.0]
set count [dict size $detours]
set ok [expr { $expect == 0 ? $count == 0 : $count >= $expect }]
puts "$count nets over 200 um beyond their pins in $db[expr { $count ? ", e.g. [lrange [dict keys $detours] 0 2]" : "" }]"
puts [expr { $ok ? "DETOUR GUARD TEST PASS" : "DETOUR GUARD TEST FAIL" }]
exit [expr { $ok ? 0 : 1 }]
