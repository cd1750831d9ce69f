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

The picture, made by `make layout-image-routed` in run 18, shows the
final database of run 18 (commit f2337a3, signed off) without fill: the
seven macros, the cells of each unit in its own colour and the clock tree
buffers. runs/clock_trees.png, made by `make clock-image` on the same
database, shows its clock trees, with the macro branches.

## Targets

The design of commit f2337a3 is signed off (run 18, runs/run-18.rst).
`make signoff` in a clean clone of it, with a build folder of its own and
the committed thread counts, took 3 h 43 min from synthesis to the end
of the project checks and gave
SIGNOFF OPEN on the record alone, with every project check passing; the
record (runs/signoff.csv) still held run 10's figures, from the RTL before
the mends. With the pending list emptied at commit 139fcd7, which changes
no input of any stage, `make signoff SIGNOFF_FLAGS="--record -j 11"` in
the same clone wrote the record from this run and reran the sign-off
command and the project's checks (40 minutes): SIGNOFF PASS, 28 checks
passed, none open, and every project check passed. The measured column
gives run 18's figures (sign-off command and the project's checks on the
same database). Timing rests on the SRAM model, which has a typical view
only, and is an estimate; so are power and IR drop.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1000 fits per 1000 cycles | 1000 | bench workload |
| Latency, samples to result | at most 20 cycles | 18 | bench workload |
| Size | about 67,000 cells (corrected plan) | 70,227 cells in the synthesised netlist, 67,912 of them logic, at COEF_WIDTH 12 | run 18, f2337a3 |
| Die area | at most 5.70 mm2 | 5.69 mm2 (2952.74 x 1928.48 um) | run 18, f2337a3 |
| Setup at ss_100C_1v60, func | no violation | +0.066 ns (u_tables.table_address[0] to u_tables.tbl_rdata[27], the table read) | run 18, f2337a3 |
| Hold at ss, tt and ff_n40C_1v95 | no violation | met in both modes; worst +0.062 ns (shift, ff, cfg_awaddr[14] to u_axi.request_address[14]), +0.103 ns in func at ff, outputs at least +0.159 ns | run 18, f2337a3 |
| Clock insertion at ss | at most 3.5 ns at every clk_core sink | 3.033 ns at the latest, mean of unscheduled sinks 2.798 ns (extracted with the slow rules, no derates) | run 18, f2337a3 |
| Skew, unscheduled clk_core registers | at most 0.6 ns | 0.505 ns over 5,982 registers (same extraction) | run 18, f2337a3 |
| Scheduled sinks | within 150 ps of the plan | all 17 rows built, every row and sink within 150 ps, latest scheduled sink 2.919 ns; map read gate +0.110 ns for +0.080 ns | run 18, f2337a3 |
| Read-capture registers | 0.2 ns before to 0.3 ns after the macro | -0.019 to +0.188 ns, 320 registers | run 18, f2337a3 |
| clk_cfg against clk_core | within 0.3 ns | -0.014 ns | run 18, f2337a3 |
| Clock slew at tt | at most 150 ps | 129.14 ps at the worst of 6,226 clock pins | run 18, f2337a3 |
| Slew and capacitance | Liberty and SDC limits | no pin over at any corner in either mode; worst slew 0.4947 ns at ss (limit 0.5), SRAM outputs at most 21.85 fF (limit 27.56) | run 18, f2337a3 |
| Hold buffers | under 8% of cell area | 156 buffers, 1,536 um2, 0.21% | run 18, f2337a3 |
| North pin order | beam-interface order | 96 pins west to east, 20.24 um pitch, centred | run 18, f2337a3 |
| Layers | signals on met1 to met4 | met1 to met4, met5 supply only | run 18, f2337a3 |
| Routing | no open, no short, no DRC marker | 0 of 89,622 nets open, 0 shorts, 0 markers in the sign-off router check | run 18, f2337a3 |
| Scan | 8 chains, shift simulation | 8 chains of 777 or 778; shift simulation of the final netlist passes (6,480 bits compared) | run 18, f2337a3 |
| Static IR drop | 3% per rail | 0.14% (2.5 mV) on VDD and on VSS, static, over the met5 pins (estimate: each SRAM counted at 5 mW) | run 18, f2337a3 |
| DRC, LVS, antenna | clean | clean (236 KLayout rules, 513,173 instances compared, no antenna violation) | run 18, f2337a3 |
| RTL against netlist | proved equal | proved (rtl check passes) | run 18, f2337a3 |

## Closed and open

