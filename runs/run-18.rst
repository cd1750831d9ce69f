Run 18: the reset-crossing payloads laid out and signed off
===========================================================

Run 18 lays out the RTL of commit f2337a3 (design review R55: the data of
each effect across the reset domains comes from sources that the other
reset cannot change at the deciding edge) with the flow of run 17 F (the
outline held within the die-area goal, the post-route regrouping of clock
gate copies), from synthesis through the post-route rounds and ``make
signoff``. Clock figures are at ss_100C_1v60 without derates, as the
project's clock check reads them; paths that touch the SRAMs rest on their
typical-only model and are estimates.

Run
---

``make signoff`` in a clean clone of commit f2337a3 with a build folder of
its own, seven threads (the committed counts). Before the sign-off command
started, the clone was moved to commit 7a5c701, which changes documents,
run records and signoff/pending only (no stage input, so no stage ran
again). After that verdict the clone was moved to commit 139fcd7 (the
pending list emptied and a configuration reason reworded) and ``make
signoff SIGNOFF_FLAGS="--record -j 11"`` ran the sign-off command and the
project checks again on the same databases, writing runs/signoff.csv.

======================= ============== ========
Stage                   Time           Minutes
======================= ============== ========
synthesis to scan       07:36 to 07:47 11
tree stage              07:47 to 08:19 32
route stage             08:19 to 09:35 76
post-route, 3 rounds    09:35 to 10:41 66
final database, GDS     10:41          1
sign-off command        10:45 to 11:11 26
project checks          11:11 to 11:19 8
======================= ============== ========

Floorplan and tree
------------------

The floorplan held the outline of run 17 F (2952.74 x 1928.48 um,
5.6943 mm2), 45.31% utilization after scan insertion. Placement ended with
setup +0.096 ns and hold +0.051 ns, and the tree stage with setup
+0.055 ns, hold +0.099 ns, 126 hold buffers (0.16%) and skew 0.426 ns on
the placement estimate; the project's tree check on that database passed
every row (u_avg1 port 1 at -0.257 ns for -0.150, capture window +0.002 to
+0.263 ns).

Route stage
-----------

Global routing needed 5 extra iterations and left no overflow. The gate
before detailed routing passed every verdict with every row within
0.08 ns of its plan: latest unscheduled sink 3.058 ns, skew 0.401 ns,
clk_cfg +0.059 ns, clock slew 0.400 ns, capture window -0.007 to
+0.219 ns, 141 hold buffers, setup -0.171 ns (TNS -2.642 ns, the CORDIC
stages 10 and 11) and hold +0.103 ns at global route. Detailed routing
ended with no DRC violation; the antenna rounds left 2 nets to the
post-route stage.

Post-route rounds
-----------------

The first round's routing stopped once on a pin without access point
(u_calib_acc.accumulator[222], RESET_B) and routed on the second attempt.

===== ================================== =====================================
Round regrouping, nets rerouted          left at the end
===== ================================== =====================================
1     36 registers moved, 2 copies       36 slew, setup +0.148 ns,
      removed, 18 kept; 1,759 nets       hold +0.080 ns
2     none; 223 nets                     1 slew (u_avg1 din0[8] at the
                                         0.50 ns limit), setup +0.063 ns,
                                         hold +0.096 ns
3     none; 30 nets (that SRAM input     0 slew, setup +0.066 ns,
      buffered)                          hold +0.103 ns
===== ================================== =====================================

Of the 18 registers kept more than 60 um from their gate copy with no
nearer copy, the farthest is u_result.s16_phase_error[15], 106 um from
u_result.u_gate_stage16's copy 6.

Sign-off
--------

The first ``make signoff`` ended with::

    SIGNOFF OPEN bpd (not signed off): 28 passed; open: record; not applicable: lock, frozen, rebuilt, levels, faults
    fail excepted_endpoints: 32, recorded as 68 (within 0.02) [open: ...]
    fail timed_endpoints: 38768, recorded as 37351 (within 747) [open: ...]

and every project check passed (check-clock-tree, check-clock-route,
check-floorplan-final, scan-sim, xcheck). The record held run 10's
figures, from the RTL before the mends of R49 to R55; it is written again
from this run (next section).

==================================== ==========================================
Item                                 Run 18 (commit f2337a3)
==================================== ==========================================
setup, func, ss                      +0.066 ns, u_tables.table_address[0] to
                                     u_tables.tbl_rdata[27] (the table read)
hold, func, ff                       +0.103 ns
hold, shift, ff                      +0.062 ns, cfg_awaddr[14] to
                                     u_axi.request_address[14]
clock slew at tt (150 ps)            129.14 ps at u_correct.s4_tag[1]
port skew, clk_core                  0.225 ns at ss (limit 0.5)
slew, capacitance                    no pin over at any corner in either mode;
                                     worst slew 0.4947 ns at ss
                                     (u_avg1 addr1[1], limit 0.5), worst SRAM
                                     output 21.85 fF (limit 27.56)
routing                              0 of 89,622 nets open, 0 shorts, 0
                                     violations
DRC, LVS, antenna                    pass (236 KLayout rules; LVS compared
                                     513,173 instances)
