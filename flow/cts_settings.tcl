# clock wires on M5, whose resistance is about 19 ohm/um, against the platform's 51 for every clock layer
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# the SRAM clock pins hang on the leaf nets of the register tree of clk, not on a tree of their own
set sram_masters {fakeram_256x64 fakeram_256x128}
set sram_clock_pin clk
set sram_clock_port clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# west of the macro's clock pin, outside the halo
set sram_clock_buffer_offset 3.0

# setup margin for the kit update's added wire capacitance, hold margin for the change from placement to routed parasitics
set setup_margin 30
set hold_margin 10
