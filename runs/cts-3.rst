Clock tree trials 3: hubs in the channels, and the slew of the tree's roots
===========================================================================

Two tree stages ran on run 5's stitched database (commits 68f7b55 and
ced2e6a) before its routing stage. Figures come from the clock check
(``make check-clock-tree``: ss_100C_1v60, placement estimate of the
parasitics, no OCV derate) and from the tree stage's own summary
(build/flow/reports/cts_summary.rpt, the flow's constraints with their
derates).

Hubs in the channels beside u_avg1
----------------------------------

Global route trial 2 left about 0.19 ns of delay common to every clk_core
sink on the spine and root trunks, which run round u_avg1 from the mux
(x 1478 um, at the south edge, in the 40 um channel between u_hist1 and
u_hist2) to the one hub above u_avg1. Commit 68f7b55 put a hub above each
channel beside u_avg1 (x 1023.7 and 1927.2 um) and led each top buffer's
root trunk from the hub on its side (18 and 11 top buffers), with one
spine at the mux driving the root drivers of both hubs.

The tree came out later, not earlier::

  clock check after the tree     one hub (ced2e6a)   two hubs (68f7b55)
  latest clk_core sink (ns)      3.302               3.590   FAIL, limit 3.5
  mean of unscheduled (ns)       3.014               3.267
  skew (ns)                      0.500               0.501

The spine now drives both channels through the band between the macro
rows, about 2,400 um of wire on one clkbuf_16, and a top buffer on the far
side of its channel gains nothing: the way from the mux to it through the
channel is as long as the way round the macro was. Commit 75909c8 went
back to one hub. Nothing of this trial went into run 5.

Slew at the roots of the cfg tree and of long trunks
----------------------------------------------------

With one hub, the tree stage's summary listed 69 pins over the 0.5 ns
slew limit at ss. 41 were the output of the cfg tree's delay buffer and
the inputs of the 40 roots that it alone drove (0.55 ns), and 19 were at
either end of trunks of 1,650 to 1,730 um (clock_cfg_root and
clock_macro_root outputs, macro_end inputs and the AXI gate copies' clock
pins, 0.55 to 0.58 ns); two more were inside the tree and seven on data
pins. The longest clk_core trunk is 1,466 um and was not among them.

Commit ced2e6a gives the cfg tree root drivers of at most CTS_ROOT_FANOUT
roots, as the core tree has, and lowers the trunk length that gets a
half-way repeater from 1,800 to 1,500 um, which leaves every clk_core
trunk as it was::

  after the tree stage             before (75909c8)   after (ced2e6a)
  pins over 0.5 ns at ss           69                 8
    on the clock tree              62                 1 (0.50 ns)
  latest clk_core sink (ns)        3.302              3.302
  skew (ns)                        0.500              0.500
  clk_cfg mean from clk_core (ns)  -0.089             -0.028
  hold buffers                     105                106
  setup / hold worst slack (ns)    +0.046 / +0.102    +0.046 / +0.101

The seven others are data pins (u_tables.slot_active[15] driving
the g_slot[16] gate copies, and two others) at 0.51 ns, which the
post-route repair judges on extracted parasitics. Run 5 was routed from
this tree.

A repeater on the spine
-----------------------

On run 5's first global route the spine and the root drivers took
1.14 ns of the latest path's 3.53 ns (see the record of run 5). A trial on
run 5's stitched database, not committed, counted a trunk's length as
routed (the Manhattan length plus the way round any macro that its
vertical run crosses, the nearer side and back) and put a repeater on the
spine in the band below the middle row (1478, 514 um), and one on every
trunk whose length so counted passes 1,500 um. The same study session as
run 5's repeated the first global route on each tree (ss, no derates)::

                                  run 5's tree    with the repeaters
  latest clk_core register (ns)   3.531           3.647
  earliest (ns)                   2.894           3.101
  skew (ns)                       0.637           0.546
  mux to root driver output (ns)  1.487           1.654

The repeater takes 0.51 ns of its own at ss, more than the wire that it
cuts off saves, so the latest register came 0.12 ns later; skew fell
because the padding then had less to make up. The change was not taken.
