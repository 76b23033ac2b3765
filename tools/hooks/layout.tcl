# Layout tool settings

# Time every step as the sign-off timer does, from the placed wires on.
set_signoff_aim -placed
