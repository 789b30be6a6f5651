# supplies
# The engine's cells and banks hang on VDD_SW, which the top switches.
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDD!$}
add_global_connection -net VDD_SW -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD_SW -ground VSS

# cell rows: Metal1 rails, Metal4 straps, Metal5 straps and pins
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -pitch 50.4 -offset 12.0
# The array supply pins of a bank reach only 19 um into it, so the straps
# repeat every 15.12 um to cross every bank's pins wherever it stands.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 15.12 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# banks: their Metal4 supply pins meet the Metal5 straps that cross them
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid banks -layers {Metal4 Metal5}

pdngen
