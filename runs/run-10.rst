Run 10: make signoff from a clean clone, SIGNOFF PASS
=====================================================

Run 10 is the whole flow from an empty build folder in a fresh clone of
commit c2f5a4a (the post-route stage of commit 91b64c8 with its records),
with ``make signoff SIGNOFF_FLAGS="--record -j 11"``, and then, after the
stale slew row was taken out of signoff/pending at commit eca15ba (a file
that no stage reads), the same command again in that clone, which reran
only the sign-off command and the project's checks. Thread counts are the
Makefile's (synthesis 4, placement and tree 8, routing and the post-route
stage 12). The same flow made in the main checkout's empty build folder
beside it gave the same figures at every round of the post-route stage,
so the flow repeats exactly at these thread counts. Timing is at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold unless a line says
otherwise; paths that touch the SRAMs rest on their typical-only model
and are estimates.

Stages
------

=================== ========= ==================================================
Stage               finished  result
=================== ========= ==================================================
synthesis           12:43:52  69,082 cells (66,864 logic) at COEF_WIDTH 12
floorplan, supplies 12:44:07
and scan
global placement    12:52:35
placement           12:53:12
stitching           12:54:23  8 chains of 740, one lockup latch
clock tree          12:58:21
global route        13:13:48
detailed route      13:35:17
post-route round 1  13:47:28  43 slew, 0 capacitance, setup -0.087, hold +0.063
post-route round 2  13:58:28  1 slew, 0 capacitance, setup -0.028, hold +0.101
post-route round 3  14:06:01  0 slew, 0 capacitance, setup +0.025, hold +0.101
final and GDS       14:06:23
sign-off, own       15:03:18  SIGNOFF FAIL on the stale pending row alone;
checks                        own checks pass
sign-off again      15:45     SIGNOFF PASS; own checks pass
=================== ========= ==================================================

The first ``make signoff`` took 2 h 21 min (12:42:42 to 15:03:18), the
second 34 minutes. The post-route figures are the stage's own, on its
extraction, with scan_en free.

Post-route stage
----------------

Round 1 started from 793 slew and 2 capacitance violators with setup at
-0.173 ns (the map read). Its tree step stepped 67 pads in three pad
rounds and then the clk_cfg trim, which had reached the top of its ladder
at the tree stage, so a delay cell went in front of it::

  cfg round 1: clk_cfg mean 2.867 against 3.120 (-0.253), trim clock_cfg_trim_366 sky130_fd_sc_hd__clkdlybuf4s50_2
  cfg round 4: clk_cfg mean 3.180 against 3.120 (+0.060), trim clock_trim_1000004 sky130_fd_sc_hd__clkdlybuf4s15_2

It split the clk_core spine (1,860 um, its three root drivers over the
limit) with the clkinv_16 pair at (1483, 18) and (1818, 549), split one
clock leaf, buffered 13 SRAM outputs and 47 SRAM inputs, moved the spine's
three nets to met3 and met4 by their guides, and routed 1,773 nets again
with no marker. Round 2 made the clk_scan branch a clock net with a delay
cell ahead of the clk_cfg mux and moved it to met3 and met4; clk_cfg read
-0.001 ns from clk_core and was left. Round 3 routed 31 nets and left
nothing.

Sign-off
--------

The second command, at commit eca15ba::

  SIGNOFF PASS bpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first, at c2f5a4a, differed only in::

  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row bpd:electrical: remove the row

Worst slack of each mode and corner (ns), from the sign-off command:

====== ======== ======= ======= ========== ====================================================
Mode   Corner   setup   hold    output     worst hold path
                                hold
====== ======== ======= ======= ========== ====================================================
func   ss       +0.025  +0.465  +0.636     u_result.s16_low[15] to u_tables.s14_base[31]/SCD
func   tt       +3.418  +0.199  +0.304     the same
func   ff       +4.173  +0.101  +0.179     u_tables.g_capture_history[3].word[1] to
                                           u_tables.captured_base[16]/SCD
