# the mend after a repair round's route (eco/mend.tcl): the last setup and hold misses on the routed
# database's own extraction, fixed without a new route of the unchanged nets

# setup: the cells of each path under this slack at SS (ps) take the SLVT view of the same layout, at most
# this many paths in each of at most this many rounds; the ECO's route left one SRAM enable path at
# -9.3 ps (eco-c) through 13 LVT cells, 5 of them a chain of long-wire buffers. The margin covers the
# change from the mend's estimate to sign-off: axi_wready into the W gates' enables read -3.0 ps on the
# finish's extraction and -7.8 ps at sign-off (signoff-o)
set mend_setup_margin 15
set mend_swap_paths 200
set mend_swap_rounds 3

# setup after the swaps: a buffer of this cell midway on each wire slower than this (ps) at SS on a path
# under this margin (ps), at most this many. mend-e left axi_wready 15.6 ps short of the W output gates'
# enables, 57.7 ps of it on the 141 um wire from the input buffer to the OR3 of the enables, whose slew
# there (174 ps) made the OR3 take 79.7 ps; that path was over the setup margin before the mend, whose hold
# cell beside the OR3 had that wire routed again. The margin is the hold cells' setup room
set mend_wire_margin 30
set mend_wire_delay 30
set mend_wire_most 40
set mend_wire_cell BUFx6f_ASAP7_75t_SL
set mend_wire_rounds 2

# a wire buffer is kept only where, with its wires estimated, the slack through its load pin gains at least
# this much (ps). mend-i kept a buffer on axi_wready's wire from its BUFx12f input buffer: read without
# the new nets' wires the enable path went from +4.5 ps to +42.0 ps; with them estimated it reads -17.7 ps,
# and the routed path read -15.5 ps (runs/relayout-b/w_enable_probe.txt)
set mend_wire_gain 2

# setup after the wires: a clock gate whose enable is still under the setup margin takes a delay cell on
# its clock input while its registers' launches keep room, each first guessed at this delay (ps) at SS,
# at most this many a gate. The W output gates of u_axi_master take axi_wready through one OR3 and a
# buffer tree to all eight enables, and their registers launch functionally only to the axi_wdata and
# axi_wstrb ports
set mend_gate_cell HB1xp67_ASAP7_75t_L
set mend_gate_guess 30
set mend_gate_most 2

# slew and capacitance: design repair with this margin (%); the ECO's route left two pins over 320 ps at SS
# (eco-d: 352.1 ps at place2321/A, 321.4 ps at u_axi_master.r_data_reg[98]_reg/D). The mend's own route
# takes again the wires of the nets around its changes, and can lengthen them: net4954 (52 loads) read
# 303.2 ps at FF on the routed database's extraction and 327.8 ps at sign-off (signoff-p)
set mend_slew_margin 12

# hold: a delay cell on each endpoint under this slack at FF (ps) whose setup at SS keeps this much room,
# in up to this many passes; the frozen round's route left -0.5 ps at one SRAM write pin (signoff-g), and
# the ECO's 30 inputs at -26.2 ps, which take two or three cells of 10 to 15 ps each. The margin covers
# the change from the mend's estimate to sign-off: u_egress.stage2_data[25] into stage3_data[25] held
# +4.4 ps at FF on the port register step's extraction of one layout and missed by 0.2 ps at sign-off
# of another
set mend_hold_cell HB1xp67_ASAP7_75t_L
set mend_hold_margin 8
set mend_hold_setup_room 30
set mend_hold_most 300
set mend_hold_passes 3

# a hold cell whose endpoint, with both sessions' changes and their wires estimated, keeps less setup slack
# at SS than this (ps) is rejected; the floor covers the change from that estimate to sign-off (2.2 ps on
# the enable path above)
set mend_hold_setup_floor 10

# the hold session times FF alone, so each endpoint's setup slack at SS comes from the setup session, which
# lists the endpoints under this slack (ps); a delay cell is taken to cost its endpoint this much setup at
# SS (one HB1xp67 gave 28 to 38 ps at SS on global-route parasitics)
set mend_room_listed 150
set mend_hold_setup_cost 40

# the detailed route of the changed nets and of the signal nets on standard cells within this distance
# (um, four rows) of a changed cell, whose wires are the only ones destroyed; at 2 um and with the SRAMs
# counted, 8 delay cells on repair-j freed 955 nets
set mend_free_halo 1.08
set mend_route_end_iterations 16
