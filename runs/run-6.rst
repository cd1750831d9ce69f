Run 6: the post-route stage in sessions, and the release run
============================================================

Run 6 keeps run 5's flow up to routing unchanged (same inputs, so the same
routed database) and rebuilds the post-route stage (flow/eco.tcl) as
rounds of three OpenROAD sessions: a repair session on extracted
parasitics that ends in global routing, a routing session that routes in
detail from the repair session's database, and a report session that
extracts the result again. Timing is at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold in the functional mode unless a line says
otherwise.

What the stage does now, with the cause each change answers:

- Detailed routing restarts from the repair session's database. Run 5's
  stage routed again over an attempt that DRT-1231 had stopped, and its
  third attempt stalled at 2,945 markers. A pin without an access point
  (DRT-1231) or a net left open (DRT-0206) is recorded, and the next
  attempt removes the wires of those nets before it routes; pins seen in
  earlier runs start in flow/eco_access_pins.txt.
- A clock leaf whose sinks see more than 0.24 ns of slew at ss is split
  by a copy of its driver. Run 5's two clock pins at 160.87 ps at tt read
  0.275 ns at ss on the same database (a ratio of 1.71), so 0.24 ns
  stands for about 140 ps at tt.
- The shift mode is timed in a session of its own on the same parasitics,
  and each shift-mode hold endpoint under 0.05 ns whose functional setup
  slack is at least 2 ns gets a delay cell; output ports are left to the
  tester budget.
- Abutting cells whose nitride poly cut shapes break npc.2 are found from
  the kit's cell layouts (scripts/npc_pairs.py) and one of each pair is
  moved a site apart. The script flags the pair of run 5's marker
  (o21ai_1 beside and2_0, both R0) and the conb_1 pairs that the flow
  already pads.
- Repair keeps 10% of the slew and capacitance limits free, and buffer
  removal is off in timing repair (it stopped with GRT-0703 when it came
  to remove a buffer that the slew repair had just added).
- A net still over the slew limit and routed 400 um or more gets a buffer
  half-way along its global route (see below).
- Two rounds by default.

Development on run 5's routed database
--------------------------------------

The first round ran on the build folder of run 5 (commit 0c702b0, with a
global route between slew and timing repair that later commits removed).
It started from run 5's state (793 slew and 2 capacitance violators,
setup -0.173 ns, hold +0.053 ns), stepped 67 pads, split one clock leaf
(the gate copy with two registers 200 um apart), buffered 13 SRAM outputs
and 39 SRAM inputs, repaired 646 slew violations (451 resized, 149
buffers), took setup to +0.181 ns on its estimates, added 13 hold buffers
and put delay cells ahead of eight shift-mode hold endpoints (run 5's
-0.036 ns among them). No abutting pair broke npc.2 after legalization:
run 5's marker pair had gone, the o21ai_1 having been resized and its
neighbour moved.

Detailed routing stopped twice with DRT-1231, at the RESET_B pins of
u_regs.g_coef[11].active[1] and u_regs.g_coef[5].active[8] (the two pins
of run 5), each after about nine minutes; the third attempt, with both
nets unrouted, went from 10,418 markers after the first pass to none in
six passes, and two antenna rounds (23 nets, then one) left no violation.
Extracted again, the round left::

  left: 150 slew and 0 capacitance violators, worst setup -0.082 ns, worst hold -0.017 ns

