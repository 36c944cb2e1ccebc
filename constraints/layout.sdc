# Layout constraints

# The functional clocks and budgets, with the test controls left free
# Under the modes' case analysis the scan enable and test mode nets are constant, and repair
# then leaves their trees unbuffered. Free, their slews and the shift paths get repaired too.
set clk_period 667
set pclk_period 5000
set test_value ""
set scan_port_delay 130

source constraints/common.sdc
