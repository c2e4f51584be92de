# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and vertical TopMetal1 straps cover the band, the column and the
# channels (the partitions block TopMetal1 with their own supply pins);
# horizontal TopMetal2 straps run over everything and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# Vias from the TopMetal2 straps down to each partition's TopMetal1 pins
define_pdn_grid -name partition -macro -cells topaz_ctx -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Horizontal Metal5 straps cross the SRAMs' upright Metal4 supply pins and meet
# the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -grid_over_pg_pins \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.5 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
