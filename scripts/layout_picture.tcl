# Layout picture of a flow database

# Run as: openroad -exit -no_init scripts/layout_picture.tcl with PICTURE_ODB and PICTURE_PNG set
read_db $::env(PICTURE_ODB)
# Hide the signal, clock and supply nets, so that cells and macros show
save_image -resolution 2.5 \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
puts "layout_picture: wrote $::env(PICTURE_PNG)"
