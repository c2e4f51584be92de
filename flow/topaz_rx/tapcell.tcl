# No rows under the partitions, in the channels between them, or under the
# SRAMs and their keep-outs
cut_rows -halo_width_x 15.12 -halo_width_y 10.0
