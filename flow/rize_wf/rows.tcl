# Rows stop a halo short of each partition. Across the channels this keeps
# cells off the partition's sides; along the bands it is one row, which keeps
# the rails clear of the partition's obstruction at its edge.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
