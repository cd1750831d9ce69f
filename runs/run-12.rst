Run 12: release 1.1 on a rebuilt clock tree
===========================================

Run 12 rebuilds the upper levels of the clk_core tree and moves the macro
tops off the gcell line, then takes the skew schedule of the plan's
revision for release 1.1 through routing. Timing is at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold unless a line says otherwise; paths that
touch the SRAMs rest on their typical-only model and are estimates. Clock
arrivals are at ss without derates where a line says so; the tree stage's
own reports carry the constraints' 1.05 late derate.

Tree trials
-----------

Each tree was built by the tree stage alone (``CTS_TREE_ONLY=1``) on run
11's stitched database, with placement estimates, no derates, and the
balance step's figures: the latest leaf driver's mean arrival, which sets
the balance target, and the mean of the unscheduled registers after it.

=============================================== ============= ==========
Tree                                            latest driver mean
=============================================== ============= ==========
spine round u_avg1, one hub (runs 5 to 11)      3.310         3.012
split trunk, root drivers at each hub           3.605         3.234
split trunk driving the roots itself            3.392         3.052
as above, hubs at their top buffers' mean       3.385         3.107
height
as above at the band edge, 130 fF nets          3.452         \-
as above, 260 fF nets                           3.413         3.089
as above, 320 fF nets                           3.447         3.117
split trunk, top buffers moved to the hubs      3.102         2.786
(one stage less)
as above, only top buffers within 600 um        3.390         3.050
split trunk, top buffers at hubs at their mean  3.094         \-
height
=============================================== ============= ==========

The placement estimate draws the spine straight across u_avg1, 1.0 mm
for the 1.8 mm that it was routed, so its figures are early. The split
trunk alone saved little, because each of its stages drives a longer net
than the spine's root drivers did. Moving each top buffer to its hub, so
that it drives its trunk and its group itself, takes one stage out of
every path and brought the latest driver 0.29 ns earlier. On a global
route of that tree (same database, no repair) the mean unscheduled
arrival was 2.697 ns, and the clock buffer inputs behind the longest top
trunks saw up to 0.555 ns of slew against the 0.5 ns limit, so the
post-route stage's detour repeaters now also take a top buffer's net that
breaks the limit.

Candidates at global route
--------------------------

Each candidate ran from synthesis in its own build folder with the macro
tops 1.27 um above the gcell grid, through the tree stage with its repair
and the route stage's global routing and repair. The route stage now
stops when global routing leaves overflow. Clock figures are the route
stage's report after global routing, with the 1.05 late derate.

============================== ========== ====== ====== ====== ============ ==============
Candidate                      extra      mean   latest skew   setup        hold
                               iterations                      (GR repair)  (GR repair)
============================== ========== ====== ====== ====== ============ ==============
run 10: spine, offset 0.8 um   37         3.351  3.707  0.669  -0.117       +0.100
run 11: spine, offset 0.8 um   stopped    3.624  3.988  0.950  -1.030       +0.077
                               after 50
B: spine, offset 1.27 um       17         3.397  3.781  0.735  -0.149       +0.065
A0: split trunk with root      34         3.271  3.718  0.631  -0.200       +0.105
drivers, offset 1.27 um
============================== ========== ====== ====== ====== ============ ==============

Both candidates on the 1.27 um offset converged, where run 11 on 0.8 um
did not. The offset alone (B) took global routing from 37 extra
iterations in run 10 to 17.
