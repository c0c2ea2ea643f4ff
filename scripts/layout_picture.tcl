# Layout picture of a database, for the README and the run records

# Run as: openroad -gui -no_init scripts/layout_picture.tcl with RDCH_PICTURE_DB
# and RDCH_PICTURE_PNG set (QT_QPA_PLATFORM=offscreen without a display).
read_db $::env(RDCH_PICTURE_DB)

# Show cells and power, hide signal routing
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Size the picture to about 800 pixels across
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getBBox] getDX]]
save_image -resolution [expr {$width / 800.0}] $::env(RDCH_PICTURE_PNG)
puts "layout_picture: wrote $::env(RDCH_PICTURE_PNG)"
exit
