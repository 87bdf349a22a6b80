set density 0.6
set port_buffer BUFx2_ASAP7_75t_L

# about the setup slack the kit update's added wire capacitance takes
set setup_margin 30
