proc set_layer_parasitics {} {
  source $::kit_dir/setRC.tcl

  # The platform prices clock wires at M2's resistance. The tree is routed
  # on M5 and above, which has a third of it.
  set_wire_rc -clock -layer M5
}
