# Puts topaz_rx back on its first derived outline, 3630.24 x 2120.58 um (1.71:1), which check_floorplan.tcl must reject.
[ord::get_db_block] setDieArea [odb::new_Rect 0 0 [dbu 3630.24] [dbu 2120.58]]
