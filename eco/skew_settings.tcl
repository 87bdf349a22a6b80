# the launch side of setup paths under 0 (eco/skew_procs.tcl: advance_launches), in at most this many passes a
# corner before the port register passes: on mend-e the segment store's SRAM reads missed setup by up to 23.1 ps
# at SS, their clock strings of three to four BUFx12f arriving 16 ps after the capturing decision registers,
# and a session with those 25 buffers in SLVT made the SRAM clocks 14 to 27 ps earlier
# (runs/relayout-b/sram_clock_probe.txt)
set skew_launch_passes 8

# the port register step after the mend (eco/skew.sh): the clock buffers on the paths of port registers
# whose clock arrives more than the limit less this margin (ps) after the flip-flops' mean, at any corner,
# take their SLVT view, which keeps layout and wires, from the leaf up, in at most this many passes a
# corner. On repair-j with its mend (signoff-j) 85 of 903 were over 47.2 ps at SS, the worst +63.7 ps,
# on leaves whose parents arrive late; the leaf's SLVT view saves about 7 ps at SS, its parent's about 5
set skew_margin 5
set skew_passes 8

# a swap may leave no hold endpoint under this slack (ps) at any corner, nor a setup endpoint under this
# one, or under the worst slack of the mended database where that is lower: the hold floor keeps the
# mended database's room at FF (3.2 ps on signoff-j), the setup floor most of the setup slack at SS that
# the kit update will spend (+12.2 ps on signoff-j)
set skew_hold_margin 2
set skew_setup_margin 10
