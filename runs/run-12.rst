Run 12: release 1.1 on a rebuilt clock tree
===========================================

Run 12 rebuilds the upper levels of the clk_core tree and moves the macro
tops off the gcell line, then takes the skew schedule of the plan's
revision for release 1.1 through routing. Timing is at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold unless a line says otherwise; paths that
touch the SRAMs rest on their typical-only model and are estimates. Clock
arrivals are at ss without derates where a line says so; the tree stage's
own reports carry the constraints' 1.05 late derate.

Tree trials
-----------

Each tree was built by the tree stage alone (``CTS_TREE_ONLY=1``) on run
11's stitched database, with placement estimates, no derates, and the
balance step's figures: the latest leaf driver's mean arrival, which sets
the balance target, and the mean of the unscheduled registers after it.

=============================================== ============= ==========
Tree                                            latest driver mean
=============================================== ============= ==========
spine round u_avg1, one hub (runs 5 to 11)      3.310         3.012
split trunk, root drivers at each hub           3.605         3.234
split trunk driving the roots itself            3.392         3.052
as above, hubs at their top buffers' mean       3.385         3.107
height
as above at the band edge, 130 fF nets          3.452         \-
as above, 260 fF nets                           3.413         3.089
as above, 320 fF nets                           3.447         3.117
split trunk, top buffers moved to the hubs      3.102         2.786
(one stage less)
as above, only top buffers within 600 um        3.390         3.050
split trunk, top buffers at hubs at their mean  3.094         \-
height
=============================================== ============= ==========

The placement estimate draws the spine straight across u_avg1, 1.0 mm
for the 1.8 mm that it was routed, so its figures are early. The split
trunk alone saved little, because each of its stages drives a longer net
than the spine's root drivers did. Moving each top buffer to its hub, so
that it drives its trunk and its group itself, takes one stage out of
every path and brought the latest driver 0.29 ns earlier. On a global
route of that tree (same database, no repair) the mean unscheduled
arrival was 2.697 ns, and the clock buffer inputs behind the longest top
trunks saw up to 0.555 ns of slew against the 0.5 ns limit, so the
post-route stage's detour repeaters now also take a top buffer's net that
breaks the limit.

Candidates at global route
--------------------------

Each candidate ran from synthesis in its own build folder with the macro
tops 1.27 um above the gcell grid, through the tree stage with its repair
and the route stage's global routing and repair. The route stage now
stops when global routing leaves overflow. Clock figures are the route
stage's report after global routing, with the 1.05 late derate.

============================== ========== ====== ====== ====== ============ ==============
Candidate                      extra      mean   latest skew   setup        hold
                               iterations                      (GR repair)  (GR repair)
============================== ========== ====== ====== ====== ============ ==============
run 10: spine, offset 0.8 um   37         3.351  3.707  0.669  -0.117       +0.100
run 11: spine, offset 0.8 um   stopped    3.624  3.988  0.950  -1.030       +0.077
                               after 50
B: spine, offset 1.27 um       17         3.397  3.781  0.735  -0.149       +0.065
A0: split trunk with root      34         3.271  3.718  0.631  -0.200       +0.105
drivers, offset 1.27 um
============================== ========== ====== ====== ====== ============ ==============

Both candidates on the 1.27 um offset converged, where run 11 on 0.8 um
did not. The offset alone (B) took global routing from 37 extra
iterations in run 10 to 17.

Macro branches on the split tree
--------------------------------

With the top buffers at the hubs the core tree has one stage less, and
the macro branches, built for the spine tree, came late. Each form below
was built by the tree stage on candidate A's stitched database (placement
estimates, the tree stage's report with the 1.05 late derate, offsets from
the mean of the unscheduled registers):

=========================================== ================= ============== ===============
Branch form                                 u_avg port 1 pins capture minus  other
                                                              pin
