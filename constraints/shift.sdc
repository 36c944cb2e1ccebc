# Scan shift mode constraints

set clk_period 10000
set pclk_period 10000
set test_value 1
set scan_port_delay 2000

source constraints/common.sdc
