routed database on the round's extraction, before the mend
check  corner class         worst_ps   failing    total_ps
setup  ss     reg-to-reg        -9.3         1        -9.3
setup  ss     in-to-reg        874.8         0         0.0
setup  ss     reg-to-out        25.7         0         0.0
setup  ss     in-to-out         none         0         0.0
setup  ss     sram-read          8.6         0         0.0
setup  ss     sram-write        -9.3         1        -9.3
setup  ff     reg-to-reg       630.8         0         0.0
setup  ff     in-to-reg        908.3         0         0.0
setup  ff     reg-to-out       157.8         0         0.0
setup  ff     in-to-out         none         0         0.0
setup  ff     sram-read        268.6         0         0.0
setup  ff     sram-write       369.9         0         0.0
hold   ss     reg-to-reg        10.6         0         0.0
hold   ss     in-to-reg          8.0         0         0.0
hold   ss     reg-to-out        80.4         0         0.0
hold   ss     in-to-out         none         0         0.0
hold   ss     sram-read         85.3         0         0.0
hold   ss     sram-write        58.7         0         0.0
hold   ff     reg-to-reg        -3.9        10       -15.9
hold   ff     in-to-reg        -26.2        30      -214.8
hold   ff     reg-to-out        41.6         0         0.0
hold   ff     in-to-out         none         0         0.0
hold   ff     sram-read        128.6         0         0.0
hold   ff     sram-write        -3.9         2        -4.9
