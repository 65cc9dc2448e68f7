# Constraints on a port that ntt_engine lacks

# Budget an ingress port that the block does not have
set_input_delay {*}$outside -max 420 [get_ports s_axis_tkeep]
