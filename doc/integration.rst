Alnitak-BPD integration notes
=============================

``bpd`` is delivered to the chip as one hard block on sky130hd, built flat
from sky130_fd_sc_hd cells and seven sky130_sram_2kbyte_1rw1r_32x512_8
macros. It has one supply pair (VDD and VSS at 1.8 V), three clocks and
two resets. The function of every port is given in the Alnitak-BPD
interface specification, and the design in the Alnitak-BPD design plan.

The outline, pin and strap tables below were written by
``make handoff-pins`` from the final database of run 18 (commit f2337a3,
signed off), and every figure in these notes is run 18's.

Outline
-------

The block is a rectangle with its origin at the lower left corner. The
core is inset by 10.12 um (22 sites) at the west and east edges and by
10.88 um (four rows) at the south and north edges.

====  ===============  ================  =================
Area  Lower left (um)  Upper right (um)  Size (um)
====  ===============  ================  =================
Die   0, 0             2952.74, 1928.48  2952.74 x 1928.48
Core  10.12, 10.88     2942.62, 1917.6   2932.5 x 1906.72
====  ===============  ================  =================

The abstract gives the outline as a class BLOCK macro named ``bpd``.

Pins
----

Signal pins sit on three edges, none on the east edge. The north edge
carries the sample and result buses in one group centred on the edge, the
west edge the AXI4-Lite slave with clk_cfg and rst_cfg_n at its south end,
and the south edge clk_core, rst_core_n and the scan ports, centred on the
edge beside the core clock mux. Each pin is a single rectangle that
touches the die edge.

=====  ====  =====  =========  ==========  ====================
Edge   Pins  Layer  Size (um)  Pitch (um)  Span (um)
=====  ====  =====  =========  ==========  ====================
north  96    met2   0.28 x 1   20.24       x 514.97 to 2437.77
west   116   met3   1 x 0.3    5.44        y 1140.7 to 1766.3
south  21    met2   0.28 x 1   1.84        x 1457.97 to 1494.77
=====  ====  =====  =========  ==========  ====================

Coordinates are pin centres in um from the block origin: x on the north
and south edges, y on the west edge.

