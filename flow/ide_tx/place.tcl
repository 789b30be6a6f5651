set level ide_tx
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {ide_engine}
source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

load_stage ide_tx 1_floorplan
read_sdc flow/ide_tx/constraints/func_on.sdc
source flow/lib/rc.tcl

# first placement
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# scan chains by location: chain 0 on reg_clk, chains 1 and 2 on tx_clk
scan_stitch reg_clk {0}
scan_stitch tx_clk {1 2}

# port buffers, once the scan ports have their chains
buffer_ports
global_placement -incremental -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# repair and legalize
estimate_parasitics -placement
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring
check_placement

save_stage ide_tx 2_place
report_stage ide_tx 2_place
