yosys -import

source flow/synth_settings.tcl

proc repeat_option {option values} {
  set words {}
  foreach value $values {
    lappend words $option $value
  }
  return $words
}

# kit views as black boxes
foreach lib [concat $seq_libs $logic_libs $macro_libs] {
  read_liberty -lib $lib
}

read_slang --top $top {*}$rtl_files
hierarchy -check -top $top

# generic netlist, flat
# the ingress registers stay ahead of the gear tables, which synthesis
# would otherwise absorb into rom read ports
synth -flatten -top $top -noabc -nordff
opt_clean -purge

# registers keep their rtl names for equivalence
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# enables become clock gates, scan ties SE to scan_en later
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

dfflibmap {*}[repeat_option -dont_use $dont_use] -liberty [lindex $seq_libs 0]
opt -fast

# timing-driven mapping on the primary vt
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $clock_period_ps -constr $constraint_file {*}[repeat_option -liberty $logic_libs] \
  {*}[repeat_option -dont_use $abc_dont_use]
opt_clean -purge

# ties and port buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
opt_clean -purge

check -assert
tee -o $out_dir/reports/synth_stat.txt stat -liberty [lindex $seq_libs 0] {*}[repeat_option -liberty $logic_libs]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
