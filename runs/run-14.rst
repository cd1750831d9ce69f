Run 14: one reading of the clock, a slew verdict, the u_avg branch ahead of the hub
===================================================================================

Run 14 prepares the third attempt on the rebuilt tree (run 12) after the
trials of run 13: it finds why the route stage read the clock 0.28 ns
early, makes every stage read the clock one way, adds a clock slew verdict
to the gate before detailed routing, and tries two origins of the shared
u_avg port 1 branch ahead of the hub, each with the fallback without the
u_avg rows. Every trial starts from the stitched database of this
machine's build of commit ed5c142's flow (synthesis to scan stitching,
the same inputs as run 12's second attempt's stitch but the schedule's
late u_avg form, which reorders no chain) in a build folder of its own.
Clock figures are at ss_100C_1v60 without derates; paths that touch the
SRAMs rest on their typical-only model and are estimates.

Why the route stage read the clock early
----------------------------------------

A master step or a new connection deletes the parasitics of the nets on
the stepped cell's pins, and a session that does not estimate them again
reads those nets without their wire. Run 13 kept the global route's
estimate while the masters stepped, so every step counted, and the core
mux's net carries about 0.27 ns of wire: a step of any cell on it (the
delay cells ahead of the mux-fed root trims) took that wire out of every
clk_core arrival. Readings in one slow-corner session on this run's first
trial's global route (trial trunk-a's database before its route stage's tuning):

=============================================== ============== ===========
Reading                                         clk_core mean  Corners
=============================================== ============== ===========
fresh                                           2.7461 ns      slow
fresh                                           2.7461 ns      slow, fast
325 pads one step slower, estimate kept         2.7215 ns      slow
the same, estimated again                       2.7502 ns      slow
the stepped database in a fresh session         2.7503 ns      slow
a delay cell ahead of a load of the mux's net,  2.4787 ns      slow
estimate kept
the same, estimated again                       2.7513 ns      slow
=============================================== ============== ===========

So the 0.28 ns of run 13 (2.448 against 2.724 ns in trial h) was not the
two corners (both sessions read 2.7461 ns) and not a generated clock (the
constraints have none: clk_core and clk_cfg are created on their ports):
it was the deleted parasitics. The route stage's tuning in trial trunk-a
read 2.480 ns against the gate's 2.747 ns on its tuned copy, 0.267 ns
apart, after its first root trim step; in trial trunk-b the gap was
0.138 ns, the tuning's last reading taken after the constraints had
restored the 1.05 late derate (2.892 against 2.754 ns, 1.05 times). Now
every tuning estimates the parasitics again before each reading, reads
with the derates at 1.0, and the route stage checks its last reading
against the gate's check on the tuned copy: in every later trial the two
read the same mean to the picosecond (trunk-b 2.754 and 2.754 ns, split-c
2.810 and 2.810 ns, split-d 2.781 and 2.781 ns).

The clk_cfg trunks' placement reading
-------------------------------------

The 0.41 to 0.59 ns that the timer read on the clk_cfg trunks on
placement estimates is real: each is one clkbuf_16 beside the cfg mux on
the west edge driving one top buffer 1.0 to 1.7 mm away (0.22 to 0.37 pF
of wire at met3's 0.215 fF/um), and the global route read the same trunks
at 0.44 to 0.62 ns (trials trunk-b and split-c; run 12's global route had
read them at 0.32 ns or less with the tree of that run). An inverter pair
on the longest (clock_cfg_root_299) read 0.405 ns at its second inverter
and 0.241 ns at its sink on placement estimates, so the timer does time
cells added on them; run 13's zero reading there (trial a) is not seen
with this flow, and its cause is not known. The drive step now sizes the
clk_cfg trunks like every other net.

The tree stage's global route
-----------------------------

The tree stage's own global route now takes the route stage's settings
(layer adjustments, pin access, 50 iterations). The far u_avg leg
(u_avg1 port 1) then read within 0.09 ns of the route stage's reading
(split-c: 2.750 ns in the tree stage, 2.831 ns in the route stage; split-d
2.616 and 2.707 ns), against up to 0.45 ns in run 13. The clk_core mean
read 0.14 ns later in the route stage (2.786 against 2.924 ns in split-c):
the tree stage's route is taken before the timing repair and the final
placement of the tree stage, on a less crowded block.

The clock slew verdict
----------------------

The clock check judges every input of a clock net in the functional mode:
0.40 ns or less at global route (the gate before detailed routing), the
0.5 ns limit on a routed extraction. In the first trials it failed on the
clk_cfg trunks (nine to fourteen sinks at 0.44 to 0.62 ns) and on the core
mux's net (0.51 ns at every load: the split trunks' heads sat 500 um north
of the mux, so the mux2_8 drove that wire and four inverter inputs). The
split trunks now start beside the mux and the clk_cfg trunks are sized.

