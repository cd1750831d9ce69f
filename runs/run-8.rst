Run 8: a fourth post-route round for the slew left by run 7
===========================================================

Run 8 is one more round of the post-route stage on run 7's third-round
database, with two additions to the stage (commit 29801c3), run as
``ECO_FIRST_ROUND=4 ECO_ROUNDS=4 make openroad-script SCRIPT=flow/eco.tcl
THREADS=10`` in run 5's build folder, so its rounds 1 to 3 are run 7's
(made at commit 654e646). ``make eco`` at commit 29801c3 would run all
rounds with the additions and has not been run. Timing is at ss_100C_1v60
for setup and ff_n40C_1v95 for hold in the functional mode with scan_en
free, on the stage's own extraction, unless a line says otherwise.

Changes, with the cause each answers
------------------------------------

Run 7 left 38 pins over the 0.5 ns slew limit at ss (run 7 record):

- The roots of the macro branches (clock_macro_root_*) now take part in
  the half-way buffering of nets routed round a macro, with a clkbuf_16 on
  a clock net. The u_avg1 clk0 root (routed 1,111 um between pins 953 um
  apart, 15 antenna diodes) and clk1 root (1,542 um for 1,114 um) were at
  0.55 and 0.60 ns. A repeater there delays the macro pin and its capture
  registers together. The spine and the other tree nets stay out: a
  repeater in the spine would take every clk_core sink later, and the
  latest is within 50 ps of the 3.5 ns insertion limit.
- From the second round on, a signal net still over the limit on the
  extracted parasitics gets a buf_8 beside its driver. The slew repair
  judges such a net again on placement estimates and had left six 2-pin
  nets of 120 to 140 um behind o211ai_4, a211oi_4, o22ai_4 and a31oi_4
  drivers (0.50 to 0.54 ns) and three SRAM data inputs behind buf_2 and
  buf_4 (up to 0.55 ns) through three rounds.

Tried first in a session on run 7's database with its extraction, before
any repair: the two steps put in 2 repeaters and 9 buffers and left 5 of
the 38 pins over the limit on the session's estimates (the spine's four
and the clk_cfg mux's clk_scan input), with setup and hold unchanged.

Round 4
-------

Repair 03:18 to 03:25, routing to 03:45, report to 03:48. One pad step,
one setup skew step (clock_balance_610 back to clkdlybuf4s15_2, the map
read from -0.122 to +0.021 ns), the two clock repeaters
(clock_detour_4_148341 on clock_macro_root_408, clock_detour_4_248342 on
clock_macro_root_404), nine driver buffers, three SRAM input buffers on
the changed data nets, one cell resized by the slew repair, no setup or
hold repair needed, no npc.2 pair, 17 nets routed again, no marker and no
antenna violation. The shift-mode hold endpoints under 0.05 ns are the
four AXI outputs left to the tester budget (cfg_arready at +0.014 ns).
Extracted again::

  left: 5 slew and 0 capacitance violators, worst setup 0.025 ns, worst hold 0.105 ns

The five are the spine (clock_core_spine_313/X at 0.51 ns and its three
root drivers at 0.55 ns) and u_clock_mux_cfg.u_cell/A1 (0.53 ns).

Sign-off
--------

``make signoff FINAL_INPUT=eco_route_4 SIGNOFF_FLAGS="--record -j 11"`` at
commit 2001e5e (the pending list brought to the round's five pins), in
the same build folder, 03:49 to 04:40 (DRC 2,912 s)::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 5 pins over; worst clock_core_root_driver_310/A 0.5466 ns
             (at most 0.5), clock_core_root_driver_312/A 0.5465 ns (at most 0.5)
        fail slew/shift/ss_100C_1v60: the same 5 pins
  PASS  slack        45 of 45 items passed
  PASS  clocks       13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  SIGNOFF OPEN bpd (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt,
  levels, faults, record

Figures: setup +0.02488 ns at ss in func (u_tables.table_address[0] to
u_tables.tbl_rdata[11]); hold at ff +0.104713 ns in func, +0.051892 ns at
registers in shift and +0.01753 ns at the output cfg_arready in shift;
clock slew at tt 128.94 ps at the worst pin; port skew 0.289 ns (clk_core)
and 0.569 ns (clk_cfg) at ss; SRAM output capacitance at most 20.38 fF
(limit 27.56); 88,321 signal nets with no open, no short and no router
marker; no DRC marker; LVS compared 510,759 instances; IR drop 0.139%
(2.5 mV); power 130.3 mW at tt on the workload (an estimate); wire
3.448 m. runs/signoff.csv holds the recorded figures.

The project's clock check on the routed database (hand-off SPEF, slow
rules)::

  PASS insertion      max 3.438 ns, mean of unscheduled 3.160 ns, over 5840 sinks, limit 3.5
  PASS skew           0.567 ns over 5826 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 2.879 ns, -0.281 ns from clk_core, limit 0.3
  PASS schedule       0 entries, 0 sinks more than 150 ps off their plan
  PASS capture        233 registers at -0.020 to +0.115 ns from their macro, window -0.2 to +0.3
  PASS hold_area      153 hold buffers, 1526 um2, 0.22% of 704652 um2 of standard cells, limit 8%

The clock check after the tree, the floorplan check, the scan shift
simulation of the final netlist (8 chains, 6,176 bits compared) and the
four-state simulation pass as well.

Hand-off in the same build folder (``FINAL_INPUT=eco_route_4``): ``make
handoff`` (8 minutes, SPEF now a corner a session with the kit's corner
rules), ``make handoff-check`` (11 minutes: abstract equal to the DEF,
netlist proved equal, 20 Liberty arcs within 2 ps at each corner, every
constraint file read back with port delays within 1 ps) and ``make
handoff-check-bad`` (6 minutes: each comparison fails on its damaged
view).

What is left
------------

Five clock pins over the limit at ss, on two nets:

- The clk_core spine (clock_core_spine_313, a clkbuf_16 beside the core
  mux at the south edge) reaches its three root drivers above u_avg1 by
  going up the channel between u_hist1 and u_hist2 and round the east
  end of u_avg1 (pins 1,020 um apart). A repeater in it would delay every
  clk_core sink, by a rough estimate about 0.1 ns, and the latest sink is
  at 3.438 ns against the 3.5 ns limit. The root drivers below the macro
  row, or a channel through the u_avg row, would shorten it; either means
  building the tree and routing again.
- The clk_scan branch to the clk_cfg mux (clk_scan_cfg47256, a clkbuf_16
  at (746, 549) to the mux at the west edge, 1.3 mm). A repeater there
  would move clk_scan at the clk_cfg mux against the core mux, which the
  tree stage balanced for the shift mode; it was not tried.
