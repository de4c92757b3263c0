# laypnr repairs setup and hold on extracted wires and routes again, which
# OpenROAD does only by an estimate before the detailed route. With
# -all_gains it also shortens late nets that go round and moves the clocks
# of late registers at the end of a narrow miss. Its slew repair keeps the
# flow's margin under the limit.
repair_routed_timing -hold_margin $::hold_margin -all_gains -more_rounds \
  -design_args [list -slew_margin $::slew_margin] \
  -extract_args [list -ext_model_file $::kit_rc_rules]
