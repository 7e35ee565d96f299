# Functional mode

set core_period 7.142
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Scan is off in functional use, so the test muxes and reset bypasses are held
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets
set channel_budget 2.9
set vector_budget 3.2
set ring_budget 18.0
set test_share 0.4
set reset_share 0.4

source flow/sdc/common.sdc
