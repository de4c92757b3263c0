# laypnr's routed repair, as in the route stage, on the wires that the eco
# stage routed again: slew and load within the flow's margin, then setup and
# hold on extracted wires.
repair_routed_timing -hold_margin $::hold_margin -all_gains -more_rounds \
  -design_args [list -slew_margin $::slew_margin] \
  -extract_args [list -ext_model_file $::kit_rc_rules]
