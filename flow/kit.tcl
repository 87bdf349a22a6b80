set flow_dir $::env(FLOW_DIR)
set top $::env(TOP)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# slow corner for setup and hold, fast corner for hold
# slvt sequential cells are never read, so no flop, latch or clock gate can become slvt
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib.gz]
    }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${suffix}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

set tap_cell TAPCELL_ASAP7_75t_L