=========================================== ================= ============== ===============
buffer beside the mux, trim, root at the    +0.197 / +0.202   +0.22 to +0.35 u_base port 1
origin, end buffer, legs and taps                                            +0.479
no buffer beside the mux, the root drives   -0.194 / +0.586   u_avg1 -0.62   mean +0.07 ns
legs and taps over its trunk                                                 (mux load)
as above, single leg steps, best step kept  -0.202 / -0.219   +0.11 to +0.26 after global
                                                                             route a tap at
                                                                             1.17 ns slew
root among its loads, its trim (clkbuf_8    not judged        \-             after global
to _4) drives the trunk                                                      route roots at
                                                                             0.64 to 0.87 ns
                                                                             slew
as above, buffer beside the mux again       -0.046 / -0.084   +0.26 to +0.42 \-
as above, trims clkbuf_16 only, end         +0.205 / +0.162   +0.10 to +0.32 \-
buffers for spread ends
no end buffers, legs keep their planned     +0.128 / +0.134   +0.09 to +0.22 \-
distance from the capture registers
as above, branches at row M and above fed   -0.217 / -0.210   +0.09 to +0.22 mean 3.067,
from the mux itself (commit 1198502)                                         latest 3.445,
                                                                             skew 0.552
=========================================== ================= ============== ===============

The last form is the one the release run carries. Planned, the u_avg port
1 pins sit at -0.15 ns and their capture registers at 0.00 ns, so capture
minus pin is +0.15 ns.

Trial through routing
---------------------

A trial of the schedule's rows through routing ran in candidate A's
folder on the tree of the third form above (commit a279c3b's tree stage as
it then stood). It did not reach a routed database: three route stages
ran in the folder at once, two left behind by tree stages that had been
stopped without their make's children, and the surviving one stopped
after its last antenna repair and detailed route on the placement check
of the filler (``[ERROR DPL-0033] detailed placement checks failed``,
a padding check failing beside a tie cell). Commit 1198502 drops the tie
cells' padding for the filler and its check in the route and post-route
stages, since the post-route stage's npc.2 step finds and mends any
abutment from the cells' shapes. No routed trial of the rows therefore
preceded the release run below, which is the first routed run of them.

The project's clock check on the last form's tree database (candidate A's
stitched database, placement estimates, no derates)::

  PASS insertion      max 3.281 ns, mean of unscheduled 2.921 ns, over 5840 sinks, limit 3.5
  PASS tree_mean      mean unscheduled insertion 2.921 ns, target 3.0
  FAIL tree_latest    latest unscheduled sink 3.281 ns, target 3.25
  PASS skew           0.526 ns over 5685 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 2.842 ns, -0.079 ns from clk_core, limit 0.3
  PASS schedule       17 entries, 0 sinks more than 150 ps off their plan or above 3.35 ns, latest scheduled sink 3.074 ns
  PASS capture_count  320 read-capture pairs found, 320 in the synthesized netlist
  PASS capture        320 registers at +0.003 to +0.206 ns from their macro, window -0.2 to +0.3

The two new verdicts were seen to fail on bad inputs. With three
clkdlybuf4s50_2 put ahead of one capture register's clock pin in a copy
in memory (``make check-capture-bad`` does this on the tree database)::

  damaged copy: three clkdlybuf4s50_2 ahead of u_tables.average_word[0]$_DFF_P_/CLK
  FAIL capture        320 registers at +0.003 to +2.756 ns from their macro, window -0.2 to +0.3
      u_tables.average_word[0]$_DFF_P_ +2.756
      u_tables.average_word[0]$_DFF_P_ +2.749

average_word is checked against both u_avg macros, hence the two lines.
With the floorplan report's count raised by one::

  FAIL capture_count  320 read-capture pairs found, 321 in the synthesized netlist

The floorplan check's macro grid verdict, rewritten for the 1.06 to
1.48 um window, fails on run 11's placed database and passes on
candidate A's::

  FAIL macro_grid             u_tables.u_avg0.u_macro top 980.60, 0.80 above a gcell line, ...
  PASS macro_grid             top edges at 6.9 k + 1.27 um, pin rows inside one gcell

Attempt 1 on the rebuilt tree (commit 1198502)
----------------------------------------------