The branch ahead of the hub
---------------------------

Both origins of the revision were built (CTS_BRANCH_ORIGIN): trunk, a
trunk of its own from the core mux as an inverter pair, the root trim as
delay cells ahead of its first inverter; and split, an inverter on the
west split trunk's first inverter below the channel between u_avg0 and
u_avg1. After the common point (1,041, 969 um in that channel) each leg has
a leg tap there driving its wire to the leg trim and pin buffer at the
pin, and each gate's copies a tap with delay cells ahead of it.

Three forms of the legs were tried before this one: the legs' ends on the
common net (the far leg, 774 um, put the net over its target and the drive
step copied and repeated the origin), and the leg trims at the common
point driving the legs' wires (a trim at clkbuf_2 drove the far leg at
0.98 ns and took a repeater). Single trim steps did not settle: the
ladder's steps are uneven and 0.4 ns apart at its slow end
(clkdlybuf4s25_2 to s50_2), and the split form, which starts two stages
before the core tree's top buffers, needed 0.5 to 0.9 ns of delay there;
the gates and the near pin swung by 0.4 ns round after round. The trims
of this branch are now placed by a search over their forms (the plan's
skew schedule section). The trunk form's root trim swung the same way
until a new delay cell started at the fastest step and carried the trim's
reversals.

Trials
------

Each trial is the tree stage (flow/cts_tree.tcl with the slow corner
alone, then flow/cts.tcl), the route stage to its gate, and, for the
candidate, detailed routing and the first post-route round; its name's
"fb" twin ran the same flow with the fallback schedule (the u_avg rows
removed, so each u_avg port is planned 0.05 ns after its pin and its
capture registers count among the unscheduled sinks). Gate figures are
the route stage's clock check on its global route's parasitics.

========= ======================================== ===================================================
Trial     Flow                                     Outcome
========= ======================================== ===================================================
trunk-a,  both origins, the legs' ends on the      split-a stopped in the tree stage (the drive step
split-a   common net or their trims at the common  made the origin a pair and copied it twice); the
          point, single trim steps                 route stage of trunk-a and its fallback stopped on
                                                   the reading check (0.267 and 0.302 ns apart)
