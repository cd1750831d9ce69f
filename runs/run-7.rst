Run 7: the post-route stage without the trunks' non-default rule
================================================================

Run 7 keeps run 5's flow up to routing unchanged (same inputs, so the same
routed database, run 5's) and changes the post-route stage
(flow/eco.tcl). Timing is at ss_100C_1v60 for setup and ff_n40C_1v95 for
hold in the functional mode with scan_en free, on the stage's own
extraction (the kit's OpenRCX rules of each corner and the kit's cut
resistances, as the sign-off command extracts), unless a line says
otherwise.

Why run 6's stage opened the clk_cfg trunks
-------------------------------------------

Run 6's second round ended with nine clk_cfg trunks open. To find where
they came from, the final database was built from run 6's first-round
database (the development round in run 5's build folder, which had been
kept) and the sign-off command's routing and parasitics checks were run on
it alone (``signoff run signoff/bpd.toml --only routing,parasitics``)::

  FAIL  parasitics   0 of 3 items passed
        fail ss_100C_1v60: 20 of 88047 loaded nets have no or partial parasitics
             (unrouted or open?): clock_cfg_root_360_clk, clock_cfg_root_345_clk, ... and 15 more
  FAIL  routing      4 of 7 items passed
        fail opens: 20 of 88243 signal nets open: clock_cfg_root_314_clk (clock_cfg_root_314/X
             on li1 at 29.140 1140.310 um does not reach u_axi.u_gate_request.u_cell/CLK), ...
        fail rules/Min_Area/met3: 41 ...
        fail rules/Min_Area/met4: 3 ...

So the first round already opens them. In the release clone too, the
second round's router stopped with DRT-0206 on twenty tree nets when it
read its first round's database (19 clk_cfg trunks and the clk_core
spine); the names that the check prints here (ten of the twenty) are
among them. Their pins had not moved (the root drivers at the west edge and
their loads up to 800 um east are where run 5 put them), but the router
had rewritten their wires (clock_cfg_root_345: 195 wire entries in run 5's
database, 250 after the round). Every open net that the check names carries the tree's non-default rule
(double width and spacing on met3 and met4; 41 nets have it: the 40
clk_cfg trunks and the clk_core spine). The router's own connectivity
check, at the end of the same session, passed them.

