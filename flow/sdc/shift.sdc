# Scan shift mode, core_clk slowed to 25 MHz on the same pin

set core_period 40.0
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Test mode bypasses the reset synchronizers and opens the clock gates.
# scan_en stays free, so shift and capture are both timed at this period.
set_case_analysis 1 [get_ports scan_mode]

# Port budgets
set channel_budget [expr {0.4 * $core_period}]
set vector_budget [expr {0.4 * $core_period}]
set ring_budget 18.0
set test_share 0.4
set reset_share 0.4

source flow/sdc/common.sdc
