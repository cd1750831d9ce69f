Runs
====

Every run that decided something, with the stage it reached. Timing is at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) in the functional mode, with
ideal clocks before the tree. Overflow and DRC counts belong to routed
runs. The figures of the sign-off rows of runs 3 and 5 are the sign-off
command's on the extracted routed database, where the worst hold is in
the shift mode (at ss in run 3, at ff in run 5), and their area is the
cell and macro area at global route (in runs 7, 8 and 10, after the
post-route stage's last round).

========= ======== ===== ============= ======== ======== ======= ========= ===== ================
Run       Commit   CW    Stage         WNS (ns) TNS (ns) hold    overflow  DRC   area (um2)
========= ======== ===== ============= ======== ======== ======= ========= ===== ================
size      2844dbd  12-16 synthesis     n/a      n/a      n/a     n/a       n/a   cells only
trial 0   before   14    placement     -2.966   -710.2   +0.054  n/a       n/a   2,730,105
          2844dbd
trial 1   2844dbd  12    placement     -2.807   -283.6   +0.055  n/a       n/a   2,695,054
run 2a    09c91fd  12    legalization  n/a      n/a      n/a     n/a       n/a   n/a
                         (DPL-0033)
run 2     8fffe86  12    placement     -0.244   -1.553   +0.046  n/a       n/a   2,688,649
cts 0     8fffe86  12    clock tree,   -1.33    n/a      -2.36   n/a       n/a   n/a
                         no repair
cts 1     before   12    clock tree,   -0.025   -0.025   +0.099  n/a       n/a   n/a
          4e41854        repaired
grt 1     before   12    global route  n/a      n/a      n/a     4,505     n/a   n/a
          4e41854        (GRT-0029,
                         overflow)
run 3     50a811b  12    routed, GDS   -0.173   -0.173   -0.558  0         0     2,730,298
                         (sign-off)                      (shift)
cts 2     after    12    clock tree    n/a      n/a      n/a     n/a       n/a   n/a
          50a811b        trials
run 4     deb435c  12    placement     -0.298   -1.649   +0.051  n/a       n/a   2,683,799
run 4     5b1dbf5  12    clock tree,   +0.044   0.000    +0.100  n/a       n/a   2,743,020
                         repaired
run 4a    5b1dbf5  12    global route  n/a      n/a      n/a     not       n/a   n/a
                         (stopped)                       cleared
run 4b    9ed45e5  12    global route  n/a      n/a      n/a     0         n/a   n/a
                         (EST-0104)
run 4     8c686bb  12    global route  n/a      n/a      n/a     0         n/a   n/a
                         (routing not
                         recorded)
grt 2     60b29e7  12    global route  n/a      n/a      n/a     67 (no    n/a   n/a
                         study of the                    repair)
                         tree
cts 3     68f7b55, 12    clock tree    +0.046   0.000    +0.101  n/a       n/a   n/a
          ced2e6a        trials
run 5     ced2e6a  12    clock tree,   +0.046   0.000    +0.101  n/a       n/a   2,735,784
                         repaired
run 5a    ced2e6a  12    global route  -0.160   -1.761   -0.442  0         n/a   n/a
                         (spine
                         rerouted,
                         stopped)
run 5     d73dd16  12    global route  -0.117   -0.816   +0.100  0         n/a   2,754,045
run 5     7b459af  12    post-route    n/a      n/a      n/a     n/a       2,945 n/a
                         (DRT-1231,
                         stopped)
run 5     e000286  12    routed, GDS   -0.173   -0.246   -0.036  0         1     2,754,045
                         (sign-off)                      (shift)
run 6a    0c702b0, 12    post-route,   -0.082   n/a      -0.017  n/a       0     n/a
          9d7daeb        round 1 (on
                         run 5)
run 6b    9d7daeb  12    post-route,   -0.017   n/a      -0.014  n/a       0     n/a
                         round 2 (on
                         run 5)
run 6     9c93067  12    post-route,   -0.068   -0.068   -0.025  n/a       0     n/a
                         two rounds
                         (sign-off
                         stopped: 9
                         open nets)
release   9c93067  12    routed, GDS   -0.173   -0.246   -0.036  0         1     2,754,045
                         (sign-off,                      (shift)
                         run 5's
                         database)
run 7a    fbfcb17  12    post-route,   -0.218   n/a      +0.095  n/a       0     n/a
                         round 1 (on
                         run 5; one
                         open trunk)
run 7     654e646  12    post-route,   -0.125   n/a      +0.095  n/a       0     n/a
                         round 1 (on
                         run 5)
run 7     654e646  12    round 2       -0.010   n/a      +0.105  n/a       0     n/a
run 7     654e646  12    round 3       +0.021   n/a      +0.105  n/a       0     n/a
run 7     a69a3cb  12    routed, GDS   +0.021   0        +0.014  n/a       0     2,761,023
                         (sign-off,                      (shift,
                         OPEN: slew)                     output)
run 8     29801c3  12    post-route,   +0.025   n/a      +0.105  n/a       0     n/a
                         round 4 (on
                         run 7)
run 8     2001e5e  12    routed, GDS   +0.025   0        +0.018  n/a       0     2,761,252
                         (sign-off,                      (shift,
                         OPEN: 5                         output)
                         slew pins)
run 9a    91b64c8  12    post-route,   +0.031   n/a      +0.067  n/a       0     n/a
          (before)       round 5 (on
                         run 8; no
                         guide move)
run 9b    91b64c8  12    round 5       n/a      n/a      n/a     n/a       n/a   n/a
          (before)       (DRT-0218,
                         stopped)
run 9c    91b64c8  12    round 5       +0.045   n/a      +0.095  n/a       0     n/a
                         (0 slew; cfg
                         balance
                         FAIL)
run 10    c2f5a4a  12    post-route,   +0.025   n/a      +0.101  n/a       0     n/a
                         3 rounds
                         (clean clone)
run 10    eca15ba  12    routed, GDS   +0.025   0        +0.060  0         0     2,761,414
                         (sign-off,                      (shift,
                         PASS)                           ff)
run 11    71aef4b  12    global route  -0.324   n/a      +0.101  48        n/a   n/a
                         (EST-0005,
                         stopped)
run 11    1397936  12    post-route,   +0.005   n/a      +0.103  48        0     n/a
                         round 4       (stage)           (stage)  rerouted
                         (schedule and
                         insertion
                         FAIL)
run 11    1397936  12    routed, GDS   +0.014   0        +0.056  48        0     n/a
                         (sign-off,                      (any)   rerouted
                         FAIL: 2 slew
                         pins)
cand A0   a279c3b  12    global route  -0.200   -0.987   +0.105  0 (34     n/a   n/a
          (before)       (split trunk,                           iter.)
                         1.27 um)
cand B    a279c3b  12    global route  -0.149   -1.404   +0.065  0 (17     n/a   n/a
          (before)       (spine,                                 iter.)
                         1.27 um)
run 12    1198502  12    global route  n/a      n/a      n/a     23        n/a   n/a
                         (GRT-0116,
                         stopped)
run 12    144a12e  12    global route  -0.122   -1.187   +0.100  0 (11     n/a   n/a
                                                                 iter.)
run 12    144a12e  12    post-route,   -0.032   n/a      +0.101  0         0     n/a
                         round 3       (stage)           (stage)
                         (clock check
                         FAIL)
run 13 h  4f259b6  12    global route  -0.166   -1.851   +0.092  0 (9      n/a   n/a
          (trial)        (clock gate                             iter.)
                         FAIL)
run 13 i  4f259b6  12    global route  -0.152   -1.738   +0.100  0 (11     n/a   n/a
          (trial)        (clock gate                             iter.)
                         FAIL, u_avg
                         rows only)
run 14 m  56edd6a  12    global route  -0.173   -1.284   +0.098  0 (11     n/a   n/a
          (trial)        (clock gate                             iter.)
                         FAIL: slew,
                         one u_avg
                         row)
run 15 fx 31e0183  12    global route  -0.212   -0.981   +0.101  0 (12     n/a   n/a
          (trial)        (clock gate                             iter.)
                         PASS)
run 15 fx 31e0183  12    post-route,   +0.056   0        +0.103  0         0     2,758,561
          (trial)        5 rounds
                         (clock check
                         FAIL: skew,
                         one slew
                         pin)
run 15 fb 31e0183  12    post-route,   +0.039   0        +0.105  0         0     n/a
          (trial)        5 rounds
                         (fallback;
                         skew, slew
                         pin)
run 16 a  1b5b766  12    placement     -0.354   -3.560   +0.051  n/a       n/a   n/a
                         (stopped:
                         sequencer
                         path)
run 16 X  a73ea84  12    global route  -0.175   -1.672   +0.086  0 (8      n/a   n/a
                         (clock gate                             iter.)
                         FAIL: map
                         read row)
run 16 Y  a73ea84  12    global route  -0.069   -0.713   +0.095  0 (8      n/a   n/a
          fallback       (clock gate                             iter.)
          table          FAIL: map
                         read row,
                         rows not
                         built)
run 16 P  f0807b2  12    global route  -0.084   -0.756   +0.095  0 (8      n/a   n/a
          + tree         (clock gate                             iter.)
          stage of       PASS)
          9abd41b
run 17 A  3c416dc  12    post-route,   +0.067   0        +0.100  0 (8      0     2,775,050
                         3 rounds,                               iter.)
                         sign-off
                         (FAIL: tt
                         clock slew,
                         die area,
                         record;
                         skew)
run 17 B  5d57cbc  12    post-route,   +0.063   0        +0.101  0 (8      0     2,774,711
          (route         3 rounds,                               iter.)
          equal to       sign-off
          A's)           (FAIL: die
                         area,
                         record)
run 17 F  be191bd  12    global route  -0.152   -0.999   +0.106  0 (10     n/a   n/a
          (held          (clock gate                             iter.)
          outline)       PASS)
run 17 F  be191bd  12    post-route,   +0.016   0        +0.100  0 (10     0     2,773,025
          (folder        3 rounds,                               iter.)
          at             sign-off
          a7f22d1)       (FAIL: die
                         area's
                         pending row,
                         record; tree
                         clock check)
run 18    f2337a3  12    global route  -0.171   -2.642   +0.103  0 (5      n/a   n/a
                         (clock gate                             iter.)
                         PASS)
run 18    f2337a3  12    post-route,   +0.066   0        +0.103  0 (5      0     2,772,438
          (record        3 rounds,                               iter.)
          at             sign-off
          139fcd7)       (OPEN on the
                         record; PASS
                         with the
                         record
                         written)
rel 1.1   f2337a3  12    sign-off      +0.066   0        +0.062  0 (5      0     2,772,438
          (folder        --release                       (shift) iter.)
          at             (PASS) and
          6d3439a)       hand-off on
                         run 18's
                         database
========= ======== ===== ============= ======== ======== ======= ========= ===== ================

Records: the synthesis size record covers the size runs, the record of
trials 0 and 1 the first placements, the record of run 2 runs 2a and 2,
the clock tree records trials cts 0 and cts 1 (the trials of the tree by
script and the tree stage on the run-2 placement), the global route
records trials grt 1 and grt 2 (the late clock leaves of run 4 and the
tree that splits at the macro rows) and the record of run 3 the first full
pass, the clock tree trials 2 record the tree rebuilt for run 4, the record of
run 4 the closure pass, the clock tree trials 3 record the hubs in the
channels and the spine repeater (both given up) and the slew of the
tree's roots before run 5, the record of run 5 its routed pass, and the
record of run 6 the post-route stage's rounds (6a and 6b on run 5's build
folder, 6 in the release clone) and the release run, and the record of
run 7 the stage without the trunks' non-default rule (7a stopped in its
second round) and its sign-off, and the record of run 8 the fourth round
on run 7's database, its sign-off and hand-off, and the record of run 9
the fifth round on run 8's database (no sign-off: its build folder was
lost with its machine). The record of run 10 gives ``make signoff``
from a clean clone, the first SIGNOFF PASS, the record of run 11
the two attempts at release 1.1 with the skew schedule, and the record of
run 12 the rebuilt tree's candidates, trials and two attempts, and the
record of run 13 the trials of the clock drive and the u_avg branch before
the third attempt, and the record of run 14 the clock's one reading, the
slew verdict and the u_avg branch ahead of the hub (run 14 m: timing from
the route stage's report on its global route, hold at ff), and the record of
run 15 the gate held to the targets, the fixes at global route and the
routed trial of the candidate (fx) and its fallback twin (fb), and the
record of run 16 the layout of the mended RTL, both runs stopped at the
gate on the map read's row, and trial P of the tree stage's fix, and the
record of run 17 the mended RTL routed and signed off (run A), the
post-route regrouping of far gate sinks (run B) and the outline held to
the die-area goal (run F), and the record of run 18 the reset-crossing
payloads laid out and signed off, and release 1.1 from its database (rel
1.1). The hold column of
the post-route rows is the stage's own figure, with scan_en free, and their
DRC column the router's markers. Clock tree figures there are with
propagated clocks.

RTL freeze
----------

The RTL is frozen as it stands at commit 09c91fd, its last change, and run
3 was built from it. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason. The RTL changed at commit ba9c96a for design review findings R49 to R54
(faults found by reading the RTL against the specification, each shown by
a directed test or recorded among the reset crossings), and at commit
a73ea84 for the sequencer path that run 16's first placement showed.
