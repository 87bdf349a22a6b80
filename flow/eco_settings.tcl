# margins against the project's own extraction, for the max-RC and min-RC corners that sign-off times
set eco_setup_margin 20
set eco_hold_margin 10
