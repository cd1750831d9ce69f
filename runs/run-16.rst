Run 16: the reset-domain and sequencer mends laid out
=====================================================

Run 16 lays out the RTL of commit a73ea84, which mends six faults found by
reading the RTL against the interface specification and the plan (design
review R49 to R54): a COMMAND write with commit and swap took effect at two
turn boundaries, a weight written in the four cycles after a commit joined
the committed set, the sequencer decided its start with the live cal_en but
computed with the previous cal_ref and CAL_SHIFT, a core reset after a beam
dump cancelled the freeze, and registers of one reset domain sampled the
other's asynchronous assertion through several paths into one edge. No
routed database of the previous RTL was kept on this machine, so the mends
are laid out by a new run rather than an ECO, and no ECO script of earlier
runs applies to them.

Two clean runs started together, each `make signoff` in one invocation from
a clean clone with a build folder of its own under /var/cache, seven threads
each (the committed counts): run X with the schedule as committed (the
u_avg rows built, early form) and run Y, its twin, with the fallback table
(the u_avg rows planned and not built, from commit ba9c96a) on a local
commit of the same tree. Clock figures are at ss_100C_1v60 without derates;
paths that touch the SRAMs rest on their typical-only model and are
estimates.

A first pair of the same runs (commits 1b5b766 and ba9c96a) was stopped in
the tree stage: its placement put 17 endpoints of u_calib_seq.delta at
-0.005 to -0.354 ns, the block's worst, behind the mux on running that fed
the live cal_ref and CAL_SHIFT into the dump cycle. Commit a73ea84 copies
cal_en with cal_ref and CAL_SHIFT while no sequence runs and lets the dump
start and compute from the copies; its placement ended at WNS -0.048 ns
(TNS -0.090 ns), on u_correct.s5_tag[0] to u_calib_acc.accumulator[95].

Stage times
-----------

Both runs of commit a73ea84 started at 20:42 and reached the route
stage's gate together (times of run X; run Y within four minutes):

====================== ========
Stage                  Time
====================== ========
synthesis, floorplan,  2 min
power grid, scan
global placement       10 min
placement, stitching   2 min
clock tree             41 min
route stage to gate    45 min
====================== ========

The gate before detailed routing
--------------------------------

Both runs stopped at the gate, so no detailed routing, post-route round
or sign-off command ran, and no project check ran on a final database.
Run X (early form), clock check on the global route after the repair and
the origin branch's second search, slow corner, no derates:

================================ ======================= ===========================
Item                             Target                  Run X
================================ ======================= ===========================
clk_core insertion               3.5 ns                  3.139 ns at the latest sink
mean unscheduled insertion       3.0 ns                  2.857 ns
latest unscheduled sink          3.25 ns (margin)        3.137 ns
skew, unscheduled registers      0.6 ns                  0.444 ns (5,968 registers)
clk_cfg balance                  0.3 ns                  +0.062 ns
clock slew, func and shift       0.5 ns (0.40 margin)    0.405 ns, one pin over 0.40
u_avg rows (pins, -0.150)        within 0.15 ns          -0.167, -0.137, -0.160, -0.127
u_avg capture gates (0.000)      within 0.15 ns          -0.022, -0.042, -0.009
map read gate (+0.080)           every sink within 0.15  row mean +0.192, sinks to +0.282
bucket registers (-0.100)        within 0.15 ns          -0.007 (0.093 off, margin warned)
capture window                   -0.2 to +0.3 ns         -0.006 to +0.165 ns (320 pairs)
ports, capture minus pin         within 0.15 ns          all eight within 0.08 ns
hold buffers                     under 8%                131, 1,301 um2, 0.18%
setup, global route              (repair continues)      WNS -0.175 ns, TNS -1.672 ns
hold, global route                                       +0.086 ns
================================ ======================= ===========================

The gate's own lines::

    FAIL schedule       17 rows built, 16 misses (a row or sink more than 150 ps off its plan), latest scheduled sink 3.139 ns
        u_tables.tbl_rdata[31]$_DFF_P_/CLK +0.249 planned +0.080, at 3.107 ns
        u_tables.tbl_rdata[19]$_DFF_P_/CLK +0.281 planned +0.080, at 3.139 ns
    Error: route.tcl, 250 the clock check on the global route's parasitics failed ...; no detailed routing

