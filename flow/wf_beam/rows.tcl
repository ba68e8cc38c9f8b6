# Rows stop a halo short of every macro, so no cell is placed against an SRAM
# edge. The halo across the pin edges is one row, so the registers at the pins
# stay close to them.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
