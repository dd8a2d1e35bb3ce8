# Rows around the macros

# Cut the rows under each macro with a halo for its pin access
cut_rows -halo_width_x 10 -halo_width_y 10
