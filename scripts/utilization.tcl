# Cells, taps and macros over the core area of $block. Fill and decap cells
# (LEF class CORE SPACER) are left out.
proc utilization { block } {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  }
  set core [$block getCoreArea]
  return [expr { $used / (double([$core dx]) * [$core dy]) }]
}
