Run 9: a fifth post-route round for the clock drives left by run 8
==================================================================

Run 9 is one more round of the post-route stage on run 8's fourth-round
database, run as ``ECO_FIRST_ROUND=5 ECO_ROUNDS=6 make
openroad-script SCRIPT=flow/eco.tcl THREADS=10`` in run 5's build folder,
with the clock drive steps of flow/eco_clock_drive.tcl (landed in commit
91b64c8 with the shared half-way search of flow/eco_detour.tcl factored
out). Its rounds 1 to 3 are run 7's (commit 654e646) and its round 4 is
run 8's (commit 29801c3). Timing is at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold in the functional mode with scan_en free, on the
stage's own extraction. The build folder, with the round's database and
logs, was lost with its machine before a sign-off ran on it, so the
figures below are the ones read off the round's report while it ran, and
no sign-off figures exist for run 9.

Cause
-----

Run 8 left five clock pins over the 0.5 ns slew limit at ss (run 8
record). Read off run 8's database and its extraction:

- clock_core_spine_313 (clkbuf_16 at (1477, 16)) drives a net of 1.81 mm
  (met3 744 um, met4 1,066 um), 0.31 pF of which 53% is coupling, about
  600 ohm, to the root drivers 310 to 312 at (1487 to 1501, 995 to
  1015). A what-if on the pi model (sta::set_pi_model with set_elmore on
  the net) put a clkbuf_16 repeater half-way at about 0.19 ns more
  insertion, past the 3.5 ns limit; a pair of clkinv_16, one beside the
  spine buffer and one half-way, with the spine buffer resized to
  clkbuf_8, came out delay-neutral in the same model.
- clk_scan_cfg47256, the clk_scan branch from its clkbuf_16 at (746, 549)
  to the clk_cfg mux's A1 at (15, 1139), was a signal net routed on met1
  (737 um) and met2 (607 um), 2.27 kohm, 0.53 ns at the mux.
- Incremental global routing ignores the clock layer range and the
  layer adjustments for a net it routes again: in the first attempt the
  spine's second half went to met1 and met2 (1,453 ohm).

Changes
-------

- split_spine: the spine buffer becomes a clkbuf_8 driving a clkinv_16
  beside it (clock_core_spine_head_N) and a second clkinv_16 at the guide
  point half-way along the net (clock_core_spine_mid_N), which drives the
  root drivers.
- scan_branch_on_clock_layers: the clk_scan branch net becomes a clock net,
  with a clkdlybuf4s18_1 (clock_scan_cfg_delay_N) ahead of the clk_cfg
  mux's A1 to keep clk_scan at both muxes together in the shift mode.
- clock_drive_guides: after incremental global routing, the guides of those
  nets move from met1 to met3 and from met2 to met4, with a via stack from
  met1 to met3 at each pin's gcell.

Attempts
--------

9a, without the guide move (06:25 to 06:56): 0 slew and 0 capacitance
violators, setup +0.031 ns, hold +0.067 ns, but the spine's second half on
met1 and met2 (1,453 ohm, 0.140 pF; first half on met3 and met4, 270 ohm,
0.143 pF). The project's clock check: insertion 3.560 ns (FAIL, limit
3.5), skew 0.567 ns, cfg_balance -0.399 ns (FAIL, limit 0.3). Kept aside.

9b, with the guide move (07:09): routing stopped with DRT-0218 ("Guide is
not connected to design") on clock_core_spine_5_a and
clock_core_spine_head_5_clk, whose pins had their guide on met1 only, so
no via stack was made there. The pin list now takes the term guides too.

9c (08:20 to 08:50)::

  left: 0 slew and 0 capacitance violators, worst setup 0.045 ns, worst hold 0.095 ns

with no DRC marker after routing. The spine's second half on met3 (366 um)
and met4 (464 um); the clk_scan branch on met3 (739 um) and met4 (568 um),
508 ohm, 0.185 pF. The project's clock check on the round's slow
extraction::

  PASS insertion      max 3.486 ns, mean of unscheduled 3.205 ns
  PASS skew           0.567 ns
  FAIL cfg_balance    -0.328 ns from clk_core, limit 0.3
  PASS schedule, capture, hold_area

In the shift mode the lowest hold slacks were at the outputs, at ff:
cfg_arready +0.045 ns and cfg_bresp[1] +0.048 ns; at ss the worst was
+0.313 ns.

======================== ============== ==============
Figure                   run 8 (sign-   run 9c (stage
                         off)           report)
======================== ============== ==============
slew pins over 0.5 ns    5              0
setup at ss (ns)         +0.025         +0.045
hold at ff (ns)          +0.105         +0.095
clock insertion (ns)     3.438          3.486
skew (ns)                0.567          0.567
clk_cfg against clk_core -0.281         -0.328 (FAIL)
======================== ============== ==============

What it decided
---------------

The spine split and the clock-layer branch answer the slew row, but the
split makes every clk_core sink about 0.045 ns later than the model gave,
and with the clk_cfg tree unchanged since the tree stage the clk_cfg mean
fell 0.328 ns behind the clk_core mean. Each round of the post-route stage
now steps the clk_cfg trim on the extracted parasitics of the unchanged
nets, as the tree stage did on placement estimates (commit 91b64c8). That
step had run only on the tree stage's database (clk_cfg at -0.028 ns, no
step taken) when it landed.
