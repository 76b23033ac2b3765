# Layout tool settings

# Time every step as the sign-off timer does, from the placed wires on.
set_signoff_aim -placed

# Keep a buffer of its own on every port, as sign-off asks of a block, also where the
# constraints give the port's driver and delay.
set_opt_config -keep_port_buffers 1

# Pad only the ends that miss the hold margin. By default hold repair also pads ends that meet it
# narrowly, and at each new estimate of the wires that added another 2,300 delay cells at the top.
set ::hold_repair_options {-hold_missed_only}

# On the top's global routes, size only the cells of paths that fail. Sizing every cell there
# and timing the result in full ended worse than it began, so the repair was taken back whole
# and left the reference select at +16 ps; sized path by path it reached +60 ps.
set ::global_route_setup_options {-few_cells}
