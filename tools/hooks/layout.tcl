# Layout tool settings

# Time every step as the sign-off timer does, from the placed wires on.
set_signoff_aim -placed

# Keep a buffer of its own on every port, as sign-off asks of a block, also where the
# constraints give the port's driver and delay.
set_opt_config -keep_port_buffers 1
