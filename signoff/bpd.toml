include = "signoff/bpd.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]
patience = 4

[files]
synth = "build/flow/synth/bpd.v"
odb = "build/flow/final/bpd.odb"
gds = "build/flow/final/bpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpd_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers in each domain that they reset"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"

# Tester budgets in the shift mode, where scan_en is free and capture is timed
# too: every port is driven or strobed by the tester within 30% of the
# clk_scan period, as the shift constraints set.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "beam_dump"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_cfg tree to the clk_core tree"
