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
of run 5 (commit e000286) without fill: the seven macros, the cells of each
unit in its own colour and the clock trunks. runs/clock_trees.png shows its
clock trees.

## Targets

The block is not signed off: only SIGNOFF PASS from the machine's
`signoff` command signs it off, and run 5's verdict is SIGNOFF FAIL. The
measured column gives the sign-off command's figures on run 5's routed
database (commit e000286, `make final FINAL_INPUT=route`: the post-route
repair stage failed in its detailed routing, see the record of run 5) and
the project's own checks on the same database. Timing rests on the SRAM
model, which has a typical view only, and is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1000 fits per 1000 cycles | 1000 | bench workload |
| Latency, samples to result | at most 20 cycles | 18 | bench workload |
| Size | about 67,000 cells (corrected plan) | 69,082 cells in the synthesised netlist, 66,864 of them logic (run 4's count of the same synthesis), at COEF_WIDTH 12 | run 5, e000286 |
| Die area | at most 5.70 mm2 | 5.69 mm2 (2952.74 x 1925.76 um) | run 5, e000286 |
| Setup at ss_100C_1v60, func | no violation | -0.173 ns at 4 of 13,489 endpoints (missed) | run 5, e000286 |
| Hold at ss and ff_n40C_1v95 | no violation | func met; shift -0.036 ns at ff at 2 endpoints (missed) | run 5, e000286 |
| Clock insertion at ss | at most 3.5 ns at every clk_core sink | 3.273 ns at the latest, mean 3.000 ns (extracted, no derates) | run 5, e000286 |
| Skew, clk_core registers | at most 0.6 ns | 0.669 ns over 5,826 registers (extracted, no derates; missed) | run 5, e000286 |
| Scheduled sinks | within 150 ps of the plan | no entries: no path needs an offset at the corrected derate | run 5, e000286 |
| Read-capture registers | 0.2 ns before to 0.3 ns after the macro | -0.033 to +0.114 ns, 245 registers (extracted) | run 5, e000286 |
| clk_cfg against clk_core | within 0.3 ns | -0.155 ns (extracted) | run 5, e000286 |
| Clock slew at tt | at most 150 ps | 160.87 ps at 2 of 5,927 clock pins (missed) | run 5, e000286 |
| Slew and capacitance | Liberty and SDC limits | 793 pins over 0.5 ns at ss (worst 1.076 ns), 49 at tt, 2 at ff; 2 SRAM outputs over 27.56 fF (missed) | run 5, e000286 |
| Hold buffers | under 8% of cell area | 135 buffers, 1,346 um2, 0.19% | run 5, e000286 |
| North pin order | beam-interface order | 96 pins west to east, 20.24 um pitch, centred | run 5, e000286 |
| Layers | signals on met1 to met4 | met1 to met4, met5 supply only | run 5, e000286 |
| Routing | no overflow, no DRC marker | global route 0 overflow, 0 router markers | run 5, e000286 |
| Scan | 8 chains, shift simulation | 8 chains of 740, one lockup latch; shift simulation of the final netlist passes (6,176 bits compared) | run 5, e000286 |
| Static IR drop | 3% per rail | 0.14% (2.5 mV) on VDD and on VSS, static, over the met5 pins (estimate: each SRAM counted at 5 mW) | run 5, e000286 |
| DRC, LVS, antenna | clean | one npc.2 marker (missed); LVS clean; antenna clean | run 5, e000286 |
| RTL against netlist | proved equal | proved (rtl check passes) | run 5, e000286 |

## Closed and open

Closed in this pass: the clock tree's groups no longer mix sinks among the
macro rows with sinks above them, so no leaf or group net runs round a
macro (the spine from the mux to the root drivers still does); the
cfg tree has root drivers and long trunks have repeaters, which took the
tree's slew violators from 62 to one; the routing stage keeps the tree's
cells in place while it legalizes its repairs, after a moved spine had
been rerouted round the whole block; shift-mode hold at ss, -0.558 ns in
run 3, is met; the port registers are within 0.5 ns of the mean; the
sign-off command's rtl check proves the routed netlist against the RTL;
the hand-off views are written per mode and corner and read back against
the database (`make handoff-check`, each comparison seen failing on a
damaged view by `make handoff-check-bad`); one whole sign-off run with
its record (runs/signoff.csv); `make signoff` now succeeds on SIGNOFF PASS
only.

Open: the block is not signed off. The sign-off run on run 5's routed
database ended SIGNOFF FAIL: one npc.2 marker in the GDS (an and2_0
abutting an o21ai_1), with the setup, hold, slew, capacitance and clock
slew misses that signoff/pending lists and the skew miss of the project's
clock check. The post-route repair stage, which
would take on setup, slew, capacitance and the remaining hold misses on
extracted parasitics, failed in run 5's detailed routing: two attempts
stopped by DRT-1231 left partial routes that the third could not clear
(2,945 violations). Its clock step did what it should on the extracted
parasitics before that. Run 5 was therefore signed off without it, and
the misses above are those of the routing stage. The routed spine from
the mux to the root drivers runs round u_avg1 (0.54 ns of slew at ss on
the global-route estimate) and
takes about 1.1 ns of the insertion; a repeater on it made the tree later,
not earlier (clock tree trials 3). `make signoff` has not run from a
clean checkout, and the release (v1.0) has not been made. CI took 23.5
minutes on a clean clone of commit 52c67cc, against an aim of 20. The
schedule table is empty, so the scheduled skew that the requirements name
is not used; that stays open for a decision.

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
- Clock figures after the tree rest on placement estimates, which draw a
  tree net straight across a macro. In run 5 the first global route put
  the latest sink 0.26 ns later than the estimate, and extraction of the
  routed database 0.26 ns earlier than global routing.
- The post-route stage finds a pin without an access point (DRT-1231) or
  a net left open (DRT-0206) only when the router stops on it, about ten
  minutes into an attempt; each such stop costs an attempt (run 6 record).
- The SRAM views are typical only. The derate covers the widest ratio that
  the kit's own cells show, which is not a measurement of the macro.
- Keeping every register's name costs 136 flip-flops that synthesis would
  otherwise have removed or merged (about 2% of the cell area).

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the sky130hd platform, the sky130A kit with
sky130_sram_macros, Yosys with read_slang, OpenROAD, Icarus Verilog,
Verilator 5, KLayout with its Python module, and Python 3 with NumPy and
pytest. `build/` may be a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` and the four-state check beside the flow to global placement, then `signoff run --early` and the floorplan check on the globally placed database; each check writes its verdict to build/ci |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `stitch`, `cts`, `route`, `eco`, `final` | one stage each, redone when the content of its inputs changes; `eco` repairs the routed database on extracted parasitics, and `final` writes the database, netlist and GDS in build/flow/final (with `FINAL_INPUT=route` from the routed database without the repair, as run 5 was signed off) |
| `make signoff` | builds to GDS, runs `signoff run signoff/bpd.toml`, then every own check below, each whatever the others gave |
| `make check-clock-tree`, `check-clock-route` | insertion, skew, clk_cfg balance, schedule, capture windows and hold-buffer area after the tree and on the routed database; writes the schedule table |
| `make check-floorplan` | holds a database (CHECK_DB) and the flow settings to the floorplan and scan targets, the north pin order among them |
| `make scan-sim` | shifts flush patterns through all eight chains of the final netlist in Icarus |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make handoff` | GDS, LEF, netlist, the constraints of each mode at each corner, Liberty and SPEF views in build/handoff |
| `make handoff-check`, `handoff-check-bad` | reads each view back against the database (abstract, netlist by the sign-off equivalence check, 20 Liberty arcs against static timing, constraints re-read); the second runs every comparison on a damaged copy and fails unless each comparison fails |
| `make schedule-table` | writes doc/schedule.rst, the offset of each macro clock pin after the tree and routed, at ss and ff |
| `make layout-image-routed`, `clock-image` | the routed picture by unit and the picture of the clock trees, in runs/ |
| `python3 scripts/measure_derate.py` | the tt-to-ss and tt-to-ff ratios of the kit's cells that set the SRAM derate |
| `python3 tests/gen_cases.py` | regenerates the test cases from the reference model |

`bash .ci/run` installs pytest, runs `make ci` and prints a closing count
from the verdicts that the checks wrote, a missing verdict counting as a
failure. On a clean clone of commit 52c67cc it passed all six checks in
23.5 minutes, against the aim of 20: the flow to global placement took
1,159 s, most of it in the single-threaded timing-driven repair, and the
early sign-off 248 s after it.

The design has one flat level, so flat timing across a hierarchy does not
apply.
