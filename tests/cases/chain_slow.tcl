# Bad case for the chain check: a heavy wire on the chain's state register,
# as a poor placement of the chain would give.
set_load 0.3 [get_nets -of_objects [get_pins u_frontend.u_envelope.active\$_DFF_PN0_/Q]]