==============  =====  ===========
Port            Edge   Centre (um)
==============  =====  ===========
smp_data[0]     north  514.97
smp_data[1]     north  535.21
smp_data[2]     north  555.45
smp_data[3]     north  575.69
smp_data[4]     north  595.93
smp_data[5]     north  616.17
smp_data[6]     north  636.41
smp_data[7]     north  656.65
smp_data[8]     north  676.89
smp_data[9]     north  697.13
smp_data[10]    north  717.37
smp_data[11]    north  737.61
smp_data[12]    north  757.85
smp_data[13]    north  778.09
smp_data[14]    north  798.33
smp_data[15]    north  818.57
smp_data[16]    north  838.81
smp_data[17]    north  859.05
smp_data[18]    north  879.29
smp_data[19]    north  899.53
smp_data[20]    north  919.77
smp_data[21]    north  940.01
smp_data[22]    north  960.25
smp_data[23]    north  980.49
smp_data[24]    north  1000.73
smp_data[25]    north  1020.97
smp_data[26]    north  1041.21
smp_data[27]    north  1061.45
smp_data[28]    north  1081.69
smp_data[29]    north  1101.93
smp_data[30]    north  1122.17
smp_data[31]    north  1142.41
smp_data[32]    north  1162.65
smp_data[33]    north  1182.89
smp_data[34]    north  1203.13
smp_data[35]    north  1223.37
smp_data[36]    north  1243.61
smp_data[37]    north  1263.85
smp_data[38]    north  1284.09
smp_data[39]    north  1304.33
smp_data[40]    north  1324.57
smp_data[41]    north  1344.81
smp_data[42]    north  1365.05
smp_data[43]    north  1385.29
smp_data[44]    north  1405.53
smp_data[45]    north  1425.77
smp_data[46]    north  1446.01
smp_data[47]    north  1466.25
smp_tag[0]      north  1486.49
smp_tag[1]      north  1506.73
smp_tag[2]      north  1526.97
smp_valid       north  1547.21
smp_turn        north  1567.45
beam_dump       north  1587.69
res_phase[0]    north  1607.93
res_phase[1]    north  1628.17
res_phase[2]    north  1648.41
res_phase[3]    north  1668.65
res_phase[4]    north  1688.89
res_phase[5]    north  1709.13
res_phase[6]    north  1729.37
res_phase[7]    north  1749.61
res_phase[8]    north  1769.85
res_phase[9]    north  1790.09
res_phase[10]   north  1810.33
res_phase[11]   north  1830.57
res_phase[12]   north  1850.81
res_phase[13]   north  1871.05
res_phase[14]   north  1891.29
res_phase[15]   north  1911.53
res_charge[0]   north  1931.77
res_charge[1]   north  1952.01
res_charge[2]   north  1972.25
res_charge[3]   north  1992.49
res_charge[4]   north  2012.73
res_charge[5]   north  2032.97
res_charge[6]   north  2053.21
res_charge[7]   north  2073.45
res_charge[8]   north  2093.69
res_charge[9]   north  2113.93
res_charge[10]  north  2134.17
res_charge[11]  north  2154.41
res_charge[12]  north  2174.65
res_charge[13]  north  2194.89
res_charge[14]  north  2215.13
res_charge[15]  north  2235.37
res_bucket[0]   north  2255.61
res_bucket[1]   north  2275.85
res_bucket[2]   north  2296.09
res_bucket[3]   north  2316.33
res_bucket[4]   north  2336.57
res_bucket[5]   north  2356.81
res_bucket[6]   north  2377.05
res_bucket[7]   north  2397.29
res_bucket[8]   north  2417.53
res_valid       north  2437.77
clk_cfg         west   1140.7
rst_cfg_n       west   1146.14
cfg_araddr[0]   west   1151.58
cfg_araddr[1]   west   1157.02
cfg_araddr[2]   west   1162.46
cfg_araddr[3]   west   1167.9
cfg_araddr[4]   west   1173.34
cfg_araddr[5]   west   1178.78
cfg_araddr[6]   west   1184.22
cfg_araddr[7]   west   1189.66
cfg_araddr[8]   west   1195.1
cfg_araddr[9]   west   1200.54
cfg_araddr[10]  west   1205.98
cfg_araddr[11]  west   1211.42
cfg_araddr[12]  west   1216.86
cfg_araddr[13]  west   1222.3
cfg_araddr[14]  west   1227.74
cfg_araddr[15]  west   1233.18
cfg_arready     west   1238.62
cfg_arvalid     west   1244.06
cfg_awaddr[0]   west   1249.5
cfg_awaddr[1]   west   1254.94
cfg_awaddr[2]   west   1260.38
cfg_awaddr[3]   west   1265.82
cfg_awaddr[4]   west   1271.26
cfg_awaddr[5]   west   1276.7
cfg_awaddr[6]   west   1282.14
cfg_awaddr[7]   west   1287.58
cfg_awaddr[8]   west   1293.02
cfg_awaddr[9]   west   1298.46
cfg_awaddr[10]  west   1303.9
cfg_awaddr[11]  west   1309.34
cfg_awaddr[12]  west   1314.78
cfg_awaddr[13]  west   1320.22
cfg_awaddr[14]  west   1325.66
cfg_awaddr[15]  west   1331.1
cfg_awready     west   1336.54
cfg_awvalid     west   1341.98
cfg_bready      west   1347.42
cfg_bresp[0]    west   1352.86
cfg_bresp[1]    west   1358.3
cfg_bvalid      west   1363.74
cfg_rdata[0]    west   1369.18
cfg_rdata[1]    west   1374.62
cfg_rdata[2]    west   1380.06
cfg_rdata[3]    west   1385.5
cfg_rdata[4]    west   1390.94
cfg_rdata[5]    west   1396.38
cfg_rdata[6]    west   1401.82
cfg_rdata[7]    west   1407.26
cfg_rdata[8]    west   1412.7
cfg_rdata[9]    west   1418.14
cfg_rdata[10]   west   1423.58
cfg_rdata[11]   west   1429.02
cfg_rdata[12]   west   1434.46
cfg_rdata[13]   west   1439.9
cfg_rdata[14]   west   1445.34
cfg_rdata[15]   west   1450.78
cfg_rdata[16]   west   1456.22
cfg_rdata[17]   west   1461.66
cfg_rdata[18]   west   1467.1
cfg_rdata[19]   west   1472.54
cfg_rdata[20]   west   1477.98
cfg_rdata[21]   west   1483.42
cfg_rdata[22]   west   1488.86
cfg_rdata[23]   west   1494.3
cfg_rdata[24]   west   1499.74
cfg_rdata[25]   west   1505.18
cfg_rdata[26]   west   1510.62
cfg_rdata[27]   west   1516.06
cfg_rdata[28]   west   1521.5
cfg_rdata[29]   west   1526.94
cfg_rdata[30]   west   1532.38
cfg_rdata[31]   west   1537.82
cfg_rready      west   1543.26
cfg_rresp[0]    west   1548.7
cfg_rresp[1]    west   1554.14
cfg_rvalid      west   1559.58
cfg_wdata[0]    west   1565.02
cfg_wdata[1]    west   1570.46
cfg_wdata[2]    west   1575.9
cfg_wdata[3]    west   1581.34
cfg_wdata[4]    west   1586.78
cfg_wdata[5]    west   1592.22
cfg_wdata[6]    west   1597.66
cfg_wdata[7]    west   1603.1
cfg_wdata[8]    west   1608.54
cfg_wdata[9]    west   1613.98
cfg_wdata[10]   west   1619.42
cfg_wdata[11]   west   1624.86
cfg_wdata[12]   west   1630.3
cfg_wdata[13]   west   1635.74
cfg_wdata[14]   west   1641.18
cfg_wdata[15]   west   1646.62
cfg_wdata[16]   west   1652.06
cfg_wdata[17]   west   1657.5
cfg_wdata[18]   west   1662.94
cfg_wdata[19]   west   1668.38
cfg_wdata[20]   west   1673.82
cfg_wdata[21]   west   1679.26
cfg_wdata[22]   west   1684.7
cfg_wdata[23]   west   1690.14
cfg_wdata[24]   west   1695.58
cfg_wdata[25]   west   1701.02
cfg_wdata[26]   west   1706.46
cfg_wdata[27]   west   1711.9
cfg_wdata[28]   west   1717.34
cfg_wdata[29]   west   1722.78
cfg_wdata[30]   west   1728.22
cfg_wdata[31]   west   1733.66
cfg_wready      west   1739.1
cfg_wstrb[0]    west   1744.54
cfg_wstrb[1]    west   1749.98
cfg_wstrb[2]    west   1755.42
cfg_wstrb[3]    west   1760.86
cfg_wvalid      west   1766.3
scan_in[0]      south  1457.97
scan_in[1]      south  1459.81
scan_in[2]      south  1461.65
scan_in[3]      south  1463.49
scan_in[4]      south  1465.33
scan_in[5]      south  1467.17
scan_in[6]      south  1469.01
scan_in[7]      south  1470.85
scan_mode       south  1472.69
rst_core_n      south  1474.53
clk_core        south  1476.37
clk_scan        south  1478.21
scan_en         south  1480.05
scan_out[0]     south  1481.89
scan_out[1]     south  1483.73
scan_out[2]     south  1485.57
scan_out[3]     south  1487.41
scan_out[4]     south  1489.25
scan_out[5]     south  1491.09
scan_out[6]     south  1492.93
scan_out[7]     south  1494.77
==============  =====  ===========

