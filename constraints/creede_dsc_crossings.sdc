# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock rclk [get_ports rrst_n]
# both resets are asynchronous and meet only their synchronizers' first stages, or every flop in scan_mode, so one core period bounds them
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n rrst_n}]

# clk and rclk crossings in the register block
# every crossing passes a synchronizer or a qualified hold, so one core period bounds it
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
# every crossing passes a synchronizer or a qualified hold, so one core period bounds it
set_max_delay 943 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
# clk and rclk are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
# clk and rclk are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
