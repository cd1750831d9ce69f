Global route trial 1: row M in the columns of row S
===================================================

The first database with a clock tree (the tree stage on the stitched run-2
placement) went to global routing with the adjustments of the routing
stage (0.45, 0.35, 0.15 and 0.15 on met1 to met4). Two faults came out.

The router stopped at once::

  [ERROR GRT-0029] Pin wire47332/X does not have geometries below the max routing layer (met4).

wire47332 was a sky130_fd_sc_hd__probe_p_8, which has metal on every layer.
Placement, stitching and the tree stage had put 479 of them in as repair
buffers, because the stages read the platform's list of cells not to use
but never applied it. Every stage now sets it when it reads its database.

With the probe cells swapped for buf_8 in a scratch copy, global routing
(five congestion iterations, overflow allowed) ended with 4,505 gcell
edges over capacity::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  met1      585694   200294     34.20%      1 /  1 /   95
  met2      663938   187224     28.20%      0 /  3 / 3687
  met3      613555   143232     23.34%      1 /  0 /   25
  met4      406769    43259     10.63%      0 /  2 /  698

Of the overflow, 4,271 lay in gcells of zero capacity, over the three
macros of row M (y 536 to 953 um), and the worst nets ran from the logic
band to the port 0 data and address pins on the south faces of u_avg0,
u_avg1 and u_base. In the columns of row S the only ways down were two
channels of 40 um between the row M macros and the open area west of
u_avg0. With the router also dropping the trunk rule on congested clock
nets (GRT-0273), the placement could not route.

The floorplan stage now spreads row M across the core with four channels
of about 220 um and leaves 90 um between the rows instead of 60. Run 3
starts from that floorplan.
