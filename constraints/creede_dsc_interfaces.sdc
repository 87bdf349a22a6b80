source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set rclk_reference [at_mean_arrival rclk]

# ingress stream
set ingress [get_ports s_axis_*]
set_input_delay -max 425 {*}$clk_reference $ingress
set_input_delay -min 0 {*}$clk_reference $ingress

# egress stream
set egress [get_ports m_axis_*]
set_output_delay -max 380 {*}$clk_reference $egress
set_output_delay -min 0 {*}$clk_reference $egress

# axi history port
set axi_in [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay -max 515 {*}$clk_reference $axi_in
set_input_delay -min 0 {*}$clk_reference $axi_in
set_output_delay -max 515 {*}$clk_reference $axi_out
set_output_delay -min 0 {*}$clk_reference $axi_out

# register port
set register_in [get_ports reg_* -filter "direction == input"]
set register_out [get_ports reg_* -filter "direction == output"]
set_input_delay -max 4000 {*}$rclk_reference $register_in
set_input_delay -min 0 {*}$rclk_reference $register_in
set_output_delay -max 4000 {*}$rclk_reference $register_out
set_output_delay -min 0 {*}$rclk_reference $register_out

# scan chains 0 to 14 on clk, chain 15 on rclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay -max 4000 {*}$clk_reference [get_ports $clk_scan_in]
set_input_delay -min 0 {*}$clk_reference [get_ports $clk_scan_in]
set_output_delay -max 4000 {*}$clk_reference [get_ports $clk_scan_out]
set_output_delay -min 0 {*}$clk_reference [get_ports $clk_scan_out]
set_input_delay -max 4000 {*}$rclk_reference [get_ports {scan_in[15]}]
set_input_delay -min 0 {*}$rclk_reference [get_ports {scan_in[15]}]
set_output_delay -max 4000 {*}$rclk_reference [get_ports {scan_out[15]}]
set_output_delay -min 0 {*}$rclk_reference [get_ports {scan_out[15]}]