A fresh clone of commit 1198502 with an empty build folder, ``make
signoff SIGNOFF_FLAGS="--record -j 8"``, started at 07:21.

=================== ========= ==================================================
Stage               finished  result
=================== ========= ==================================================
synthesis to scan   07:22     69,082 cells, as run 10
placement           07:33
stitching           07:35     8 chains of 740
clock tree          07:45     as the last branch form above (same figures):
                              mean 3.067, latest 3.445, skew 0.552 with the
                              1.05 derate; every row at its plan
global route        07:48     stopped: GRT-0116 after 50 extra iterations,
                              23 edges over
=================== ========= ==================================================

The overflow sat again on the gcell row above the south macros' top edge
(469.2 to 476.1 um), and once above u_avg1, on dout1 nets, each gcell
with no vertical capacity left::

  violation type: Vertical congestion
        srcs: net:u_tables.u_hist2.dout1\[23\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1918.2000, 469.2000) - (1925.1000, 476.1000) on Layer -

With the tops at 1.27 um the pin rows no longer straddle the gcell line,
but the macro still covers the lowest 1.27 um of the gcell that holds
them, and the router counts no vertical capacity in such a gcell, so the
offset was not the cause. Candidates A0 and B had cleared the same row in
34 and 17 extra iterations, run 10 in 37 at 0.8 um, and run 11 not at all.

On attempt 1's tree database, with every macro moved down by the same
step and no cell moved, global routing (the route stage's settings, 50
extra iterations allowed) converged in:

================= ================ =========
top above a line  extra iterations result
================= ================ =========
0.00 um           10               converged
0.30 um           11               converged
0.55 um           14               converged
0.80 um           16               converged
1.27 um           more than 50     overflow
================= ================ =========

The less of the pins' gcell the macro covers, the sooner the router
converges, and with the tops on the lines it covers none of it. Commit
for attempt 2 puts the tops on the gcell lines (MACRO_GRID_OFFSET 0.0),
and the floorplan check holds them there.

Attempt 2 on the rebuilt tree (commit 144a12e)
----------------------------------------------

A fresh clone of commit 144a12e with an empty build folder, ``make
signoff SIGNOFF_FLAGS="--record -j 8"``, started at 08:14.

=================== ========= ==================================================
Stage               finished  result
=================== ========= ==================================================
synthesis to scan   08:16     69,082 cells
placement           08:26     macro tops at 469.20 and 979.80 um
stitching           08:28     8 chains of 740
clock tree          08:40     mean 3.054, latest 3.445, skew 0.568 (1.05
                              derate); u_avg port 1 pins -0.275 and -0.274,
                              capture +0.135 to +0.190
global route        08:47     converged after 11 extra iterations; after its
                              repair setup -0.122, hold +0.100; clock mean
                              2.938, latest 3.423, skew 0.721 (1.05 derate),
                              u_avg port 1 pins +0.355 and +0.370
detailed route      09:12     0 violations, 362 antenna diodes
post-route round 1  09:34     from 824 slew and 3 capacitance violators, setup
                              +0.086, hold +0.077, to 63 slew, setup -0.216,
                              hold +0.101
post-route round 2  09:54     29 slew, setup -0.096, hold +0.097
post-route round 3  10:06     29 slew, setup -0.032, hold +0.101
=================== ========= ==================================================

The invocation was stopped in round 4 at 10:10, so that the session kept
the time for the sign-off command and the records: the final stage then
ran on round 3's database (``make final FINAL_INPUT=eco_route_3``), and
the sign-off command, the project's checks and the hand-off views ran on
it by hand in the same clone. This attempt is therefore not a single
invocation either.

