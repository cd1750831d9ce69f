Run 13: clock drive in the tree stage and the u_avg branch, trials for release 1.1
==================================================================================

Run 13 holds the trials that prepare the third attempt on the rebuilt
tree (run 12): the clock drive finished in the tree stage, the shared u_avg
port 1 branch rebuilt at the common point of its legs and gates, and a
clock gate on the global route's parasitics before detailed routing. Every
trial starts from run 12's second attempt's stitched database (commit
144a12e's flow up to scan stitching) in a build folder of its own, with the
flow of the commit named beside it. Clock figures are at ss_100C_1v60
without derates; paths that touch the SRAMs rest on their typical-only
model and are estimates. The third attempt itself, the clean run, was not
started in this run (see the end).

What moved the tree in run 12's post-route rounds
-------------------------------------------------

The latest leaf driver's mean went from 3.014 ns (round 1's balance step,
on route.odb's extraction) to 3.241 ns (round 2's, on round 1's routed
database). The clock chains of the latest leaf drivers on both extractions
(an OpenROAD session on each database with its SPEF, no derates) show the
step: round 1's detour step put a clkbuf_16 repeater
(clock_detour_1_52) on the trunk of the top buffer clock_core_tree_267,
which sits at the west hub and drives eight level buffers about 1 mm
north-east of it (1,339 um routed, 0.53 ns at its sinks). Its leaf group,
u_correct's stage gates behind clock_core_tree_203 and 209, came 0.227 ns
later (3.014 to 3.241 ns). The same round put repeaters on the shared
u_avg trunk (clock_macro_root_trim_360, 1,763 um routed for 1,310 um) and
on that branch's root net (clock_macro_root_359). Round 2's balance step
then took the latest driver on from 3.241 to 3.390 ns: its target was the
latest driver less the window, and pads that it stepped past the latest
raised the target in the next step (469 pads stepped in its first step,
the latest at 3.386 ns by its third).

What prevents it now: the post-route rounds add no cell to a clock net
(the leaf split, the clock detour repeaters, the spine split and the
clk_scan delay are gone; slow clock pins are named for the tree stage), the
balance target is set by the latest unpadded leaf driver in the tree stage
and in the rounds, and the tree stage sizes every net above the leaves
(next section).

Clock drive in the tree stage
-----------------------------

drive_upper_nets reads the sink slew of every clock net above the leaves
on placement estimates at ss, with the clock wire's resistance and
capacitance per micron raised by 1.35 for a net whose pins' box overlaps a
macro, and mends each net over 0.38 ns: a copy of the driver beside it for
loads that lie round it, an inverter pair (clkinv_8 at the driver,
clkinv_16 half-way along the L-path that runs less over the macros) in
place of a clkbuf_16, a clkinv_16 for a first inverter still over, the
second inverter doubled, and a clkbuf_16 repeater last. A macro branch's
root trim may become a pair (its first inverter keeps the trim's name and
the delay cells go ahead of it); leg trims, pads and delay cells keep
their cells. The 1.5 mm repeater rule is gone.

The same on run 12's second attempt (its cts.odb on placement estimates,
its global_route.odb on the global route's parasitics), for the nets that
the global route read over 0.4 ns:

=============================== ========= =========== ============
Net (driver)                    Pins' box Placement   Global route
=============================== ========= =========== ============
clock_macro_root_trim_360       1,310 um  0.451       0.779
clock_macro_root_359            1,306 um  0.472       0.594
clock_core_tree_267             1,437 um  0.664       0.563
clock_core_split_278            976 um    0.568       0.536
clock_core_tree_266             1,162 um  0.551       0.487
clock_core_tree_256             1,189 um  0.570       0.487
clock_core_tree_255             1,049 um  0.544       0.465
clock_core_tree_252             1,239 um  0.504       0.458
clock_macro_root_trim_375       1,411 um  0.483       0.440
clock_core_tree_260             909 um    0.467       0.403
=============================== ========= =========== ============

Nets in the logic band read 0.04 to 0.10 ns higher on placement than on
the global route; the nets that pass a macro read lower, by up to
0.33 ns, hence the 1.35 allowance.

