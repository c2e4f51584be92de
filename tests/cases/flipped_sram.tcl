# Turns the lower CIR SRAM of topaz_ctx to R0, a floorplan that check_floorplan.tcl must reject.
set lower [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]] 0]
$lower setPlacementStatus PLACED
$lower setOrient R0
$lower setPlacementStatus FIRM
