source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs { read_lef $platform/lef/$lef.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible $::env(PICTURE_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_POWER)
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer $::env(PICTURE_LAYERS) { gui::set_display_controls "Layers/$layer" visible true }
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / 1000.0} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
