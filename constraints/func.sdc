# Functional mode constraints

set clk_period 667
set pclk_period 5000
set test_value 0
set scan_port_delay 130

source constraints/common.sdc
