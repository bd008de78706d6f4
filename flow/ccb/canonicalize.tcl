# the per-unit reset registers are equal by design, and merged into one flop
# they would leave the sign-off's RTL comparison without partners for them, so
# each bit is split off and kept
setattr -set keep 1 {ccb/c:$driver$reset_*}
simplemap {ccb/c:$driver$reset_*}
