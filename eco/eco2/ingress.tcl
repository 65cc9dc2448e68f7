# eco2 ingress timing edits

# Hold buffers that the flow's hold repair put on the ingress inputs, bypassed
# in each grade. Figures are sign-off slack of the trials in record ingress-1.
#
# ntt_engine: hold5191 (HB3xp67 behind the s_axis_tuser port buffer). Setup to
# u_ingress.mode rises from +3.5 ps to +41.1 ps and the level's worst setup to
# +5.7 ps (s_axis_tvalid to u_ingress.beat_data[34]). Hold of the s_axis_tuser
# paths without it is +38.7 ps (fast) and +100.9 ps (slow), against a floor of
# +11.4 ps.
#
# ntt_engine_1200: hold6082 (second HB1xp67 ahead of u_ingress.mode[1]/D).
# Setup to u_ingress.mode[1] rises from +11.2 ps to +33.3 ps and the level's
# worst setup to +14.4 ps (lane multipliers). Hold from s_axis_tlast to
# u_ingress.mode[1] falls from +38.4 ps to +27.1 ps (fast), against a floor of
# +7.2 ps.
set ingress_edits {
  ntt_engine {bypass hold5191}
  ntt_engine_1200 {bypass hold6082}
}
