# Rows stop a halo short of each partition. Across the channels this keeps
# cells off the partition's sides; along the bands it is one row, which keeps
# the rails clear of the partition's obstruction at its edge.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
