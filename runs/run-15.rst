Run 15: the gate held to the targets, the fixes at global route, a routed trial
=================================================================================

Run 15 prepares the third attempt on the rebuilt tree: the clock check
judges the targets themselves and prints the earlier margins as warnings,
three fixes are made at their causes and shown at global route (a fourth
was measured and left out), and the candidate goes through detailed
routing and every post-route round in a folder of its own, with its
fallback twin beside it. Both trials start from the stitched database of
this machine's build (synthesis to scan stitching, the inputs of commit
d3dfdd4; the stitch is the same for both schedules, since only capture
gates planned early reorder the chains and the table has none), each in
a clone of commit 31e0183 with a build folder of its own under
/var/cache, seven threads each (the counts committed for two runs side by
side) and four for the route stage's global routing. The fallback twin
(fb) carries the fallback's schedule table: the seven u_avg rows planned
and marked not built, every other row built. Clock figures are at
ss_100C_1v60 without derates; paths that touch the SRAMs rest on their
typical-only model and are estimates.

Gate levels
-----------

The clock check (scripts/check_clock.tcl) now fails at every stage on
the targets alone: every clk_core sink at 3.5 ns or less, the mean at
3.0 ns or less, the skew among the unscheduled sinks (0.6 ns), the
clk_cfg balance (0.3 ns), every scheduled sink within 150 ps of its plan,
each port's capture minus pin within 0.15 ns of its planned difference,
every capture register inside -0.2 to +0.3 ns, every clock sink within
0.5 ns of slew in the functional and the shift mode, and, on the routed
database, the latest unscheduled sink at 3.25 ns and every scheduled sink
at 3.35 ns or less. The margins of the earlier gates are printed as
MARGIN (kept) or WARN (missed) lines: rows and ports 0.08 ns, clock slew
0.40 ns, and on the global route the latest unscheduled sink 3.25 ns and
the scheduled sinks 3.35 ns. A row marked not built fails a verdict of
its own, schedule_built, which the route stage's gate alone does not stop
on. Read with these levels, run 14's candidate split-m passed every
verdict at its gate (its own database, this run's check), with three
warnings: four clk_cfg pair inputs over 0.40 ns in each mode and the far
u_avg row 0.089 ns from its plan.

``make check-clock-global-bad`` on split-m's global route, which passes
the ports and both slew verdicts with the real schedule: with the macro
pins' plans moved by 0.2 ns the port verdict failed (2 of 8 ports more
than 0.15 ns off) and the schedule verdict with it (8 misses); with
clock_macro_leg_tap_359 (20 loads) made a clkbuf_1 both slew verdicts
failed (20 sinks over 0.5 ns, the worst 3.487 ns). The target passed.
The schedule_built verdict failed on split-m's global route read with
the fallback's table (7 of 17 rows not built, each listed).

Fixes at their causes
---------------------

clk_cfg pairs' inner nets. The drive step read each net's slew straight
after the placement estimate. In a session on split-m's stitched
database, stopped after the drive step's first pass, it read the inner
nets of the clk_cfg trunks' new inverter pairs at 0.000 ns and their
outer nets at the values from before the pair (clock_cfg_root_299 at
0.573 ns, a single clkbuf_16 into its whole trunk), while a read of the
same pins with arrivals requested gave 0.414 and 0.241 ns, the figures
of a fresh session. So split-m's drive step never sized those pairs
(their first inverters stayed clkinv_8, 0.401 to 0.417 ns at global
route) and gave their trunks repeaters they did not need. With every
delay computed before the reading (sta::find_delays), the same session
read 0.414 and 0.241 ns. In this run's tree (fx) the step made eight
of the ten clk_cfg pairs' first inverters clkinv_16 (0.325 to 0.422 ns on
the estimate), put no repeater on the clk_cfg trunks and copied their
root driver clock_cfg_root_driver_316 and made it a pair; split-m's step
had put 44 repeaters on clock nets, this run's 4.