Supply
------

VDD and VSS leave the block as horizontal met5 straps, which are the
block's only supply pins. Every strap is 1.6 um wide. Sixteen pairs run
the width of the core, from x 10.12 to 2942.62 um, each with VSS below
VDD and 4.0 um between them, and repeat every 120.52 um (a sixth of the
macro column pitch). One shorter pair, VDD below VSS, lies below the
macro rows, from x 25.73 to 2925.41 um. Inside
the block, pairs of met4 straps every 241.04 um join met5 to the met1
rails, and the macro rings are on met4.

===  =====  ===========  =========  ==========  ===========  =========
Net  Layer  y from (um)  y to (um)  Width (um)  x from (um)  x to (um)
===  =====  ===========  =========  ==========  ===========  =========
VDD  met5   28.1         29.7       1.6         25.73        2925.41
VSS  met5   34.9         36.5       1.6         25.73        2925.41
VSS  met5   70.34        71.94      1.6         10.12        2942.62
VDD  met5   75.94        77.54      1.6         10.12        2942.62
VSS  met5   190.86       192.46     1.6         10.12        2942.62
VDD  met5   196.46       198.06     1.6         10.12        2942.62
VSS  met5   311.38       312.98     1.6         10.12        2942.62
VDD  met5   316.98       318.58     1.6         10.12        2942.62
VSS  met5   431.9        433.5      1.6         10.12        2942.62
VDD  met5   437.5        439.1      1.6         10.12        2942.62
VSS  met5   552.42       554.02     1.6         10.12        2942.62
VDD  met5   558.02       559.62     1.6         10.12        2942.62
VSS  met5   672.94       674.54     1.6         10.12        2942.62
VDD  met5   678.54       680.14     1.6         10.12        2942.62
VSS  met5   793.46       795.06     1.6         10.12        2942.62
VDD  met5   799.06       800.66     1.6         10.12        2942.62
VSS  met5   913.98       915.58     1.6         10.12        2942.62
VDD  met5   919.58       921.18     1.6         10.12        2942.62
VSS  met5   1034.5       1036.1     1.6         10.12        2942.62
VDD  met5   1040.1       1041.7     1.6         10.12        2942.62
VSS  met5   1155.02      1156.62    1.6         10.12        2942.62
VDD  met5   1160.62      1162.22    1.6         10.12        2942.62
VSS  met5   1275.54      1277.14    1.6         10.12        2942.62
VDD  met5   1281.14      1282.74    1.6         10.12        2942.62
VSS  met5   1396.06      1397.66    1.6         10.12        2942.62
VDD  met5   1401.66      1403.26    1.6         10.12        2942.62
VSS  met5   1516.58      1518.18    1.6         10.12        2942.62
VDD  met5   1522.18      1523.78    1.6         10.12        2942.62
VSS  met5   1637.1       1638.7     1.6         10.12        2942.62
VDD  met5   1642.7       1644.3     1.6         10.12        2942.62
VSS  met5   1757.62      1759.22    1.6         10.12        2942.62
VDD  met5   1763.22      1764.82    1.6         10.12        2942.62
VSS  met5   1878.14      1879.74    1.6         10.12        2942.62
VDD  met5   1883.74      1885.34    1.6         10.12        2942.62
===  =====  ===========  =========  ==========  ===========  =========

