# openroad -exit flow/lib/picture.tcl with LEVEL and STAGE in the environment
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set level $::env(LEVEL)
set stage $::env(STAGE)
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
foreach macro [dict get {
  ide_engine {RM_IHPSG13_1P_64x64_c2_bm_bist}
  ide_tx {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
} $level] {
  read_lef $views/$macro.lef
}
if {$level eq "ide_tx"} {
  read_lef build/layout/ide_engine/abstract/ide_engine.lef
}
read_def build/layout/$level/$stage.def

save_image -resolution 2.0 build/layout/$level/reports/$stage.png
