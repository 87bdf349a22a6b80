# the router drops a clock net's non-default rule only after a full round of iterations, so rounds are kept short
set congestion_iterations 10
set route_end_iterations 64

# fill every row, with filler cells only: decap cells carry first-metal shapes that a finished route can break spacing to
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# the platform's extraction rules
set extraction_rules $platform_dir/rcx_patterns.rules

# design repair at global route leaves room for the routed loads: route-c's extraction put 155 pins over
# the 320 ps limit at SS (signoff-c), worst 383.6 ps on a net of 122 loads from one BUFx8, which the
# estimate had passed; a flow-only fanout limit splits such nets (the SDC sets none, so sign-off's limit is Liberty's)
set repair_slew_margin 20
set repair_cap_margin 20
set repair_max_fanout 64