The 150 slew violators lay on about 25 nets. Fourteen of them are routed
400 um or more, most round a macro (net47866: 1,925 um of route between
pins 704 um apart, 1.04 ns of slew behind a clkbuf_16, 730 um of it on
met1 along the south face of a macro row). The resizer buffers along a
Steiner tree of the pins and judges wire by one layer's figures per
micron, so it sees such a net's slew on the extracted parasitics but does
not mend it. The stage therefore buffers these nets half-way along their
global route (13 buffers in run 6's first round, in the release clone).

The project's clock check on that round's database (extracted, ss, no
derates)::

  PASS insertion      max 3.153 ns, mean of unscheduled 2.747 ns, over 5840 sinks, limit 3.5
  FAIL skew           0.662 ns over 5826 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 2.843 ns, +0.096 ns from clk_core, limit 0.3
  PASS capture        234 registers at -0.016 to +0.116 ns from their macro, window -0.2 to +0.3
  PASS hold_area      148 hold buffers, 1476 um2, 0.21% of 703973 um2 of standard cells, limit 8%

The registers' mean fell from 3.122 ns, as the round's repair session
read it after its pad step, to 2.747 ns once routed and extracted, while
the macro branches had been trimmed to the earlier mean: the latest
registers are then the read-capture registers of u_tables (3.10 to 3.12
ns) and the earliest the leaves that have no pad (2.455 ns at
clock_core_leaf_89). The second round's pad and trim step starts from
that extraction (branch mean 2.736 ns, pads stepped towards 2.777 ns).

The second round's first routing attempt ended its iterations with
DRT-0206: 20 tree nets (19 clk_cfg root nets and the clk_core spine) left
open. With their wires removed, the second attempt routed to no marker.
This is why the stage treats DRT-0206 as it treats DRT-1231.

Extracted again, the second round (commit 9d7daeb's stage, without the
half-way buffers, which came later) left::

  left: 127 slew and 0 capacitance violators, worst setup -0.017 ns, worst hold -0.014 ns

The setup path is still the map read (u_tables.slot_bank[16] to
u_tables.tbl_rdata[11]); the hold path (u_tables.g_capture_history[2]
to u_tables.reading_base) is timed here with scan_en free, as the stage
repairs, and runs through the scan input. The slew violators are the
routed detours above, which that round did not buffer.

Run 6 in the release clone
--------------------------

Run 6 and the release run were made in a clean clone of the repository
outside the working folder, with its own build folder. The clone was made at commit
e5e9ea5 and ``make route ROUTE_THREADS=7`` built synthesis, floorplan,
placement, scan stitching, the tree and routing (17:36 to 20:10; the
routed database has the same size to the byte as run 5's). The clone was
then brought to commit 9c93067 with ``git pull``, which changes no input
of those stages (their content stamps stayed), and ``make signoff
SIGNOFF_FLAGS="--record -j 11"`` ran the post-route stage, the final
stage and the sign-off command (run 6). Two earlier starts
of it, at 9d7daeb and at an amended commit, stopped in the first repair
session at a shift-mode hold endpoint that is an output port (cfg_arready);
9c93067 leaves such ports to the tester budget.

Post-route stage (20:26 to 21:44, 12 threads), as its sessions reported
on extracted parasitics (setup at ss, hold at ff, scan_en free)::

  start:    793 slew and 2 capacitance violators, worst setup -0.173 ns, worst hold 0.053 ns
  round 1:  162 slew and 0 capacitance violators, worst setup -0.191 ns, worst hold -0.019 ns
  round 2:   56 slew and 0 capacitance violators, worst setup -0.068 ns, worst hold -0.025 ns

Round 1 stepped 67 pads, split one clock leaf, buffered 13 SRAM outputs
and 49 SRAM inputs, repaired 646 slew violations (451 resized, 149
buffers), buffered 13 nets half-way along their route, added 13 hold
buffers and 8 shift-mode delay cells; its routing needed no restart (both
pins of flow/eco_access_pins.txt started unrouted) and three antenna
rounds (32 nets, then one, one, none). Round 2 stepped 25 pads, repaired
113 slew violations, buffered 8 more nets half-way, added 21 hold buffers
and 33 shift-mode delay cells; its first routing attempt ended with
DRT-0206 on 20 tree nets (19 clk_cfg root nets and the clk_core spine),
and the second, with those unrouted, routed clean with one antenna round.

In round 1 the worst net of run 5 (place42499/A, 1.08 ns, 1.9 mm round a
macro) was not buffered: the half-way step runs after the slew repair,
which had changed that net, so it was not a violator at that point, and
its route was the same afterwards. The setup path of both rounds is the
map read (u_tables.slot_bank[16] to u_tables.tbl_rdata[11]).

The sign-off command on the post-route stage's database was stopped after
its first checks had reported, because they showed the database unfit to
hand off: nine clk_cfg tree nets are open and sixteen met3 pieces of such
nets break the minimum area rule::

  FAIL  parasitics   0 of 3 items passed
        fail ss_100C_1v60: 9 of 88143 loaded nets have no or partial parasitics (unrouted or open?):
             clock_cfg_root_328_clk, clock_cfg_root_330_clk, clock_cfg_root_329_clk, ... and 4 more
  FAIL  routing      4 of 6 items passed
        fail opens: 9 of 88339 signal nets open: clock_cfg_root_349_clk (clock_cfg_root_349/X on li1 at
             23.160 1160.810 um does not reach u_axi.u_gate_read.u_cell_copy3/CLK), ...
        fail rules/Min_Area/met3: 16 ...: clock_cfg_root_319_clk at 275.310 1171.980 um, ...
  OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 56 pins over; worst clock_macro_end_407/A 0.5952 ns (at most 0.5)
  OPEN  slack        42 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.067613 ns, u_tables.slot_bank[16]$_DFF_PN0_/Q to
             u_tables.tbl_rdata[11]$_DFF_P_/D; 1 of 13490 endpoints miss
        fail hold/func/ff_n40C_1v95: -0.024963 ns, u_tables.g_capture_history[2].word[18]$_DFF_P_/Q to
             u_tables.reading_base$_SDFF_PP0_/SCD; 3 of 13479 endpoints miss
        fail hold/shift/ff_n40C_1v95: the same path; 4 of 20756 endpoints miss
  FAIL  clocks       13 of 14 items passed
        fail pending/*: nothing fails under the pending row bpd:clocks: remove the row

Passed before the stop: lock, design, size, bench, structure, coverage,
equiv, crossings, antenna, placement, grid, corners, macros, rtl,
mutants, gatesim, constrained, exceptions, sdc, power and ir; capacitance
passed at every corner and the clock slew at tt passed (the leaf split),
so the clocks check failed only on its stale pending row. DRC and LVS
had not reported.

The open nets are clk_cfg root nets with the tree's non-default rule
(double width and spacing) along the west side of the block, other than
the 19 that the second round's first routing attempt had left open and
that the second attempt routed afresh. The router's own check passed
them. Both second rounds of this run (the development round and the
one in the release clone) met DRT-0206 on the same nets and neither first round
stopped on it, which points at routing the tree's rule nets again in a
second incremental round; whether a first round's database has such opens
was not checked (no first-round database was signed off). Until that is
mended the post-route stage cannot be
used for a hand-off, and the release was built from the routed database
without it (below).

Release sign-off
----------------

In the release clone, the final database, netlist and GDS were rebuilt
from the routed database (``FINAL_INPUT=route``) and ``make signoff
FINAL_INPUT=route SIGNOFF_FLAGS="--record -j 11"`` ran from 22:07 to 23:01
(about 3,220 s; DRC 2,789 s, LVS 1,458 s in parallel). The final netlist
and the pin table are the same files as run 5's. The sign-off command's
lines that stayed open::

  OPEN  electrical   7 of 19 items passed
        fail slew/func/ss_100C_1v60: 793 pins over; worst place42499/A 1.076 ns (at most 0.5)
        fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_tables.u_avg1.u_macro/dout1[9] 77.51 fF (at most 27.56)
        fail slew/func/tt_025C_1v80: 49 pins over; fail slew/func/ff_n40C_1v95: 2 pins over
        (and the same in the shift mode)
  OPEN  slack        43 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.17313 ns, u_tables.slot_bank[16]$_DFF_PN0_/Q to
             u_tables.tbl_rdata[11]$_DFF_P_/D; 4 of 13489 endpoints miss, by 0.2456 ns in all
        fail hold/shift/ff_n40C_1v95: -0.036433 ns, u_axi.request_address[6]$_DFF_P_/Q to
             u_tables.table_address[4]$_DFF_P_/D; 2 of 20754 endpoints miss, by 0.03854 ns in all
  OPEN  clocks       11 of 13 items passed
        fail slew/func/tt_025C_1v80: 160.87 ps (at most 150), u_calib_acc.accumulator[1]$_DFF_PN0_/CLK; 2 of 5927 pins over
  OPEN  drc          3 of 4 items passed
        fail rule/npc.2: 1 of 'npc.2 : ...' at (573.70, 1470.40) in bpd
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN bpd (not signed off): 25 passed; open: drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every miss lies under a pending row, so the verdict is OPEN where run 5's
own run read FAIL (two pending rows had gone stale then). The record
wrote runs/signoff.csv with the same 16 figures as run 5's (power
129.81 mW, an estimate). The project's checks: check-clock-tree pass,
check-clock-route FAIL (skew 0.669 ns against 0.6; insertion 3.273 ns,
clk_cfg -0.155 ns, capture -0.033 to +0.114 ns, 135 hold buffers, as in
run 5), check-floorplan-final pass, scan-sim pass (8 chains, 6,176 bits),
xcheck pass.

Hand-off in the same clone: ``make handoff`` (7 min), ``make
handoff-check`` (9.5 min: abstract equal to the DEF, netlist proved equal
by the equivalence check, 20 Liberty arcs within 2 ps at each corner,
every constraint file re-read with port delays within 1 ps), ``make
handoff-check-bad`` (6 min: abstract, equivalence, Liberty and constraint
comparisons each fail on the damaged views), ``make schedule-table`` and
the two pictures, which came out the same as the committed files.

Before and after, run 5 against the release and the post-route stage of
run 6 (not handed off)::

  figure                               run 5 / release   run 6 (stopped)
  setup, func, ss (ns)                 -0.173 (4)        -0.068 (1)
  hold, func, ff (ns)                  met               -0.025 (3, into a scan input)
  hold, shift, ff (ns)                 -0.036 (2)        -0.025 (4)
  pins over 0.5 ns slew at ss          793               56
  SRAM outputs over 27.56 fF           2                 0
  clock pins over 150 ps at tt         2                 0
  open nets                            0                 9 (clk_cfg tree)
  DRC, LVS                             1 npc.2; clean    not reported
