Clock tree trials 1: the tree built by script
=============================================

The stock tree of trial 0 missed the insertion limit on every sink, so a
series of trials on the placed database of run 2 (commit 8fffe86) looked
for a tree that meets 3.5 ns. Each trial built the clk_core tree with the
macro clock pins and the capture gates taken off it and measured the
register clock pins at ss_100C_1v60 with placement parasitics. They ran
by hand before the tree stage was written, and no database was kept.

First the stock builder was tried with other settings. Latency balancing
off (``-no_insertion_delay``) left the mux driving the tree root 1.3 mm
away, with 1.6 ns of slew and 1.3 ns of delay in the mux alone::

  u_clock_mux_core.u_cell/X (mux2_4)    0.363 pF   slew 1.585   1.348
  clkbuf_0_core_clk/X (clkbuf_16)       0.168 pF   slew 0.288   2.245

A chain of trunk buffers ahead of the builder made it skip the root net
(CTS-0105: the net already has a clock buffer). With a buffer inserted at
the mux after the build, a characterization limit of 0.3 ns and smaller
clusters, the builder still gave five levels of H-tree above the gates and
two or three below them.

================================================ ======================= ==========
Trial                                            insertion min/mean/max  skew
================================================ ======================= ==========
stock, latency balancing off                     4.17 / 5.79 / 6.46      2.29
stock, buffer at the mux after the build         3.34 / 4.96 / 5.62      2.28
stock, as above, 0.3 ns characterization         3.30 / 4.88 / 5.37      2.07
own, leaf buffers under each gate, fanout 6      3.49 / 4.44 / 5.13      1.64
own, gates copied to the leaves, pairs above     4.30 / 4.67 / 5.36      1.06
own, eight parallel trunks, mux2_8               2.97 / 3.25 / 4.00      1.03
own, leaf padding, as in the tree stage          2.95 / 3.18 / 3.48      0.53
================================================ ======================= ==========

Figures are in ns over the unscheduled clk_core registers, with the 5%
late derate of the constraints. The last row is the tree stage on the same
placement, after timing repair.

What decided the structure: a clkbuf_16 stage costs 0.3 to 0.45 ns at ss
however it is loaded, so insertion follows the number of stages. The
clock gates, copied until each copy drives at most 12 registers near it,
replace the leaf buffers, and parallel trunks from the mux replace the
top two levels of an H-tree. A sdlclkp_4 that drove eight leaf buffers
over 300 um took 0.93 ns, and one that drove the output registers spread
along the north edge took 1.07 ns, so gate groups are limited by load as
well as by count. Padding the early leaf drivers toward the late ones
took the skew from 1.03 to about 0.5 ns without raising the maximum.

What stayed open: the early branch. Its roots start at the same mux and
reach the macros in two stages less than the main tree, which puts the
macros and their capture registers about 1.0 ns ahead of the mean, not
the planned 1.5 ns, and the branch spreads over 0.6 ns across the 14
macro ports because their trunks differ in length.
