read_db $::env(FLOW_DIR)/$::env(PICTURE).odb

# cells and macros, with signal routing only on the routed database, never the power grid
set routed [expr {$::env(PICTURE) ne "place"}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible $routed
gui::set_display_controls "Nets/Clock" visible $routed
gui::set_display_controls "Shape Types/Routing/*" visible $routed
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 2000 $::env(FLOW_DIR)/reports/$::env(PICTURE).png
exit