Now: the design of commit f2337a3 is signed off (run 18, see Targets),
with the mends of design review findings R49 to R55, the skew schedule and
the rebuilt tree, and signoff/pending is empty. Release 1.1 carries it
(tag v1.1, see Release 1.1): the sign-off command's release bars pass on
run 18's build, and the clock schedule document, the integration notes
and the design plan's path tables are run 18's. Open: the known
weaknesses below. The paragraphs that follow give the history from run 3
to run 18.

Closed: every miss of the first full pass. The clock tree's groups no
longer mix sinks among the macro rows with sinks above them; the cfg tree
has root drivers and long trunks have repeaters; the routing stage keeps
the tree's cells in place while it legalizes its repairs; the port
registers are within 0.5 ns of the mean; the sign-off command's rtl check
proves the routed netlist against the RTL; the hand-off views are written
per mode and corner and read back against the database (`make
handoff-check`, each comparison seen failing on a damaged view by `make
handoff-check-bad`).

The post-route stage (`make eco`) closes timing, slew, capacitance, clock
slew at tt, the npc.2 marker, the skew and the clk_cfg balance on the
routed database in three rounds (run 10 record): from 793 slew and 2
capacitance violators and setup at -0.173 ns to none and +0.025 ns. The
last clock pins over the slew limit, the clk_core spine round the east
end of u_avg1 and the clk_scan branch to the clk_cfg mux, are split by an
inverter pair and moved to a clock net on met3 and met4 (run 9 record),
and the clk_cfg trim is stepped again on extracted parasitics, which took
the clk_cfg balance from -0.328 ns (run 9) to +0.001 ns.

Release 1.1. Run 11 (two attempts on the old tree) showed that the
skew schedule could not be built on the tree and floorplan of run 10: the
mean unscheduled insertion was 3.21 to 3.25 ns against the 3.0 ns of the
clock budget, and global routing did not converge at the top edge of the
south macros. From commit a279c3b the tree and floorplan are rebuilt
(runs/run-12.rst): the trunk splits after the mux into a west and an east
trunk through the row-M channels, the top buffers move to the two hubs
there and drive their trunks themselves (one stage less), the macro tops
sit on the gcell lines (commit 144a12e), the read-capture query follows
buffers and the bank mux (320 pairs, u_tables.average_word among them),
the macro branches are rebuilt for the shorter tree, and the route stage
fails on any overflow left. The schedule table holds the rows of the
plan's revision: the u_avg0 and u_avg1 clock pins at -0.15 ns with their
read-capture gates at 0.00 ns, the map read's capture gate at +0.08 ns and
the nine u_input.bucket registers at -0.10 ns.

Two attempts on the rebuilt tree are recorded in run 12, neither signed
off, and no routed trial of the rows preceded them (the trial stopped in
its route stage on DPL-0033, mended in commit 1198502). Attempt 1 (commit
1198502) stopped at global route with 23 edges over above the macro tops,
which sat 1.27 um above the gcell lines; on its tree database global
routing converged in 10 extra iterations with the tops on the lines.
Attempt 2 (commit 144a12e) converged in 11, met the tree's mean (2.900 ns
routed, target 3.0; run 10 3.213) and the clk_cfg balance, but its shared
u_avg port 1 branch came about 0.9 ns late after routing (its trunk was
routed 1.76 mm and its trim is already the fastest cell), so the u_avg
rows, the capture window (-0.432 to +0.431 ns), the insertion limit
(3.841 ns at a u_avg capture register) and the skew (0.944 ns) failed, and
the latest unscheduled sink (3.400 ns) missed its 3.25 ns target. It was
stopped after three post-route rounds (setup -0.032 ns, hold +0.101 ns, 29
slew pins) to keep time for the sign-off command and the records. The
sign-off command on that database gave SIGNOFF FAIL on slack (setup
-0.032 ns at one map read endpoint) and electrical (29 slew pins, the
worst 0.545 ns on a tap of the shared u_avg branch) alone, 27 checks
passed (DRC, LVS, routing, antenna, IR drop and rtl among them, hold
+0.097 ns). signoff/pending then listed each miss with its figure.

From commit f9c9488 the tree stage finishes the clock drive and the route
stage gates detailed routing on the clock check (run 13 in the run
records): every clock net above the leaves is sized in the tree stage, the
post-route rounds add no cell to a clock net, and the route stage stops
before detailed routing unless the tree meets its targets, every row's
mean lies within 0.08 ns of its plan and every port's capture minus pin
within 0.08 ns of its planned difference. Run 13's branch at the common
point on the hub's split trunk came about 0.2 ns after its rows with its
trims at the fastest cells, so no trial passed that gate.

