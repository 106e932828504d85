# PLACEMENT PICTURE
# The die is four times the height of a partition, so the picture is drawn
# at 0.15 um a pixel, where the renderer still draws single cells.
read_db $::env(ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
save_image -area $area -resolution 0.15 $::env(IMAGE)