In trial h the step found 33 nets over in its first pass and made 23
inverter pairs (the two split trunks, the top buffers' trunks at both hubs
and the mux-fed branches' trunks); its later passes made two more pairs,
four first inverters into clkinv_16, the west split trunk's second
inverter doubled (20 loads at the hub) and one repeater on a branch trunk
beside row S. Ten nets stayed over on the estimate after four passes, all
but two of them the clk_cfg trunks.

The clk_cfg trunks are left to the global route. On placement estimates
the timer read them at 0.41 to 0.59 ns, and no slew at all at the
inverters that a trial put on them (trial a), while run 12's global route
read them at 0.32 ns or less; this reading is not explained, and the gate
below judges the clk_cfg balance, not their slew.

The u_avg branch
----------------

The shared u_avg port 1 branch is rooted at the common point of its legs
and its three capture gates' copies (1,041, 969 um, in the channel between
u_avg0 and u_avg1 at the west hub), on the west split trunk. At that point
the root trim drives one leg tap for each leg and a tap trim, and the tap
trim drives one tap for each gate (average_word's and both
g_capture_average gates). A leg more than 400 um from the point (u_avg1's
port 1, 774 um) has an inverter pair in place of its leg tap. The tap trim
steps the gates later when a leg comes late with its trim at the fastest
cell.

