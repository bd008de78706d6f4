if {![info exists sdc_mode]} {
  set sdc_mode flow
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in*]
set_load 10 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# chains by clock domain, named after their clock
foreach clock {clk pclk} {
  set edge [at_mean_arrival $clock]
  set_input_delay {*}$edge -max 4000 [get_ports scan_in_${clock}*]
  set_input_delay {*}$edge -min 0 [get_ports scan_in_${clock}*]
  set_output_delay {*}$edge -max 4000 [get_ports scan_out_${clock}*]
  set_output_delay {*}$edge -min 0 [get_ports scan_out_${clock}*]
}

# the chains carry data only in shift, and elsewhere a scan output just follows
# the last flop of its chain, which nothing outside samples
if {$sdc_mode ne "shift"} {
  set_false_path -to [get_ports scan_out*]
}

# the flow and func time the chains at the functional period, where the scan
# inputs' 4 ns budget cannot fit, while shift times them at 10 ns. In func,
# scan_en is held low, so no scan flop takes its SI, and the netlist with
# scan_en low is proved equal to the synthesized one, which has no scan input
# (sign-off check equiv, run full-6). Hold stays timed, and the flow repairs it:
# a full false path here left the scan inputs' hold unrepaired (-83 ps at SS in full-6).
if {$sdc_mode in {flow func}} {
  set_false_path -setup -from [get_ports scan_in*]
}
