Run 17: the mended RTL routed and signed off
=============================================

Run 17 lays out the RTL of commits ba9c96a and a73ea84 (design review
findings R49 to R54) with the tree stage's pad fix of commit 9abd41b,
through detailed routing, the post-route rounds and ``make signoff``.
Clock figures are at ss_100C_1v60 without derates, as the project's clock
check reads them; paths that touch the SRAMs rest on their typical-only
model and are estimates.

Runs
----

Run A is ``make signoff`` at commit 3c416dc, in the clone and build
folder of run 16's trial P. Its flow inputs equal trial P's (commit
f0807b2 with the tree stage of 9abd41b; 3c416dc changes documents only),
so the stamps kept trial P's stages up to the tree stage and the run
started at the route stage. Run B, ``make signoff`` in a clean clone of
3c416dc with a build folder of its own, started together with it from
synthesis: its placement, tree-stage and route-stage databases came out
byte for byte equal to run A's (the same md5 sums), so run A stands for
a clean run of 3c416dc. Run B was stopped at the start of its post-route
rounds and went on with the fix below (run B, second part). Seven
threads each, the committed counts.

======================= ============== ========
Stage (run A)           Time           Minutes
======================= ============== ========
route stage             00:36 to 01:58 82
post-route, 3 rounds    01:58 to 02:51 53
final database, GDS     02:51 to 02:53 2
sign-off command        02:53 to 03:21 28
project checks          03:21 to 03:27 6
======================= ============== ========

Route stage
-----------

The gate before detailed routing gave the figures of trial P (run 16)
again: every verdict passed, the map read's row at +0.088 ns, skew
0.466 ns, clock slew 0.464 ns at clock_pair_mid_395/A, setup -0.084 ns
and hold +0.095 ns on the global route. Detailed routing ended with no
DRC violation; the antenna check found 18 nets, then 1 after the first
repair. Round 1 of the post-route stage found 27 nets over among its
rerouted ones, 3 after one repair and none after the second, and rounds
2 and 3 found none.

