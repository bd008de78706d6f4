# the per-unit reset registers are equal by design, and merged into one flop
# they would leave the sign-off's RTL comparison without partners for them, so
# each bit is split off and kept
setattr -set keep 1 {ccb/c:$driver$reset_*}
simplemap {ccb/c:$driver$reset_*}

# the two-row group queue's odd row select repeats the head pointer's top bit,
# so both are kept apart to give each RTL register its own flop
setattr -set keep 1 {ccb_egress_header_queue$ccb.u_egress.u_groups/c:$driver$odd_row} {ccb_egress_header_queue$ccb.u_egress.u_groups/c:$driver$head}
simplemap {ccb_egress_header_queue$ccb.u_egress.u_groups/c:$driver$odd_row} {ccb_egress_header_queue$ccb.u_egress.u_groups/c:$driver$head}
