# The metal-free ECO's guard (check_flavour_only in flow/spb/eco_common.tcl)
# on a routed top database, with good and bad edits: it must pass an
# unchanged database and a flavour swap, and stop on a moved, resized or new
# cell. FLAVOUR_DB names the database (build/spb/routed.odb by default).
set db [expr { [info exists ::env(FLAVOUR_DB)] ? $::env(FLAVOUR_DB) : "build/spb/routed.odb" }]
read_db $db
source flow/spb/eco_common.tcl
set block [ord::get_db_block]
set failures 0

# A standard cell of the kit's R flavour, and its L twin.
set inst ""
foreach candidate [$block getInsts] {
  if { [string match BUFx2_ASAP7_75t_R [[$candidate getMaster] getName]] } {
    set inst $candidate
    break
  }
}
if { $inst eq "" } {
  puts "FAIL setup: no BUFx2_ASAP7_75t_R in $db"
  exit 1
}
set db_handle [ord::get_db]
set r_master [$inst getMaster]
set l_master [$db_handle findMaster BUFx2_ASAP7_75t_L]
set wide_master [$db_handle findMaster BUFx4_ASAP7_75t_R]

# expect: "" to pass, or the message number that must stop it.
proc case { name expect } {
  global block before failures
  set failed [catch { check_flavour_only $block $before } message]
  if { $expect eq "" } {
    set ok [expr { !$failed }]
  } else {
    set ok [expr { $failed && [string match "*FLW-0$expect*" $message] }]
  }
  puts "[expr { $ok ? {PASS} : {FAIL} }] $name: [expr { $failed ? $message : {no error} }]"
  if { !$ok } {
    incr failures
  }
}

set before [record_cells $block]
case unchanged ""

$inst swapMaster $l_master
case flavour_swap ""
$inst swapMaster $r_master

set location [$inst getLocation]
$inst setLocation [expr { [lindex $location 0] + 216 }] [lindex $location 1]
case moved 623
$inst setLocation {*}$location

$inst swapMaster $wide_master
case resized 624
$inst swapMaster $r_master

set new [odb::dbInst_create $block $r_master flavour_guard_probe]
case added 622
odb::dbInst_destroy $new

case restored ""

if { $failures } {
  puts "FLAVOUR GUARD TEST FAIL: $failures cases"
  exit 1
}
puts "FLAVOUR GUARD TEST PASS"
