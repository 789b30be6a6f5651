include = "signoff/ide_engine.limits.toml"
design = "designs/ide_engine.json"

[files]
synth = "build/synth/ide_engine/synth.v"
def = "build/layout/ide_engine/5_final.def"
gds = "build/layout/ide_engine/5_final.gds"

[[mode]]
name = "func_on"
sdc = ["flow/ide_engine/constraints/func_on.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/ide_engine/constraints/scan_shift.sdc"]

# port budgets
# The top leaves the engine's side 3.0 ns of each 8 ns period in and out, and
# in shift the scan ports 12 ns of the 40 ns period.
[[timing.port]]
name = "tx_clk"
driver = "sg13g2_buf_8"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# power, IR drop and current density over the workload's back-to-back
# 256-byte writes, without its set-up and drain
[power]
from_ns = "writes_start_ns"
to_ns = "writes_end_ns"

# The kit's extra rules take over an hour on each level's 4 to 6 mm2 die and
# are left out here, as a release run leaves them out. They ran clean on
# whole runs of both levels before (runs/signoff_whole.rst).
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the queues of the top, whose bench tests the engine where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the engine's own bench, written from its port table: eng_idle, which no unit
# of the top reads, starts that match no prep, and resolutions that come as late
# as the interface allows
[[extra_bench]]
top = "ide_engine_tb"
files = ["tb/ide_ref_pkg.sv", "tb/ide_engine_tb.sv"]
plusargs = ["+test=windows", "+test=unprepared", "+test=idle"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# the engine's test_mode port reaches no logic inside it: the top bypasses the
# engine reset and the clock gate in test mode, and the port stays so that the
# partition's scan interface matches the top's
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode acts in the top, on the engine's reset and clock gate; the port is kept for the scan interface"
