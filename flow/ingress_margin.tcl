# Ingress margin of the flow's repairs

# Sign-off must keep 30 ps of setup on every ingress input, so the flow's
# repairs see the ingress budget 30 ps tighter than the constraints give it.
# Sign-off and the views read the constraints as they are.
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
