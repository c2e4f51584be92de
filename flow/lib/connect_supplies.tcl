# Cells added by buffering and repair join the supply nets
global_connect
