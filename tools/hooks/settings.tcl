# laypnr's repair settings, given at the start of every stage from place on.
# Port buffers stay through later repairs. Setup repair that cannot close the
# worst path goes on with the others, pays up to 10% of area for 1% of period
# where the core has room, and gives long late nets spacing where tracks are
# left. Repairs run at high effort.
set_opt_config -keep_port_buffers 1 -close_reachable 1 -area_per_period 10 -wide_late_nets 1
set_effort high
