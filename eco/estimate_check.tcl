# one net's placement estimate with the flow's layer rc and with the updated kit's
source flow/kit.tcl
read_db $::env(ESTIMATE_DB)
read_sdc constraints/creede_dsc_func.sdc
set net [get_nets -quiet $::env(ESTIMATE_NET)]
if {$net eq ""} {
  error "estimate_check: no net $::env(ESTIMATE_NET)"
}

source flow/kit_rules.tcl
estimate_parasitics -placement
puts "estimate_check: flow layer rc"
report_net -digits 4 [get_full_name $net]

source $::env(ECO_KIT_DIR)/layer_rc.tcl
estimate_parasitics -placement
puts "estimate_check: updated kit layer rc"
report_net -digits 4 [get_full_name $net]