Post-route rounds (the stage's own figures, extracted, scan_en free):

===== =================== ============================ ===================
Round at the start        left at the end              nets rerouted
===== =================== ============================ ===================
1     963 slew, 1 cap,    35 slew, setup -0.087 ns,    1,685 (13 SRAM
      setup -0.056 ns,    hold +0.085 ns               outputs buffered)
      hold +0.008 ns
2                         19 slew, setup -0.002 ns,    191
                          hold +0.100 ns
3                         0 slew, setup +0.067 ns,     18
                          hold +0.100 ns
===== =================== ============================ ===================

The first routing attempt of round 1 stopped on a pin without access
point (u_regs.g_coef[10].next[10], RESET_B); the second attempt, with that
net's wires removed, routed with no DRC marker, as did rounds 2 and 3.

Sign-off, run A
---------------

``make signoff`` ended with::

    SIGNOFF FAIL bpd (not signed off): 26 passed; failed: clocks, goals, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail slew/func/tt_025C_1v80: 167.49 ps (at most 150), u_calib_acc.accumulator[195]$_DFF_PN0_/CLK; 4 of 6212 pins over
    fail slew/shift/tt_025C_1v80: 167.49 ps (at most 150), u_calib_acc.accumulator[195]$_DFF_PN0_/CLK; 4 of 6212 pins over
    fail die_area_um2: 5.7184e+06 (at most 5.7e+06)
    fail excepted_endpoints: 32, recorded as 68 (within 0.02)
    fail timed_endpoints: 39168, recorded as 37351 (within 747)

and ``lock`` not applicable because the clone has no lock folder beside
it. Every other group passed, among them:

==================================== ==========================================
Item                                 Run A (commit 3c416dc)
==================================== ==========================================
setup, func, ss                      +0.067 ns, u_tables.slot_bank[16] to
                                     u_tables.tbl_rdata[30] (the map read)
hold, func, ff                       +0.100 ns
hold, shift, ff                      +0.093 ns, cfg_araddr[8] to
                                     u_axi.request_address[8]
slew, capacitance, fanout            no pin over at any corner in either mode;
                                     worst slew 0.492 ns at ss (limit 0.5)
port skew, clk_core                  0.202 ns at ss (limit 0.5)
routing                              0 of 89,061 nets open, 0 shorts, 0
                                     violations
antenna, DRC, LVS                    pass (LVS: 515,521 instances)
static IR drop                       0.143% on VDD, 0.151% on VSS (estimate)
power                                130.7 mW at tt on the workload (estimate)
cells                                70,082 synthesised; 67,796 counted by the
                                     size check
==================================== ==========================================

Project checks: check-clock-tree, check-floorplan-final, scan-sim (8
chains, 6,464 bits compared) and xcheck passed; check-clock-route failed
on skew alone::

    FAIL skew           0.606 ns over 5968 registers, limit 0.6
    PASS insertion      max 3.141 ns, mean of unscheduled 2.809 ns, over 6123 sinks, limit 3.5
    PASS clock_slew     func mode: 8557 clock sinks, worst 0.471 ns at clock_pair_mid_395/A, 0 over 0.50 ns
    PASS schedule       17 rows built, 0 misses (a row or sink more than 150 ps off its plan or above 3.35 ns), latest scheduled sink 3.004 ns
    PASS capture        320 registers at -0.028 to +0.274 ns from their macro, window -0.2 to +0.3
    PASS port_capture   8 ports, 0 more than 0.15 ns off their planned capture minus pin
    PASS cfg_balance    clk_cfg mean 2.801 ns, -0.008 ns from clk_core, limit 0.3
    PASS hold_area      194 hold buffers, 1917 um2, 0.27% of 717217 um2 of standard cells, limit 8%

The schedule, the map read's row included, held after routing, so the
clock_schedule row of signoff/pending is closed by this run.

Causes
------

Skew and clock slew at tt. The latest unscheduled sinks, at 3.141 ns, are
u_correct.s5_tag[1] and u_correct.s5_c[5] on u_correct.u_gate_stage5's
copy 3, which the tree stage placed between them, 100 and 115 um from
each (read on the second round's database). The copy drives 53 fF, almost
all wire, and its gate delay is 0.503 ns where its neighbours' is about
0.32 ns. The four clock pins over 150 ps at tt hang from
u_calib_acc.u_gate_accumulate's copy 104 in the same way (two registers
115 and 129 um from it, 58 fF, 0.29 ns of slew at ss). The tree stage
halves each gate's registers by count and keeps a group whose estimated
load is under CTS_LEAF_LOAD, whatever its spread; 63 registers lay more
than 60 um from their copy, most of them in such pairs. The post-route
rounds step only the existing pads, so they could not move these sinks,
and the earliest sinks (u_result.u_gate_stage15's copy 10, 2.535 ns) were
unpadded too.

Die area. The mends added about 1,000 cells (70,082 synthesised against
run 10's 69,082), and the floorplan sets the core height from the
utilization, so the die grew to 2952.74 by 1936.64 um, over the limits'
goal of 5.70 mm2.

Record. runs/signoff.csv holds run 10's figures, from the RTL before the
mends. The timed endpoints rose by 1,817 with the mends' registers, and
the endpoints under the reset ports' exceptions fell from 68 to 32 with
the same constraints (no SDC change since run 10); the endpoints are
traced in the run 18 record (section Record): synchronizer reset pins and
the antenna diodes on the reset nets. The record is written again with the next run that
signs off.

Fixes
-----

Commit 5d57cbc: each post-route round moves a register that lies more
than ECO_GATE_REACH (60 um) from its gate copy to the nearest other copy
of the same gate with the same enable and test enable (traced back
through buffers), where that copy lies within 60 um and half the
distance and stays within the tree's sink count and leaf load, and it
removes a copy left without registers (flow/eco_gate_regroup.tcl). Rows
of the schedule and read captures are left alone. On run A's second-round
database it moved 37 registers and removed 10 copies, among them
u_correct.u_gate_stage5's copy 3 and u_calib_acc.u_gate_accumulate's
copy 104; 24 registers with no copy of their gate near stayed, the farthest
120 um from its copy (u_tables.table_select[2] on u_tables.u_gate_request's
copy 6, the next latest sink, at 3.097 ns).

Commit be191bd: the floorplan holds the core to the tallest whole number
of rows that keeps the die within DIE_AREA_MAX (the goal, 5.70 mm2), and
the utilization rises instead.

Run B: the regrouping routed
----------------------------

Run B's clone went on at commit 5d57cbc from its own route-stage database
(equal to run A's), so only the post-route rounds, the final database and
the sign-off ran again (post-route rounds 02:55 to 03:47, sign-off and
project checks to 04:25).

===== ================================== =====================================
Round regrouping, nets rerouted          left at the end
===== ================================== =====================================
1     37 registers moved, 10 copies      81 slew, setup -0.095 ns,
      removed, 24 kept; 1,734 nets       hold +0.072 ns
2     none; 184 nets                     0 slew, setup -0.009 ns,
                                         hold +0.098 ns
3     none; 28 nets                      0 slew, setup +0.063 ns,
                                         hold +0.101 ns
===== ================================== =====================================

``make signoff`` ended with::

    SIGNOFF FAIL bpd (not signed off): 27 passed; failed: goals, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail die_area_um2: 5.7184e+06 (at most 5.7e+06)
    fail excepted_endpoints: 32, recorded as 68 (within 0.02)
    fail timed_endpoints: 39138, recorded as 37351 (within 747)

The clocks group passed (clock slew at tt 133.39 ps at
u_tables.table_select[2], limit 150 ps; port skew of clk_core 0.197 ns at
ss), and every project check passed: check-clock-tree, check-clock-route,
check-floorplan-final, scan-sim and xcheck.

==================================== ============================== ==============================
Item (target)                        Run A (3c416dc)                Run B (5d57cbc)
==================================== ============================== ==============================
skew, unscheduled (0.6 ns)           0.606 ns                       0.553 ns
insertion, latest sink (3.5 ns)      3.141 ns                       3.101 ns
mean unscheduled insertion (3.0 ns)  2.809 ns                       2.817 ns
clk_cfg balance (0.3 ns)             -0.008 ns                      -0.016 ns
clock slew at ss (0.5 ns)            0.471 ns, clock_pair_mid_395   0.460 ns, clock_pair_mid_395
clock slew at tt (150 ps)            167.49 ps, 4 pins over         133.39 ps
schedule (every sink within 0.15)    pass, latest sink 3.004 ns     pass, latest sink 3.018 ns
map read gate (+0.080)               +0.091 ns                      +0.094 ns
u_avg rows (-0.150)                  -0.160, -0.136, -0.140, -0.148 -0.186, -0.133, -0.142, -0.128
u_avg capture gates (0.000)          +0.023, +0.109, +0.045         +0.029, +0.113, +0.047
bucket registers (-0.100)            -0.008 (margin warned)         +0.001 (margin warned)
capture window (-0.2 to +0.3 ns)     -0.028 to +0.274 ns            -0.027 to +0.257 ns
ports, capture minus pin (0.15 ns)   8 of 8 (u_avg1 +0.225 for      8 of 8 (u_avg1 +0.209 for
                                     +0.150)                        +0.150)
setup, func, ss                      +0.067 ns                      +0.063 ns (the map read)
hold, worst of both modes            +0.093 ns (shift, ff)          +0.100 ns (shift, ff)
hold buffers (8%)                    194, 0.27%                     191, 0.26%
DRC, LVS, antenna, routing           pass                           pass (0 of 89,043 nets open)
static IR drop (3%)                  0.151% (estimate)              0.152% (estimate)
die area (5.70 mm2)                  5.718 mm2                      5.718 mm2
==================================== ============================== ==============================

In both runs 10 of the 17 rows lay more than 0.08 ns from their plan
(the margin, printed as a warning): the nine bucket rows and the second
u_avg capture gate. The README's pictures
(runs/layout_routed.png, runs/clock_trees.png) are run B's final database.

Run F: the outline held to the goal
-----------------------------------

Run F is ``make signoff`` in a clean clone of commit be191bd with a build
folder of its own, started at 03:26 beside run B. Its floorplan printed::

    outline: 1914.88 um of core height for 45% utilization, held to 1906.72 um by the die-area goal
    outline: die 2952.74 x 1928.48 um, 5.6943 mm2

with 45.38% utilization after scan insertion (target 45 +/- 2). The
shorter core moved the placement: WNS -0.148 ns and TNS -0.400 ns after
placement, against -0.048 and -0.090 ns in runs A and B. The tree stage
(03:40 to 04:30) ended with setup +0.081 ns and hold +0.100 ns before
global routing. Global routing converged in 10 extra iterations with no
overflow, and the route stage's gate passed every verdict and kept every
margin, among them:

================================ ============================ ===========================
Item                             Run A (gate)                 Run F (gate)
================================ ============================ ===========================
skew                             0.466 ns                     0.395 ns
mean, latest unscheduled sink    2.857, 3.139 ns              2.827, 3.039 ns
clock slew (0.40 margin)         0.464 ns, one pin over 0.40  0.392 ns
rows more than 0.08 ns off       9 of 17                      0 of 17
capture window                   -0.003 to +0.240 ns          +0.004 to +0.190 ns
clk_cfg balance                  +0.063 ns                    +0.043 ns
hold buffers                     139 (0.19%)                  160 (0.22%)
setup at global route            -0.084 ns, TNS -0.756 ns     -0.152 ns, TNS -0.999 ns
hold at global route             +0.095 ns                    +0.106 ns
================================ ============================ ===========================

Detailed routing (to 05:47) ended with no DRC violation. The antenna
check found 151 nets after the first pass (run A: 18), then 8 and 2
after two repairs; the route stage leaves those to the post-route
rounds' antenna step, as in run A.

Run F went on in its own folder at commit a7f22d1 (documents only since
be191bd, so the stamps kept every stage up to the route stage) through
the post-route rounds (07:18 to 08:14, the first round's routing stopped
twice on a pin without access point, u_regs.g_coef[6].next[3] and
u_calib_acc.dump_stats[140], RESET_B, and routed on the third attempt),
the final database and GDS, the sign-off command (08:14 to 08:38) and the
project checks (to 08:44).

===== ================================== =====================================
Round regrouping, nets rerouted          left at the end
===== ================================== =====================================
1     38 registers moved, 1 copy         14 slew, setup -0.091 ns,
      removed, 22 kept; 1,792 nets       hold +0.100 ns
2     none; 178 nets                     10 slew, setup -0.025 ns,
                                         hold +0.100 ns
3     none; 15 nets                      0 slew, setup +0.016 ns,
                                         hold +0.100 ns
===== ================================== =====================================

``make signoff`` ended with::

    SIGNOFF FAIL bpd (not signed off): 27 passed; failed: goals; open: record; not applicable: lock, frozen, rebuilt, levels, faults
    fail pending/die_area_um2: nothing fails under the pending row bpd:goals:die_area_um2: remove the row
    fail excepted_endpoints: 36, recorded as 68 (within 0.02) [open: ...]
    fail timed_endpoints: 39164, recorded as 37351 (within 747) [open: ...]

so the die-area goal is met (5.6943 mm2) and only its pending row failed;
every other group passed. The project checks check-clock-route,
check-floorplan-final, scan-sim and xcheck passed; check-clock-tree, which
reads the tree stage's database with the placement estimate of the
wires, failed on the schedule (the u_avg1 port 1 row at -0.381 ns for
-0.150, the first u_avg capture gate at -0.218 ns for 0.000) and on the
capture window (+0.316 ns for +0.3, u_tables.average_word[22]). The
route stage's gate and check-clock-route, on the global route and on the
extracted routed database, read every row within 0.15 ns of its plan.

==================================== ==========================================
Item                                 Run F (commit be191bd, folder at a7f22d1)
==================================== ==========================================
setup, func, ss                      +0.016 ns, u_tables.table_address[0] to
                                     u_tables.tbl_rdata[16] (the table read)
hold, func, ff                       +0.100 ns
hold, shift, ff                      +0.078 ns, cfg_awaddr[9] to
                                     u_axi.request_address[9]
clock slew at tt (150 ps)            136.46 ps at u_correct.s2_tag[0]
port skew, clk_core                  0.252 ns at ss (limit 0.5)
die area (5.70 mm2)                  5.6943 mm2
static IR drop                       0.139% (estimate)
skew, unscheduled (0.6 ns)           0.469 ns over 5,968 registers
insertion, latest sink (3.5 ns)      2.995 ns, mean unscheduled 2.798 ns
clk_cfg balance (0.3 ns)             -0.050 ns
clock slew at ss (0.5 ns)            0.431 ns at clock_pair_mid_388
rows more than 0.08 ns off           1 of 17 (the map read gate, -0.016 ns
                                     for +0.080); bucket rows -0.092 ns
capture window (-0.2 to +0.3 ns)     -0.024 to +0.189 ns
ports, capture minus pin (0.15 ns)   8 of 8 within 0.08 ns (u_avg1 +0.145)
hold buffers (8%)                    174, 0.24%
==================================== ==========================================

Open
----

Run F is not signed off: besides the pending row that the run closes and
the record, the tree-stage clock check failed on its placement estimate.
The RTL mends of commit f2337a3 (design review R55) change the netlist,
so the layout is made again from it (run 18), and the record is written
from that run.