Run 14 (commits 2790514 to 56edd6a, runs/run-14.rst) found why the route
stage read the clock 0.28 ns early: a master step or a new connection
deletes the parasitics of the stepped cell's nets, and run 13's tuning kept
the global route's estimate while it stepped, so a step of a cell on the
core mux's net took that net's 0.27 ns of wire out of every arrival (not
the two corners: one- and two-corner sessions read the same 2.7461 ns).
Every stage now reads the clock one way (the slow corner alone, derates at
1.0, parasitics estimated again after each step); the tree is built and
tuned in a slow-corner session, the route stage tunes in a session of its
own, and its last reading must equal the gate's check on the tuned copy
within 10 ps (equal to the picosecond in every later trial). The clock
check has a slew verdict (0.40 ns at global route, 0.5 ns routed) and
prints the derated reading beside. The shared u_avg branch now starts a
stage before the hub, at the west split trunk below the channel, with leg
taps, leg trims at the pins and delay cells ahead of the gates' taps,
placed by a search over trim forms; the u_avg port 0 pins hang from it
too. With no delay it reaches its pins 0.18 to 0.51 ns and its gates 0.33
to 0.49 ns before the mean (split-m, tree stage), so the schedule takes the early form again: the four u_avg clock
pins at -0.15 ns, their capture gates at 0.00 ns. The trials also made the
drive step size the clk_cfg trunks, start the split trunks beside the mux,
read the nets from the root down, and search scheduled pads.

No candidate passed the gate in run 14. The rows' candidate (split-m,
commit 56edd6a) met the tree's targets at global route (mean 2.778 ns,
latest unscheduled sink 3.004 ns, skew 0.531 ns, clk_cfg +0.167 ns), the
capture window and every port's planned difference, but four clk_cfg
pairs' second inverters read 0.401 to 0.417 ns of slew against 0.40 ns and
the far u_avg pin's row lay 0.089 ns from its plan against 0.08 ns; the
fallback without the u_avg rows failed on the slew alone (five sinks, up
to 0.417 ns). So no routed trial was made. On a clean clone of commit
56edd6a, with an empty HOME, `bash .ci/run` passed all six checks in
812 s; the commits after it change only this README, runs/, doc/ and
signoff/pending.

