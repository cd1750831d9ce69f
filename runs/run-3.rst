Run 3: the first full pass
==========================

Run 3 took the netlist of run 2 (COEF_WIDTH 12) through every stage once,
from the floorplan with row M spread (global route trial 1) to a routed
database and a GDS, at commit 50a811b. Each stage ran under make from its
own script, with eight threads for placement and the tree stage and twelve
for routing. The figures below are at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, in the functional mode with scan_en free, and rest
on the typical-only SRAM model, so they are estimates.

Stages
------

============== ======== ======== ======== ========== ============== ========
Stage          WNS (ns) TNS (ns) hold     overflow   DRC            minutes
============== ======== ======== ======== ========== ============== ========
placement      -0.273   -1.422   +0.050   n/a        n/a            20
stitch         n/a      n/a      n/a      n/a        n/a            6
clock tree     +0.060   0.000    +0.100   n/a        n/a            12
global route   -0.255   -4.740   +0.040   0          n/a            32
detailed route n/a      n/a      n/a      n/a        0 markers      49
============== ======== ======== ======== ========== ============== ========

Placement and the tree stage time with placement parasitics, global route
with its own. Global routing started from 837 failing endpoints (WNS
-1.644 ns), which repair took to -0.106 ns with 112 buffers and 1,161
upsized cells. Antenna repair then added 3,038 diodes in five rounds, and
the diodes took WNS back to -0.255 ns on the sequencer's update path::

  Startpoint: u_calib_seq.reference[1]$_DFF_PN0_
  Endpoint: u_calib_seq.delta[0]$_DFF_P_
                                    -0.255   slack (VIOLATED)

Detailed routing reached zero markers in 21 iterations, with 3.38 m of
wire (met1 1.32 m, met2 1.06 m, met3 0.83 m, met4 0.17 m, met5 none) and
537,345 vias. The check after it found 150 nets over the antenna ratio,
which three rounds of diodes and rerouting took to one and then none. The
final database holds 372,501 fill cells and streams to a GDS of 505,490
instances of 177 masters in 28 s.

Scan
----

The stitch stage made eight chains of 723 registers, 5,784 in all, with
one lockup latch where chain 0 passes from the 96 clk_cfg registers to
clk_core, and the 256 read-capture registers at the ends of the chains.
Its first attempt on this placement stopped, because repair wanted a
buffer ahead of the lockup latch, which the stage held::

  [ERROR RSZ-3006] Failed to insert buffer before loads for net net203

The stage now holds only its port buffers. The shift simulation passed all
eight chains of the post-tree netlist and of the final netlist, 6,040 bits
each time.

Clock tree
----------

The tree stage's own report after repair, with the 5% late derate, gave a
mean unscheduled insertion of 3.38 ns and a maximum of 3.73 ns. The clock
check, without derates, read:

============================= ============= =============== ==========
Item                          after tree    routed          limit
============================= ============= =============== ==========
insertion, any clk_core sink  3.550 ns      3.899 ns        3.5 ns
mean unscheduled insertion    3.223 ns      3.050 ns
skew, unscheduled registers   0.501 ns      1.218 ns        0.6 ns
clk_cfg mean against clk_core -0.107 ns     -0.097 ns       0.3 ns
capture against its macro     +0.100 to     +0.088 to       -0.2 to
                              +0.110 ns     +0.114 ns       +0.3 ns
hold buffers                  143, 0.21%    181, 0.27%      8%
============================= ============= =============== ==========

The routed figures use the SPEF written by OpenRCX with the platform's
rules. 99% of the registers arrive by 3.47 ns. The late few sit behind
leaf drivers that the tree stage padded on placement estimates, which
routing then made late on their own::

  clock_core_tree_161/X (clkbuf_16)   0.324 pF   3.014
  clock_balance_534/X (clkbuf_2)      0.010 pF   3.642
  clock_core_leaf_48/X (clkbuf_16)    0.033 pF   3.898
  u_tables.history_write[3]/CLK                  3.899

