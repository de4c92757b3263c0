# laypnr repairs setup and hold on extracted wires and routes again, which
# OpenROAD does only by an estimate before the detailed route.
repair_routed_timing -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::kit_rc_rules]
