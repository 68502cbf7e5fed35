# Match lane partition, functional mode (ps, fF)
create_clock -name clk -period 1111 [get_ports clk]

# Scan logic idle in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/pme_lane.sdc