The project's clock check after the tree (placement estimates, no
derates) passed all but the latest unscheduled sink, with every row at its
plan::

  PASS insertion      max 3.281 ns, mean of unscheduled 2.909 ns, over 5840 sinks, limit 3.5
  PASS tree_mean      mean unscheduled insertion 2.909 ns, target 3.0
  FAIL tree_latest    latest unscheduled sink 3.281 ns, target 3.25
  PASS skew           0.541 ns over 5685 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 2.823 ns, -0.086 ns from clk_core, limit 0.3
  PASS schedule       17 entries, 0 sinks more than 150 ps off their plan or above 3.35 ns, latest scheduled sink 2.988 ns
  PASS capture_count  320 read-capture pairs found, 320 in the synthesized netlist
  PASS capture        320 registers at +0.010 to +0.181 ns from their macro, window -0.2 to +0.3

On the first extraction the clock tree met the mean: the post-route
stage's tune read 2.757 ns for the mean unscheduled arrival (no derate),
where runs 10 and 11 routed at 3.213 and 3.248 ns. The shared u_avg port
1 branch did not hold. Its trim beside the mux drives a trunk to its root
by u_avg1's west end, which was routed 1,763 um for 1,310 um, and its
root's input saw 1.29 ns of slew; the round's detour step put a repeater
on it, and its registers came about 0.9 ns after the mean, where the
trim, already the fastest cell, could not bring them back::

  detour: clock_macro_root_trim_360_clk routed 1763 um for 1310 um, buffer at (835, 473) for 1 of 1 loads
  branch round 1: mean 2.757, worst error 0.914

In the next rounds the latest leaf group came later (the latest leaf
driver from 3.014 to 3.241 ns), the pads stepped up after it, and the
capture registers of the shared branch spread over 0.9 ns.

The project's clock check on round 3's database with the stage's own
extraction at ss (no derates)::

  FAIL insertion      max 3.841 ns, mean of unscheduled 2.900 ns, over 5840 sinks, limit 3.5
  PASS tree_mean      mean unscheduled insertion 2.900 ns, target 3.0
  FAIL tree_latest    latest unscheduled sink 3.400 ns, target 3.25
  FAIL skew           0.944 ns over 5685 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 2.871 ns, -0.029 ns from clk_core, limit 0.3
  FAIL schedule       17 entries, 75 sinks more than 150 ps off their plan or above 3.35 ns, latest scheduled sink 3.841 ns
      u_tables.u_avg0.u_macro/clk1 +0.510 planned -0.150, at 3.410 ns
      u_tables.u_avg1.u_macro/clk1 +0.535 planned -0.150, at 3.435 ns
      u_tables.g_capture_average[0].word[3]$_DFF_P_/CLK +0.930 planned +0.000, at 3.830 ns
  PASS capture_count  320 read-capture pairs found, 320 in the synthesized netlist
  FAIL capture        320 registers at -0.432 to +0.431 ns from their macro, window -0.2 to +0.3
      u_tables.average_word[0]$_DFF_P_ -0.375
      u_tables.g_capture_average[0].word[0]$_DFF_P_ +0.420
  PASS hold_area      344 hold buffers, 3417 um2, 0.48% of 707353 um2 of standard cells, limit 8%

