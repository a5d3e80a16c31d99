set folder [file normalize $::env(BUILD)/$::env(STAGE)]
read_db $folder/dm_top.odb

# VIEW
# cells, SRAMs, the keep-out and the M7 supply straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::fit

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1600 $folder/dm_top.png
