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
reason = "asynchronous resets, released through two-stage synchronizers in each domain that they reset; the core reset's assertion reaches the AXI slave through a two-stage synchronizer in clk_cfg and the core side of the bridge through one register, and one register decides each effect between the two clk_core reset domains, taking its data from sources that the other reset cannot change at that edge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"

# In the functional mode the scan ports carry the budgets of the sample and
# result buses, as the functional constraints set them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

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

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "every response is OKAY (0) or SLVERR (2), as the interface specification states, so bit 0 of BRESP and RRESP is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "addresses are byte addresses of 32-bit words and bits 1:0 are ignored, as the interface specification states"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in the shift mode clk_scan clocks the reset synchronizers, which release each asynchronous reset in its own tree; scan_mode holds the synchronized resets inactive"

# The kit's SRAM view limits the address and mask pins to 0.04 ns of slew,
# which no cell of the library can drive; the flow reads a copy without the
# limit and the constraints hold these pins to the design-wide 0.5 ns.
[[timing.macro_pin]]
name = ["u_tables.u_*.u_macro/addr0*", "u_tables.u_*.u_macro/addr1*", "u_tables.u_*.u_macro/wmask0*"]
reason = "0.04 ns transition limit of the typical-only SRAM view, met by no sky130_fd_sc_hd driver"
