include = "signoff/ide_tx.limits.toml"
design = "designs/ide_tx.json"

[files]
synth = "build/synth/ide_tx/synth.v"
def = "build/layout/ide_tx/5_final.def"
gds = "build/layout/ide_tx/5_final.gds"

[[mode]]
name = "func_on"
sdc = ["flow/ide_tx/constraints/func_on.sdc"]

[[mode]]
name = "func_off"
sdc = ["flow/ide_tx/constraints/func_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/ide_tx/constraints/scan_shift.sdc"]

# port budgets beyond the specification's
# Scan ports carry no function outside shift and keep 2 ns there; in shift
# every port keeps its functional budget and scan ports a quarter of the
# 40 ns period. Drivers and loads stand for the chip's neighbours.
[[timing.port]]
name = "tx_clk"
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = "reg_clk"
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "tl_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ll_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["scan_shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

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
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "ide_engine"
lef = "build/layout/ide_engine/abstract/ide_engine.lef"
gds = "build/layout/ide_engine/5_final.gds"
lib = { slow = "build/layout/ide_engine/abstract/ide_engine_slow.lib", typical = "build/layout/ide_engine/abstract/ide_engine_typ.lib", fast = "build/layout/ide_engine/abstract/ide_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["pwr_iso_en", "pwr_good"]
modes = ["func_on", "func_off"]
reason = "outside pins, asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["port.request", "port.acknowledge"]
reason = "the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["port.command_*", "port.response*"]
reason = "held by the register port until its handshake's synchronized request or acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "reg_rst_n"]
modes = ["func_on", "func_off"]
reason = "asserted asynchronously, released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["tx_rst_n", "reg_rst_n"]
modes = ["scan_shift"]
reason = "in test mode the resets come straight from the pins, which the tester holds still during shift"
