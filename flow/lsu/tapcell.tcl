# no rows within 40 um of an SRAM: the channel in front of its pins is left
# to routing, since each bank brings about 200 signal pins to one edge
cut_rows -halo_width_x 40 -halo_width_y 40