Run Y (fallback) failed the same verdict on the same sinks (+0.240 to
+0.268 ns, row mean +0.204 ns) and, as the fallback must, schedule_built
with the seven u_avg rows planned and not built; its global route gave
WNS -0.069 ns, TNS -0.713 ns and hold +0.095 ns, skew 0.429 ns and clock
slew 0.394 ns.

Cause
-----

In this run the 32 u_tables.tbl_rdata registers sit behind nine copies of
the map read's capture gate, spread over about 300 um (read on run X's
tree database); whether the placement of the mended RTL changed that form
was not traced against run 15, whose database is gone. Five copies hang
from their leaf buffers through balance pads (clock_balance_829 to 832
and 866), the other four directly. The schedule's tuning steps the pads,
and already on placement estimates in the tree stage the five padded
copies came 0.13 to 0.19 ns after their plan with the pads back at
clkbuf_2, the ladder's fastest step at that load:

::

    schedule: clock_balance_866 back to sky130_fd_sc_hd__clkbuf_2 (0.165 ns from the plan)
    schedule: u_tables.u_gate_table.u_cell/GCLK with clkbuf_2 ahead of sdlclkp_4, +0.087 ns from the plan

A pad cannot go below its own delay (about 0.1 ns), so the tuning had no
step left and the row's sinks stayed up to 0.20 ns late. In run 15 the
same row sat at +0.093 ns routed.

Fix and trial at global route
-----------------------------

From commit 9abd41b the tree stage takes a scheduled row's pad out when the pad search leaves the row
more than 0.04 ns late, and keeps the pad where the row then comes further
from its plan; the route stage and the post-route rounds, which add or
remove no clock cell, are unchanged. Trial P ran the flow with that change
in a clean clone of commit f0807b2 with a build folder of its own (seven
threads, from synthesis; its placement equals run X's). In the tree stage
it took out four of the map read gate's five pads and kept one::

    schedule: u_tables.u_gate_table.u_cell/GCLK without its pad, -0.046 ns from the plan
    schedule: u_tables.u_gate_table.u_cell/GCLK keeps its pad, -0.136 ns without it

At the route stage's gate, on the same kind of reading as run X's:

================================ ============================ ===========================
Item                             Run X                        Trial P
================================ ============================ ===========================
schedule verdict                 FAIL, 16 misses              PASS, 0 misses
map read gate (+0.080)           +0.192 ns, sinks to +0.282   +0.088 ns
bucket registers (-0.100)        -0.007 ns                    -0.011 ns (margin warned)
u_avg rows (-0.150)              -0.127 to -0.167 ns          -0.139 to -0.183 ns
mean, latest sink                2.857, 3.139 ns              2.857, 3.139 ns
skew                             0.444 ns                     0.466 ns
clk_cfg balance                  +0.062 ns                    +0.063 ns
clock slew (0.40 margin)         0.405 ns                     0.464 ns, clock_pair_mid_395/A
capture window                   -0.006 to +0.165 ns          -0.003 to +0.240 ns
ports (within 0.08 ns)           8 of 8                       8 of 8 (u_avg1 port +0.207
                                                              for +0.150)
setup, hold at global route      -0.175, +0.086 ns            -0.084, +0.095 ns
TNS at global route              -1.672 ns                    -0.756 ns
hold buffers                     131 (0.18%)                  139 (0.19%)
================================ ============================ ===========================

Trial P passed every verdict of the gate and went on into detailed
routing, whose first pass ended with no DRC violation (0 after its last
iteration, 3.47 m of wire, 560,468 vias). The antenna check then found
18 nets (20 pins) over, and the stage's antenna rounds were routing
again when the session ended, so the route stage's database, the
post-route rounds and every routed clock figure of the trial are
missing. The clock pin clock_pair_mid_395/A, a drive repeater's pair at
0.464 ns against 0.5 ns, and the bucket rows 0.09 ns from their plan (a
margin, not a target) are the items to watch after routing.

Open
----

The mended RTL has no routed database yet, so it is not signed off, and
signoff/pending keeps the map read's row with run X's figure until a clean
run of the fix routes it. The next runs are two clean runs of the fix,
the early form and its fallback twin, started together.
