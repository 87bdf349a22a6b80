# clock wires on M5, whose resistance is about 19 ohm/um, against the platform's 51 for every clock layer
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# the SRAM clock pins hang on the leaf nets of the register tree of clk, not on a tree of their own
set sram_masters {fakeram_256x64 fakeram_256x128}
set sram_clock_pin clk
set sram_clock_port clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# a string of buffers no more than 60 um apart, since 100 um of clock wire gave 180 ps of slew at the pin
set sram_clock_spacing 60
# fed from any level above the nearest leaf, arriving 30 ps before the flip-flops' mean to favour the read paths
set sram_clock_levels 8
set sram_clock_lead 30

# axi_wready reaches the W output gates 515 ps after the mean clock arrival, and the tree clocks
# those gates about 120 ps before the mean, so each gate's clock pin gets a 35 ps delay cell
set delayed_gates {u_axi_master.g_w_out*.u_gate.u_icg}
set gate_delay_cell HB1xp67_ASAP7_75t_L

# setup margin for the kit update's added wire capacitance, hold margin for the change from placement to routed parasitics
set setup_margin 30
set hold_margin 10
