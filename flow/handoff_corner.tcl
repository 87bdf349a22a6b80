set source_dir $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF_DIR)
set top $::env(TOP)
set corner $::env(HANDOFF_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# one corner a session, since with several loaded every view gets the slow corner's clock-to-output
source flow/corner_liberty.tcl