The straps end at the core edge, 10.12 um inside the west and east edges
of the outline. The chip grid must reach them in met5, because the
abstract obstructs met1 to met4 over the whole outline and leaves met5
free except for the straps.

The static drop of the block is limited to 3% of the supply (54 mV) on
each rail, measured from the met5 pins to the supply pins of every cell
and macro. It is computed with 5 mW in each SRAM and the workload's power
in the logic. The drop of the chip grid up to the met5 pins is not part of
this share and adds to it. The design plan estimates the block's power at
35 mW in the SRAMs and about 30 mW in the logic; the sign-off command
estimated 131.68 mW on run 18's final database with the workload's
activity, and a static drop of 0.14% (2.5 mV) on each rail with each
SRAM at 5 mW. Both are estimates, since the SRAM view is typical only.

Clocks
------

============  ==========  ===========  ===============================================
Clock         Period      Pin          Use
============  ==========  ===========  ===============================================
clk_core      13.333 ns   south        pipeline, macros, core side of the bridge
clk_cfg       26.666 ns   west         AXI4-Lite slave, configuration side of the
                                       bridge
clk_scan      40 ns       south        both trees while scan_mode is high
============  ==========  ===========  ===============================================

clk_core and clk_cfg each pass through a 2:1 mux placed beside the pin,
which selects clk_scan while scan_mode is high and is the root of the
clock's tree. clk_cfg must be clk_core divided by two, with its rising edges
aligned with those of clk_core at the pins. The one synchronizer between
the two domains is the two-stage synchronizer in clk_cfg through which the
AXI slave takes the core domains' reset state; the block times the paths
between them in both directions with no exception, so any skew between the
two pins is taken from those paths.