The far u_avg row. In split-m the timing repair and its incremental
global route moved the far pin (u_avg1 port 1) from 2.599 ns on the
tuned copy to 2.539 ns at the gate, a move of 0.06 ns against a mean that
moved 0.010 ns. The route stage now runs its tuning session again in a
branch-only mode after the timing and antenna repairs, on the route that
detailed routing starts from, routes its steps incrementally and searches
once more. In this run the first search after the repair found every
element of the branch within its tolerance and stepped nothing (0 steps
in both trials), and its reading of the mean equalled the gate's check on
its copy (2.774 against 2.774 ns); the far pin read 0.019 ns from its plan
at the gate.

Shift-mode slew. The clock slew is read again in a session of its own
with the shift mode's constraints (scripts/clock_slew_shift.tcl); the
verdict clock_slew_shift passed at both gates and failed on the damaged
copy above.

Left out: the post-route rounds' parasitics. Run 14 listed that the
rounds step masters on extracted parasitics without reading them again.
Measured on the fallback twin's routed database with its own extraction:
181 pads stepped one step slower moved the mean from 2.7810 to 2.7820 ns
with the parasitics kept, and a fresh extraction of the stepped database
read 2.7777 ns; the far leg's trim (clock_macro_trim_327, 774 um of leg
wire on its input) stepped from clkdlybuf4s15_2 to clkbuf_4 kept its
input arrival at 2.0322 ns (2.0323 ns before the step), so the wire's
parasitics stay with the net. A master step deletes estimated
parasitics, not parasitics read from a SPEF. A fresh extraction of a
stepped database is not the truth either, since the wire still ends at
the old pin until the routing session (1.9337 ns at the same input). A
re-read of the stepped nets from a SPEF holding only them was tried and
read the mean at 1.938 ns, so a partial read_spef replaces the corner's
parasitics; that change was not kept. The rounds stay as they were.

Before and after, at the gate
-----------------------------

