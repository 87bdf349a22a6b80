# the router drops a clock net's non-default rule only after a full round of iterations, so rounds are kept short
set congestion_iterations 10
set route_end_iterations 64

# fill every row, with filler cells only: decap cells carry first-metal shapes that a finished route can break spacing to
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# the platform's extraction rules
set extraction_rules $platform_dir/rcx_patterns.rules
