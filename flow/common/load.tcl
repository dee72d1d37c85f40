set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  foreach lib [concat [kit_liberty $kit_corner {L R SL}] $macro_libs] {
    read_liberty -corner $corner $lib
  }
  if { [info exists block_libs] } {
    read_liberty -corner $corner [dict get $block_libs $corner]
  }
}