Clock insertion
~~~~~~~~~~~~~~~

The final database of run 18, timed without derates on parasitics
extracted by OpenRCX, gives the insertion delays below, from the clock pin
to the register clock pins. The chip's clock distribution sees them as
the latency of the block, and the timing models carry them as clock tree
paths.

========================================  ==============  ==============
Sinks                                     ss_100C_1v60    ff_n40C_1v95
========================================  ==============  ==============
clk_core, mean of the registers           2.798 ns        1.069 ns
clk_core, latest sink                     3.033 ns
clk_core, spread of the registers         0.505 ns
clk_cfg, mean of the registers            2.784 ns        1.021 ns
========================================  ==============  ==============

The clk_core mean and spread are over the unscheduled registers; the
clk_cfg figure at ff is the sign-off command's. Seventeen sinks are
scheduled: the four clock pins of the averaging banks at -0.15 ns, their
three read-capture gates at the mean, the map read's capture gate at
+0.08 ns and the nine u_input.bucket registers at -0.10 ns. The read-capture
registers lie -0.019 to +0.188 ns from their macro. The Alnitak-BPD clock
schedule lists each scheduled sink with its reason, and each macro clock
pin, with the offsets after the tree and routed, at ss and ff. The port
constraints of the hand-off name, for each clock and corner, the register
whose arrival the port budgets count from.

The block's own targets are 3.5 ns at every clk_core sink and 0.6 ns of
skew among its unscheduled registers; this database meets both.

Port timing
~~~~~~~~~~~

The block's constraints give the neighbours the budgets below. Every
delay counts from the block's mean clock arrival. Once the tree is built,
the reference is the register nearest the mean arrival of its clock, so a
neighbour's register is taken to be clocked at that moment.

====================  ========  =========  ==============  ==============
Ports                 Clock     Direction  Max delay (ns)  Min delay (ns)
====================  ========  =========  ==============  ==============
smp_*, beam_dump      clk_core  input      5.3             0.0
res_*                 clk_core  output     6.0             0.0
cfg_* inputs          clk_cfg   input      13.3            0.0
cfg_* outputs         clk_cfg   output     13.3            0.0
====================  ========  =========  ==============  ==============

The delays are those outside the block. Inputs are assumed to be driven by
a sky130_fd_sc_hd__buf_4 and outputs to drive 10 fF.

Resets
------

rst_core_n (south edge) and rst_cfg_n (west edge) are active low. Each is
asserted asynchronously and released through a two-stage synchronizer in
the domain that it resets, so the chip can assert and release them at any
time, without reference to the clocks. rst_cfg_n is shared with the AXI
fabric and is synchronized into both clk_cfg and clk_core. The constraints bound the path from each reset pin
to its synchronizers to half a core period (6.67 ns), with clock latency
ignored, and set no hold requirement on it.

Scan
----

The block has eight scan chains. Chain k runs from scan_in[k] to
scan_out[k], and all scan ports are on the south edge. While scan_mode is
high, clk_scan drives both clock trees, every synchronized reset is held
inactive and every macro is deselected. scan_en selects the shift path.
In the functional mode scan_mode and scan_en must be low, and the
constraints take clk_scan as held low. The hand-off views describe the
functional mode only, so the timing models have no arcs on the scan
ports.

