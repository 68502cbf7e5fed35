# Lane manager partition, scan shift mode (ps, fF)
create_clock -name clk -period 10000 [get_ports clk]

# Chains shift with the clock gates held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/pme_manager.sdc
