Run 11: release 1.1 with the skew schedule, first attempts
==========================================================

Run 11 is the flow with the skew schedule of release 1.1, in a fresh
clone with an empty build folder and ``make signoff SIGNOFF_FLAGS="--record
-j 8"``. The schedule holds one row, the map read's capture gate
u_tables.u_gate_table planned at +0.08 ns (the plan's schedule section
gives every port's slacks and the reasons). Thread counts are the
Makefile's. Timing is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold
unless a line says otherwise; paths that touch the SRAMs rest on their
typical-only model and are estimates.

Attempt 1 (commit 71aef4b)
--------------------------

=================== ========= ==================================================
Stage               finished  result
=================== ========= ==================================================
synthesis to scan   23:58:51  same netlist as run 10
global placement    00:08:09
placement           00:08:48
stitching           00:10:17  8 chains of 740, one lockup latch, as run 10
clock tree          00:15:09  the schedule row at +0.050 ns on average
                              (-0.005 to +0.078 ns) for +0.08 ns planned;
                              setup +0.046 ns, hold +0.101 ns (estimates)
global route        00:47     stopped: EST-0005 after the antenna repair
=================== ========= ==================================================

The tree stage built the row as planned. Its tune inserted a pad ahead of
each of the eight copies of the capture gate and stepped them in seven
rounds, and the balance step left the gate alone::

  balance: 185 leaf drivers padded
  schedule round 1: mean 3.001, worst error 0.479, 8 steps
  schedule round 7: mean 3.001, worst error 0.077, 0 steps

The project's clock check on the tree database (placement estimate)::

  PASS insertion      max 3.302 ns, mean of unscheduled 3.014 ns, over 5840 sinks, limit 3.5
  PASS skew           0.507 ns over 5794 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 2.986 ns, -0.029 ns from clk_core, limit 0.3
  PASS schedule       1 entries, 0 sinks more than 150 ps off their plan or above 3.35 ns, latest scheduled sink 3.092 ns
  PASS capture        253 registers at +0.002 to +0.132 ns from their macro, window -0.2 to +0.3
  PASS hold_area      106 hold buffers, 1056 um2, 0.15% of 686771 um2 of standard cells, limit 8%

On a copy of the schedule with the plan moved by 0.2 ns the same check
fails, as it must (``make check-clock-bad``)::

  FAIL schedule       1 entries, 32 sinks more than 150 ps off their plan or above 3.35 ns, latest scheduled sink 3.092 ns
      u_tables.tbl_rdata[29]$_DFF_P_/CLK +0.033 planned +0.280, at 3.047 ns

Global routing did not converge. A trial on the same tree database ahead
of the run had stopped on GRT-0116 with 48 overflowed edges, all on the
gcell row at the top edge of the south macros (469.2 to 476.1 um) and one
at u_avg1, on the dout1 nets of u_hist1 and u_hist2 where their met4 pins
straddle the gcell boundary::

  met2            672414        160566           23.88%             0 /  1 / 14
  met3            617350        128559           20.82%             5 /  0 / 26
  met4            411958         32327            7.85%             0 /  2 /  8

Run 10's global route had cleared the same edges after 37 of 50 extra
iterations. With 150 allowed, the trial stopped after 58 with 47 edges
over, so more iterations do not help, and raising the capacity of those
gcells by a region adjustment made it worse (87 edges). The run's route
stage therefore went on with the overflow (``-allow_congestion``), and
the repair at global route ended at -0.324 ns (u_tables.average_word[29],
behind a detoured dout1 net) and +0.101 ns of hold. The antenna repair
that follows then left no global routes, and the stage stopped::

  [INFO GRT-0015] Inserted 61 diodes.
  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Commit 1397936 routes the block again when the antenna repair leaves no
global routes. It also lets the tree tune put a scheduled pad back on the
ladder step that came nearest its plan, since on run 10's routed database
a trial of the tune alternated between +0.098 and -0.305 ns from the plan
on one gate copy before it settled.

Attempt 2 (commit 1397936)
--------------------------

The same clone was pulled to commit 1397936 and ``make signoff
SIGNOFF_FLAGS="--record -j 11"`` started again at 01:01. The stages up
to stitching kept their databases, since their inputs had not changed,
so this attempt is not a single invocation from a clean checkout.

=================== ========= ==================================================
Stage               finished  result
=================== ========= ==================================================
clock tree          01:06:26  as attempt 1; one pad put back on its nearest
                              step (clock_balance_633, 0.050 ns from the plan)
global route        01:23:35  overflow again on the same gcell row; the
                              antenna repair left no global routes, and the
                              stage routed again as commit 1397936 makes it;
                              setup -1.030, hold +0.077 (global-route
                              estimates)
detailed route      01:46:07  0 violations
post-route round 1  01:59:55  39 slew, 0 capacitance, setup -0.201, hold +0.099
post-route round 2  02:11:39  2 slew, 0 capacitance, setup -0.164, hold +0.103
post-route round 3  02:24:53  6 slew, 0 capacitance, setup -0.023, hold +0.103
post-route round 4  02:34:15  2 slew, 0 capacitance, setup +0.005, hold +0.103
post-route round 5  02:43:49  2 slew, 0 capacitance, setup +0.014, hold +0.103
=================== ========= ==================================================

Round 1 started from setup at -1.766 ns, against -0.173 ns in run 10. The
worst endpoints were the map read and the u_avg reads into
u_tables.average_word, whose dout1 nets run through the overflowed gcells::

  setup miss: u_tables.average_word[5]$_DFF_P_/D at -0.518 ns, capture leaf u_tables.u_gate_capture.u_cell_copy3 has no schedule row, left to the repair
  setup miss: u_tables.tbl_rdata[29]$_DFF_P_/D at -0.507 ns, capture leaf u_tables.u_gate_table.u_cell held at its plan (u_tables.u_gate_table.u_cell/GCLK)

The schedule step held the row at its plan in each round, within the
tolerance that its widened steps leave::

  schedule round 4: mean 3.240, worst error 0.141, 0 steps
  schedule: clock_balance_630 back to sky130_fd_sc_hd__clkbuf_2 (0.094 ns from the plan)

The project's clock check on round 4's database, with the stage's own
extraction at ss (run on round 4's database while the fifth round ran)::

  FAIL insertion      max 3.534 ns, mean of unscheduled 3.248 ns, over 5840 sinks, limit 3.5
  PASS skew           0.566 ns over 5794 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 3.214 ns, -0.033 ns from clk_core, limit 0.3
  FAIL schedule       1 entries, 12 sinks more than 150 ps off their plan or above 3.35 ns, latest scheduled sink 3.436 ns
      u_tables.tbl_rdata[24]$_DFF_P_/CLK +0.183 planned +0.080, at 3.431 ns
  PASS capture        188 registers at -0.019 to +0.117 ns from their macro, window -0.2 to +0.3
  PASS hold_area      192 hold buffers, 1904 um2, 0.27% of 708655 um2 of standard cells, limit 8%

Every scheduled sink is within 150 ps of its plan (+0.166 to +0.184 ns
for +0.08 ns), but twelve lie above the 3.35 ns ceiling, because the mean
came 0.035 ns later than run 10's and the gate copies settled about
0.1 ns late on uneven ladder steps. The latest sink, 3.534 ns, is the
spine's leaf group again, now over the limit (3.497 ns in run 10). The
fifth round ended the stage with two slew violators left, so the stage
itself did not close either.

The final stage and the sign-off command then ran on the fifth round's
database (the make invocation was stopped after it had started them, so
the project's own checks did not follow)::

  FAIL  electrical   17 of 19 items passed, 341 s
        fail slew/func/ss_100C_1v60: 2 pins over; worst clk_scan_cfg47257/A 0.5821 ns (at most 0.5), clock_core_tree_252/A 0.5304 ns (at most 0.5)
  SIGNOFF FAIL bpd (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them slack (setup +0.013593 ns, hold
+0.056063 ns), clocks, routing, DRC and LVS; power 130.96 mW at tt (an
estimate). The two slew pins are the two violators that the fifth round
left, the clk_scan branch to the clk_cfg mux and one core tree buffer.

What is open
------------

- Two of the three attempts that the schedule row is allowed are spent.
  The row at +0.08 ns leaves the ceiling 0.022 ns of tolerance at this
  mean, which the pad ladder cannot keep; a smaller plan, or a finer trim
  step on the gate copies, is the next choice, and the row is back in
  signoff/pending with its figure.
- The overflow at the top edge of the south macros is not cured, only
  routed past. It cost 1.6 ns of setup at the start of the post-route
  stage and four rounds to recover.
- The insertion limit is missed by 0.034 ns in this routing.
- The sign-off command failed on attempt 2 on two clock slew pins, and
  release 1.1 is not made.