Hand-off files
--------------

The views are written from the routed database
(``build/flow/final/bpd.odb``, make variable ``HANDOFF_DB``) into
``build/handoff`` (``HANDOFF_DIR``). ``make handoff`` writes all of them,
and each row names the target that writes one view alone.

==========================  ===================================================  ===============
File                        Contents                                             Target
==========================  ===================================================  ===============
bpd.gds                     layout with the cell and SRAM layouts merged, top    handoff-gds
                            cell ``bpd``
bpd.lef                     abstract with the outline, the signal and supply     handoff-lef
                            pins and obstructions from the wells to met4
bpd.v                       netlist without taps, fill and decap cells           handoff-netlist
bpd_pg.v                    netlist with every cell and its supply connections   handoff-netlist
bpd_func_ss_100C_1v60.sdc   functional constraints at the slow corner            handoff-sdc
bpd_func_ff_n40C_1v95.sdc   functional constraints at the fast corner            handoff-sdc
bpd_shift_ss_100C_1v60.sdc  scan shift constraints at the slow corner            handoff-sdc
bpd_shift_ff_n40C_1v95.sdc  scan shift constraints at the fast corner            handoff-sdc
bpd_ss_100C_1v60.lib        timing model at the slow corner                      handoff-lib
bpd_ff_n40C_1v95.lib        timing model at the fast corner                      handoff-lib
bpd_ss_100C_1v60.spef       parasitics of the routed block                       handoff-spef
bpd_ff_n40C_1v95.spef       parasitics of the routed block                       handoff-spef
pins.rst                    the outline, pin and strap tables of this document   handoff-pins
==========================  ===================================================  ===============

The GDS is streamed by KLayout from a DEF of the database, with the
standard cell and SRAM layouts of the PDK merged in. The stream fails on
any warning from KLayout while reading the DEF, which is how a missing via
or cell shows, and when a cell that the DEF places is missing from the
result or placed a different number of times.

The timing models are at ss_100C_1v60 for setup and ff_n40C_1v95 for
hold. Each covers the functional mode with propagated clocks, and
each clock pin carries the tree's insertion as its clock tree path.

The platform's extraction rules hold one process model, so the SPEF files
of the two corners carry the same parasitics.

Each constraints file holds one mode at one corner. It is written by
OpenSTA in a session with that corner alone and its extracted parasitics,
after the mode's own constraints are read, so it is plain SDC without
Tcl: clocks, case settings, derates and port delays as values. The
block's own constraints count each port budget from the clock arrival at
a reference register pin, which they measure on the tree; in the written
file each input delay is its budget plus that pin's arrival at the file's
corner and each output delay its budget less it, the late arrival for
-max and the early one for -min, as OpenSTA counts a delay with
-reference_pin, and a comment above the delays names the pin and both
arrivals. Timing the netlist in
place of a model needs the cell libraries of the corner and the SRAM view
without its 0.04 ns transition limit on the address and mask pins,
because the files set the design-wide limit of 0.5 ns that holds those
pins.

The timing models are written one corner to a session, since a model
written with several corners loaded can take the slow corner's
clock-to-output delays into the fast view, and from that corner's functional constraints without their
driving cells, which the model writer would otherwise count into every
arc.

``make handoff-check`` reads the views back against the database: the
abstract's outline and pin shapes against a DEF of the database, the
netlist against the database by the sign-off command's equivalence check
(``scripts/handoff_equiv.toml``), 20 arcs of each timing model (the
slowest setup, hold and clock-to-output arcs and a spread of others)
against static timing of the netlist within 2 ps, and each constraints
file re-read on the database, where its port delays and its port setup
and hold slacks must match the mode's own constraints. ``make
handoff-check-bad`` runs each comparison on a damaged copy of its view
and fails unless every comparison fails there.
