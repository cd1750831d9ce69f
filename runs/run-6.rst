Run 6: the post-route stage in sessions, and the release run
============================================================

Run 6 keeps run 5's flow up to routing unchanged (same inputs, so the same
routed database) and rebuilds the post-route stage (flow/eco.tcl) as
rounds of three OpenROAD sessions: a repair session on extracted
parasitics that ends in global routing, a routing session that routes in
detail from the repair session's database, and a report session that
extracts the result again. Timing is at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold in the functional mode unless a line says
otherwise.

What the stage does now, with the cause each change answers:

- Detailed routing restarts from the repair session's database. Run 5's
  stage routed again over an attempt that DRT-1231 had stopped, and its
  third attempt stalled at 2,945 markers. A pin without an access point
  (DRT-1231) or a net left open (DRT-0206) is recorded, and the next
  attempt removes the wires of those nets before it routes; pins seen in
  earlier runs start in flow/eco_access_pins.txt.
- A clock leaf whose sinks see more than 0.24 ns of slew at ss is split
  by a copy of its driver. Run 5's two clock pins at 160.87 ps at tt read
  0.275 ns at ss on the same database (a ratio of 1.71), so 0.24 ns
  stands for about 140 ps at tt.
- The shift mode is timed in a session of its own on the same parasitics,
  and each shift-mode hold endpoint under 0.05 ns whose functional setup
  slack is at least 2 ns gets a delay cell; output ports are left to the
  tester budget.
- Abutting cells whose nitride poly cut shapes break npc.2 are found from
  the kit's cell layouts (scripts/npc_pairs.py) and one of each pair is
  moved a site apart. The script flags the pair of run 5's marker
  (o21ai_1 beside and2_0, both R0) and the conb_1 pairs that the flow
  already pads.
- Repair keeps 10% of the slew and capacitance limits free, and buffer
  removal is off in timing repair (it stopped with GRT-0703 when it came
  to remove a buffer that the slew repair had just added).
- A net still over the slew limit and routed 400 um or more gets a buffer
  half-way along its global route (see below).
- Two rounds by default.

Development on run 5's routed database
--------------------------------------

The first round ran on the build folder of run 5 (commit 0c702b0, with a
global route between slew and timing repair that later commits removed).
It started from run 5's state (793 slew and 2 capacitance violators,
setup -0.173 ns, hold +0.053 ns), stepped 67 pads, split one clock leaf
(the gate copy with two registers 200 um apart), buffered 13 SRAM outputs
and 39 SRAM inputs, repaired 646 slew violations (451 resized, 149
buffers), took setup to +0.181 ns on its estimates, added 13 hold buffers
and put delay cells ahead of eight shift-mode hold endpoints (run 5's
-0.036 ns among them). No abutting pair broke npc.2 after legalization:
run 5's marker pair had gone, the o21ai_1 having been resized and its
neighbour moved.

Detailed routing stopped twice with DRT-1231, at the RESET_B pins of
u_regs.g_coef[11].active[1] and u_regs.g_coef[5].active[8] (the two pins
of run 5), each after about nine minutes; the third attempt, with both
nets unrouted, went from 10,418 markers after the first pass to none in
six passes, and two antenna rounds (23 nets, then one) left no violation.
Extracted again, the round left::

  left: 150 slew and 0 capacitance violators, worst setup -0.082 ns, worst hold -0.017 ns

The 150 slew violators lay on about 25 nets. Fourteen of them are routed
400 um or more, most round a macro (net47866: 1,925 um of route between
pins 704 um apart, 1.04 ns of slew behind a clkbuf_16, 730 um of it on
met1 along the south face of a macro row). The resizer buffers along a
Steiner tree of the pins and judges wire by one layer's figures per
micron, so it sees such a net's slew on the extracted parasitics but does
not mend it. The stage therefore buffers these nets half-way along their
global route (13 buffers in the release run's first round).

The project's clock check on that round's database (extracted, ss, no
derates)::

  PASS insertion      max 3.153 ns, mean of unscheduled 2.747 ns, over 5840 sinks, limit 3.5
  FAIL skew           0.662 ns over 5826 registers, limit 0.6
  PASS cfg_balance    clk_cfg mean 2.843 ns, +0.096 ns from clk_core, limit 0.3
  PASS capture        234 registers at -0.016 to +0.116 ns from their macro, window -0.2 to +0.3
  PASS hold_area      148 hold buffers, 1476 um2, 0.21% of 703973 um2 of standard cells, limit 8%

The registers' mean fell from 3.122 ns, as the round's repair session
read it after its pad step, to 2.747 ns once routed and extracted, while
the macro branches had been trimmed to the earlier mean: the latest
registers are then the read-capture registers of u_tables (3.10 to 3.12
ns) and the earliest the leaves that have no pad (2.455 ns at
clock_core_leaf_89). The second round's pad and trim step starts from
that extraction (branch mean 2.736 ns, pads stepped towards 2.777 ns).

The second round's first routing attempt ended its iterations with
DRT-0206: 20 tree nets (19 clk_cfg root nets and the clk_core spine) left
open. With their wires removed, the second attempt routed to no marker.
This is why the stage treats DRT-0206 as it treats DRT-1231.

Extracted again, the second round (commit 9d7daeb's stage, without the
half-way buffers, which came later) left::

  left: 127 slew and 0 capacitance violators, worst setup -0.017 ns, worst hold -0.014 ns

The setup path is still the map read (u_tables.slot_bank[16] to
u_tables.tbl_rdata[11]); the hold path (u_tables.g_capture_history[2]
to u_tables.reading_base) is timed here with scan_en free, as the stage
repairs, and runs through the scan input. The slew violators are the
routed detours above, which that round did not buffer.