shift  ss       +6.110  +0.278  +0.732     cfg_araddr[3] to u_axi.request_address[3]
shift  tt       +6.368  +0.140  +0.303     cfg_awaddr[12] to u_axi.request_address[12]
shift  ff       +6.473  +0.060  +0.163     beam_dump to u_input.dump
====== ======== ======= ======= ========== ====================================================

The worst setup path in func at ss is u_tables.slot_bank[16] to
u_tables.tbl_rdata[11] (the map read); at tt and ff it is the u_avg1 read
(dout1[1] to u_tables.average_word[1]). The output hold column is
cfg_arready at every corner.

Other figures: slew at ss at most 0.462 ns (u_hist1 addr1[7], limit 0.5),
no pin over at any corner in either mode; SRAM output capacitance at most
21.74 fF (limit 27.56); clock slew at tt 127.42 ps at the worst of 5,927
clock pins (limit 150); port skew at ss 0.288 ns (clk_core, limit 0.5)
and 0.569 ns (clk_cfg, limit 0.8); 88,333 signal nets, none open, no
short, no router marker; 236 KLayout rules with no marker; LVS compared
510,747 instances and 91,355 nets; static IR drop 0.139% (2.5 mV) on VDD;
power 130.3 mW at tt on the workload (an estimate); die 5.686 mm2 against
the 5.70 mm2 goal. runs/signoff.csv holds the recorded figures.

The project's clock check on the routed database (hand-off SPEF, slow
rules)::

  PASS insertion      max 3.497 ns, mean of unscheduled 3.213 ns, over 5840 sinks, limit 3.5
  PASS skew           0.572 ns over 5826 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 3.213 ns, +0.001 ns from clk_core, limit 0.3
  PASS schedule       0 entries, 0 sinks more than 150 ps off their plan
  PASS capture        233 registers at -0.016 to +0.117 ns from their macro, window -0.2 to +0.3
  PASS hold_area      152 hold buffers, 1516 um2, 0.22% of 704846 um2 of standard cells, limit 8%

The clock check after the tree, the floorplan check on the final
database, the scan shift simulation of the final netlist (8 chains, 6,176
bits compared) and the four-state simulation pass as well.

Before and after
----------------

============================= ==================== ====================
Figure                        run 8 (sign-off)     run 10 (sign-off)
============================= ==================== ====================
verdict                       SIGNOFF OPEN         SIGNOFF PASS
slew pins over 0.5 ns at ss   5                    0
setup at ss, func (ns)        +0.025               +0.025
hold at ff, func (ns)         +0.105               +0.101
worst hold, any mode (ns)     +0.018 (shift,       +0.060 (shift, ff,
                              output cfg_arready)  beam_dump)
clock insertion (ns)          3.438                3.497
skew (ns)                     0.567                0.572
clk_cfg against clk_core (ns) -0.281               +0.001
hold buffers                  153                  152
============================= ==================== ====================

What is thin
------------

- The latest clk_core sink is 3 ps inside the 3.5 ns insertion limit. The
  spine split took the latest leaf group from 3.405 to 3.497 ns in the
  first round (the pi-model what-if gave it as delay-neutral, run 9 gave
  about 0.045 ns); a larger spine buffer than clkbuf_8 was not tried.
- The clk_cfg trim's first step set a new delay cell ahead of the trim,
  whose ladder steps were not monotonic on this net (clkbuf_2 at -0.113 ns,
  clkbuf_1 at -0.125 ns), and it settled at +0.060 ns.

Hand-off
--------

In the same clone after the sign-off: ``make handoff`` and then ``make
handoff-check``, which passed every read-back comparison (abstract,
netlist equivalence, Liberty arcs, the constraints of each mode and
corner). ``make handoff-check-bad`` was not run on this database.
