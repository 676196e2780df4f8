# Rows stop a few microns short of every macro, so that no cell covers a pin.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)
