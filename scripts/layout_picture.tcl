# Layout picture of a flow database

# Run as: openroad -exit -no_init scripts/layout_picture.tcl with PICTURE_ODB and PICTURE_PNG set
read_db $::env(PICTURE_ODB)
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 4.0 $::env(PICTURE_PNG)
puts "layout_picture: wrote $::env(PICTURE_PNG)"
