# No rows under the SRAMs and their keep-outs
cut_rows -halo_width_x 10.0 -halo_width_y 10.0
