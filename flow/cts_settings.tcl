# clock wires on M5, whose resistance is about 19 ohm/um, against the platform's 51 for every clock layer
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# the refill, AXI read and W hold gates clock 256 registers across up to 270 um, and their own
# trees spread them over 130 ps (a leaf 165 um from its driver): such a gate is copied for each
# 100 um band of its registers
set gate_split_width 100

# a gated tree of fewer than 200 registers gets no leaf clustering, and its last level then drives
# up to 18 flip-flops over 60 um or more: 118 ps of slew at SS on placement parasitics, and 127 ps
# at TT once routed on the lower layers. A leaf over 40 ps at SS on placement is split in two
set leaf_slew_limit 40
set leaf_slew_passes 3

# the register tree's leaves furthest from their last branch (east of x = 290 um, 40 um and more
# from a driver with 21 leaves) clock their flip-flops 60 ps after the mean, and so do some gates.
# Leaves and gates more than 20 ps late get strings of their own from higher up, one for each
# group of up to eight within 60 um, since 35 separate strings loaded the top of the tree and made
# every leaf later
set late_branch_margin 20
set late_branch_buffer BUFx12f_ASAP7_75t_L
set late_branch_spacing 60
set late_branch_levels 6
set late_branch_group_size 8
set late_branch_group_span 60
# gates whose flip-flops arrive more than the same 20 ps early move to a later net within 30 um
set early_gate_reach 30

# the SRAM clock pins hang on the leaf nets of the register tree of clk, not on a tree of their own
set sram_masters {fakeram_256x64 fakeram_256x128}
set sram_clock_pin clk
set sram_clock_port clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# a string of buffers no more than 60 um apart, since 100 um of clock wire gave 180 ps of slew at the pin
set sram_clock_spacing 60
# fed from any level above the nearest leaf, arriving before the flip-flops' mean to favour the read paths:
# the segment store's macros 50 ps before, since their verify read data runs through the word select and the
# 64-bit compare into the decision registers, the longest paths of the block (19.0 ps short with ideal clocks
# on place-h); at 30 ps before, the routed tree of relayout-b clocked u_resident_m2 only 3 ps before the mean
# (signoff-q). The others 30 ps before. A level is taken inside a window, from sram_clock_most_lead before
# the mean to sram_clock_tolerance after the target, where one lies there: the nearest level of
# u_resident_m2 arrived 19.5 ps after its target (cts-t), and left -33.9 ps on its read paths at global
# route (groute-o). The plan allows 100 ps before the mean: at a lead of 70 ps with no window the tree
# stage (cts-q) clocked u_open_m1 121.8 ps before it. An SRAM outside its window once every string is
# built tries the levels again
set sram_clock_levels 8
set sram_clock_leads {u_segment_store.* 50 * 30}
set sram_clock_tolerance 10
set sram_clock_most_lead 85

# axi_wready reaches the W output gates 515 ps after the mean clock arrival, and the tree clocks
# those gates about 120 ps before the mean, so each gate's clock pin gets a 35 ps delay cell
set delayed_gates {u_axi_master.g_w_out*.u_gate.u_icg}
set gate_delay_cell HB1xp67_ASAP7_75t_L

# port registers (on the paths of the clk data ports) are held within 5% of the period, 47.2 ps, of
# the mean arrival at the flip-flops at every corner; on the routed tree 77 of 903 were over (signoff-d).
# One more than 30 ps off on the placement estimate moves to a leaf of its own clock domain within 40 um
# whose flip-flops arrive within 15 ps of the mean, at most four moved registers a leaf
set port_inputs {s_axis_* axi_*}
set port_outputs {m_axis_* axi_*}
set port_skew_limit 47.2
set port_skew_margin 30
set port_skew_reach 40
set port_skew_keep 15
set port_skew_most_added 4

# setup margin for the kit update's added wire capacitance, hold margin for the change from placement to routed parasitics
set setup_margin 30
set hold_margin 10

# useful skew before setup repair, with the repair round's procedures (eco/eco_procs.tcl): a gate whose
# registers launch failing paths takes its clock one buffer earlier, and a gate whose registers capture
# them gets at most cts_skew_most delay cells on its clock input, each first guessed at cts_skew_guess (ps),
# while its flip-flops' latest clock with the cell's delay stays within skew_ceiling (ps) after the
# flip-flops' mean, the margin past which the tree stage re-hangs a late leaf. Without the ceiling the
# delays made the decision registers the latest flip-flops of the block (501.7 ps and a spread of 177.9 ps
# at sign-off on signoff-q); with it the tree stage of cts-t left -6.0 ps after repair, against -25.7 ps
# with no delays (cts-s), at 454.2 ps of insertion. The repair round keeps the same ceiling
set skew_ceiling 20
set cts_skew_cell HB1xp67_ASAP7_75t_L
set cts_skew_guess 30
set cts_skew_most 3
