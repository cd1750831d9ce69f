# Alnitak-BPD

Alnitak-BPD is the bunch phase detector of a longitudinal bunch-by-bunch
feedback chip, built as one flat hardened block (`bpd`) on sky130hd. Every
75 MHz cycle it takes the four 12-bit samples of one bunch, corrects them
for the offset, gain and timing error of the five interleaved sub-ADCs,
fits in-phase and quadrature sums and converts them with a pipelined
CORDIC to a 16-bit phase and amplitude. Phase error and charge leave the
block 18 cycles later. Calibration statistics with a coefficient
sequencer, a baseline table, two turn-averaged banks and a four-turn
history sit beside the pipeline in seven 512x32 SRAMs, and an AXI4-Lite
slave at 37.5 MHz reaches every register and table.

![routed layout](runs/layout_routed.png)

The picture, made by `make layout-image-routed`, shows the routed database
of run 3 (commit 50a811b): the logic band along the north edge, row M with
its three macros spread across the core and row S along the south edge.

## Targets

Figures are from run 3 at commit 50a811b unless the row says otherwise.
Timing there rests on the SRAM model, which has a typical view only, and is
an estimate. The run record of run 3 gives the sign-off command's result
for every check.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1000 fits per 1000 cycles | 1000 | bench workload |
| Latency, samples to result | at most 20 cycles | 18 | bench workload |
| Size | about 40,000 cells | 64,807 logic cells at COEF_WIDTH 12, the nearest width | run 2, 8fffe86 |
| Setup at ss_100C_1v60, func | no violation | -0.173 ns at one endpoint, extracted (sign-off, missed) | run 3, 50a811b |
| Hold at ss and ff_n40C_1v95 | no violation | func clean; shift -0.558 ns at ss on 22 AXI input paths (missed) | run 3, 50a811b |
| Clock insertion at ss | at most 3.5 ns at every clk_core sink | 3.899 ns routed, 3.550 ns after the tree (missed) | run 3, 50a811b |
| Skew, unscheduled clk_core registers | at most 0.6 ns | 1.218 ns routed, 0.501 ns after the tree (missed) | run 3, 50a811b |
| Scheduled sinks | within 150 ps of the plan | -0.22 to -1.04 ns against -1.5 ns planned (missed) | run 3, 50a811b |
| Read-capture registers | 0.2 ns before to 0.3 ns after the macro | +0.088 to +0.114 ns | run 3, 50a811b |
| Hold buffers | under 8% of cell area | 181 buffers, 0.27% | run 3, 50a811b |
| Utilization at the start | 45% | 45.19% after scan insertion | run 3, 50a811b |
| Outline | about 3:2, long side north | core 2932.5 x 1895.8 um (1.55:1) | run 3, 50a811b |
| North pin order | beam-interface order | 96 pins in order, 20.24 um pitch, centred | run 3, 50a811b |
| Layers | signals on met1 to met4 | met1 to met4, met5 supply only | run 3, 50a811b |
| Routing | no overflow, no DRC marker | 0 overflow, 0 router markers | run 3, 50a811b |
| Antennas | no violation | none (sign-off antenna check) | run 3, 50a811b |
| Scan | 8 chains, shift simulation | 8 chains of 723, all pass | run 3, 50a811b |
| Static IR drop | 3% per rail | 0.14% (2.5 mV) at 126.6 mW, fed from the met5 pins, SRAMs at 5 mW each (estimate) | run 3, 50a811b |
| DRC, LVS | clean | clean (sign-off drc with the kit's KLayout deck, 59 min; lvs with Magic, 31 min) | run 3, 50a811b |

## Closed and open

Closed: the design plan, the interface specification and the design
review table (all in doc/), with the integration notes; the bit-exact
reference model and its test cases; the full-size RTL at COEF_WIDTH 12,
frozen as it stands at commit 09c91fd, its last change; the
self-checking bench with the mutant and coverage bars, which are in CI;
the constraints of both modes; every stage of the flow to GDS as a script
that saves a database (synthesis, floorplan, power grid, scan replacement,
placement, scan stitching, the clock trees and the skew schedule, routing
with antenna repair and fill, and the final database with its GDS); the
project's own checks (clock insertion, skew and schedule with the hand-off
schedule table, the floorplan, pin order and scan targets, the scan shift
simulation and the four-state simulation), each run by `make signoff`;
and the Makefile targets of the hand-off views.

Open: the block is not signed off. Every miss stands in signoff/pending
with its figure. The clock tree misses its insertion, skew and schedule
targets. After extraction setup misses by 0.17 ns at one endpoint,
shift-mode hold misses on the AXI inputs, 608 pins exceed the 0.5 ns slew
limit at ss, five SRAM outputs exceed their capacitance limit, and the
sign-off command's comparison of the final netlist with the RTL reports
672 registers it cannot match, while gate-level simulation of the same
netlist passes every run of the bench. `make signoff` has not yet run from
a clean checkout, so its end-to-end time is not recorded; the first full
pass ran stage by stage in the build folder, with the times given in the
record of run 3.

## Known weaknesses

- One mutant survives in every draw: ``u_cordic.gen_stage[10].gen_register.z[0]``
  stuck at 1. After iterations 2 to 4 the angle is always odd (Z is even
  before them and A_2, A_3 and A_4 are odd), so the mutant changes no
  output, but the sign-off command's prover leaves it undecided.
- The bench's collision sweeps check that an AXI access sees the old or the
  new word and changes over in order. From the pins they cannot tell an
  access held in the colliding cycle from one that landed a cycle earlier.
- Sequencer updates are checked only through the workload case, against
  the reference model. A reference sub-ADC of 5 to 7, clearing cal_en in
  the middle of a sequence and charge saturation are checked only by the
  model's own tests, because AXI landing times are too loose for them.
- The bench no longer checks scan_out in the functional mode, because the
  stitched netlist drives it from the chains; the RTL's tie-off is not
  tested.
- Clock figures of the tree stage rest on placement estimates; the leaf
  padding chosen on them made a few leaves late once routed.
- The SRAM views are typical only, and the constraints derate them by 75%
  late, which the kit's own slowdown of 1.9 to 2.1 from tt to ss may exceed.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the sky130hd platform, the sky130A kit with
sky130_sram_macros, Yosys with read_slang, OpenROAD, Icarus Verilog,
Verilator 5, KLayout with its Python module, and Python 3 with NumPy and
pytest. `build/` may be a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow to placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `cts`, `route`, `final` | one stage each, redone when the content of its inputs changes; `final` writes the database, netlist and GDS in build/flow/final |
| `make signoff` | builds to GDS, runs `signoff run signoff/bpd.toml`, then every own check below, each whatever the others gave |
| `make check-clock-tree`, `check-clock-route` | insertion, skew, clk_cfg balance, schedule, capture windows and hold-buffer area after the tree and on the routed database; writes the schedule table |
| `make check-floorplan` | holds a database (CHECK_DB) and the flow settings to the floorplan and scan targets, the north pin order among them |
| `make scan-sim` | shifts flush patterns through all eight chains of the final netlist in Icarus |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make handoff` | GDS, LEF, netlist, SDC, Liberty and SPEF views in build/handoff |
| `python3 tests/gen_cases.py` | regenerates the test cases from the reference model |

`bash .ci/run` installs pytest and runs `make ci`. On a clean clone of
commit 0210535 it passed in 2,014 s (34 minutes), most of it synthesis and
placement.

The design has one flat level, so flat timing across a hierarchy does not
apply.