The route stage's gate, the clock check on the global route's parasitics
after the repairs (split-m: run 14's database, read with this run's
check; fx: this run's candidate; fx fb: its fallback twin).

=================================== ================== ================== ==================
Verdict or margin                   split-m            fx                 fx fb
=================================== ================== ================== ==================
mean unscheduled (3.0)              2.778              2.774              2.782
latest unscheduled (margin 3.25)    3.004              3.010              3.020
latest clk_core sink (3.5)          3.004              3.010              3.020
skew (0.6)                          0.531              0.537              0.512
clk_cfg balance (0.3)               +0.167             -0.081             -0.088
worst clock slew, func (0.5;        0.417, 4 over      0.408, 1 over      0.412, 1 over
margin 0.40)
worst clock slew, shift             0.417, 4 over      0.408, 1 over      0.412, 1 over
rows, worst (0.15; margin 0.08)     u_avg1 clk1        u_avg1 clk0        bucket -0.056
                                    -0.239 (0.089)     -0.189 (0.039)     (0.044)
ports, worst (0.15; margin 0.08)    u_avg1 +0.230      u_avg1 +0.168      hist0 -0.010
                                    for +0.15          for +0.15          for +0.05
capture window (-0.2 to +0.3)       -0.014 to +0.260   -0.014 to +0.210   -0.045 to +0.246
rows not built                      0                  0                  7 (planned)
hold buffers                        151                138                131
setup at global route (WNS, TNS)    -0.173, -1.284     -0.212, -0.981     -0.156, -0.949
=================================== ================== ================== ==================

The sink over the 0.40 ns margin in fx is clock_pair_mid_386/A, the second
inverter of a macro branch's root trim pair behind a drive repeater
(clock_drive_repeater_449, which the drive step read at 0.298 ns on the
estimate with the macro detour factor); in fx fb the same place
(clock_pair_mid_388/A, 0.412 ns). Global routing converged after 12 extra
iterations in fx (11 in split-m).

Routed trial
------------

The candidate (fx) went through detailed routing (no overflow, 0 DRC
markers after two antenna rounds that inserted 357 and 54 diodes) and
all five post-route rounds; its fallback twin (fx fb) passed its gate too
and went the same way beside it. The routed check ran on each last
round's database with that round's extraction. Post-route rounds of fx
(the stage's own report after each round): setup -0.249, -0.124, +0.056,
+0.056, +0.056 ns, hold +0.093 to +0.103 ns, slew violators 28, 0, 2, 2,
2; fx fb ended at setup +0.039 ns, hold +0.105 ns, 2 slew violators. The
rounds' routing stopped on DRT-1231 twice in fx and once in fx fb (RESET_B
pins of u_tables.g_map[1], now in the stage's list of such pins).

Every verdict and margin at the gate and after the last round (the clock
check; ss, no derates):

=================================== ================== ================== ================== ==================
Verdict or margin                   fx gate            fx round 5         fx fb gate         fx fb round 5
=================================== ================== ================== ================== ==================
mean unscheduled (3.0)              2.774              2.811              2.782              2.808
latest unscheduled (3.25)           3.010              3.050              3.020              3.066
latest clk_core sink (3.5)          3.010              3.050              3.020              3.066
skew (0.6)                          0.537              **0.672 fail**     0.512              **0.610 fail**
clk_cfg balance (0.3)               -0.081             -0.243             -0.088             -0.239
worst clock slew, both modes (0.5)  0.408              **0.772 fail**     0.412              **0.773 fail**
sinks over the 0.40 margin          1                  2                  1                  10
rows (0.15), worst                  u_avg1 clk0 0.039  u_avg1 clk0 0.075  bucket 0.044       within 0.08
rows over the 0.08 margin           0                  0                  0                  0
scheduled sinks at 3.35 or less     latest 2.903       latest 2.971       latest 2.927       latest 3.011
ports (0.15), worst                 u_avg1 +0.168      u_avg1 +0.189,     u_avg1 +0.047      u_avg1 +0.134
                                    for +0.15          base clk0 +0.125   for +0.05          for +0.05
                                                       for +0.05
ports over the 0.08 margin          0                  0                  0                  1
capture window (-0.2 to +0.3)       -0.014 to +0.210   -0.025 to +0.212   -0.045 to +0.246   -0.056 to +0.274
rows not built                      0                  0                  7 (fail)           7 (fail)
setup / hold (stage's report)       -0.212 / +0.101    +0.056 / +0.103    -0.156 / +0.102    +0.039 / +0.105
hold buffers                        138                154 (0.22%)        131                151 (0.22%)
=================================== ================== ================== ================== ==================

The u_avg rows held after routing: the four pins at -0.212, -0.172,
-0.225 and -0.223 ns for -0.15 ns, the three capture gates at -0.060,
-0.036 and -0.032 ns for 0.00 ns, the ports' capture minus pin +0.126 and
+0.189 ns for +0.15 ns; the map read's gate at +0.093 ns for +0.08 ns and
the bucket registers at -0.146 ns for -0.10 ns. From the gate to the last
round the mean rose 0.037 ns, the latest sink 0.040 ns, the far u_avg pin
came 0.054 ns earlier against the mean and the clk_cfg balance moved
0.162 ns earlier (its trim, clock_cfg_trim_319, at the ladder's slowest
cell in every round, so the rounds could not follow it).

Worst paths of fx after round 5: setup +0.056 ns from
u_tables.slot_bank[16] to u_tables.tbl_rdata[24] (the map read), hold
+0.103 ns from u_tables.g_capture_history[1].word[3] to
u_tables.history_word[17]. Both rest on the SRAM model's typical view
and are estimates where they touch a macro.

Two verdicts missed in both trials, each fixed at its cause afterwards:

- Skew. The earliest unscheduled sink, u_result.res_valid on the unpadded
  leaf clock_core_leaf_94, read 2.473 ns at the gate (0.537 ns below the
  latest sink) and 2.378 ns after routing, 0.095 ns earlier, while the
  latest sink came 0.040 ns later; the next earliest sinks lay at
  2.48 ns. The tree's balance window (0.4 ns) pads only a leaf more than
  0.5 ns below the latest unpadded driver, and the post-route rounds
  step only existing pads, so the tree left no margin for the move after
  routing. The window is now 0.3 ns (commit d9f0cc7), shown at global
  route below.
- Clock slew. The first post-route round stepped the delay cell ahead of
  a macro branch's root trim (clock_trim_636 in fx, clock_trim_643 in fx
  fb) from clkbuf_2 to clkbuf_1, 3 um from the trim's clkinv_16, whose
  input then read 0.772 ns. A slower step that takes a load over 0.45 ns
  is now taken back (commit be9efd7): on fx's fourth round with its
  extraction, clkbuf_2 read 0.354 ns there and the step to clkbuf_1 was
  refused.

The fallback twin also held the map read and bucket rows and all eight
ports; its u_avg rows are planned and not built, which the check fails
as it should.

The two fixes at global route
-----------------------------

Commit be9efd7 (balance window 0.3 ns and the step rule) went through the
tree stage and the route stage to its gate from the same stitched
database, as bw2 (the schedule as it stands) and bw2 fb (the fallback's
table), side by side with seven threads each.

bw2 passed every verdict and kept every margin at its gate: mean
2.818 ns, latest sink 3.048 ns, skew 0.439 ns (fx: 0.537 ns), clk_cfg
-0.125 ns, worst clock slew 0.399 ns in both modes (fx: 0.408 ns), every
row within 0.08 ns (u_avg pins -0.121 to -0.194 ns), every port within
0.08 ns (u_avg +0.107 and +0.179 ns for +0.15), capture window -0.014 to
+0.211 ns, 118 hold buffers; setup at global route -0.249 ns (TNS
-2.687 ns), hold +0.102 ns; global routing converged after 11 extra
iterations. The tree padded 225 leaf drivers (169 in fx) and its mean
rose 0.044 ns; the step rule took back one step in the tree stage
(clock_trim_692 kept at clkbuf_2, 0.769 ns at clkbuf_1).

bw2 fb did not reach its gate: the route stage stopped with GRT-0232
(routing congestion too high) in the incremental global route after the
design repair, although its first global route had converged after 10
extra iterations (one gcell over before them, at 1,118, 994 um, among
u_tables.g_slot[18] nets beside the channel between u_avg0 and u_avg1).
Its cause was not found in this run; the clean run of the fallback's
commit starts from the same inputs and may stop the same way.

Two margins are thinner than the gate shows: the clk_cfg balance moved
0.16 ns earlier from the gate to the last round in both routed trials,
with its trim at the ladder's slowest cell, so bw2's -0.125 ns at the
gate points to about -0.29 ns routed against the 0.3 ns limit; and the
skew grew 0.135 ns from the gate to the last round in fx, which bw2's
0.439 ns leaves room for.

What the clean runs carry
-------------------------

Commit A: the flow of commit be9efd7 with the schedule as it stands
(every row built, the u_avg rows in the early form), seven threads for
the tree, detailed routing and the post-route rounds and four for the
route stage's global routing, and a pending list of what the routed trial
left open: the skew and the clock slew pin, each with its fix not yet
routed (the sign-off command's slack, clocks and parasitics checks passed
on fx's final database, and its electrical check failed only on the pin
that the step rule answers, so no sign-off row is kept). Commit B changes
only the schedule table: the seven u_avg rows planned and marked not
built.

Stage times
-----------

Tree stage 35 min 35 s (fx) and 34 min 29 s (fb), route stage 81 min
(fx, with two antenna rounds after detailed routing) and 68 min (fb),
post-route stage 85 min (fx) and 83 min (fb), five rounds each, side by
side with seven threads each; bw2's tree stage 33 min 45 s. The sign-off
command's slack, electrical, clocks, parasitics and corners checks on
fx's final database took 5 min 26 s.

Commands: each trial ran ``make cts``, ``make route`` and ``make eco`` in
its clone, one after another (bw2 and bw2 fb ``make cts`` and ``make
route`` with ROUTE_GLOBAL_ONLY set), fx then ``make final`` and
``signoff run signoff/bpd.toml --only slack,electrical,clocks,parasitics,corners``, the clone's build folder seeded with the
stitched database; the fallback's clone holds the fallback's table in
constraints/bpd_schedule.csv. The readings of the drive step and of the
post-route parasitics came from OpenROAD sessions on the trials'
databases with the flow's own procedures.
