# 20 um halo around every SRAM, cut out of the rows. Row pieces under 40 um between two halos
# go too, because no TopMetal1 strap may land on them.
cut_rows -halo_width_x 20.0 -halo_width_y 20.0 -row_min_width 40.0
