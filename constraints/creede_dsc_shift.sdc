create_clock -name clk -period 10000 [get_ports clk]
create_clock -name rclk -period 10000 [get_ports rclk]
source constraints/creede_dsc_clocks.sdc

# shift mode sends every flop its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode takes the resets straight from their pins, past the synchronizers
set_case_analysis 1 [get_ports scan_mode]

source constraints/creede_dsc_environment.sdc
source constraints/creede_dsc_interfaces.sdc
source constraints/creede_dsc_crossings.sdc

# the stream, history and register inputs carry nothing while the chains shift, and mode func times them against their budgets
set_false_path -from [get_ports {s_axis_* axi_* reg_*} -filter "direction == input"]
# the stream, history and register outputs carry nothing while the chains shift, and mode func times them against their budgets
set_false_path -to [get_ports {m_axis_* axi_* reg_*} -filter "direction == output"]
