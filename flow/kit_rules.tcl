# the kit update bans every xp33 cell, and DFFHQx4 has no scan twin
set_dont_use {*xp33* DFFHQx4_* DFFASRHQN* DFFLQ* DHL* DLL* ICGx*DC*}

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