Each row on that database, at ss (the clock check's table) and at ff
(``scripts/clock_offsets.tcl`` on the hand-off SPEF of the same
database), offsets in ns from the mean unscheduled arrival:

============================================ ======= ================ ================
Row                                          planned ss (min to max)  ff (min to max)
============================================ ======= ================ ================
u_avg0 clk0, u_avg1 clk0                     -0.15   -0.123, -0.126   -0.034, -0.047
u_avg0 clk1, u_avg1 clk1                     -0.15   +0.510, +0.535   +0.193, +0.173
g_capture_average[0], [1] gates              0.00    +0.930 to +0.941 +0.341 to +0.345
                                                     +0.909 to +0.914 +0.321 to +0.323
u_gate_capture (average_word)                0.00    +0.103 to +0.162 +0.031 to +0.052
u_gate_table (map read)                      +0.08   +0.010 to +0.119 -0.004 to +0.030
u_input.bucket[0] to [8]                     -0.10   -0.175 to -0.174 -0.051 to -0.050
============================================ ======= ================ ================

The map read and bucket rows and the u_avg port 0 pins held within
150 ps. The two g_capture_average gates hang on a tap of their own, which
came 0.8 ns after average_word's, so the shared branch's registers spread
over 0.8 ns and the capture window failed both ways.

The sign-off command on that database (``signoff run signoff/bpd.toml
--record -j 8`` in the same clone; its runs/signoff.csv there was not
carried back, so the repository's stays run 10's)::

  FAIL  electrical   17 of 19 items passed, 211 s
          fail slew/func/ss_100C_1v60: 29 pins over; worst clock_macro_tap_356/A 0.5454 ns (at most 0.5), clock_core_tree_267/A 0.5304 ns (at most 0.5)
  FAIL  slack        44 of 45 items passed, 212 s
          fail setup/func/ss_100C_1v60: -0.032202 ns (at least 0), u_tables.table_address[1]$_DFF_P_/Q to u_tables.tbl_rdata[28]$_DFF_P_/D; 1 of 13462 endpoints miss, by 0.0322 ns in all
  SIGNOFF FAIL bpd (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Hold was +0.097 ns, power 130.82 mW, die 5.686 mm2, and routing, DRC,
LVS, antenna, IR drop, rtl and clocks passed. The project's own checks
on the same database: check-clock-route FAIL (above), check-floorplan-
final, scan-sim and xcheck pass, and check-capture-bad and check-clock-bad
pass (each check failed on its damaged copy, as it must). The hand-off
views (``make handoff``) and ``make schedule-paths`` were written from
this database; handoff-check, the schedule document and the integration
notes were not redone, since it is not signed off.

Before and after
----------------

Clock figures at ss without derates on the routed database with its
extraction (run 10: the hand-off SPEF of the signed-off database; attempt
2: the post-route stage's extraction of round 3's database).

================================ ============== ===================
Figure                           run 10         run 12, attempt 2
================================ ============== ===================
tree                             spine round    split trunk, top
                                 u_avg1         buffers at the hubs
macro tops above a gcell line    0.8 um         on the line
global route, extra iterations   37             11
mean unscheduled insertion (ns)  3.213          2.900
latest clk_core sink (ns)        3.497          3.841 (a scheduled
                                                u_avg capture
                                                register)
latest unscheduled sink (ns)     not measured   3.400
skew, unscheduled (ns)           0.572          0.944
clk_cfg against clk_core (ns)    +0.001         -0.029
scheduled rows                   none           17; the u_avg pins
                                                and capture gates
                                                off their plans
read-capture pairs checked       233            320
capture window (ns)              -0.016 to      -0.432 to +0.431
                                 +0.117
setup at ss after the stage (ns) +0.025         -0.032
hold at ff after the stage (ns)  +0.101         +0.101
================================ ============== ===================

What the attempts show
----------------------

- Moving each top buffer to its hub met the mean with margin (2.900 ns
  routed, against 3.213 ns on the spine), and global routing converges
  quickly once the macro tops sit on the gcell lines.
- The shared u_avg port 1 branch is the cause of the insertion, schedule
  and capture misses: its trunk from the mux to u_avg1's west end is routed
  far longer than its estimate, and a trim that is already the fastest
  cell cannot take its registers back to the mean. A root at the west hub
  fed ahead of the split buffer, or a branch of its own for each bank with
  average_word's gate behind a tap that both legs share at their common
  point, are the next forms to try, at global route first.
- The skew miss comes from the latest unscheduled leaf groups growing
  later in rounds 1 and 2 (latest leaf driver from 3.014 to 3.241 ns), as
  the repairs added buffers on the merged top buffers' long nets; the
  tree's latest sink was already 0.03 ns over its 3.25 ns target at the
  tree stage.

runs/clock_trees_run12.png (``make clock-image`` on attempt 2's final
database, round 3) shows the rebuilt trees: the split trunks up the two
row-M channels to their hubs at the south edge of the logic band, the top
buffers' trunks from the hubs, and the macro branches, the shared u_avg
port 1 branch among them with its root at u_avg1's west end.