Trial d (commit f9c9488's flow without the leg pair) showed why: its far
leg tap net, 774 um on placement, took 1,466 um of guides along u_avg1's
top edge, and on the route stage's global route the u_avg1 port 1 pin came
0.45 ns later than on the tree stage's own global route.

The branch's stages after the hub are root trim, tap trim, tap and gate,
one more than the core tree's top buffer, level buffer and gate, so its
capture registers come about one stage after the mean with every trim at
the fastest cell. The schedule therefore takes the late form: u_avg pins
0.00 ns, their capture gates +0.15 ns.

Tuning on the global route's parasitics
---------------------------------------

The tree stage tunes on placement estimates, routes globally (for the
estimate only) and tunes again on that route's parasitics; the route stage
tunes the masters again (no new cell) on its own global route before its
repair. Estimating again after each master step kept the timer's first
arrivals (trial b: the same branch error for nine rounds), so the
parasitics stay as estimated while masters step. A repair right after
master steps stopped with EST-0104 (inconsistent parasitics state, trials
f and g), so the route stage records the steps, undoes them, repairs, and
makes them again inside the incremental session.

The gate before detailed routing
--------------------------------

The route stage runs the clock check on global_route.odb with the global
route's parasitics in a session of its own and routes in detail only when
every verdict passes: mean 3.0 ns or less, latest unscheduled sink 3.25 ns
or less, skew 0.6 ns, clk_cfg balance 0.3 ns, each row's mean within
0.08 ns of its plan (each sink within 150 ps and at 3.35 ns or less),
each port's capture minus pin within 0.08 ns of its planned difference
(+0.05 ns where the pin has no row), the capture window, and the count of
capture pairs. Global routing itself stops on any overflow.

Trials
------

======= ================================== ===== ====== ====== ===== ====== ==============================
Trial   Change                             GR    Mean   Latest Skew  cfg    Gate
                                           iter.                            
======= ================================== ===== ====== ====== ===== ====== ==============================
c       drive step (pairs, repeaters on    9     2.725  3.361  0.857 +0.188 fail: latest, skew, u_avg rows
        branch trunks), u_avg root at the                                   (pins +0.19 to +0.33 for
        common point, rows -0.15 / 0.00                                     -0.15), u_avg1 port
d       root trims as pairs, tap trim and  9     2.708  3.241  0.756 +0.205 fail: skew, u_avg rows (pins
        leg taps, rows 0.00 / +0.15                                         +0.22 / +0.57), capture
                                                                            -0.365, two ports
h       far leg tap as an inverter pair;   9     2.724  3.095  0.610 -0.219 fail: skew by 10 ps, u_avg rows
        route stage tunes masters on its                                    (pins +0.27 / +0.31 for 0.00,
        global route                                                        gates +0.37 for +0.15), two
                                                                            ports (capture minus pin
                                                                            +0.056 / +0.036 for +0.15)
i       a delay cell that has reached the  11    2.799  3.104  0.522 -0.285 fail: u_avg rows only (pins
        fastest step and must go faster is                                  +0.255 / +0.212 for 0.00,
        taken out (commit 4f259b6)                                          gates +0.353 for +0.15),
                                                                            u_avg0 port (+0.056 for
                                                                            +0.15)
j       taps and near leg on the root      10    2.820  3.104  0.521 -0.358 fail: clk_cfg, u_avg rows
        trim, delay cells ahead of the                                      (u_avg1 pin +0.383, gates
        taps (CTS_TAP_TRIM 0)                                               +0.42), capture window
                                                                            (+0.375), both u_avg ports
                                                                            (+0.313 / -0.006)
======= ================================== ===== ====== ====== ===== ====== ==============================

Trial i met every verdict of the gate but the u_avg rows and one u_avg
port: the tree's mean, latest sink, skew, clk_cfg balance, capture window
and the other rows (map read, bucket) held at global route. The shared
branch came about 0.2 ns after both forms with its trims at the fastest
cells: its stages after the hub are one more than the core tree's on the
gates' side (the tap trim) and on the legs' side (the leg taps). Trial j
takes both out (CTS_TAP_TRIM 0): the taps and the near leg's trim hang
from the root trim, the taps take delay cells ahead of them as their
trims, and only the far leg keeps a leg tap, as an inverter pair.

Trials a to e ran the flow of commit f9c9488 or earlier states of it;
trials f to h ran the flow of commit 4f259b6 as it grew, trial h all of
it but the removal of delay cells that reach the fastest step (trial i).
Trials a, b, e, f and g stopped or were stopped before the gate: a on
the clk_cfg readings above, b with the tuning that did not converge, e as
a copy of d, f and g on EST-0104. Trial h's route stage was run again
from its tree database after each EST-0104 fix.

Trial j came out worse than i: the near leg came early against the taps
and the tuning put delay cells ahead of the taps, while the far leg, which
keeps its pair, stayed late, so the two ports split (+0.313 and -0.006 ns
against +0.15) and the gates went to +0.42 ns. The flow keeps trial i's
form (CTS_TAP_TRIM 1).

Outcome
-------

No trial passed the gate, so neither form of the shared u_avg branch has
been taken through detailed routing, and the clean run, the third attempt
on the rebuilt tree, was not started: a routed trial and the clean run
together take about four and a half hours, more than this run's session
had left. What the trials show:

- The drive step and the rounds without clock cells hold the tree at
  global route: in trial i the mean was 2.799 ns, the latest unscheduled
  sink 3.104 ns, the skew 0.522 ns and the clk_cfg balance -0.285 ns, all
  within their targets, and the map read and bucket rows held.
- The shared u_avg branch at the common point came about 0.2 ns after
  its rows in both forms tried, with its trims at the fastest cells, and
  its two ports split apart when the stages on the two sides differ
  (trial j).
- The route stage's own session read the clk_core mean 0.25 ns earlier
  than the gate's slow-corner session on the same route after the
  branches' first steps (trial h), so its tuning can step trims on a wrong
  reading; the gate's verdicts are separate and stand.

Next: move the branch's root earlier than the split trunk's hub (the
south end of the west channel on the split trunk's first inverter, or a
trunk of its own from the mux through an inverter pair), so that its
fastest arrival lies 0.15 ns before the rows, try it to the gate and
through a routed trial, and then start the clean run at the beginning of a
session.

Commands: each trial is the tree stage (flow/cts.tcl), the route stage
(flow/route.tcl) and, where its gate passes, the post-route stage's first
round, each run by make openroad-script with FLOW_BUILD set to the
trial's folder, THREADS 7 or 8, the folder seeded with run 12's second
attempt's stitched database and views. make check-clock-global and make
check-clock-global-bad ran on trial h's global_route.odb; the first gave
the gate's verdicts again, the second failed on the damaged schedule as it
must.