This also accounts for run 6's clock figures moving between rounds: with
the spine open in the release clone's first-round database, that round's
extraction read the clk_core registers' mean at 2.747 ns, against
3.110 ns on run 5's database with the same rules; the second round tuned
the pads and branch trims to that mean, and the project's clock check on
its result (run 6's final database, its own slow extraction) read a skew
of 0.773 ns and a mean of 3.123 ns.

The hand-off SPEF, which the project's clock check reads, was extracted
with the platform's single nominal rule set. On run 5's database the
check read a mean of 3.000 ns and a skew of 0.669 ns on it, and 3.110 ns
and 0.751 ns on the slow rules that sign-off uses. The hand-off SPEF is
now extracted a corner a session with the kit's corner rules
(scripts/write_views.tcl), so the release's 0.669 ns was read on the
lighter extraction.

Changes, with the cause each answers
------------------------------------

- The trunks that keep the non-default rule (the 40 clk_cfg trunks and
  the clk_core spine, 41 nets) lose it in the first round's repair
  session. With the rule taken off and their wires kept (commit fbfcb17,
  run 7a below), one trunk was still open after the first round, at a
  met4 piece under the minimum area. From commit 654e646 the repair
  session also removes their wires after the repair, and the routing
  session routes them again on the default rule from their global route.
- Nets routed round a macro get their half-way buffer before the slew
  repair (run 6 had it after, and missed the worst net).
- A setup miss at the start of a round, behind a leaf with a pad, steps
  that pad up while the leaf's registers keep 0.05 ns of hold and the
  paths they launch keep more slack than the endpoint (ECO_SKEW_HOLD). The
  repair that follows judges changed wires on placement estimates, which
  read the map read at +0.18 ns where the routed, extracted path had
  -0.218 ns (run 7a); a pad's master change keeps the extracted
  parasitics valid.
- Each round numbers its new tree cells from a base of its own. Run 7a's
  second round stopped at its start: the first round had added a trim cell
  ahead of a macro branch (clock_trim_1000001), and the second counted
  from the same base and met that name.
- Every round's routed database is kept (eco_route_N.odb), and three
  rounds are the default.

Run 7a (commit fbfcb17, trunks off the rule, wires kept)
--------------------------------------------------------

Round 1 on run 5's database took the slew violators at ss from 793 to
49 and capacitance from 2 to none, hold to +0.095 ns, but setup to
-0.218 ns at one endpoint (u_tables.slot_bank[16] to
u_tables.tbl_rdata[11]; the next endpoint had +0.029 ns). The repair had
read +0.181 ns on that path on its estimates; two of the repeaters it
put in long wires (wire48170, wire48152) took 0.42 and 0.39 ns once
routed. The routing and parasitics checks on that round's database::

  FAIL  routing      4 of 6 items passed
        fail opens: 1 of 88281 signal nets open: clock_cfg_root_326_clk (clock_cfg_root_326/X
             on li1 at 42.020 1144.490 um does not reach u_axi.u_gate_request.u_cell_copy12/CLK)
        fail rules/Min_Area/met4: 1 ...: clock_cfg_root_326_clk at 979.340 1311.380 um

The met4 piece is at the same place as in run 6's first round. The second
round stopped on the cell name, and the run was stopped.

Run 7 (commit 654e646)
----------------------

``make eco`` (ECO_ROUNDS 3, 12 threads) on run 5's routed database, in
run 5's build folder.

Round 1 (repair 00:56 to 01:03, routing to 01:22, report to 01:25):
41 nets taken off the rule, 67 pad steps and the macro branches trimmed
to the registers' mean, one clock leaf split, 13 SRAM outputs buffered,
72 half-way buffers on nets routed round macros, five setup skew steps
(clock_balance_610 ahead of the map read's capture registers among them),
578 slew violations repaired (423 cells resized, 107 buffers), 47 SRAM
inputs buffered, 13 hold buffers, three shift-mode delay cells, no npc.2
pair, 1,770 nets unrouted and routed again (19 minutes, no marker after
the antenna round). Extracted again::

  left: 44 slew and 0 capacitance violators, worst setup -0.125 ns, worst hold 0.095 ns

The sign-off command's routing and parasitics checks on that round's
database both pass (no open net, no marker). The project's clock check on
it, with the round's slow extraction::

  PASS insertion      max 3.452 ns, mean of unscheduled 3.170 ns, over 5840 sinks, limit 3.5
  PASS skew           0.568 ns over 5826 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 2.879 ns, -0.291 ns from clk_core, limit 0.3
  PASS capture        234 registers at -0.020 to +0.115 ns from their macro, window -0.2 to +0.3
  PASS hold_area      148 hold buffers, 1476 um2, 0.21% of 703978 um2 of standard cells, limit 8%

The clk_cfg balance is within 9 ps of its limit.

Round 2 (01:25 to 01:44): 6 pad steps, two setup skew steps, 102 slew
violations repaired (37 resized, 8 buffers), 5 hold buffers, 181 nets
routed again (9 minutes)::

  left: 41 slew and 0 capacitance violators, worst setup -0.010 ns, worst hold 0.105 ns

The slew violators left are mostly on clock nets, which the repair does not
touch (the spine's three loads at 0.56 ns, clock_macro_end_407/A at
0.60 ns, clock_trim_635/A), on SRAM data inputs and on the antenna diodes
of two macro nets.

Round 3 (01:44 to 02:08): 2 pad steps, one setup skew step (the balance
step had stepped clock_balance_610 down again, to -0.153 ns on the map
read; the setup step took it back up, to -0.010 ns, and timing repair
then took the path to +0.021 ns), 4 cells resized for slew, one half-way
buffer, 21 nets routed again (4 minutes)::

  left: 38 slew and 0 capacitance violators, worst setup 0.021 ns, worst hold 0.105 ns

Each round's figures as the stage read them, against the sign-off
command's on the same database where it ran (round 2's database was read
with ``--only drc,routing,parasitics,slack,clocks,electrical,antenna``,
stopped before DRC had reported, once round 3's was ready)::

  round   slew at ss   setup (ns)   hold (ns)   sign-off on the same database
  start   793          -0.173       +0.053      run 5: -0.173, 793 pins
  1       44           -0.125       +0.095      routing and parasitics pass
  2       41           -0.010       +0.105      setup -0.010221 (1 endpoint), 41 pins,
                                                hold and clocks pass (clocks failed only
                                                on its pending row)
  3       38           +0.021       +0.105      below

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 11"`` at commit a69a3cb, in the
same build folder, on the third round's database (02:15 to 03:03 for the
command; DRC 2,748 s), with the pending list brought to what the second
round's partial reading and the stage's own figures showed::

  OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 38 pins over; worst clock_macro_end_407/A 0.5987 ns (at most 0.5),
             ANTENNA_1315/DIODE 0.5985 ns (at most 0.5)
        fail slew/shift/ss_100C_1v60: the same 38 pins
  PASS  slack        45 of 45 items passed
  PASS  clocks       13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  SIGNOFF OPEN bpd (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt,
  levels, faults, record

Figures: setup +0.020947 ns at ss in func (u_tables.table_address[0] to
u_tables.tbl_rdata[11]); hold at ff +0.104891 ns in func and +0.014155
ns in shift (the output cfg_arready; +0.055584 ns at registers); clock
slew at tt 128.95 ps at the worst pin; port skew 0.288 ns (clk_core) and
0.569 ns (clk_cfg) at ss; capacitance at most 20.38 fF on SRAM outputs
(limit 27.56); 88,307 signal nets with no open, no short and no router
marker; 236 KLayout rules with no marker; LVS compared 510,763 instances;
IR drop 0.139% (2.5 mV); power 130.3 mW at tt on the workload (an
estimate, the SRAMs counted from their views and the configured 5 mW);
wire 3.448 m. runs/signoff.csv holds the recorded figures.

The 38 slew pins at ss, by net (the stage's report of round 3, with the
same count and worst pin as sign-off)::

  clock_macro_root_404_clk   16 pins (15 antenna diodes, clock_trim_635/A)  0.54-0.55 ns
                             u_avg1 clk0 branch root, 951 um between pins, routed round the macro
  clock_macro_root_408_clk   2 pins (clock_macro_end_407/A, a diode)         0.60 ns
                             u_avg1 clk1 branch root, 1,118 um between pins
  clock_core_spine_313_clk   4 pins (the spine and its three root drivers)   0.53-0.56 ns
                             from the mux at the south edge to the root drivers above u_avg1,
                             round its east end
  clk_scan_cfg47256          1 pin (u_clock_mux_cfg A1)                      0.53 ns
  three SRAM data inputs     u_avg1 din0[2], din0[23], u_avg0 din0[26]       0.50-0.55 ns
  six signal nets            2-pin nets of 120 to 140 um behind o211ai_4,
                             a211oi_4, o22ai_4 and a31oi_4 drivers           0.50-0.54 ns

The repair leaves clock nets to the tree. A repeater half-way along the
spine would add, by a rough estimate from the spine's stage delay (0.54
ns into 0.338 pF in round 1 of run 7a), about 0.1 ns to every clk_core
sink, and the latest sink is at 3.452
ns against the 3.5 ns limit, so the spine needs a shorter route (it goes
round the east end of u_avg1 to reach the root drivers above it) rather
than a repeater.

The project's checks after the command: the clock check on the routed
database (hand-off SPEF, now extracted with the kit's slow rules)::

  PASS insertion      max 3.452 ns, mean of unscheduled 3.173 ns, over 5840 sinks, limit 3.5
  PASS skew           0.567 ns over 5826 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 2.879 ns, -0.295 ns from clk_core, limit 0.3
  PASS schedule       0 entries, 0 sinks more than 150 ps off their plan
  PASS capture        233 registers at -0.020 to +0.115 ns from their macro, window -0.2 to +0.3
  PASS hold_area      153 hold buffers, 1526 um2, 0.22% of 704433 um2 of standard cells, limit 8%

and the clock check after the tree, the floorplan check on the final
database, the scan shift simulation of the final netlist (8 chains, 6,176
bits compared) and the four-state simulation pass as well.