The schedule is missed by every entry. All offsets are planned at -1.5 ns,
and the table gives them in ns after the tree and routed (the capture rows
are the registers behind each port's capture gates):

================================ ============= ============= ============= =============
Sinks                            port 0 tree   port 0 routed port 1 tree   port 1 routed
================================ ============= ============= ============= =============
u_hist0 clock pins               -1.00         -1.04         -0.83         -0.84
u_hist1 clock pins               -0.86         -0.76         -1.10         -0.97
u_hist2 clock pins               -1.14         -0.99         -1.09         -0.98
u_hist3 clock pins               -0.86         -0.87         -0.81         -0.86
u_avg0 clock pins                -0.79         -0.87         -0.49         -0.32
u_avg1 clock pins                -0.82         -0.55         -1.02         -0.66
u_base clock pins                -0.86         -0.92         -0.48         -0.56
u_hist0 to u_hist3 capture                                   -0.70..-0.99  -0.73..-0.88
u_avg0 and u_avg1 capture                                    -0.38, -0.91  -0.22, -0.56
u_base capture                   -0.76         -0.82         -0.37         -0.46
================================ ============= ============= ============= =============

The early branch reaches its sinks after the mux, a delay cell, a root
with a trunk of up to 2.2 mm and a gate, so it cannot come earlier than
about 1.9 ns, and its ports spread by 0.6 ns because their trunks differ.
Review findings R17 to R19 name the fixes: a trim cell for each macro
branch, offsets planned from the slowest branch, and load limits from the
typical corner.

Sign-off
--------

The sign-off command ran on the final database and GDS in five parts at
once, one group of checks each (timing, layout, decks, logic, function),
so that the slow checks (drc and lvs) ran beside the others; the parts
together cover every check. A whole run with --record started afterwards
had passed or left open every check but drc when this record was written,
with the same results, so runs/signoff.csv is not written yet. Three of them were run again after the fixes
that the first results called for: the bench's scan_out assertion (power,
IR and gatesim failed on the final netlist with "scan_out not low in
functional mode"), the allowances for the constant response bits, the
ignored address bits and the shift-mode reset crossings (structure and
crossings), and the SRAM pins and scan ports in the timing configuration.

=========== ============================================================
Check       Result on run 3
=========== ============================================================
lock        pass
design      pass
bench       pass, 18 cycles of latency, 1000 fits per 1000 cycles
coverage    pass
mutants     pass, the one known survivor in the CORDIC angle
gatesim     pass on the synthesized and the final netlist, all starts
size        pass, 66,972 cells in the synthesized netlist
equiv       pass, final against synthesized netlist
rtl         fail: 672 registers reported different, 158 undecided
structure   pass, with the lockup latch and two constant outputs listed
crossings   pass
placement   pass
macros      pass
grid        pass
routing     pass
antenna     pass
power       pass, 126.6 mW (64.2 mW of it in the SRAMs, estimate)
ir          pass, 0.14% (2.5 mV) from the met5 pins
drc         pass, the kit's KLayout deck in 59 minutes
lvs         pass, Magic's extraction in 31 minutes
corners     pass
parasitics  pass
slack       fail: setup -0.173 ns (func, ss), hold -0.558 ns (shift, ss)
clocks      fail: port registers 0.913 ns from the mean, clock slew 167 ps
            at tt
electrical  fail: 608 pins over 0.5 ns of slew at ss, five SRAM outputs
            over their capacitance limit
sdc         pass
constrained pass
exceptions  pass
record      open: no whole run with --record yet
=========== ============================================================

The tool's lines for the timing misses::

  fail setup/func/ss_100C_1v60: -0.17336 ns (at least 0), u_tables.g_slot[16].bucket[0]$_DFF_P_/Q
       to u_tables.tbl_rdata[29]$_DFF_P_/D; 1 of 13107 endpoints miss, by 0.1734 ns in all
  fail hold/shift/ss_100C_1v60: -0.55811 ns (at least 0), cfg_araddr[3] to
       u_axi.request_address[3]$_DFF_P_/D; 22 of 20047 endpoints miss, by 5.929 ns in all
  fail port_skew/func/ss_100C_1v60/clk_core: 0.91332 ns (at most 0.5),
       u_tables.g_capture_history[2].word[1]$_DFF_P_/CLK at 2.188, mean 3.102; 10 of 111 port registers over

The project's own checks ran beside it: the floorplan check on the final
database and the four-state simulation passed, the shift simulation passed
all eight chains of the final netlist, and the clock checks failed as the
clock tree section shows. Each miss stands in signoff/pending.

What failed or went unchecked
-----------------------------

- Insertion, skew and the schedule miss their limits, as above, and stand
  in signoff/pending under clock_insertion, clock_skew and clock_schedule.
- 17 pins broke the 0.5 ns slew limit after the tree (placement
  estimate, 0.50 to 0.60 ns), 14 of them on clock trunks and early roots.
- The maximum insertion after the tree rose from 3.31 ns (the tree stage
  without trunk repeaters, on the run-2 placement) to 3.55 ns. The
  repeaters on trunks over 1.8 mm and the new placement both moved it,
  and no run separated the two.
- The antenna loop ran its three rounds and the last detailed route left
  zero markers, but no antenna check ran after it in the flow. The
  sign-off command's antenna check passed on the final database.
- make signoff has not run from a clean checkout. Run 3 ran stage by stage
  in the build folder: synthesis about 4 minutes, placement 20, stitching
  6, the tree stage 12, routing 81, the final database and GDS 1, and the
  sign-off parts up to 50 minutes each, side by side.
- The rtl check pairs registers of the RTL with those of the final
  netlist. Synthesis merged equal registers and removed constant ones, and
  the check reports 672 registers and cfg_wready as different and 158 as
  undecided. Gate-level simulation of the same netlist passes every run of
  the bench from every start, but which registers differ, and why, was not
  looked into.
