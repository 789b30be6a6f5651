# supplies
# The band's cells and the queues hang on VDD, the engine on VDD_SW, and all
# share VSS.
set engine_name [get_full_name [get_cells -filter "ref_name == ide_engine" *]]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD_SW -inst_pattern [string map {[ \\[ ] \\] . \\.} $engine_name] -pin_pattern {^VDD_SW$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# band: Metal1 rails, Metal4 and Metal5 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -pitch 50.4 -offset 12.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 15.12 -offset 2.0 -nets {VDD VSS}

# TopMetal1 straps, north to south over the whole die
# Five straps of each net, each a tap on the north and the south edge. The
# straps are 10 um wide and at least 50 um apart, clear of the 5 um rule for
# wide TopMetal lines that run side by side.
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set strap_pitch [expr {floor($die_width / 5.0 / 2.28) * 2.28}]
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch $strap_pitch -spacing [expr {$strap_pitch / 3.0 - 10.0}] -offset 40.0 -nets {VDD VDD_SW VSS} -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# engine: VDD_SW and VSS straps drop onto its Metal5 pins, VDD passes over
define_pdn_grid -name engine -macro -cells ide_engine -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid engine -layers {Metal5 TopMetal1}

# queues: their Metal4 supply pins meet the Metal5 straps
define_pdn_grid -name queues -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid queues -layers {Metal4 Metal5}

pdngen
