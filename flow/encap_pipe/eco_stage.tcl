# The fill-byte ECO's eco stage: the flow's eco stage (flow/eco.tcl) with its
# design repair aimed inside the slew limit. The stage routes the nets of its
# new and resized cells again, and the router moves neighbouring wires that
# nothing checks afterwards: in run encap_pipe_eco-r4 an untouched scan net
# (lane_select[119] to the scan input of u_output.header_data[264]) went from
# 19.50 to 21.84 fF of wire, and its slew at SS from 290.6 ps to 323.1 ps,
# over the 320 ps limit. Slews down to 15% under the limit are therefore
# repaired here before the route. The baseline partition keeps the flow's
# stage: its sign-off (run encap_pipe-r14) reads no slew over the limit.
set eco_slew_margin 15
rename repair_design repair_design_to_limit
proc repair_design {args} {
  repair_design_to_limit -slew_margin $::eco_slew_margin {*}$args
}
source $::env(FLOW_DIR)/eco.tcl
