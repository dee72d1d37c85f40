# Slack at each loaded corner, the worst setup paths at the slow corner and
# hold paths at each corner, and the share of SLVT cells, into
# $reports/STAGE_timing.txt.
proc report_stage { stage } {
  global reports corners
  set file $reports/${stage}_timing.txt
  tee -quiet -file $file "puts {STAGE $stage}"
  foreach corner $corners {
    tee -append -file $file "puts {CORNER $corner}"
    tee -append -file $file "report_checks -path_delay max -scenes $corner -format slack_only -digits 1"
    tee -append -file $file "report_checks -path_delay min -scenes $corner -format slack_only -digits 1"
  }
  tee -append -file $file {report_tns -max -digits 1}
  tee -append -file $file {report_tns -min -digits 1}
  tee -append -file $file "report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 3 -fields {slew cap fanout} -digits 1"
  foreach corner $corners {
    tee -append -file $file "report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1"
  }
  tee -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}

  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  tee -append -file $file "puts {SLVT $slvt of $cells cells, [format %.1f [expr { 100.0 * $slvt / $cells }]]%}"
}
