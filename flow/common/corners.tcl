# Each view of a block is written with one corner loaded, because a second
# corner in the session leaks its clock-to-output times into the first.
proc load_corners {corners} {
  if {[llength $corners] == 1} {
    foreach file [kit_liberty_files [lindex $corners 0]] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc set_dont_use_cells {} {
  # x1p and xp cells crowd the pins, and DFFHQx4 has no scan twin.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*}]
}
