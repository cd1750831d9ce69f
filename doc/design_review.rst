Alnitak-BPD design review
=========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each finding below was shown by
a failing case, and the plan was changed for each without easing any
requirement. A second reading of the plan gave findings R11 to R16, which
were taken into the specification before the RTL was written. Findings R20
to R24 come from reading the plan against the first full pass (run 3 in
the run records), and the plan's size, SRAM derate, skew schedule and
clock trees were corrected for them. Findings R25 to R29 come from
reading the skew schedule of release 1.1 against the sign-off of run 10,
R30 to R34 from reading the plan's revision for release 1.1 against
the two attempts of run 11, R35 to R38 from reading the plan's
revision after run 12 against that run's second attempt, R39 to R43
from reading the revision after run 13 against that run's trials, R44
to R48 from reading the revision after run 14 against the run records of
runs 10, 12 and 14, the schedule table, the pending list, the sign-off
configuration, the route stage and the clock check, and R49 to R54 from
reading the RTL against the interface specification and the plan, cycle by
cycle, after the layout of release 1.0.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - clk_cfg at 26.667 ns against clk_core at 13.333 ns: clk_core rises
       at 26.666 and clk_cfg at 26.667, so a clk_core to clk_cfg path gets
       a 0.001 ns setup requirement.
     - high
     - clk_cfg is set to exactly twice clk_core's period from one variable
       in every SDC.
     - sign-off check sdc against the locked period; timing runs in func
   * - R2
     - Core reset released at bucket 200: the counter restarts at 0, results
       carry wrong buckets for 312 slots and tables are written at wrong
       addresses.
     - high
     - Not aligned until the first marker after a core reset, and a run
       bit. Until both, no results, calibration operands or table writes.
     - bench run core_reset (test R2_bucket_after_core_reset)
   * - R3
     - Macro clocked at -1.0 ns and capture registers at 0 to +0.6 ns: the
       capture edge falls where the macro model drives X, which the Liberty
       view cannot show.
     - high
     - Capture registers are clocked with their macro, from 0.2 ns before
       to 0.3 ns after its arrival, and the schedule script checks it.
     - bench run axi (test R3_table_reads_return_written_data); schedule script after
       the clock tree (not yet run)
   * - R4
     - A bucket empty in the first turn of averaging and filled later
       averages from content two swaps old or from power-up.
     - medium
     - A 512-bit map per bank of the buckets written since the bank started
       averaging. An unmarked bucket takes the new value directly.
     - bench run swap_freeze (test R4_map_seeds_average)
   * - R5
     - Calibration moves a gain, software commits a new weight, and every
       calibrated coefficient returns to its old shadow value.
     - high
     - While calibration is enabled a commit copies weights only, the
       sequencer writes both active and shadow registers, and coefficient
       writes are refused.
     - bench run commit_cal (test R5_commit_with_calibration)
   * - R6
     - ``avg + ((v - avg) >>> 7)`` leaves a phase error that moves from
       1000 to 1100 at an average of 993, a dead band of 2^N - 1 counts.
     - high
     - Dithered rounding with an N-bit LFSR value, so the expected step is
       exactly (v - avg) / 2^N.
     - bench runs workload and swap_freeze (test R6_dithered_average)
   * - R7
     - A single commit instant lets slots between stages 2 and 6 use old
       coefficients with new weights.
     - medium
     - The commit travels with a turn-boundary slot, which is the first to
       use both the new coefficients (stage 2) and the new weights
       (stage 6).
     - bench run commit_cal (test R7_commit_slot_consistent)
   * - R8
     - Dump at bucket 300 with the history write stage at bucket 282: 18
       buckets of the last turn are never written.
     - medium
     - beam_dump travels with its slot, and recording stops after that
       slot has been written.
     - bench run swap_freeze (test R8_freeze_keeps_bunches_in_flight)
   * - R9
     - Row S: 4 x 683.1 + 3 x 40 = 2852 um exceeds a 2850 um core, and the
       end macros have pins on their outer faces.
     - high
     - Core about 2940 by 1880 um with 40 um channels at both ends of
       row S.
     - floorplan check script in CI (outline and keep-outs)
   * - R10
     - Root at the south centre to a gated register at the north-east
       corner at ss: 3.05 ns without coupling, 3.66 ns with it, and a late
       offset of +0.6 ns lands at 4.26 ns.
     - high
     - Stage-by-stage insertion budget (3.0 ns mean, 3.35 ns at any sink),
       north pins grouped at the centre, a double-width trunk, and early
       offsets in place of late ones.
     - insertion-delay script after the clock tree (not yet run)
   * - R11
     - Every coefficient moves towards the mean of the five sub-ADCs, and an
       arithmetic shift turns small negative deviations into -1: the common
       gain drifts by about 570 counts a second and reaches its limit in
       about 15 s.
     - high
     - One sub-ADC (CTRL.cal_ref) is the reference. Its coefficients are
       never moved, and the other four move towards its statistics.
     - bench run workload (sequencer updates after two dumps); model check
       that the reference is fixed
   * - R12
     - A swap that completes only when the marker bunch is written never
       completes with bucket 0 empty, with the run bit clear or before
       alignment, and a read of the frozen bank hangs.
     - high
     - The swap takes effect at the next turn-boundary slot, whether it is
       reached by marker or wrap or is an inactive slot, and completes when
       that slot leaves stage 19, written or not.
     - bench run swap_freeze (swaps with bucket 0 empty, run clear and
       before alignment)
   * - R13
     - A bucket lost in turn 6 still shows turn 2 and 3 data in the history
       after a dump, and a bucket empty for a whole averaging period reads
       old content.
     - medium
     - While recording, every active slot writes its bucket, zero when it
       carries no bunch. The frozen bank keeps its map, and unmarked buckets
       read as zero.
     - bench run swap_freeze
   * - R14
     - Averaging phase with the plain difference: 32760 and -32760, 16
       counts apart, average to 0, half a turn from both.
     - medium
     - The phase difference is reduced modulo 2^16 to a signed value and the
       new average wraps. Charge keeps the 17-bit difference.
     - bench run swap_freeze; model check of the half-turn case
   * - R15
     - A configuration reset during a held frozen-bank read leaves the
       request on the core side, whose answer later completes a new,
       unrelated read.
     - high
     - The configuration reset is synchronized into clk_core as well, and
       the core side of the bridge drops any held request and response
       while it is asserted. The AXI port stays not ready until both sides
       are out of reset.
     - bench run cfg_reset (test R15_cfg_reset_drops_held_read)
   * - R16
     - In scan capture, clk_scan reaches the clk_cfg tree about 1 ns later
       than the core tree, and short core to configuration paths fail hold.
       No mode times capture.
     - high
     - The shift constraints leave scan_en free, so capture paths on
       clk_scan are timed in both trees, and hold is repaired there at both
       corners.
     - clk_scan balanced at both muxes by the tree stage (0.19 ns apart
       in run 4); sign-off hold in mode shift not yet run on it
   * - R17
     - Early branch at ss with one shared cell. The mux takes 0.43 ns, and
       even a clkbuf_16 as the shared cell takes 0.41 ns under the 14 early
       roots (104 fF). The root to
       u_base clk1 drives 2.16 mm of wire (about 400 fF), and its read
       captures arrive at 2.23 ns, an offset of -0.77 ns from a 3.0 ns mean
       (-1.18 ns with no shared cell). Those of u_hist1 clk1, 0.49 mm from
       the mux, arrive 0.53 ns earlier, so the seven macros cannot all lie
       within 150 ps of one offset.
     - high
     - Each macro branch gets its own trim cell, which delays the near
       macros to the slowest branch, and the macro offsets are planned from
       that branch (about -1.1 ns at a 3.0 ns mean). The capture-to-band
       paths are timed with it.
     - superseded by R20, because no sink is offset
   * - R18
     - Clock pin slew at tt from the Liberty tables. A gate copy at its
       60 fF limit gives 0.19 ns even as sdlclkp_4, the largest gate, and a
       clkbuf_16 net at the 200 fF limit gives 0.21 ns at the gate copies
       it drives. The root to u_base clk1 has 20 fF of pins, so it gets no
       tap, and its gate copies see 0.43 ns. The rule is 150 ps.
     - medium
     - Limits taken from the tt tables: about 45 fF on a gate copy, about
       130 fF on a clkbuf_16 net that ends on clock pins, and a tap on
       every early root longer than about 0.6 mm, whatever its pin load.
     - gate copies limited to 45 fF; sign-off clock slew at tt, not yet
       run on the current tree
   * - R19
     - A calibration feeder planned at -1.0 ns, or a write-back register
       planned with its macro, has no early root, because only the macro
       pins and the capture gates leave the main tree. There the padding
       lifts every leaf more than 0.4 ns before the latest group, so the
       feeder ends at -0.4 ns or later, at least 0.45 ns outside its
       tolerance, and the write-back register at least 0.95 ns.
     - medium
     - Scheduled leaf drivers hang on early roots of their own, trimmed to
       their offsets, and are left out of the padding. Rows that trial
       timing shows are not needed are taken out of the schedule.
     - superseded by R20, because no sink is offset
   * - R20
     - One offset of -1.1 ns within 150 ps for all seven macros, at a mean
       of 3.05 ns, needs every macro branch at 1.80 to 2.10 ns. The first
       full pass measured 1.9 to 2.8 ns, and a trim only adds delay. Moving
       a macro from -0.22 ns to -1.1 ns also adds 0.88 ns of hold need at ss
       on the paths that its capture registers launch.
     - high
     - Offsets are planned for each macro from its own read and address
       paths at the corrected derate, and a row that timing does not need
       leaves the schedule. None is needed, so the schedule has no rows.
     - timing of the macro paths on the run-3 routed database at ss
       (4.74 to 7.93 ns from the capture registers, 4.11 to 7.15 ns into
       the macros, 1.04 to 4.87 ns on the reads) and on the run-4
       placement; clock check, schedule item, after the tree in run 4
   * - R21
     - The latest sink at 3.90 ns with 1.22 ns of skew. Padding the early
       side up puts every sink between 3.30 and 3.90 ns with the mean near
       3.6 ns, and the latest sink stays 0.40 ns above the 3.5 ns limit.
     - high
     - The late side of the tree is made faster first. Padding then lifts
       early leaves only into a window below the latest sink, and it is
       redone on global-route parasitics.
     - clock check after the tree in run 4 (3.391 ns, skew 0.502 ns) and
       run 5 (3.302 ns, skew 0.500 ns); on run 5's routed database,
       extracted, the latest sink is at 3.273 ns, met, and the skew
       0.669 ns, missed, so this finding is open for the skew (the release
       carries run 5's database). On run 7's post-route database
       (three rounds, extracted with the kit's slow rules as sign-off
       extracts) the latest sink is at 3.452 ns and the skew 0.567 ns,
       both met, and after run 8's fourth round at 3.438 ns and
       0.567 ns; on the same rules run 5's database reads 3.406 ns and
       0.751 ns (its 0.669 ns was read on the platform's nominal rules);
       on run 10's database, made by ``make signoff`` from a clean clone
       and signed off, 3.497 ns and 0.572 ns
   * - R22
     - A gate copy driving 32 capture registers (about 87 fF) takes
       0.63 ns at ss. One trim ahead of both the macro pins and the gate
       puts the capture registers 0.4 to 0.6 ns after the macro, past
       +0.3 ns, and a tolerance of 150 ps on each sink allows capture
       0.30 ns before the macro.
     - high
     - The macro pin and the capture registers hang on two legs, each with
       its own trim, and capture minus macro is checked for every port
       against -0.2 and +0.3 ns.
     - clock check, capture item, after the tree in run 4 (+0.002 to
       +0.132 ns) and on run 5's routed database, extracted (-0.033 to
       +0.114 ns)
   * - R23
     - At tt a dlygate4sd3_1 reaches 150 ps of slew at about 13 fF. The two
       clock pins of a macro are 13.8 fF before the wire between its side
       faces, 683 um apart, and a padded leaf of 20 registers is 36 fF.
     - medium
     - Trim and delay cells drive only the input of a clock buffer, and
       gate copies are limited to an estimated 45 fF.
     - sign-off clock slew at tt on run 5's routed database (and the
       release): two clock pins at 160.87 ps (u_calib_acc.accumulator
       registers), so open. The post-route stage splits such a leaf
       (0.275 ns at ss on that pin), and on run 7's post-route database
       the sign-off clock slew at tt passes (clocks check, run 7 record)
   * - R24
     - Padding after the last hold repair raises early sinks from 2.68 to
       3.30 ns, which delays their capture by 0.62 ns at ss and about
       0.23 ns at ff. Paths that hold repair left near its margin then fail
       at ff.
     - medium
     - Padding is decided again after detailed routing: each round of
       the post-route stage steps the existing pads and the macro trims
       on extracted parasitics, then repairs hold and setup on the same
       parasitics and routes what changed.
     - run 7: three post-route rounds stepped the pads and trims and
       repaired hold on extracted parasitics after each step; sign-off
       on the result passes hold in both modes at every corner, and the
       project's clock check reads 0.567 ns of skew (run 7 record).
       Release 1.0 still carries run 5's pads. Run 10's three rounds, from
       the routing stage's database, pass hold in both modes at every
       corner at sign-off (worst +0.060 ns, shift at ff)
   * - R25
     - A pin planned at -0.40 ns and its capture registers at -0.20 ns
       share one planned value. Written at the midpoint, a pin at -0.15 ns
       and capture at -0.20 ns pass both the 150 ps check and the window,
       yet the pin is 0.25 ns off its own plan and the read gets 0.25 ns
       less.
     - medium
     - A port with an offset has two rows, clock pin and read-capture
       registers, each with its own planned offset, and capture minus
       macro is still checked per port.
     - the schedule check holds each row's sinks to that row's own plan,
       and the capture check every read-capture register to its macro
       (check-clock-tree, check-clock-route). No port has an offset in
       the schedule of release 1.1: each port's slacks on run 10's
       database are in the plan's schedule section
   * - R26
     - The post-route balance step stepped 67 pads on unscheduled leaves
       in run 10's first round; without it, run 6 left skew at 0.662 ns
       against 0.6. Scheduling those leaves would take them out of the
       skew set.
     - medium
     - Only the setup step is bound to planned offsets; the balance step
       keeps stepping unscheduled leaves, and no step moves a scheduled
       sink away from its plan.
     - the balance steps of the tree and post-route stages leave out the
       scheduled sinks, a schedule step brings those to their plan, and
       the setup step moves no clock and names a miss behind an
       unscheduled leaf (flow/eco_repair.tcl); run 11 record, where the
       schedule step held the row and the balance step left it alone in
       every round
   * - R27
     - Run 10's latest sink is 3.497 ns. An unsplit clkbuf_16 spine gave
       3.405 ns with root drivers at 0.55 ns of slew, and a half-way
       repeater about 0.19 ns later.
     - medium
     - Release 1.1 keeps the present tree and mean and plans no offset
       that puts a sink above 3.35 ns; the map read is planned early on
       its launch side or late only within 3.35 ns.
     - the map read's capture gate is planned at +0.08 ns, and the
       schedule check fails a scheduled sink above 3.35 ns as well as one
       more than 150 ps off its plan (check-clock-bad shows the failure
       on a damaged table). In run 11 the check fails on that ceiling
       (latest scheduled sink 3.436 ns), so this stays open
   * - R28
     - Run 10 trims every macro branch to the mean each round. Sending a
       free port early keeps about half its offset at ff and spends hold
       on the block's tightest hold paths for no setup gain.
     - medium
     - A port whose paths need no offset stays out of the table and is
       trimmed to the mean; each port's slacks are written down as the
       reason either way.
     - the plan's schedule section gives every port's slacks on run 10's
       routed database (make schedule-paths), and no port has a row
   * - R29
     - A late capture of tbl_rdata loses hold on the paths it captures,
       its scan input among them, and gains it on what it launches.
     - low
     - An early sink costs hold on what it launches, a late sink on what
       it captures.
     - the plan states it so, and gives the hold into the tbl_rdata
       registers (0.441 ns in func, 0.144 ns shift at ff in run 10)
       before the late offset; hold is repaired at both corners after it
   * - R30
     - u_tables.average_word takes dout1 of u_avg0 or u_avg1 through the
       bank mux, so a capture query that looks for a D pin on a dout net
       misses it, and it also misses registers behind repair buffers
       (253, 233, then 188 found). With the u_avg pins 0.20 ns early and
       its gate at the latest unscheduled sink, average_word would be
       +0.45 ns after its macro and no check would report it.
     - high
     - One capture query follows buffers, inverters and up to two levels
       of other logic (the bank mux) from every used dout pin to its
       first registers; the tree stage, the post-route trims, the clock
       check and the schedule paths use it. The check fails when it finds
       fewer pairs than the synthesized netlist holds. average_word's gate
       hangs from a tap that both u_avg legs share and is checked against
       both macros.
     - the query finds 320 pairs (288 registers, average_word counted
       for both banks) on the synthesized netlist and again on run 11's
       final database and on run 12's routed database; the clock check's
       capture_count verdict compares against the floorplan stage's count
       and was seen failing on a count raised by one; the capture verdict
       was seen failing on a copy with one capture register moved out of
       its window (make check-capture-bad); in run 12's attempt 2 the
       capture verdict failed on the routed database (-0.432 to
       +0.431 ns), as listed in signoff/pending
   * - R31
     - The trim accepts a leg within 0.08 ns of its target and the
       registers spread about 0.07 ns above their mean, so a planned
       capture difference of +0.20 ns can reach +0.35 ns, outside the
       +0.3 ns end, while both 150 ps row checks pass.
     - medium
     - The u_avg pins are planned at -0.15 ns and their capture
       registers at 0.00 ns, so the planned difference stays 0.15 ns
       inside the window end.
     - the schedule table's rows; the clock check's capture verdict
       holds every pair within -0.2 to +0.3 ns
   * - R32
     - If the new mean lands at 3.17 ns or later, the map read row at
       +0.08 ns plus run 11's settling error of 0.1 ns reaches 3.35 ns
       again, and the plan gave neither release nor hand-off for that
       case.
     - medium
     - Attempts on the rebuilt tree are counted afresh; after three that
       differ in cause and fix, a miss stays pending with its figure, and
       the hand-off and release 1.1 go on from the best routed database
       with the README saying that it is not signed off.
     - run 12 records two attempts on the rebuilt tree, neither signed
       off (attempt 1 stopped at global route, attempt 2 missed the u_avg
       rows, the capture window, insertion and skew); the third is not
       made (run 13 holds its trials, none past the gate), and
       signoff/pending lists each miss with its figure
   * - R33
     - The bucket rows were held only at the tree stage of the old tree,
       and the u_avg rows are new, so one unproven row could stop the
       release run.
     - medium
     - Every row is first taken through routing in a trial run; the
       release run carries only rows that a routed trial held within
       150 ps.
     - not met: the trial of the rows stopped in its route stage
       (DPL-0033 at the filler's check, mended in commit 1198502), so the
       two release attempts of run 12 were the first routed runs of the
       rows; in attempt 2 the map read and bucket rows held and the u_avg
       rows did not (run 12 record); the route stage now stops before
       detailed routing when a row misses at global route (R37); in run 14
       the u_avg rows' candidate (split-m) stopped at its gate before its
       routed trial; run 15's routed trial (fx) held every row within
       0.08 ns after all five post-route rounds (the u_avg pins at -0.172
       to -0.225 ns for -0.15, their gates at -0.032 to -0.060 ns for 0.00,
       the map read +0.093 for +0.08, the bucket registers -0.146 for
       -0.10), so the clean runs carry every row
   * - R34
     - The dout1 pins of row S (468.94 to 470.0 um) straddle the gcell
       line at 469.2 um under the 0.8 um grid offset of the macro tops,
       where global routing overflowed in run 11.
     - medium
     - The grid offset was the first suspect, but not the cause: with
       the tops 1.27 um above the line, the pins inside one gcell, global
       routing still stopped with 23 edges over (run 12, attempt 1). A
       gcell that a macro covers in part has no vertical capacity, and
       the top pins lie in such a gcell at any offset but zero, so the
       macro tops sit on the gcell lines. Clock trunks run through the
       channels, not over those pins' gcells.
     - MACRO_GRID_OFFSET in the flow configuration and the floorplan
       check's macro grid verdict; on attempt 1's tree database global
       routing converged in 10 extra iterations with the tops on the
       lines, 16 at 0.8 um and not at 1.27 um; the route stage fails on
       any overflow left, and the run records give each run's iterations
   * - R35
     - The u_avg rows were kept at -0.15 / 0.00 ns although neither named
       origin was shown to reach them: run 12's shared branch, repeated
       once, put the pins at +0.51 ns and the gates at +0.93 ns with its
       trim at the fastest cell, and hub-rooted capture branches came 0.2
       to 1.0 ns after the mean in the tree trials.
     - high
     - The pair keeps capture minus pin at +0.15 ns and is placed where
       the rebuilt branch reaches it with 0.15 ns of trim range, measured
       at global route: pins -0.15 / gates 0.00, or pins 0.00 / gates
       +0.15 ns.
     - not met: the branch is rebuilt at the common point of its legs and
       gates on the west split trunk and the schedule takes the late form
       (pins 0.00, gates +0.15 ns, commit f9c9488), but on the global
       route of run 13's trial i, every trim stepped on its parasitics, the
       pins came at +0.26 and +0.21 ns and the gates at +0.35 ns with the
       trims at the fastest cells, and a second form (trial j) did worse;
       the gate before detailed routing stopped both, and signoff/pending
       keeps the row; from run 14 the branch starts a stage before the hub
       and reaches the early form (pins -0.15 ns, gates 0.00 ns) at global
       route with its trims off the fastest cell, within 0.054 ns at the
       tree stage (split-m), though the far pin had only 0.03 ns of range
       left there; met in run 15's routed trial: every u_avg row within
       0.075 ns of its plan after the last post-route round, each port's
       capture minus pin +0.126 and +0.189 ns for +0.15 ns
   * - R36
     - Repeating every long clock net pushes the latest sink past
       3.25 ns: the repair's repeaters on the top trunks took the latest
       leaf driver from 3.014 to 3.241 ns and the latest unscheduled sink
       to 3.400 ns, and one more stage on every top trunk moves the mean
       by about 0.2 ns.
     - high
     - Drive comes first from a stronger driver or an inverter pair; the
       1.35 detour allowance applies only to nets that pass a macro; the
       slew target is about 0.4 ns at global route; mean and latest sink
       are judged at the tree stage with the cells in place.
     - drive_upper_nets in the tree stage (cts_drive.rpt lists each net's
       reading and change), the post-route rounds without clock cells and
       the balance target of the latest unpadded driver; in run 13's trial
       h the tree met its mean (2.724 ns) and latest unscheduled sink
       (3.095 ns) on the route stage's global route, with 25 inverter
       pairs, four stronger first inverters, one doubled second inverter
       and one repeater; not yet shown after detailed routing
   * - R37
     - The global-route gate was looser than the capture window: pins at
       -0.25 ns and gates at +0.10 ns both pass a 0.1 ns row gate, and
       with the registers' 0.07 ns spread capture minus pin reaches
       +0.42 ns.
     - medium
     - Detailed routing starts only with every row within 0.08 ns of its
       plan and every port's capture minus pin within 0.08 ns of its
       planned difference and inside the window, on global-route
       parasitics.
     - the route stage's gate (the clock check on the global route's
       parasitics, rows' means within 0.08 ns, port_capture verdict), make
       check-clock-global; it stopped trials c, d, h, i and j before detailed
       routing, and make check-clock-global-bad failed on the damaged
       schedule (on a database where the ports already fail, run 13)
   * - R38
     - The release run would again be the first routed run of the u_avg
       rows: attempt 2 carried the u_avg port 1 rows untried and missed
       them by 0.66 ns at the pins and 0.93 ns at the gates.
     - medium
     - The rebuilt branch is taken through detailed routing and the first
       post-route round in its own build folder before the clean run,
       which carries only rows that this trial held; after two failed
       trials of different forms, the clean run carries the rows that held
       and the other stays pending with its figure.
     - run 15's routed trial (commit 31e0183, detailed routing and all five
       post-route rounds in its own folder) held every row; the clean runs
       carry every row; they are not started (next session)
   * - R39
     - The capture gates had no trim of their own: a leg trim can only
       make its pin later, and with every trim at the fastest cell capture
       minus pin was +0.036 to +0.056 ns (run 13, trials h and i), so
       without the tap trim the gates could not reach +0.15 ns after the
       pins however early the origin.
     - high
     - The gates hang from taps with delay cells ahead of them as their
       trim, none at the strong end; a candidate passes only with the leg
       trims off the fastest cell and each port at its planned difference.
     - build_origin_branch and search_origin_branch (the taps keep the
       clkbuf_16; delay cells ahead of them are searched, the leg trims
       searched from the fastest step up); the gate's port_capture verdict;
       in run 14 the branch's ports came +0.140 and +0.142 ns after their pins
       for +0.15 with every leg trim off the fastest cell (split-k, check on the
       route stage's tuned copy)
   * - R40
     - The fallback was never gated or routed: with the branch as late as
       in trial i, its capture registers as unscheduled sinks reach about
       3.22 ns against an earliest unscheduled sink of 2.582 ns, a skew of
       about 0.64 ns.
     - high
     - Each candidate folder runs the fallback at global route; the better
       one goes through the routed trial, and the clean run carries it only
       if it passed the skew, latest-sink, window, port and slew verdicts
       there.
     - the fallback trials of run 14 (the schedule without the u_avg rows,
       each port then planned 0.05 ns after its pin); split-k's fallback reached the gate and failed on the capture window
       (+0.325 ns) and the u_avg1 port (+0.156 for +0.05), with its rows,
       skew (0.445 ns) and latest sink (3.033 ns) passing; run 15's
       fallback twin passed its gate (skew 0.512 ns, latest sink
       3.020 ns, window -0.045 to +0.246 ns, ports, slew) and went through
       routing and every round beside the candidate: skew 0.610 ns and
       one clock pin at 0.773 ns failed there, the same two causes as the
       candidate's, each fixed afterwards (run 15 record)
   * - R41
     - The +0.15 ns form has no room under the ceiling: gates at +0.30 ns,
       their 0.07 ns spread and the 0.08 ns tolerance on a 2.90 ns routed
       mean reach 3.35 ns, and a routed trial that stops after the first
       round would not show a later miss.
     - medium
     - The form is taken only with every gate sink at 3.25 ns or less at
       global route, and its routed trial runs every post-route round.
     - not needed: the branch ahead of the hub reaches the early form
       (pins -0.15 ns, gates 0.00 ns) with its trims off the fastest
       cell, so the schedule takes it and no gate sink is late (run 14)
   * - R42
     - No clock slew verdict before the sign-off: the gate judged
       arrivals only, the rounds can no longer add clock cells, and in
       run 12 a net past a macro went from 0.451 ns on the estimate to
       0.779 ns at global route, with 29 pins over 0.5 ns at the end.
     - medium
     - The clock check gets a slew verdict: every clock sink, the clk_cfg
       trunks included, at 0.40 ns or less at ss on the global route and
       within 0.5 ns after routing; the gate and the routed trial must pass
       it.
     - the clock_slew verdict of scripts/check_clock.tcl, which the gate
       runs; it stopped run 14's first trials on the clk_cfg trunks (0.44
       to 0.62 ns) and on the core mux's net (0.51 ns), both mended in the
       tree stage; on split-k's fallback global route the verdict read five
       sinks over as built and 25 with clock_core_tree_213 made a clkbuf_1
       (its 20 loads at 2.590 ns); from run 15 the verdict holds the
       0.5 ns limit at every stage in both modes and 0.40 ns is a printed
       margin; make check-clock-global-bad passed on split-m's global route
       (both modes' slew failed with one driver made a clkbuf_1); run 15's
       routed trial failed it after its rounds on one pin (0.772 ns, a
       delay cell stepped to clkbuf_1), for which a slower step over
       0.45 ns is now taken back; with that rule the trial of commit
       be9efd7 read 0.399 ns at its gate
   * - R43
     - "Read the sign-off's way" is not the reading the targets use: the
       sign-off's timing carries the 5% derates, which put trial i's
       latest unscheduled sink at 3.259 ns, while the project's clock
       figures are taken with derates at 1.0.
     - low
     - One reading for tuning, gate, check and hand-off: the slow corner
       alone, derates at 1.0, the stage's own parasitics; the derated
       latency is reported beside it.
     - the tree stage's tuning session (slow corner alone), the route
       stage's tuning session and its reading check against the gate on
       the tuned copy (equal to the picosecond in run 14's trials), the
       parasitics estimated again after each step (the cause of run 13's
       0.28 ns, run 14 record), the derated line of the clock check
   * - R44
     - Stale pending rows rule out SIGNOFF PASS: signoff/pending still
       held bpd:slack (-0.032 ns) and bpd:electrical (29 pins) from run
       12, and a row under which nothing fails fails the verdict, as run
       10's first verdict at c2f5a4a did.
     - high
     - Each clean run's commit lists only what the routed trial showed
       will stay open; a miss found later is listed by a commit that
       changes only signoff/pending, with the command and the checks run
       again in that clone.
     - commit A's signoff/pending holds only what run 15's routed trial
       left open: the sign-off command's slack and clocks checks passed on
       the trial's database (setup +0.056 ns, hold +0.091 ns), so bpd:slack
       and the rows of run 12's misses are removed; its electrical check
       failed on one pin that the step rule answers, so no sign-off row
       is kept for it; the project's rows clock_skew and clock_slew keep
       the trial's two misses until their fixes are routed (run 15
       record); the clean runs are not made yet
   * - R45
     - Two clean runs started late do not fit the session: one run alone
       took about 3 h 15 min, two side by side put 24 threads on 15 cores
       in the routing stages, and started at 2.5 h they end after the
       six-hour landing.
     - high
     - The fixes and a routed trial take one session; the two clean runs
       start together at the beginning of the next, with the thread counts
       they use committed.
     - the thread counts in the flow (CTS_THREADS and ROUTE_THREADS 7,
       ROUTE_GR_THREADS 4, part of the stage stamps), which run 15's two
       trials used side by side (tree stage 35 min, route stage 68 and
       81 min); the clean runs are for the start of the next session
   * - R46
     - The fallback's outcome took the command's verdict without the
       project's checks, though only the project's routed clock check
       measures insertion, skew and the capture window (run 12's attempt
       2: the command failed only on slack and electrical while the check
       read 3.841 ns, 0.944 ns and -0.432 to +0.431 ns).
     - high
     - Every outcome takes the command's verdict and every project check
       together.
     - make signoff runs the command and then every own check, each
       whatever the others gave, and passes only on SIGNOFF PASS with no
       own check failing; the outcome of the clean runs is not reached yet
   * - R47
     - The fallback dropped the u_avg rows from the pending list: the map
       read and bucket rows are neither SRAM nor loop paths, so a fallback
       without the u_avg rows builds no scheduled skew on the paths that
       the requirements name, and removing the rows from the table would
       make the miss vanish from the checks.
     - high
     - The fallback keeps the u_avg rows in the table as planned but not
       built, the clock check counts them as a miss, and they stay pending
       with run A's routed figures; a release from the fallback is not
       signed off.
     - the schedule table's built field and the clock check's
       schedule_built verdict (a planned row that is not built fails it;
       the route stage's gate alone does not stop on it); on split-m's
       global route with the fallback's table it failed with the seven
       u_avg rows listed (run 15 record); commit B, the fallback's table, is not made yet
   * - R48
     - Main's head could build a schedule that was not released: run B's
       commit follows run A's, and only the first outcome restored A's
       schedule, so with both runs missing and A the better one, main's
       head would build B's fallback.
     - medium
     - The release commit sets main's schedule and pending list to the
       released run's in every outcome.
     - not reached: the release follows the clean runs
   * - R49
     - A COMMAND write with commit and swap, accepted in the cycle before a
       bucket-0 slot enters stage 2: the commit took effect at that slot and
       the swap a turn later (STATUS 0x03 after the slot left stage 19),
       because the commit was pending one edge before the swap was armed.
     - high
     - One core-domain register takes the COMMAND write, and commit and
       swap become pending at the same edge.
     - bench run commit_cal (test commit_swap_together: one COMMAND 0x3
       swept from nine edges before to two after the boundary, in both
       clk_cfg phases; fails on the previous RTL at edge B-3)
   * - R50
     - A weight written in the four cycles after a commit took effect was
       used by the boundary slot and every later slot, because the weights
       were copied from the shadow registers at stage 6.
     - high
     - The shadow coefficients and weights are held in a copy from the
       commit slot until they are copied, and the pipeline uses that copy.
     - bench run commit_cal (test commit_late_weight: WI0 swept from B-6
       to B+3; fails on the previous RTL at edge B+1)
   * - R51
     - A CTRL write that set cal_en and changed cal_ref in the cycle before
       a dump ran the sequence against the old reference and moved the new
       one; a cal_ref of 5 to 7 written with cal_en started a sequence.
     - high
     - The sequencer copies cal_en with cal_ref and CAL_SHIFT at every edge
       while no sequence runs, and the dump decides and computes with those
       copies, so one CTRL write starts a sequence with its own reference or
       none.
     - bench run calibration (tests calibration_reference_at_dump,
       calibration_no_reference and calibration_shift_at_dump; each
       fails on the previous RTL)
   * - R52
     - A core reset 1 to 18 cycles after a dump slot was sampled cancelled
       the freeze, and recording resumed.
     - high
     - The dump hold, kept through a core reset, stops recording, and the
       freeze completes once the dump slot has left stage 19 or a core
       reset has dropped it; a configuration reset clears it.
     - bench runs core_reset and cfg_reset (tests core_reset_after_dump,
       rst_core_n after each of the 18 edges, and cfg_reset_after_dump;
       both fail on the previous RTL)
   * - R53
     - The AXI slave and the core side of the bridge sampled the core
       reset's assertion unsynchronized, through several paths into one
       edge: readies without a state change, a response without a
       handshake, a lost response or a stale read answered OKAY.
     - high
     - A two-stage synchronizer in clk_cfg gives the slave the core
       domains' reset state, and one register (core_up) gives it to the
       core side of the bridge.
     - the reset crossings below (reasoning; a zero-delay simulation cannot
       show the fault); bench assertion on the handshake window and test of
       a read across a core reset
   * - R54
     - Registers of one reset domain in clk_core sampled registers of the
       other, so that an assertion at the sampling edge could split one
       effect: swap_pending without swap_armed, frozen with part of DUMP,
       part of a committed set copied.
     - high
     - Each effect that crosses between the two domains is decided by one
       register, listed below.
     - the reset crossings below (reasoning; a zero-delay simulation cannot
       show the fault)
   * - R55
     - A deciding register took the data of its effect at its own edge from
       registers that the other domain's reset clears asynchronously: the
       dump slot's bucket and history macro, a sequencer update's index and
       value, and the read data of a transfer whose answer the bridge's
       sample of the core reset decides. A reset asserted in that edge's
       window could give a freeze with a bucket and macro that are neither
       the dump slot's nor zero, a value written into another coefficient
       or into the reference's own, or a read answered OKAY with old and
       reset bits mixed.
     - high
     - Each payload comes from sources that cannot change in the deciding
       edge's window: copies without reset taken one edge earlier for the
       dump slot, sequencer registers without asynchronous reset and dump
       statistics cleared at a clock edge for an update, and read data
       taken one edge before the bridge decides the answer.
     - the payload column of the reset crossings below (reasoning; a
       zero-delay simulation cannot show the fault); the bench runs pass
       with the mend

Reset crossings
---------------

clk_core registers are in one of two reset domains: the core domain
(``rst_core_n``, synchronized to ``core_rst_n``) and the register domain
(``rst_cfg_n``, synchronized to ``reg_rst_n``). A reset asserts
asynchronously, so a register whose reset asserts changes in the middle of
a cycle, and every register of the other domain that samples it can take
the old or the new value. The table gives each crossing in the RTL, the one
register that decides its effect, and the payload of that effect. A payload
is taken from sources that cannot change in the capture window of the
deciding edge: registers without reset that took it one edge earlier,
registers whose reset takes effect at a clock edge, or registers of the
deciding register's own domain. A reset asserted in the window of the
earlier edge clears the decision's source before the deciding edge.

.. list-table::
   :header-rows: 1
   :widths: 16 19 17 22 26

   * - Source
     - Destination
     - Effect
     - Deciding register
     - Payload, and how it is kept stable
   * - ``CTRL.run`` (register domain)
     - stage-1 slot state, turn counter, stage-2 slot registers (core)
     - a slot becomes active
     - ``u_regs.run``, reset synchronously
     - the slot's samples and stage-1 state, core registers of the
       destination's own domain
   * - ``CTRL.cal_en`` (register domain)
     - sequencer state (core)
     - a sequence runs and writes
     - ``u_regs.cal_en``, reset synchronously; every sequencer write is
       gated by it
     - ``cal_ref`` and ``CAL_SHIFT``, next row
   * - ``cal_ref``, ``CAL_SHIFT`` (register domain)
     - sequencer's copies and start (core)
     - none alone: a configuration reset clears ``cal_en`` at the next edge,
       before any write
     - ``u_regs.cal_en``
     - the copies load at every edge while no sequence runs; a
       configuration reset at the loading edge can split them, and the
       sequence they start writes nothing
   * - bridge requests (register domain)
     - COMMAND take, ERRORS clear, table port (core)
     - a write or a table access reaches the core domain
     - ``u_cfg_bridge.reg_request`` and ``tbl_request``, reset synchronously
     - address, write data and strobes, held by the AXI slave's registers
       without reset from the handshake to the response
   * - COMMAND write (register domain)
     - commit and swap state (core)
     - commit and swap start
     - ``u_regs.command_taken`` (core domain)
     - the command bits, from the write data held without reset
   * - dump hold (register domain)
     - slot record and dump bits at stage 2 (core)
     - recording stops
     - ``u_tables.dump_held``, reset synchronously
     - none
   * - weights, coefficients, ``avg_shift`` (register domain)
     - pipeline data registers (core)
     - data of the slots in flight only
     - none needed: no control decision
     - a slot that takes them at the edge where ``rst_cfg_n`` asserts can
       take old and reset bits mixed; its result, record and statistics
       operands are then undefined
   * - commit at the boundary slot (core)
     - active coefficients and weights (register)
     - the committed set is copied
     - ``u_regs.weight_mark[0]``
     - the held set (``next``), register domain, loaded before the
       boundary slot and held until the copy
   * - dump slot entering stage 2 (core)
     - recording and freeze (register)
     - recording stops, the freeze follows
     - ``u_tables.dump_held``, then ``u_tables.frozen``; DUMP is read from
       the held slot information while ``frozen`` is set
     - the dump slot's bucket and history macro: ``u_tables.held_info``
       takes them at ``dump_held``'s edge from registers without reset that
       took them one edge earlier (``u_input.turn_copy``,
       ``u_input.bucket_copy``, ``u_tables.count_copy``); a core reset in
       that earlier edge's window clears the stage-1 dump bit first
   * - sequencer update (core)
     - shadow and active coefficient (register)
     - an update is written
     - ``u_calib_seq.seq_take`` (register domain), with index and value
       taken in the update's first cycle
     - index and value, taken at ``seq_take``'s edge into registers
       without reset from the sequencer's reference, shifts, position and
       kind (no asynchronous reset: loaded or cleared at clock edges), the
       dump statistics (cleared at a clock edge of the core reset) and the
       active coefficients (register domain)
   * - ``commit_pending``, ``swap_pending`` (core)
     - COMMAND refusal, rearm (register)
     - a rearm in a refused write
     - ``u_regs.rearm``; the answer is ``u_regs.reg_error``
     - the rearm bit, from the write data held without reset; the answer
       is decided by ``core_up``, next row
   * - core reset (``core_rst_n``)
     - core side of the bridge (register domain)
     - a transfer is passed on, or answered with SLVERR
     - ``u_cfg_bridge.core_up``
     - the refusal and read data, taken by the register file
       (``reg_error``, ``reg_rdata``) or the tables (``tbl_rdata``) one
       edge before ``core_up``'s deciding edge
   * - core and register resets
     - AXI slave (clk_cfg)
     - readies and state
     - ``u_axi.ready_sync[1]``, two stages
     - none
   * - STATUS, ERRORS, CAL_DUMPS, dump statistics, table words (core)
     - read data (register domain response latch)
     - data of one read
     - ``u_cfg_bridge.core_up`` at the edge after the read data is taken
     - a read whose data a core reset asserted at the taking edge could
       split is answered with SLVERR, since ``core_up`` sees that reset
       at the next edge