trunk-b,  leg taps, parasitics estimated again in  the reading check stopped all four (0.138 ns: the
split-b   the tree stage                           tuning's last reading derated); trunk-b's route
and fb                                             stage again after that fix: mean 2.756, latest
                                                   3.123, skew 0.616 (fail), clk_cfg -0.086, slew
                                                   fail (clk_cfg trunks 0.44 to 0.61), u_avg rows
                                                   fail (pins -0.102 and +0.095 for 0.00, gates of
                                                   g_capture_average[1] -0.083 for +0.15), u_avg1
                                                   port -0.103 for +0.15; its fallback: skew 0.627,
                                                   slew and bucket row (+0.001 for -0.10) fail,
                                                   ports pass
split-c   split origin, trims placed by search,    mean 2.810, latest 3.073, skew 0.511, clk_cfg
and fb    late form (pins 0.00, gates +0.15)       -0.142: pass; slew fail (clk_cfg trunks, core mux
                                                   net 0.512), g_capture_average[1] -0.044 for
                                                   +0.15, u_avg1 port +0.043 for +0.15; fallback:
                                                   skew 0.468, slew, bucket (+0.017) and u_avg0 port
                                                   (-0.064 for +0.05) fail
split-d   as split-c, early form (pins -0.15,      mean 2.784, latest 3.026, skew 0.466, clk_cfg
          gates 0.00)                              -0.115: pass; gates held; slew fail, u_avg0 port 1
                                                   pin +0.040 for -0.15 (the search's forms left a
                                                   0.4 ns gap), bucket +0.021 for -0.10
split-e   stopped in the tree stage, each for a    e: clk_cfg trunks sized; f: split trunks from
to j      fix of the flow                          beside the mux; g, h: scheduled pads searched; h:
                                                   the west split trunk never sized (drive order);
                                                   i, j: origin behind the west trunk's repeater,
                                                   pads searched once per row
split-k   commits up to 14a5b35: all of the above  tree stage: every u_avg element within 0.02 ns of
and fb                                             its plan on its global route (132 tries); route
                                                   stage: within 0.02 ns again (36 tries), the
                                                   tuning and the gate read 2.805 and 2.805 ns; the
                                                   check on the tuned copy: mean 2.805, latest
                                                   3.038, skew 0.470, clk_cfg +0.138, worst clock
                                                   slew 0.417, u_avg ports +0.140 and +0.142 for
                                                   +0.15, but u_avg0 port 0 +0.002 for -0.15 (its
                                                   own branch from the hub); then the global route
                                                   after the timing repair ended with congestion
                                                   (GRT-0116) on 12 threads; the fallback on 4
                                                   threads reached the gate: mean 2.812, latest
                                                   3.033, skew 0.445, rows pass, slew fail (five
                                                   inverter pairs' inner nets 0.401 to 0.461),
                                                   capture window (+0.325 at average_word) and
                                                   u_avg1 port (+0.156 for +0.05) fail
========= ======================================== ===================================================

split-m, the candidate
----------------------

Commit 56edd6a's flow (split-k's, with the u_avg port 0 pins on the same
branch, the inverter pairs' inner nets sized with 0.06 ns more margin and
the route stage's global routing on 4 threads), in its own folder through
the route stage, detailed routing and the first post-route round, its
fallback to the gate beside it.

At the tree stage's global route, with every trim at the fastest cell and
no delay cell, the branch put its gates 0.33 to 0.49 ns before their plan
(the mean) and its pins 0.18 (u_avg0 port 0), 0.36 (u_avg0 port 1), 0.28
(u_avg1 port 0) and 0.03 ns (u_avg1 port 1) before their -0.15 ns plan;
the search then placed every element within 0.054 ns of its plan (186
tries), each leg trim off the fastest cell. The far leg (u_avg1 port 1,
774 um from the common point) thus had 0.03 ns of trim range for the early
form, not the 0.15 ns the plan asks, where split-k (without the port 0
legs on the common net) had 0.16 ns: the form is held by the search, but
its margin at the far pin is not there.

The fallback (split-m fb, the same flow with the u_avg rows removed)
passed every verdict of the gate but the clock slew: mean 2.776 ns,
latest unscheduled sink 3.019 ns, skew 0.511 ns, clk_cfg +0.168 ns, the
map read and bucket rows, the capture window (-0.063 to +0.235 ns) and
all eight ports within 0.08 ns of their planned difference; five sinks
lay over 0.40 ns (0.401 to 0.417 ns), the inputs of the second inverters
of four clk_cfg trunks' pairs and of the west split trunk's repeater
net's pair, so its route stage stopped before detailed routing.

The candidate's own gate (split-m, the rows) failed on two verdicts and
stopped its route stage before detailed routing, so no routed trial was
made: the clock slew, four sinks at 0.401 to 0.417 ns (the second
inverters' inputs of four clk_cfg trunks' pairs, which the 0.06 ns margin
on the estimate did not reach), and the u_avg1 port 1 row, whose mean lay
at -0.239 ns against -0.15 ns, 0.009 ns past the gate's 0.08 ns (the route
stage's search had left it 0.017 ns early before the repair; the timing
repair and its incremental global route then moved it). Every other
verdict passed: mean 2.778 ns, latest unscheduled sink 3.004 ns, skew
0.531 ns, clk_cfg +0.167 ns, the other sixteen rows, the capture window
(-0.014 to +0.260 ns) and all eight ports within 0.08 ns of their planned
difference (the u_avg ports' capture minus pin on +0.15 ns).

Outcome
-------

The branch ahead of the hub reaches the early form of the u_avg rows at
global route, the tree meets its targets there (split-m: mean 2.778 ns,
latest unscheduled sink 3.004 ns, skew 0.531 ns, clk_cfg +0.167 ns), and
the route stage's tuning reads the clock as the gate does. No candidate
passed the gate: the rows' candidate missed on four clk_cfg pair inputs'
slew (by up to 17 ps) and on the far u_avg pin's row (by 9 ps), the
fallback on five sinks' slew (by up to 17 ps). So no routed trial of the
rows or of the fallback exists, and the clean run, the third attempt, was
not started in this run (it must start at the beginning of a session and
follow a routed trial). What is left before it: a little more drive on the
clk_cfg trunks' pairs (their inner nets read 0.401 to 0.417 ns at global
route), the far u_avg leg's trim range for the early form (0.03 ns at the
tree stage in split-m, 0.16 ns in split-k) or a search again after the
repair, then the routed trial.

Commands: each trial ran `make route` (with ROUTE_GLOBAL_ONLY set, the
route stage stops after its gate) or `make eco ECO_ROUNDS=1` in a clone of
the commit named, its build folder seeded with the stitched database;
`SCHEDULE_FILE` named the fallback's copy of the schedule (the u_avg rows
removed). The readings above came from OpenROAD sessions on the trials'
databases with the flow's own procedures.
