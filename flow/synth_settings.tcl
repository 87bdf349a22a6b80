set top $::env(TOP)
set rtl_files $::env(RTL_FILES)
set out_dir $::env(FLOW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, lvt first; repair may later take slvt logic
set seq_libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set logic_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend logic_libs {*}[glob $out_dir/kit/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib]
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# DFFHQx4 has no scan twin, and the kit update bans every xp33 cell
set dont_use {*xp33* DFFHQx4_* DFFASRHQN* DFFLQ* DHL* DLL* SDF* ICG*}

# abc would take the slow hold buffers for its smallest buffer
set abc_dont_use [concat $dont_use HB*]

set clock_period_ps 943
set clock_gate_min_flops 4
set abc_driver BUFx4_ASAP7_75t_L
set abc_load_ff 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}
