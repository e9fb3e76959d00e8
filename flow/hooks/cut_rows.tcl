# Rows stop one halo short of every macro, so no cell is placed inside a halo.
cut_rows -halo_width_x $::env(COWLITZ_HALO) -halo_width_y $::env(COWLITZ_HALO)
