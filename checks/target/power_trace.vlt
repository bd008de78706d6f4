`verilator_config
tracing_off -scope "*"
tracing_on -scope "ccb_power_harness.bench.dut"
tracing_on -scope "ccb_power_harness.bench.dut.*"
tracing_off -file "*sim/*.sv"
tracing_off -file "*tb/d2d_phy_model.sv"