Run 15 (commits b37191e to be9efd7, runs/run-15.rst) held the gate to
the targets themselves and made the fixes. The clock check fails on the
targets (rows and ports within 0.15 ns, every clock sink within 0.5 ns of
slew in the functional and the shift mode, insertion, skew, clk_cfg
balance, capture window) and prints the earlier margins as warnings;
`make check-clock-global-bad` passed on split-m's global route. The drive
step read slews stale after its edits (0.000 ns on the clk_cfg pairs'
inner nets), which is why those pairs were never sized: with every delay
computed first it sized them, and the tree took 4 repeaters where split-m
took 44. The route stage searches the u_avg branch again on the route
that detailed routing starts from. A planned row can be marked not built
(the schedule table's fourth field), which the check fails as
schedule_built. The post-route rounds' parasitics were measured and left
as they are: a master step keeps parasitics read from a SPEF.

The routed trial of the candidate (fx, commit 31e0183) passed its gate,
routed with no overflow and no DRC marker and ran all five post-route
rounds: every u_avg, map read and bucket row within 0.08 ns of its plan
after routing, every port within 0.08 ns, the capture window -0.025 to
+0.212 ns, mean 2.811 ns, latest sink 3.050 ns, clk_cfg -0.243 ns; the
sign-off command's slack check gave setup +0.056 ns and hold +0.091 ns
and its clocks check passed. It missed the skew (0.672 ns: an unpadded
leaf came 0.095 ns earlier routed) and one clock pin (0.772 ns: a round
stepped a delay cell to clkbuf_1 beside a clkinv_16). Both are fixed at
their causes (balance window 0.3 ns, commit d9f0cc7; a slower step over
0.45 ns of slew is taken back, commit be9efd7) and shown before routing:
the trial of commit be9efd7 passed every verdict and kept every margin
at its gate (skew 0.439 ns, worst clock slew 0.399 ns), but its fallback
twin stopped in the route stage with GRT-0232 in the incremental global
route after the design repair, a cause not found yet. Neither fix has
been routed, so signoff/pending then kept the skew and the slew pin with the
trial's figures. The clk_cfg balance moved 0.16 ns earlier from the gate
to the routed database in both trials with its trim at the ladder's end;
on the gate figure of commit be9efd7 (-0.125 ns) that points to about
-0.29 ns routed, against the 0.3 ns limit.

Commit A, for the third attempt's run A, is the commit titled "Commit A
of the third attempt"; commit B, the next one on main, changes only the
schedule table to the fallback (the seven u_avg rows planned and not
built). Both use seven threads in the tree, detailed routing and the
post-route rounds and four in the route stage's global routing, for two
runs side by side. On a clean clone of commit 6b78fc5 (commit B), with an
empty HOME, `bash .ci/run` passed all six checks in 754 s, and on 31e0183
in 1,067 s beside the trials; the commit after B changes only this
README.

The third attempt was put aside for six RTL faults found by reading the
RTL cycle by cycle against the interface specification and the plan
(design review R49 to R54): a COMMAND write with commit and swap took
effect at two turn boundaries, a weight written in the four cycles after a
commit joined the committed set, the calibration sequencer started with
the live cal_en but computed with the previous cal_ref and CAL_SHIFT, a
core reset after a beam dump cancelled the freeze, and registers of one
reset domain sampled the other's asynchronous assertion through several
paths into one edge (the AXI slave and the bridge among them). Commits
ba9c96a and a73ea84 mend them: one register decides each effect across
the reset domains (design review, Reset crossings), the AXI slave takes
the core reset through a two-stage synchronizer, the committed set is
held from the commit slot, the sequencer copies cal_en with cal_ref and
CAL_SHIFT, and the dump hold keeps the freeze through a core reset. The
bench has directed tests that fail on the previous RTL and pass on the
mended one (runs commit_cal, calibration, core_reset and cfg_reset), and
the interface specification and the plan state the new behaviour,
including the handshake window after rst_core_n asserts.

Run 16 (runs/run-16.rst) laid the mended RTL out in two clean runs side by
side, the schedule as committed (X) and the fallback table (Y). Both
stopped at the gate before detailed routing on one target: the map read's
capture gate, planned at +0.080 ns, came at a row mean of +0.192 ns with
sinks up to +0.282 ns, because five of its nine copies hang from their
leaves through balance pads already at the fastest step. Every other gate
verdict of run X passed (mean 2.857 ns, latest sink 3.139 ns, skew
0.444 ns, clk_cfg +0.062 ns, slew 0.405 ns, capture window -0.006 to
+0.165 ns, every u_avg row and port within 0.15 ns), with setup at
-0.175 ns before detailed routing. The mended RTL therefore has no routed
database then, and signoff/pending listed the row. From commit 9abd41b the
tree stage takes out a scheduled row's pad that leaves the row late at its
fastest step; trial P, the flow with that change from synthesis, took out
four of the five pads, and its route-stage gate passed every verdict with
the map read's row at +0.088 ns (setup -0.084 ns at global route). Its
first detailed routing pass ended with no DRC violation, and its antenna
rounds were under way when the session ended, so the fix had no routed
database then. The first pair of runs
(commit 1b5b766) was stopped after placement, where a mux on the
sequencer's first cycle put 17 paths at up to -0.354 ns; commit a73ea84
removed it (placement WNS -0.048 ns).

Run 17 (runs/run-17.rst) routed the mended RTL with the tree stage's fix
and ran `make signoff`. Run A (commit 3c416dc; its stages up to the
route stage byte for byte equal to a clean clone's) met the schedule
after routing, every row and sink within 150 ps and the map read's gate at
+0.091 ns, with setup +0.067 ns and hold +0.093 ns, and DRC, LVS,
antenna and IR drop clean; it failed the clock slew at tt (167.49 ps on
four pins against 150 ps), the die-area goal (5.718 mm2 against 5.70) and
the record, and the project's clock check failed the skew (0.606 ns). The
skew and the slew came from clock gate copies that the tree stage left
between two registers 100 to 130 um apart (0.5 ns through 53 fF of wire).
From commit 5d57cbc each post-route round moves a register more than
60 um from its gate copy to a nearer copy of the same gate and removes
an emptied copy; run B, the same route-stage database with that change,
moved 37 registers, removed 10 copies, and passed the clocks group (tt
slew 133.39 ps) and every project check (skew 0.553 ns), with setup
+0.063 ns. Its verdict failed only the die-area goal and the record. The
mends added about 1,000 cells and the floorplan let the core grow with
the utilization; from commit be191bd the outline is held within the
goal. Run F, a clean run of that outline (2952.74 by 1928.48 um,
5.694 mm2), went through the post-route rounds and `make signoff`: the
sign-off command passed every group but the record and the die-area row
of signoff/pending, which the run closes (setup +0.016 ns, hold
+0.078 ns, tt clock slew 136.46 ps), and every project check passed but
check-clock-tree, which failed the schedule and the capture window on the
tree stage's placement estimate (the u_avg1 port 1 row at -0.381 ns for
-0.150) while the routed check read every row within 0.15 ns (skew
0.469 ns). signoff/pending then listed the two record items.

Commit f2337a3 mends a last fault of the reset crossings (design review
R55): the deciding registers took the data of their effect at their own
edge from registers that the other reset clears asynchronously (the dump
slot's bucket and macro, a sequencer update's index and value, and the
read data that the bridge answers). Each payload now comes from sources
that the reset cannot change at the deciding edge, and transfers take one
clk_core cycle longer. The bench passes with it, and the bench's read
check now accepts the model's answer at the handshake as well as at the
response (see Known weaknesses).

Run 18 (runs/run-18.rst) laid out commit f2337a3 from synthesis with the
flow of run 17 F and signed it off (see Targets): the route stage's gate
passed with every row within 0.08 ns, detailed routing ended with no DRC
violation, three post-route rounds closed slew and timing (setup
+0.066 ns, hold +0.103 ns), the sign-off command passed every group but
the record, and every project check passed, the tree-stage clock check
included. runs/signoff.csv is written from it by the sign-off command's
`--record`, and signoff/pending is empty.

The signed-off design is run 18's, at commit f2337a3: the RTL with the
mends of design review findings R49 to R55, the skew schedule, and the
tree and floorplan rebuilt for it. Release 1.1 carries it.

After the release, with the RTL unchanged, the bench gained the limits run
(the charge clamp, cal_en cleared within a calibration sequence, a rearm
with the dump slot in flight and the sequencer's coefficient clamps), and
the reference model and the bench's model now show the freeze as the dump
slot leaves stage 19 and ignore a rearm before it, as the interface
specification says. Each new check fails on a damaged copy of the RTL,
and `signoff run --only lock,design,bench,coverage,mutants` passes on the
unchanged RTL (commit 5228fa5).

## Release 1.1

Release 1.1 is the design of commit f2337a3 as laid out and signed off in
run 18. Tag v1.1 marks commit 9f9535f, which added this section; the commits
after f2337a3 change no input of any stage (only README, runs/, doc/,
signoff/pending, the reason text of one crossing entry and the scripts
that write the schedule document). On run 18's build, with its clone
pulled to commit 6d3439a, `make handoff` wrote the hand-off views, `make
handoff-check` read every view back and passed, `make handoff-check-bad`
saw each comparison fail on a damaged view, and `make signoff
SIGNOFF_FLAGS="--release -j 11"` gave SIGNOFF PASS under the release bars
(29 checks passed, nothing open), with every project check passing (run
18 record, section Release 1.1). The clone has no specification lock
beside it, so its lock check was N/A; the lock check in the main checkout
at the same commit passed.

The release holds the RTL, the constraints of both modes and the flow
that rebuilds the block from synthesis (`make signoff`, about 3 h 45 min)
and writes its hand-off views from the final database with `make
handoff`: GDS, LEF abstract, netlists with and without supply pins, SPEF,
Liberty models and constraints per mode at ss_100C_1v60 and ff_n40C_1v95
(build outputs, not kept in the repository). The integration notes give
the outline, pins, straps, power, drop and clock insertion of run 18, and
the Alnitak-BPD clock schedule the 17 scheduled sinks and every SRAM
clock pin with their offsets after the tree and routed. Its timing, power
and drop rest on the typical-only SRAM view and are estimates. Tag v1.0
marks release 1.0, whose database (run 5's) was not signed off. Open in
1.1: the known weaknesses below.

## Release 1.0

Tag v1.0 marks commit aa4902e, the commit after the release run's: that run was made in a
clean clone at commit 9c93067 (the commits after it change only this
README, runs/ and doc/), with `make signoff FINAL_INPUT=route
SIGNOFF_FLAGS="--record -j 11"` (about 3,220 s for the final stage, the
sign-off command and the project's checks, the stages up to routing built
before in the same clone from identical inputs) and `make handoff`
followed by `make handoff-check` (every view read back and compared: pass)
and `make handoff-check-bad` (every comparison fails on a damaged view).
The release holds the RTL, the constraints of both modes and the flow
that rebuilds the block and writes its hand-off views from the final
database with `make handoff`: GDS, LEF abstract, netlists with and without
supply pins, SPEF, Liberty models and constraints per mode at
ss_100C_1v60 and ff_n40C_1v95 (build outputs, not kept in the
repository). It is not signed off: the verdict is SIGNOFF OPEN, with the
misses that the run 6 record lists, and the routed database is run 5's,
without the post-route repair. The release run's figures are in
the run 6 record and equal run 5's.

## Known weaknesses

- The tree stage groups a gate's registers by halving them by count and
  checks only the estimated load, so a gate copy can sit between two
  registers 100 um and more apart; the post-route rounds regroup such
  registers where a copy of the same gate is near (run 18: 36 moved),
  and 18 registers with no near copy stay more than 60 um from theirs (the
  farthest 106 um, u_result.s16_phase_error[15]). The tree stage itself
  has not been changed.
- The tree-stage clock check reads the tree on the placement estimate of
  the wires. In run 17 F it failed the schedule (the u_avg1 port 1 row at
  -0.381 ns for -0.150) and the capture window (+0.316 ns) where the
  route stage's gate and the routed check read every row within 0.15 ns;
  run 18 passed it. A layout can thus fail `make signoff` on that check
  alone.
- The u_avg0 port 0 row came 0.116 ns from its plan after routing in
  run 18 (-0.266 ns for -0.150): within the 150 ps target, outside the
  0.08 ns margin.

- One mutant survives in every draw: ``u_cordic.gen_stage[10].gen_register.z[0]``
  stuck at 1. After iterations 2 to 4 the angle is always odd (Z is even
  before them and A_2, A_3 and A_4 are odd), so the mutant changes no
  output, but the sign-off command's prover leaves it undecided.
- The mutant ``u_cfg_bridge.core_up`` never reset survives the present
  draw. core_up differs from its reset value only while the register
  domain is in reset, when the configuration side's request is held in
  reset too, and the register domain leaves reset one clk_cfg cycle or
  more before the configuration side, so no transfer can see the
  difference; the prover leaves it undecided.
- A write whose AXI handshake comes at the first clk_cfg edge after
  rst_core_n asserts may take effect when the assertion falls in that
  edge's capture window.
- The undefined results of slots that take coefficients, weights or
  avg_shift at the edge where rst_cfg_n asserts (interface specification,
  Resets) are not checked, since a zero-delay simulation cannot show them.
- The interface specification does not fix the edge between a read's
  handshake and its response at which a register is read, so the bench
  accepts a read that matches its model's answer at the handshake or at
  the response. A register that changes within a read is checked against
  either value, not against one edge.
- The bench's collision sweeps check that an AXI access sees the old or the
  new word and changes over in order. From the pins they cannot tell an
  access held in the colliding cycle from one that landed a cycle earlier.
- Sequencer updates are checked through the workload case against the
  reference model, and the calibration run checks the coefficients of
  eight dumps against the update formula with writes aimed at clk_cfg
  edges. A reference sub-ADC of 5 to 7 is tried there at one edge only
  (each try costs a dump). The limits run clears cal_en with writes
  handed over at D+9 and D+25 (D the edge at which the dump slot is
  sampled) and checks that the updates written form a prefix of the
  sequence, that every update due before the handshake was written and
  that cal_busy falls. It takes a CTRL write that has been answered as
  having taken effect, which the interface specification does not state
  for CTRL. The limits run also drives one sequence, with the coefficients
  near their ends and shifts below the stable ones, in which updates clamp
  at each end of the gain and signed ranges, and checks every coefficient
  against the clamped update.
- The coverage check lists three branches of the AXI slave as never
  taken: the return to idle when the master drops valid after ready
  (write and read), which the AXI protocol forbids, and the state
  machine's default arm. The bench drives no protocol violation.
- The limits run hands rearms over at D+3 to D+9, with the dump slot in
  flight. The bench applies a write to its model when the write is
  queued, six edges before the handshake, so the rearm at D+3 reaches the
  model before the dump slot does, and only the three later ones test the
  model's side of the rule. The RTL sees all four in flight.
- A dump slot in stage 1 at a core reset is dropped by the RTL, while both
  models keep its freeze. The interface specification names stages 2 to
  19 only, and no case reaches stage 1 (the generator keeps dumps 20 slots
  clear of a core reset).
- The bench's model shows a swap as pending one edge longer than the
  RTL. The read check's tolerance of the handshake or the response edge
  covers it.
- A register write lands on every other clk_core edge, in a fixed phase
  to clk_cfg, so the directed tests of the commit, the late weight and the
  sequencer's settings each catch the previous RTL's fault at one
  handshake edge of their sweep.
- The bench no longer checks scan_out in the functional mode, because the
  stitched netlist drives it from the chains; the RTL's tie-off is not
  tested.
- Clock figures after the tree rest on placement estimates, which draw a
  tree net straight across a macro. In run 5 the first global route put
  the latest sink 0.26 ns later than the estimate, and extraction of the
  routed database 0.26 ns earlier than global routing.
- The post-route stage's detailed router rewrites wires of nets that the
  repair did not touch. On the tree's non-default rule it left trunks open
  that its own check passed (run 6, run 7a); the stage now routes those
  trunks on the default rule, and only the sign-off command's routing and
  parasitics checks would show such a net open again.
- The post-route repair judges the wires it changes on placement
  estimates. On the map read it read +0.18 ns where the routed, extracted
  path had -0.218 ns (run 7a); the next round mends such a path on its
  extraction, so the stage needs its rounds.
- The clk_cfg trim's ladder steps are not monotonic on its net (run 10:
  clkbuf_2 at -0.113 ns, clkbuf_1 at -0.125 ns); it settles within 0.1 ns
  or one step past it.
- The read-capture query follows buffers, inverters and at most two
  levels of other logic from a dout pin. A capture register behind more
  logic than the bank mux would be missed; the clock check's count against
  the synthesized netlist's 320 pairs would then fail.
- Global routing still starts with overflow and clears it in extra
  iterations (5 in run 18, 10 on run 12's attempt 1 tree database with the
  macro tops on the gcell lines, 37 in run 10 at 0.8 um); the margin is
  not measured beyond those runs.
- The shared u_avg port 1 branch spans both banks' pins, 900 um apart,
  and its tune is sensitive to the branch's form: of eight forms tried at
  the tree stage, three held its rows and window (run 12 record), and the
  one carried by attempt 2 held them at the tree stage but came about
  0.9 ns late after routing. Its trims and those of the u_base branches
  hang on the mux's own net, which takes every clk_core sink about
  0.06 ns later.
- On a global route of the split tree, the clock buffer inputs behind the
  longest top-buffer trunks read up to 0.555 ns of slew against the
  0.5 ns limit (run 12 tree trials); the post-route stage gives such a net
  a repeater, which takes its group later.
- No step moves a clock for setup any more. A setup miss behind an
  unscheduled leaf is left to the timing repair and named in the
  post-route log, and a clock offset for it needs a schedule row first.
- The tune of a scheduled gate's pads works with the ladder's uneven
  steps: on run 10's routed database one copy alternated between 0.098
  and 0.305 ns from its plan before it settled, and registers behind one
  copy still spread by up to 0.17 ns.
- The post-route stage finds a pin without an access point (DRT-1231) or
  a net left open (DRT-0206) only when the router stops on it, about ten
  minutes into an attempt; each such stop costs an attempt (run 6 record).
- The SRAM views are typical only. The derate covers the widest ratio that
  the kit's own cells show, which is not a measurement of the macro.
- Keeping every register's name costs 136 flip-flops that synthesis would
  otherwise have removed or merged (about 2% of the cell area).

- The post-route rounds step pads and the other branches' trims on the
  extracted parasitics and leave the u_avg branch and the scheduled pads
  as routed. A master step keeps parasitics read from a SPEF (run 15: 181
  pads one step slower read the mean within 4 ps of a fresh extraction,
  and a trim on a 774 um leg kept its input arrival to 0.1 ps), but the
  wire still ends at the old pin until the round's routing, so a step is
  judged on the old wire and by the next round's extraction.
- A pad whose next ladder step moves its leaf by more than the pad
  rounds' dead band (up 0.1 ns below the target, down 0.15 ns above it)
  alternates between two steps in every one of the eight pad rounds of a
  post-route round. In run 18 the first post-route round counted 30 steps
  in each of its last five pad rounds, while its database shows only 60
  pads moved (two steps each) and 313 unchanged against the routed
  database; the second and third rounds counted 129 and 50 steps for 30
  and 6 pads moved. In the first two rounds no pad ended one step from
  where it began, so the alternating pads ended where they began, outside
  the band; which pads alternate was not listed, and the rounds were not
  changed.
- The u_avg branch reaches its plan through 0.16 to 0.6 ns of delay
  cells (clkdlybuf4s25_2 and s15_2 among them) at ss; those cells scale
  differently from the clock buffers between corners, and the ff offsets
  are printed beside the ss ones but have no limit of their own.
- The clock check's margins (rows and ports 0.08 ns, clock slew 0.40 ns,
  latest unscheduled sink 3.25 ns, scheduled sinks 3.35 ns on the global
  route) are warnings; the gate stops only on the targets themselves.
- The tree stage's global route reads the clk_core mean about 0.14 ns
  earlier than the route stage's (run 14: 2.786 against 2.924 ns), since
  it is taken before the timing repair; the far u_avg leg's two readings
  lie within 0.09 ns.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the sky130hd platform, the sky130A kit with
sky130_sram_macros, Yosys with read_slang, OpenROAD, Icarus Verilog,
Verilator 5, KLayout with its Python module, and Python 3 with NumPy and
pytest. `build/` may be a link to a folder outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` and the four-state check beside the flow to global placement, then `signoff run --early` and the floorplan check on the globally placed database; each check writes its verdict to build/ci |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `stitch`, `cts`, `route`, `eco`, `final` | one stage each, redone when the content of its inputs changes; `eco` repairs the routed database on extracted parasitics in rounds (ECO_ROUNDS, five by default, stopping after the first round that leaves nothing, each kept as build/flow/db/eco_route_N.odb; ECO_FIRST_ROUND restarts at a later round when the stage is run as `make openroad-script SCRIPT=flow/eco.tcl`), and `final` writes the database, netlist and GDS in build/flow/final (`FINAL_INPUT=route` takes the routed database without the repair, as release 1.0 was built; `FINAL_INPUT=eco_route_4` a round's database, as run 8 was; by default the stage's last round, as run 10 was) |
| `make signoff` | builds to GDS, runs `signoff run signoff/bpd.toml`, then every own check below, each whatever the others gave |
| `make check-clock-tree`, `check-clock-route` | insertion, the tree targets of release 1.1 (mean unscheduled insertion at most 3.0 ns, latest unscheduled sink at most 3.25 ns), skew, clk_cfg balance, clock slew in both modes (0.5 ns), the schedule (each scheduled sink within 150 ps of its plan and at 3.35 ns or less at ss, every planned row built, the ff offsets beside), the count of read-capture registers against the synthesized netlist's, capture windows, on the routed database each port's capture minus pin within 0.15 ns of its plan, and hold-buffer area, after the tree and on the routed database, with the margins printed |
| `make check-clock-bad` | the clock check on a copy of the schedule with every plan moved by 0.2 ns; passes only when the schedule check fails |
| `make check-clock-global` | the clock check on the global route's parasitics, as the route stage runs it before detailed routing: the targets themselves (every clk_core sink at 3.5 ns or less, the mean at 3.0 ns or less, skew, clk_cfg balance, every scheduled sink within 150 ps of its plan, each port's capture minus pin within 0.15 ns of its planned difference, +0.05 ns for a pin without a row, the capture window, every clock sink within 0.5 ns of slew in the functional and the shift mode), a planned row that is not built counted as a miss (schedule_built, which the route stage's gate alone does not stop on); the margins (rows and ports 0.08 ns, clock slew 0.40 ns, latest unscheduled sink 3.25 ns, scheduled sinks 3.35 ns) printed as MARGIN or WARN lines, and the derated reading beside |
| `make check-clock-global-bad` | the same on the database as it is (the ports and both modes' slew must pass), on a copy of the schedule with the macro pins' plans moved by 0.2 ns (the rows and the ports must fail) and on a copy with one clock driver made a clkbuf_1 (both modes' slew must fail) |
| `make check-capture-bad` | the clock check on a copy of the tree database with one read-capture register moved out of its window by delay cells; passes only when the capture check fails |
| `make schedule-paths` | worst setup at ss and hold at ff on both sides of every SRAM port, the averaging loops, the accumulators and the register groups that a schedule row would move, on the final database with the hand-off SPEF (SCHEDULE_PATHS_DB and SCHEDULE_PATHS_SPEF for another) |
| `make check-floorplan` | holds a database (CHECK_DB) and the flow settings to the floorplan and scan targets, the north pin order among them |
| `make scan-sim` | shifts flush patterns through all eight chains of the final netlist in Icarus |
| `make xcheck` | four-state simulation in Icarus: no control output unknown after reset |
| `make handoff` | GDS, LEF, netlist, the constraints of each mode at each corner, Liberty and SPEF views in build/handoff |
| `make handoff-check`, `handoff-check-bad` | reads each view back against the database (abstract, netlist by the sign-off equivalence check, 20 Liberty arcs against static timing, constraints re-read); the second runs every comparison on a damaged copy and fails unless each comparison fails |
| `make schedule-table` | writes doc/schedule.rst, the offset of each scheduled sink and each macro clock pin after the tree and routed, at ss and ff, with each row's reason; `SCHEDULE_SOURCE` names the run and commit in the text |
| `make layout-image-routed`, `clock-image` | the routed picture by unit and the picture of the clock trees, in runs/ |
| `python3 scripts/measure_derate.py` | the tt-to-ss and tt-to-ff ratios of the kit's cells that set the SRAM derate |
| `python3 tests/gen_cases.py` | regenerates the test cases from the reference model |

`bash .ci/run` installs pytest, runs `make ci` and prints a closing count
from the verdicts that the checks wrote, a missing verdict counting as a
failure. On a clean clone of commit 56edd6a (run 14's last flow change),
with an empty HOME, it passed all six checks in 812 s, and on 14a5b35 in
868 s, each beside trial runs. On a clean clone of commit 5ca7a64 (run 13's trials), with an empty
HOME, it passed all six checks in 762 s, and on 4f259b6 in 887 s beside a
trial run; on 24c5d31 (run 12's records) in 648 s; on commit e572ffd (the rebuilt tree, macro
tops then 1.27 um above the gcell lines), with an empty HOME, it passed
all six checks in 848 s, niced beside a flow run of run 12.

The design has one flat level, so flat timing across a hierarchy does not
apply.
