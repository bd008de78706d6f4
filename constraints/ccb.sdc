if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# clocks
set clk_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# scan enable
# held low in func and high in shift. The flow reads this file alone and leaves
# scan_en free, so that the scan paths get hold repair as well.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, and the PHY's views carry the same
# figures at every corner, so these take 10% at every corner
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 d2d_phy} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# north edge, toward the L2 crossbar
set l2_clock [at_mean_arrival clk]
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$l2_clock -max 500 $l2_inputs
set_input_delay {*}$l2_clock -min 0 $l2_inputs
set_output_delay {*}$l2_clock -max 500 $l2_outputs
set_output_delay {*}$l2_clock -min 0 $l2_outputs

# west edge, APB
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# west edge, scan enable
# left untimed in the flow, where a clk-relative delay into the pclk flops would
# read as a 1 ns crossing
if {$sdc_mode ne "flow"} {
  set_input_delay {*}[at_mean_arrival clk] -max 4000 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}

# resets
# rst_n and preset_n are asynchronous at the pins and pass through a two-flop
# synchronizer in their own domain, so only a bound on the wire to the first stage applies
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
# no hold relation exists at an asynchronous input
set_false_path -hold -from [get_ports {rst_n preset_n}]

# crossings between clk and pclk
# every crossing goes through a ccb_sync synchronizer or is data held stable by a
# synchronized handshake, so the path is bounded to one clk period instead of timed
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