static IR drop                       0.139% on VDD, 0.137% on VSS (estimate)
power                                131.7 mW at tt on the workload (estimate)
cells                                70,227 synthesised; 67,912 counted by the
                                     size check
die area (5.70 mm2)                  5.6943 mm2
skew, unscheduled (0.6 ns)           0.505 ns over 5,982 registers
insertion, latest sink (3.5 ns)      3.033 ns, mean unscheduled 2.798 ns
clk_cfg balance (0.3 ns)             -0.014 ns
clock slew at ss (0.5 ns)            0.458 ns at clock_pair_mid_397
schedule                             17 rows built, every row and sink within
                                     0.15 ns; 1 row more than 0.08 ns off
                                     (u_avg0 port 0, -0.266 ns for -0.150);
                                     bucket rows -0.066 ns for -0.100
capture window (-0.2 to +0.3 ns)     -0.019 to +0.188 ns, 320 registers
ports, capture minus pin (0.15 ns)   8 of 8 within 0.08 ns (u_avg1 +0.156 for
                                     +0.150)
hold buffers (8%)                    156, 1,536 um2, 0.21%
scan                                 8 chains, 6,480 bits compared
==================================== ==========================================

Record
------

``make signoff SIGNOFF_FLAGS="--record -j 11"`` at commit 139fcd7 in the
same clone (11:19 to 11:52, project checks to 11:59) wrote
runs/signoff.csv from this run and ended with::

    SIGNOFF PASS bpd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and every project check passed again. The record's figures against run
10's: 70,227 synthesised cells (69,082), die 5.6943 mm2 (5.6863), cell
area 723,190 um2 (712,393), wire 3.499 m (3.448), setup +0.066 ns
(+0.025), hold +0.062 ns (+0.060), 38,768 timed endpoints (37,351) and 32
under the reset ports' exceptions (68), power 131.7 mW (130.3, estimate).

The endpoints under the reset ports' exceptions were traced afterwards
(``find_timing_paths -from`` the two reset ports, one path to each
endpoint, on each final database with its ss SPEF and the functional
constraints): run 18 reaches 8 endpoints, the RESET_B pins of the six
synchronizer stages and two antenna diodes on the rst_core_n net
(ANTENNA_2805 and ANTENNA_2806); run 17 F reaches 9, the same six pins
and three diodes on the two reset nets. Four times each (two exceptions
in each of two modes) gives the sign-off command's 32 and 36; that it
counts so is read from the arithmetic, not from its documentation. The
count moves with the antenna diodes that the repair puts on the reset
nets; run 10's 68 would be 17 endpoints, which was not checked, since its
database is not at hand.
The pending list is empty, and the README's targets are this run's.

Release 1.1
-----------

In the same clone, pulled to commit 6d3439a (the commits after f2337a3
change no stage input; ``make final`` redid nothing), on run 18's final
database:

* ``make handoff`` (13:02 to 13:05) wrote the GDS, LEF, netlists, the
  constraints of both modes at both corners, both Liberty models and the
  pin tables; the SPEF files are the sign-off run's.
* ``make handoff-check`` passed every comparison::

    PASS abstract: outline 2952.74 x 1928.48 um and 235 pins with 267 shapes equal to the def, obstructions on 7 layers over the outline
    PASS  equiv        6 of 6 items passed, 29 s
    PASS liberty .../bpd_ss_100C_1v60.lib: every port timed against its clock or listed, 20 arcs within 2 ps of timing (worst 0.17 ps)
    PASS liberty .../bpd_ff_n40C_1v95.lib: every port timed against its clock or listed, 20 arcs within 2 ps of timing (worst 0.07 ps)
    PASS sdc .../bpd_func_ss_100C_1v60.sdc: read without warnings, 912 port delays within 1 ps of the source's budgets ...
    PASS sdc .../bpd_func_ff_n40C_1v95.sdc: read without warnings, 912 port delays within 1 ps of the source's budgets ...
    PASS sdc .../bpd_shift_ss_100C_1v60.sdc: read without warnings, 916 port delays within 1 ps of the source's budgets ...
    PASS sdc .../bpd_shift_ff_n40C_1v95.sdc: read without warnings, 916 port delays within 1 ps of the source's budgets ...

* ``make handoff-check-bad``: each of the four comparisons failed on its
  damaged view (abstract: 3 differences; netlist: equiv 5 of 6; both
  Liberty models: 1 problem each; constraints: delays and slacks off).
* ``make schedule-table SCHEDULE_SOURCE=...`` wrote doc/schedule.rst,
  ``make handoff-pins`` the integration notes' outline, pin and strap
  tables, and ``make schedule-paths`` the design plan's run 18 port, loop
  and group tables.
* ``make signoff SIGNOFF_FLAGS="--release -j 11"`` (13:21 to 13:50, the
  project checks included) ended with::

    SIGNOFF PASS bpd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  and every project check passed. The clone has no specification lock
  beside it, so the lock check was N/A there; ``signoff run
  signoff/bpd.toml --only lock`` in the main checkout at the same commit
  passed (2 of 2 items).
