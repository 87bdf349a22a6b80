mend: round 1, 13 cells swapped to SLVT; worst setup at SS 8.6 ps
[INFO RSZ-0034] Found 5 slew violations.
[INFO RSZ-0038] Inserted 5 buffers in 5 nets.
eco: 118 hold endpoints within 5 ps mended with HB1xp67_ASAP7_75t_L, 1 left (no room or a port); worst hold at FF -16.1 ps
eco: 2 hold endpoints within 5 ps mended with HB1xp67_ASAP7_75t_L, 1 left (no room or a port); worst hold at FF -6.6 ps
eco: 1 hold endpoints within 5 ps mended with HB1xp67_ASAP7_75t_L, 1 left (no room or a port); worst hold at FF 2.9 ps
mend: legalized with 89614 unchanged cells locked
mend: 126 changed cells; wires of 5480 neighbouring nets destroyed
mend: 13 cells swapped to SLVT; 249 changed nets, 5729 nets around changed cells and 0 nets of pins without an access point to route
[INFO DRT-0267] cpu time = 00:41:02, elapsed time = 00:05:09, memory = 5687.08 (MB), peak = 5762.29 (MB)
[INFO DRT-0267] cpu time = 00:00:06, elapsed time = 00:00:02, memory = 6033.29 (MB), peak = 6032.35 (MB)
[INFO DRT-0267] cpu time = 00:01:28, elapsed time = 00:00:26, memory = 7264.79 (MB), peak = 7264.23 (MB)
[INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 7467.48 (MB), peak = 7466.86 (MB)
[INFO DRT-0199]   Number of violations = 13086.
[INFO DRT-0267] cpu time = 02:03:33, elapsed time = 00:16:39, memory = 38784.57 (MB), peak = 40640.90 (MB)
[INFO DRT-0199]   Number of violations = 974.
[INFO DRT-0267] cpu time = 02:06:21, elapsed time = 00:16:55, memory = 38417.34 (MB), peak = 41555.53 (MB)
[ERROR DRT-1231] Pin u_lookup.stage9_fingerprint\[34\]_reg/D does not have access point
Error: mend.tcl, 78 DRT-1231
