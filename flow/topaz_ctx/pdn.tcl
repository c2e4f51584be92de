# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the vertical TopMetal1 straps, which are the partition's
# supply pins. The top reaches them from its own TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 25.2 -offset 6.3

# Each via stack from a rail to a strap is two cuts wide, so that it blocks
# about two Metal2 and Metal4 tracks where a full stack under the strap blocks
# seven. Two cuts carry 0.8 mA, against under 0.1 mA that a stack takes at
# full load.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM GRID
# The SRAM supply pins run upright on Metal4; horizontal Metal5 straps cross
# all of them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_pg_pins \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.5 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
