create_clock -name clk -period 943 [get_ports clk]
create_clock -name rclk -period 8000 [get_ports rclk]
source constraints/creede_dsc_clocks.sdc

# functional mode holds every scan multiplexer on its functional input
set_case_analysis 0 [get_ports scan_en]
# functional mode keeps the reset synchronizers in the reset paths
set_case_analysis 0 [get_ports scan_mode]
# the chip holds the scan inputs low outside shift mode, where they are timed
set_case_analysis 0 [get_ports scan_in*]

source constraints/creede_dsc_environment.sdc
source constraints/creede_dsc_interfaces.sdc
source constraints/creede_dsc_crossings.sdc

# the tester reads scan_out only in shift mode, where it is timed
set_false_path -to [get_ports scan_out*]
