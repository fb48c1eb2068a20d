# Rows stop 20 sites and 2 rows short of each macro, so the 40-site gaps between strips and the 4-row gap
# between rows 1 and 2 hold no cells.
cut_rows -halo_width_x 9.6 -halo_width_y 7.56 -row_min_width 10
