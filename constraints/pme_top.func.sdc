# PME top, functional mode (ps, fF)
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan logic idle in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/pme_top.sdc
