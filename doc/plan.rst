Alnitak-BPD design plan
=======================

Alnitak-BPD is the bunch phase detector of the longitudinal bunch-by-bunch
feedback chip. Every clk_core cycle (75 MHz, 13.333 ns) it takes the four
12-bit samples of one bunch from the beam-interface block, corrects each
sample for the offset, gain and sampling-time error of the sub-ADC that took
it, forms least-squares in-phase and quadrature sums, and converts them to a
16-bit phase and amplitude with a pipelined CORDIC. The phase error (phase
minus the bunch's baseline) and the charge (scaled amplitude) leave the block
18 cycles after the samples arrive. The ring has 512 buckets, so one turn is
512 cycles.

Beside the pipeline the block keeps per sub-ADC calibration statistics with a
small coefficient sequencer, a table of baselines and charge scales, two
turn-averaged banks and a history of the last four turns. All registers and
tables are reached over a 32-bit AXI4-Lite slave clocked by clk_cfg
(37.5 MHz).

The block is one flat hardened level, ``bpd``, on sky130_fd_sc_hd with seven
sky130_sram_2kbyte_1rw1r_32x512_8 macros. The ports, registers and the
outcome of every collision are specified in the Alnitak-BPD interface
specification.

Parameters
----------

=================  =====  ====================================================
Name               Value  Meaning
=================  =====  ====================================================
``COEF_WIDTH``     12     width of every correction coefficient and fit
                          weight (CW below), accepted range 12 to 16, chosen
                          from the cell count (see Size)
buckets            512    slots of one turn, bucket index 0 to 511
dump interval      65536  calibration bunches between statistics dumps
=================  =====  ====================================================

Function
--------

Slots and buckets
~~~~~~~~~~~~~~~~~

Every clk_core cycle delivers one slot: ``smp_data``, ``smp_tag``,
``smp_valid``, ``smp_turn`` and ``beam_dump``, sampled together. Sample k of
the bunch is ``x_k = smp_data[12k+11:12k]``, a two's complement 12-bit
value, and sample 0 is the earliest in time.

The bucket of a slot is 0 when ``smp_turn`` is high and otherwise the
previous slot's bucket plus one, modulo 512. The counter advances on every
slot, valid or not. After a core reset the block is not aligned. The first
slot with ``smp_turn`` high aligns it, and that slot is bucket 0.

A slot is *active* when the block is aligned and the run bit (``CTRL.run``)
is set as the slot enters stage 2. A slot *gives a result* when it is active
and ``smp_valid`` is high. Only such slots give results, calibration
operands, averaging updates and history data. A *turn-boundary slot* is an
active slot of bucket 0, reached by a marker or by the count wrapping, or
any slot that is not active. Commits and swaps take effect at turn-boundary
slots.

Checks
~~~~~~

The checks run only on active slots and set sticky bits of ``ERRORS``:

============== =================================================================
Bit            Set by
============== =================================================================
marker_early   a slot with ``smp_turn`` high whose previous bucket was not 511
marker_missing a slot without ``smp_turn`` whose previous bucket was 511 (the
               count wraps to 0 all the same)
tag_range      a giving slot with a tag of 5 to 7
tag_sequence   a giving slot with a tag of 0 to 4 that differs from the
               expected tag
============== =================================================================

The expected tag is loaded from the first giving slot with a tag of 0 to 4
after alignment, which is not checked. It then advances by 4 modulo 5 on
every slot, giving or not, because the ADC samples continuously. A core
reset forgets it. The marker checks skip the slot that aligns the block.

Correction
~~~~~~~~~~

Lane k (0 to 3) of a slot with tag T of 0 to 4 belongs to sub-ADC
``s = (T + k) mod 5``. Each sub-ADC s has three coefficients, all CW bits
wide:

========= ======== =================================== ===================
Name      Type     Value                               Unity
========= ======== =================================== ===================
offset_s  signed   offset in units of 2^-(CW-12) LSB   0
gain_s    unsigned gain_s / 2^(CW-1), so 0 to 2        2^(CW-1)
skew_s    signed   skew_s / 2^(CW-1), so -1 to 1       0
========= ======== =================================== ===================

A slot with a tag of 5 to 7 uses unity coefficients in every lane. With
``o = offset_s >>> (CW-12)`` (the integer part):

* ``e_k = x_k - o``, 13 bits signed;
* ``d_0 = x_1 - x_0``, ``d_1 = (x_2 - x_0) >>> 1``,
  ``d_2 = (x_3 - x_1) >>> 1``, ``d_3 = x_3 - x_2``, 13 bits signed, from the
  raw samples of the same bunch;
* ``c_k = sat16((gain_s * e_k - skew_s * d_k + 2^(CW-5)) >>> (CW-4))``.

``>>>`` is an arithmetic right shift (floor division by a power of two) and
``sat16`` clamps to -32768..32767. At unity gain ``c_k = 8 e_k``, so the
corrected samples carry three fraction bits.

Fit
~~~

Eight signed CW-bit weights ``wi_k`` and ``wq_k`` (value w / 2^(CW-1))
hold the least-squares fit with its decay envelope, written by software:

* ``I = sat20((sum_k wi_k * c_k + 2^(CW-4)) >>> (CW-3))``
* ``Q = sat20((sum_k wq_k * c_k + 2^(CW-4)) >>> (CW-3))``

``sat20`` clamps to -524288..524287.

CORDIC
~~~~~~

The CORDIC works on 24-bit signed X and Y and a 16-bit angle Z (2^16 counts
a turn, arithmetic modulo 2^16).

* Pre-rotation: if ``I < 0`` then ``X = -4I``, ``Y = -4Q``, ``Z = 32768``,
  else ``X = 4I``, ``Y = 4Q``, ``Z = 0``.
* Iteration i = 0 to 15: if ``Y >= 0`` then ``X += Y >>> i``,
  ``Y -= X >>> i``, ``Z += A_i``, else ``X -= Y >>> i``, ``Y += X >>> i``,
  ``Z -= A_i``, all from the values before the iteration.
* ``A_i = round(65536 * atan(2^-i) / (2 pi))``: 8192, 4836, 2555, 1297, 651,
  326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
* Phase is Z after iteration 15. Amplitude is ``amp = X >> 7``, which is
  unsigned and below 2^16 because X never decreases and stays under 2^23.

The CORDIC gain (about 1.6468) is not removed here. It is folded into the
charge scale.

Phase error and charge
~~~~~~~~~~~~~~~~~~~~~~

The word of bucket b in the baseline table holds ``baseline`` in bits 15:0
and ``scale`` (unsigned) in bits 31:16.

* ``phase_error = (phase - baseline) mod 2^16``, read as a signed value;
* ``charge = min(65535, (amp * scale + 2^14) >> 15)``.

A scale of 19898 (2^15 / 1.6468) gives ``charge = |(I, Q)| / 32``.

Result bus
~~~~~~~~~~

A giving slot drives ``res_valid`` high with ``res_phase = phase_error``,
``res_charge = charge`` and ``res_bucket = b`` exactly 18 cycles after its
samples were taken. Every other slot drives all four outputs to zero.

Calibration statistics
~~~~~~~~~~~~~~~~~~~~~~

A giving slot with a tag of 0 to 4 is a *calibration slot*. Each lane k of
it gives sub-ADC s = (T + k) mod 5 three operands:

* ``c_k`` (signed, into ``sum_s``);
* ``|c_k|`` (into ``abs_s``);
* ``|c_k - c_(k-1)|`` (into ``dif_s``), where ``c_(-1)`` is ``c_3`` of the
  previous slot. Lane 0 gives no difference operand unless the previous slot
  was a calibration slot too.

Four lanes never meet the same sub-ADC, so each of the fifteen 32-bit
accumulators adds at most one operand a cycle, and sums wrap modulo 2^32.
On the 65536th calibration slot since the last dump the accumulator's sum,
including that slot's operand, is copied to its dump register, and the
accumulator restarts from zero in the same cycle. ``CAL_DUMPS`` counts the
dumps. A core reset clears accumulators, dump registers, the slot count and
the dump count.

Calibration sequencer
~~~~~~~~~~~~~~~~~~~~~

While ``CTRL.cal_en`` is set, each dump starts a sequence of twelve updates
of the four sub-ADCs other than the reference ``r = CTRL.cal_ref``. The
reference's own coefficients are never moved,
so the common offset, gain and skew of the five sub-ADCs cannot drift (see
the design review). The updates run in order of sub-ADC (ascending, skipping
r), and for each sub-ADC offset, gain, skew. For statistics S (sum, abs or
dif of the dump registers, sums signed and the others unsigned) and the
shift h of that coefficient from ``CAL_SHIFT``:

* ``delta = (S_s - S_r) >>> h``, from the exact 33-bit difference;
* ``offset_s = clamp(offset_s + delta_sum)``;
* ``gain_s = clamp(gain_s - delta_abs)``;
* ``skew_s = clamp(skew_s + delta_dif)``.

clamp limits the result to the coefficient's range. Each update starts from
the active value. The sequencer takes ``cal_en``, ``cal_ref`` and
``CAL_SHIFT`` as they stand at the dump, that is before the edge that
begins the dump cycle, and keeps ``cal_ref`` and ``CAL_SHIFT`` for the whole
sequence, so a CTRL write that sets ``cal_en`` and changes ``cal_ref`` starts
a sequence with its own reference or, landing at that edge or later, none.
It writes each new value to both the active and the shadow register.
Update j (0 to 11) is written 2(j + 1) cycles after the dump, so the slot
that arrives ``7 + 2j`` cycles after the dump slot is the first to use it.
An update whose cycle comes while ``cal_en`` is clear is dropped with the
rest of that sequence. A ``cal_ref`` of 5 to 7 at the dump starts no
sequence. A core reset drops the updates of a sequence that are not yet
written, and an update whose write cycle has begun is written.

The loop gain depends on the shifts. A sub-ADC takes 4/5 of the 65536
calibration slots of a dump at 8 counts per LSB, so one LSB of offset
difference moves the offset by about 2^(30.7 - CW - h) LSB in one update.
The offset loop therefore converges for an offset shift h of at least
30 - CW, and the reset shift of 16 diverges at COEF_WIDTH 12 (a step of
6.4 LSB for each LSB of difference). The gain and skew steps scale with the
signal level, so their shifts are chosen for it. ``CAL_SHIFT`` is set
before ``cal_en``.

Commit
~~~~~~

Coefficients and weights are written into shadow registers. A commit
(``COMMAND.commit``) is pending until the next turn-boundary slot enters
stage 2. That slot is the first to use the new set, and every later slot
uses it too, so no slot sees a mixed set. The new set is the shadow content
just before that slot enters stage 2, and a shadow write that lands at that
edge or later waits for the next commit. The commit and the swap of one
``COMMAND`` write become pending at the same edge, the second after the
register file accepts the write, so they take effect at the same
turn-boundary slot. If ``cal_en`` is set at that
moment, the commit copies the weights only. While ``cal_en`` is set a write
to a coefficient is refused with SLVERR, so the sequencer and software
never write the same register.

Averaging banks
~~~~~~~~~~~~~~~

u_avg0 and u_avg1 hold a turn average of phase error (bits 15:0) and charge
(bits 31:16) for every bucket. One bank averages while the other is frozen
for readout. Each bank has a 512-bit map of the buckets written since it
started averaging. For a giving slot at bucket b with values vp, vq:

* if bucket b is not marked in the averaging bank's map, the word becomes
  ``{vq, vp}`` and b is marked;
* otherwise, with ``N = CTRL.avg_shift`` and ``r`` the low N bits of the
  dither LFSR (0 when N is 0),

  - ``dp = vp - ap`` reduced modulo 2^16 to a signed 16-bit value,
    ``ap' = (ap + ((dp + r) >>> N)) mod 2^16``;
  - ``dq = vq - aq`` (17 bits signed), ``aq' = aq + ((dq + r) >>> N)``,
    which stays within 0..65535.

The expected step is exactly (v - a) / 2^N, with no bias and no dead band.
The phase difference is taken modulo 2^16 so that phases near half a turn
average correctly (``ap = 32760``, ``vp = -32760`` gives 32768 at N = 1 and
r = 0).

The dither LFSR is 16 bits, reset to 0xACE1, and advances once for every
averaging update (marked or not) as ``l = {l[14:0], l[15]^l[13]^l[12]^l[10]}``.
r is taken before the advance.

Swap
~~~~

``COMMAND.swap`` requests a swap. The next turn-boundary slot that enters
stage 2 is the swap slot. It and every later slot average into the other
bank, whose map is cleared before the swap slot's update. The swap is
complete when the swap slot leaves stage 19, written or not, so a swap
always completes, also with an empty bucket 0, with the run bit clear or
before alignment. ``STATUS.swap_pending`` is set from the request to the
completion. The frozen bank keeps its map until it averages again, and an
AXI read of a bucket that its map does not mark returns zero. A core reset
clears both maps and makes u_avg0 the averaging bank.

History
~~~~~~~

u_hist0 to u_hist3 hold the phase error and charge of the last four turns.
Whether a slot records is decided as it enters stage 2.
A turn counter counts active bucket-0 slots since core reset, and turn t is
written to u_hist(t mod 4). The counter starts at 3, so the first turn after
a core reset is written to u_hist0. While recording, every active slot
writes its bucket: ``{charge, phase_error}`` when it gives a result and zero
when it does not, so an empty bucket shows as empty.

``beam_dump`` travels with the slot sampled in the same cycle. The first
active slot with beam_dump high while recording is the dump slot. It is
written like any other, and recording stops after it, so the history holds
the four turns up to and including it. ``DUMP`` gives its bucket and
history macro and ``STATUS.frozen`` is set until software re-arms recording
(``COMMAND.rearm``). Later dump slots are ignored while frozen. A core reset
leaves a frozen history frozen, and a core reset that drops the dump slot
from the pipeline completes its freeze at once. A configuration reset clears
the freeze, also that of a dump slot still in the pipeline.

Pipeline and latency
--------------------

A slot is sampled into stage 1 at edge n and is in stage k after edge
n + k - 1. The result registers are stage 18, so the neighbour samples the
result at edge n + 18. Two of the 20 allowed cycles stay in reserve.

======= =============== =====================================================
Stage   Unit            Work
======= =============== =====================================================
1       bpd_input       input registers under the north pins
2       bpd_input,      bucket counter, alignment, checks; coefficient
        bpd_correct     select, ``x - o`` and the differences
3, 4    bpd_correct     gain and skew products, 8 multipliers of 13 x CW
5       bpd_correct     ``c_k``, rounded and saturated
6, 7    bpd_fit         weight products, 8 multipliers of 16 x CW;
                        calibration operands enter the accumulators in
                        stage 6
8       bpd_fit         I and Q sums, rounded and saturated to 20 bits
9 to 14 bpd_cordic      pre-rotation and iterations 0, 1 in stage 9, then
                        three iterations a stage
14      bpd_tables      baseline word captured from u_base (read issued as
                        the slot enters stage 13)
15      bpd_result      phase error
16, 17  bpd_result      amplitude times scale, 16 x 16 bits
18      bpd_result      output registers under the north pins
16 to   bpd_tables      averaging bank read (16), captured (17), computed
19                      (18) and written (19); history written (19)
======= =============== =====================================================

The control bits of a slot (active, giving, bucket, bank, turn, dump, commit
and swap marks) travel beside the data from stage 2 to stage 19.

Memories
--------

========= ============================ ========================= =====================
Instance  Word for each bucket         Port 0 (read and write)   Port 1 (read)
========= ============================ ========================= =====================
u_base    scale 31:16, baseline 15:0   AXI read and write        pipeline read of
                                                                 every active slot
u_avg0,   charge 31:16,                averaging bank: write-    averaging bank:
u_avg1    phase error 15:0             back; frozen bank: idle   pipeline read;
                                                                 frozen bank: AXI read
u_hist0   charge 31:16,                pipeline write while      AXI read
to 3      phase error 15:0             recording
========= ============================ ========================= =====================

Each macro sits behind the wrapper ``bpd_sram``. Both ports of every macro
are clocked by clk_core (clk_scan in test), and the pipeline addresses the
macros by bucket. Read data appears after the falling edge, so every read
has half a cycle (6.67 ns) to its capture register, which sits at the macro
pins. ``scan_mode`` deselects every macro.

An averaging read in stage 16 may meet a write-back of the same bucket in
stages 17 to 19 when a marker comes early. The write-back is forwarded to
the read, so a short turn neither reads a stale word nor reads and writes
one address in the same cycle. Where an AXI access and the pipeline would
use one macro at one address on its two ports in the same cycle, the AXI
access waits one cycle. The interface specification lists each case with
its outcome.

Clocks
------

========= ========== ====================================================
Clock     Period     Source
========= ========== ====================================================
clk_core  13.333 ns  the chip's RF-locked timing block
clk_cfg   26.666 ns  clk_core divided by two at chip level, rising edges
                     aligned; exactly twice clk_core's period
clk_scan  40 ns      test controller; drives both trees when scan_mode is 1
========= ========== ====================================================

clk_core and clk_scan enter at the centre of the south edge, and the mux
wrapper ``bpd_clock_mux`` there is the root of the core tree. clk_cfg
enters on the west edge through its own mux. Paths between clk_core and
clk_cfg are timed both ways with no exception, so the clk_cfg tree is
balanced to the mean clk_core arrival within 0.3 ns. The clk_cfg tree
serves the AXI slave and the configuration side of the bridge only.

The bridge needs no synchronizer for its requests and responses because the
clocks are related. The core
side learns the clk_cfg phase from a register that toggles every clk_cfg
cycle, a request is held for one clk_cfg cycle, and a response is held for
two clk_core cycles.

Resets
------

Each reset input is asserted asynchronously and released through a
two-stage synchronizer wrapper (``bpd_reset_sync``) in the clock domain
that it resets. ``scan_mode`` holds every synchronized reset inactive.
Registers that drive macro selects and write enables take their reset
synchronously, so an asynchronous assertion never changes a macro input in
the middle of a cycle. So do the register-domain registers that steer
core-domain registers (``CTRL.run``, ``CTRL.cal_en``, the dump hold, the
sequencer's write and the bridge's requests). Where the core domain's state
acts on the register domain, one register takes it for each effect: the
commit mark for the copy of a committed set, the dump hold and
``STATUS.frozen`` for the freeze, the sequencer's write register for each
update, and the bridge's sample of the core reset for every AXI transfer.
The data of each effect comes from sources that a reset cannot change at
the deciding edge: the dump slot's bucket and history macro from copies
without reset taken one edge earlier, a sequencer update's index and value
from sequencer registers without asynchronous reset and from dump
statistics that the core reset clears at a clock edge, and read data
taken one edge before the bridge decides the answer.
The AXI slave takes the core domains' reset state through a two-stage
synchronizer in clk_cfg.

============ ============================= ================================
Reset        Clears                        Keeps
============ ============================= ================================
rst_core_n   pipeline, alignment, bucket   register file, history freeze
             counter, expected tag,        and DUMP (a dump slot in the
             ERRORS, accumulators and      pipeline completes its freeze),
             dumps, sequencer, commit and  all SRAM content
             swap state, maps, LFSR, turn
             counter
rst_cfg_n    AXI slave and both sides of   pipeline state, SRAM content
             the bridge, register file
             (CTRL, shadow and active
             coefficients and weights,
             CAL_SHIFT), history freeze
             and DUMP (also of a dump
             slot in the pipeline)
============ ============================= ================================

rst_cfg_n is shared with the AXI fabric and is synchronized twice: into
clk_cfg for the AXI slave, and into clk_core for the register file and the
core side of the bridge. A configuration reset therefore drops a request or
response that the core side still holds, so an old request can never answer
a new transfer. Samples are ignored while the core domain is in reset.
While either domain is in reset the AXI port accepts no transfer, except
that the slave's synchronizer lets a handshake complete in the first clk_cfg
edges after rst_core_n asserts. The bridge samples the core reset at every
clk_core edge, answers every transfer still open after it with SLVERR, and
passes none on to the register file or the tables.

Skew schedule
-------------

Insertion delay must stay within 3.5 ns at every clk_core sink at the slow
corner, offsets included, and every sink is planned at 3.35 ns or less to
leave the 150 ps tolerance. From the south pin with the north group centred
the budget is 0.5 ns for the mux, 0.8 ns for 1.9 mm of trunk, 0.6 ns for
the branches across the logic band, 0.6 ns for a clock gate and 0.4 ns for
the leaf buffer. The mean unscheduled insertion is therefore planned at
3.0 ns or less and late offsets at +0.3 ns at most. Skew among unscheduled
clk_core registers must stay within 0.6 ns. From release 1.1 the latest
unscheduled sink must also stay at 3.25 ns or less on the routed database,
so that late rows fit under the 3.35 ns ceiling; the clock check holds the
mean and the latest to these targets.

The schedule holds every offset that timing needs or that a flow step sets
on purpose, each planned from its own paths. Every SRAM port and loop path
was timed for it on the routed database of run 10 (in the run records)
with its extracted parasitics: setup at ss_100C_1v60 with the 2.30 late
derate on the macro arcs, and hold at ff_n40C_1v95, in the functional mode
and, for the scan inputs of the capture registers, in the shift mode
(``make schedule-paths``). Worst slacks in ns, setup at ss over hold at ff:

============== ============== =============== ================= ============== ==========
Port           Into macro     Read            Capture onward    Shift hold     Row
                                                                into capture
============== ============== =============== ================= ============== ==========
u_avg0 port 0  9.231 / 0.302  dout0 unused    \-                \-             none
u_avg0 port 1  7.226 / 0.479  4.314 / 6.817   7.273 / 0.982     0.231          none
u_avg1 port 0  10.099 / 0.219 dout0 unused    \-                \-             none
u_avg1 port 1  7.457 / 0.691  2.756 / 6.853   7.263 / 0.880     0.178          none
u_base port 0  7.508 / 0.320  4.643 / 6.808   8.601 / 0.569     0.101          none
u_base port 1  9.865 / 0.246  4.529 / 6.849   4.061 / 0.124     0.106          none
u_hist0 port 0 8.338 / 0.665  dout0 unused    \-                \-             none
u_hist0 port 1 6.104 / 0.399  4.500 / 6.849   4.440 / 0.635     0.252          none
u_hist1 port 0 8.950 / 0.424  dout0 unused    \-                \-             none
u_hist1 port 1 7.944 / 0.394  4.214 / 6.843   8.957 / 0.441     0.049          none
u_hist2 port 0 7.677 / 0.610  dout0 unused    \-                \-             none
u_hist2 port 1 5.891 / 0.792  4.513 / 6.843   8.973 / 0.476     0.042          none
u_hist3 port 0 7.214 / 0.893  dout0 unused    \-                \-             none
u_hist3 port 1 4.883 / 0.772  4.496 / 6.853   8.738 / 0.661     0.101          none
============== ============== =============== ================= ============== ==========

On run 10's tree no port needed an offset for its own paths; the
revision of release 1.1 below gives the u_avg ports rows for the reason
given there. An early branch would keep about half its ss
offset at ff and spend hold on the paths that its capture registers
launch, which hold some of the block's tightest hold paths (0.124 ns from
the u_base port 1 registers, 0.042 ns of shift hold into the u_hist2
ones), for no setup gain. Every port therefore stays out of the table and
its branch is trimmed to the mean. A port that needs an offset later gets
two rows, one for its clock pin and one for its read-capture gate, each
with its own planned offset, and capture minus macro is still checked per
port against -0.2 and +0.3 ns with the planned difference at least 0.1 ns
inside those ends. No offset is planned earlier than the untrimmed
arrival of its leaf or branch less the mean plus 0.15 ns, which leaves
the trim room on both sides of the plan.

The averaging banks read, add and write back a word each cycle. Their
loops were timed in three parts:

====== ================================== ======================== ======================
Loop   Read half (dout1 to average_word)  Average to update words  Write-back into port 0
====== ================================== ======================== ======================
u_avg0 2.405 / 6.932                      1.334 / 0.619            9.231 / 0.302
u_avg1 1.490 / 6.939                      1.334 / 0.619            10.099 / 0.219
====== ================================== ======================== ======================

Both halves have margin, so neither loop carries an offset. The
calibration accumulators are one-register loops (2.873 / 0.342), which no
offset can help. Their operand registers, u_correct.s5_c among 101, reach
them with 0.540 ns.

Three groups had less than 0.4 ns of setup slack at ss, the size of the
setup uncertainty. Each was judged from the paths on both sides of its
sinks: an early launch costs setup into the launch registers and hold on
what they launch, and a late capture costs setup on what the capture
registers launch and hold on what they capture, their scan inputs among
them. Arrivals are offsets from the mean clk_core arrival (3.213 ns) on
the same database:

================ ====== ================================ ================================== ===================================
Group            Setup  Launch registers                 Capture registers                  Decision
================ ====== ================================ ================================== ===================================
map read         0.025  u_tables.slot_bank[16] and       u_tables.tbl_rdata, 32 registers   row: capture gate
                        u_tables.g_slot[16], 12          behind u_tables.u_gate_table at    u_tables.u_gate_table planned
                        registers at -0.292 to +0.068,   -0.029 to +0.155, from them 8.425, at +0.08 ns
                        into them 11.277, hold from      hold into them 0.441 (shift 0.144)
                        them 0.209
calibration dump 0.391  u_correct.s5_c, 64 registers at  u_calib_acc.dump_stats, 480        none
                        -0.220 to +0.154, into them      registers at -0.190 to +0.270,
                        2.360, hold from them 0.173      from them 3.514, hold into them
                                                         0.249 (shift 0.135)
s2_e from bucket 0.352  u_input.bucket, 9 registers at   u_correct.s2_e, 52 registers at    open (see below)
                        -0.107 to -0.010, into them      -0.023 to +0.234, from them 5.126,
                        7.828, hold from them 0.328      hold into them 0.362 (shift 0.166)
================ ====== ================================ ================================== ===================================

The map read is the worst setup path of the block, and the setup step of
the post-route stage used to pad its capture leaves by hand, up to
+0.155 ns (3.368 ns) in run 10. Its launch registers hang unpadded from
the tree at the tree stage (-0.12 to -0.20 ns there), so no early offset
can be built on them under the rule above. Its capture gate is therefore
planned late, as far as the 3.35 ns ceiling on a scheduled sink allows
with the trim's tolerance: +0.08 ns, about 3.29 ns at the routed mean.
The paths that tbl_rdata launches keep 8.4 ns, and its hold paths keep
0.144 ns or more before the late offset, which the hold repair restores
to its margin where needed.

The calibration dump cannot be helped. Its launch registers hang from
the tree without a pad to remove, and the 106 copies of the dump gate hang
without pads up to +0.270 ns, so a late row would hold its latest sinks
neither within 150 ps of a plan under the ceiling nor under 3.35 ns. The
group keeps 0.391 ns after the full setup uncertainty.

s2_e from the bucket register can be helped from the launch side: the
bucket registers share leaves whose pads sit three to five ladder steps
above the fastest, so on a leaf of their own they can come about 0.1 ns
earlier, and the paths into and out of them can spare it (7.828 ns of
setup into them, 0.328 ns of hold from them at ff). A trial of nine
register rows at -0.10 ns held every bucket register within 150 ps after
the tree (-0.112 to -0.175 ns), and the revision below carries them on
a leaf of their own.

The tables above are run 10's, from which the rows were decided. ``make
schedule-paths`` on the routed database of run 12's second attempt (post-
route round 3, its hand-off SPEF; not signed off, and its u_avg rows came
about 0.9 ns late, run 12 record) gives, in ns, setup at ss over hold at
ff:

============== ============== =============== ================= ============== ==============
Port           Into macro     Read            Capture onward    Shift hold     Row
                                                                into capture
============== ============== =============== ================= ============== ==============
u_avg0 port 0  9.506 / 0.338  dout0 unused    \-                \-             clk0 -0.15
u_avg0 port 1  8.316 / 0.275  2.297 / 6.607   1.380 / 0.646     0.194          clk1 -0.15,
                                                                               gates 0.00
u_avg1 port 0  10.150 / 0.214 dout0 unused    \-                \-             clk0 -0.15
u_avg1 port 1  8.404 / 0.464  2.079 / 6.634   1.380 / 0.646     0.194          clk1 -0.15,
                                                                               gates 0.00
u_base port 0  7.389 / 0.364  4.783 / 6.790   8.972 / 0.620     0.196          none
u_base port 1  9.799 / 0.317  4.677 / 6.819   4.166 / 0.132     0.213          none
u_hist0 port 0 8.151 / 0.705  dout0 unused    \-                \-             none
u_hist0 port 1 5.314 / 0.456  4.858 / 6.763   3.937 / 0.574     0.246          none
u_hist1 port 0 9.031 / 0.325  dout0 unused    \-                \-             none
u_hist1 port 1 8.316 / 0.306  4.612 / 6.820   9.329 / 0.484     0.092          none
u_hist2 port 0 7.847 / 0.382  dout0 unused    \-                \-             none
u_hist2 port 1 5.690 / 0.643  4.755 / 6.806   9.010 / 0.516     0.056          none
u_hist3 port 0 7.368 / 0.731  dout0 unused    \-                \-             none
u_hist3 port 1 4.827 / 0.552  4.573 / 6.845   8.646 / 0.804     0.258          none
============== ============== =============== ================= ============== ==============

The u_avg port 1 capture onward now includes u_tables.average_word, which
the capture query finds through the bank mux.

====== ================================== ======================== ======================
Loop   Read half (dout1 to average_word)  Average to update words  Write-back into port 0
====== ================================== ======================== ======================
u_avg0 2.297 / 7.199                      1.380 / 0.646            9.506 / 0.338
u_avg1 2.079 / 7.197                      1.380 / 0.646            10.150 / 0.214
====== ================================== ======================== ======================

================ ================ ===================== ===================== =====================
Group            Launch to        Launch registers:     Capture registers:    Row
                 capture, setup   into / from, setup    into / from, setup
                                  and hold              and hold
================ ================ ===================== ===================== =====================
map read         0.047            11.402 / 0.163,       -0.032 / 0.484        capture gate +0.08
                                  0.047 / 0.209         (shift 0.141),
                                                        7.963 / 0.696
calibration dump 0.484            2.356 / 0.365,        0.484 / 0.214         none
                                  0.425 / 0.179         (shift 0.179),
                                                        3.369 / 0.588
s2_e from bucket 0.864            7.932 / 0.362,        0.518 / 0.279         bucket -0.10
                                  0.864 / 0.112         (shift 0.172),
                                                        5.403 / 0.287
================ ================ ===================== ===================== =====================

The bucket row took the path into u_correct.s2_e from 0.352 ns (run 10)
to 0.864 ns, and kept 0.112 ns of hold from the bucket registers at ff.
The map read's capture registers were at -0.032 ns of setup when the
stage was stopped after its third round.

Release 1.1 revises the table on the rebuilt tree (its clock trees
section). It holds these rows, each with its reason in the table:

======================================== ========= ==========================================
Sinks                                    Planned   Reason
======================================== ========= ==========================================
u_avg0 and u_avg1, clk0 and clk1         -0.15 ns  the averaging read (dout1 into
(four rows)                                        u_tables.average_word) is the tightest
                                                   SRAM path and rests on the typical-only
                                                   view under its 2.30 derate, and it gains
                                                   when its capture registers come 0.15 ns
                                                   after their macro; the branch starts a
                                                   stage before the hub and reaches its pins
                                                   0.31 and 0.65 ns and its gates 0.48 to
                                                   0.61 ns before the mean with every trim
                                                   at the fastest cell (run 14), so
                                                   the earliest form takes them, planned
                                                   equal: the paths into the macros give up
                                                   0.15 ns of setup and gain as much hold
gates of g_capture_average[0], [1] and   0.00 ns   the capture registers of both banks come
u_gate_capture (three rows)                        0.15 ns after their macros, on the mean:
                                                   capture minus macro is +0.15 ns, 0.15 ns
                                                   inside the window's end, and the paths
                                                   they launch keep the unscheduled tree's
                                                   setup (1.380 ns in run 12's second
                                                   attempt at +0.15 ns)
u_tables.u_gate_table                    +0.08 ns  the map read, the worst setup path; its
                                                   launch registers hang unpadded from the
                                                   tree
u_input.bucket[0] to [8] (nine rows)     -0.10 ns  into u_correct.s2_e (0.352 ns after the
                                                   full uncertainty in run 10), with 7.8 ns
                                                   into the bucket registers and 0.33 ns of
                                                   hold from them at ff
======================================== ========= ==========================================

The five other macros read with 4.2 ns or more and stay at the mean, and
the calibration dump keeps no row, for the reasons above. The planned
difference between a capture register and its macro stays at least
0.15 ns inside the -0.2 to +0.3 ns window, since the trim accepts a leg
within 0.08 ns and the registers spread about 0.07 ns above their mean
(review finding R31).

``make schedule-paths`` on the routed database of run 18 (commit f2337a3,
signed off, with its hand-off SPEF) gives the rows as built, in ns, setup
at ss over hold at ff. The SRAM paths rest on the typical-only macro view
and are estimates.

============== ============== =============== ================= ============== ==============
Port           Into macro     Read            Capture onward    Shift hold     Row
                                                                into capture
============== ============== =============== ================= ============== ==============
u_avg0 port 0  9.326 / 0.391  dout0 unused    \-                \-             clk0 -0.15
u_avg0 port 1  8.162 / 0.532  2.624 / 6.768   1.294 / 0.490     0.140          clk1 -0.15,
                                                                               gates 0.00
u_avg1 port 0  9.716 / 0.336  dout0 unused    \-                \-             clk0 -0.15
u_avg1 port 1  8.000 / 0.673  2.591 / 6.741   1.294 / 0.490     0.140          clk1 -0.15,
                                                                               gates 0.00
u_base port 0  7.311 / 0.170  4.630 / 6.794   8.910 / 0.648     0.169          none
u_base port 1  9.700 / 0.489  4.440 / 6.884   3.969 / 0.208     0.107          none
u_hist0 port 0 8.482 / 0.629  dout0 unused    \-                \-             none
u_hist0 port 1 5.244 / 0.311  4.612 / 6.819   4.297 / 0.654     0.223          none
u_hist1 port 0 8.992 / 0.468  dout0 unused    \-                \-             none
u_hist1 port 1 8.031 / 0.369  4.727 / 6.795   9.378 / 0.369     0.106          none
u_hist2 port 0 7.201 / 0.626  dout0 unused    \-                \-             none
u_hist2 port 1 6.119 / 0.512  4.687 / 6.792   8.814 / 0.539     0.077          none
u_hist3 port 0 6.903 / 0.877  dout0 unused    \-                \-             none
u_hist3 port 1 4.611 / 0.719  4.593 / 6.833   8.802 / 0.778     0.152          none
============== ============== =============== ================= ============== ==============

====== ================================== ======================== ======================
Loop   Read half (dout1 to average_word)  Average to update words  Write-back into port 0
====== ================================== ======================== ======================
u_avg0 2.624 / 7.047                      1.294 / 0.490            9.326 / 0.391
u_avg1 2.591 / 7.046                      1.294 / 0.490            9.716 / 0.336
====== ================================== ======================== ======================

================ ================ ===================== ===================== =====================
Group            Launch to        Launch registers:     Capture registers:    Row
                 capture, setup   into / from, setup    into / from, setup
                                  and hold              and hold
================ ================ ===================== ===================== =====================
map read         0.144            11.394 / 0.137,       0.066 / 0.369         capture gate +0.08
                                  0.144 / 0.217         (shift 0.128),
                                                        9.003 / 0.534
calibration dump 0.161            2.197 / 0.289,        0.161 / 0.291         none
                                  0.161 / 0.173         (shift 0.124),
                                                        3.260 / 0.423
s2_e from bucket 0.781            9.097 / 0.408,        0.781 / 0.343         bucket -0.10
                                  0.781 / 0.354         (shift 0.120),
                                                        5.514 / 0.372
================ ================ ===================== ===================== =====================

Every port, loop and group keeps positive setup and hold. The path into
the map read's capture registers (u_tables.table_address[0] to
u_tables.tbl_rdata[27], 0.066 ns) is the worst setup path of the block,
and the shift hold into the u_hist2 port 1 capture registers (0.077 ns)
the smallest of the ports.

The u_avg rows took the early form (pins -0.15 ns, gates 0.00 ns) until
run 12, whose shared branch could not reach it, and the late form (pins
0.00, gates +0.15 ns) in run 13, whose branch at the common point on the
hub's split trunk reached neither (review findings R35, R39). The pair
takes the earliest of the three forms that its branch reaches with
0.15 ns of trim range at global route. The branch of the revision after
run 13 starts a stage before the hub and, with every trim at the fastest
cell and no delay cell, reaches its pins 0.31 and 0.65 ns and its gates
0.48 to 0.61 ns before the mean (run 14's split-k, at the tree stage's
global route; with the port 0 legs on the branch, split-m, the far pin
kept 0.03 ns of that range), so it takes the early form again: every gate sink then lies near
the mean, far under the 3.25 ns that the late form would have had to
show.

The tree stage builds the rows. The u_avg pins and their capture gates
hang from one macro branch (the clock trees section). Its trims are
placed by a search, since the ladder's steps are uneven and up to 0.4 ns
apart at its slow end: the gates of each tap are tried with every form of
delay cells ahead of the tap (none, one cell of the ladder, or two cells),
each pin with its leg trim at every step of the ladder, alone or behind a
clkbuf_16 or a clkdlybuf4s25_2, and each keeps the form nearest its plan,
on parasitics estimated afresh for every try. A leg trim can only make its
pin later, so the planned difference between capture and pin comes from
the gates' side. The route stage searches the same cells' masters again
on its global route (no cell is added there), in a session with the slow
corner alone, and once more after the timing repair and the antenna
repair, on the route that detailed routing starts from: the repair and its
incremental global route moved the far u_avg pin 0.06 ns after the first
search in run 14. It routes in detail only when the tree meets the
targets themselves on that route's parasitics: every scheduled sink within
0.15 ns of its plan, every port's capture minus pin within 0.15 ns of its
planned difference, every capture register inside its window, every
clk_core sink at 3.5 ns or less, the skew, the clk_cfg balance and every
clock sink within 0.5 ns of slew in both modes. Review findings R37 and
R42 set tighter levels, which stay in the check as margins (rows and
ports 0.08 ns, clock slew 0.40 ns, latest unscheduled sink 3.25 ns,
scheduled sinks 3.35 ns), each printed as a warning and listed in the
run record. The bucket registers, rows of one plan and reason, share a
leaf of their own, and the map read's
gate copies get pads; the tree stage steps those pads until their
registers sit at the plan, and where the ladder's steps miss it, tries the
pad at every step and the own leaf's buffer at every size. The balance
steps go on padding the unscheduled leaves into their window and never
move a scheduled sink, and no step moves a clock for setup: a setup miss
behind an unscheduled leaf is left to the repair, and a clock offset for
it needs a row first. The post-route rounds step pads and the other
branches' trims on the extracted parasitics and leave the u_avg branch
and the scheduled pads as routed. A master step deletes estimated
parasitics, not those read from a SPEF (run 15), so the rounds read
their steps on the extraction with the old wire, which the round's
routing then takes to the new pin. A row that the schedule plans but does not build (the fourth field of
the schedule table, built, set to no) is built by no stage, and the
clock check counts it as a miss of the schedule (schedule_built), which
the route stage's gate does not stop on.

Every stage reads clock arrivals one way: the slow corner alone loaded,
the OCV derates at 1.0, and the stage's own parasitics estimated again
after every step (review finding R43). The tree stage builds and tunes
the tree in a session with the slow corner alone; the route stage tunes
in a session of its own and its gate reads the tuned copy again, and the
two must read the clk_core mean within 10 ps. The derated latency that the
sign-off reports (the constraints' 1.05 late derate) is printed beside
the clock check's figures and is not the insertion target's figure.

A read-capture register is clocked between 0.2 ns before and 0.3 ns after
its macro, because the macro model drives dout to X 1 ns after the next
rising edge and the Liberty view has no arc that shows it. No port
register or clk_cfg register carries an offset. Offsets are planned and
checked at the slow corner against the mean unscheduled arrival, every
scheduled sink within 150 ps of its plan and at 3.35 ns or less, and the
fast-corner values are reported beside them.

Clock trees
-----------

The trees are built by the flow's own tree stage, not by the stock tree
builder, whose latency padding behind the clock gates put every sink above
4.8 ns (clock tree trial 0 in the run records). Every clock gate is copied,
with the same enable and test enable, until no copy drives more than 10
registers or an estimated 45 fF, and each copy is placed among its
registers. The 45 fF limit comes from the tt tables, so that no register
clock pin passes 150 ps of slew at tt. Registers without an enable hang on
leaf buffers of at most 14 registers. Gate copies and leaf buffers form
one level. Above that level, buffers are added level by level while each
net stays under an estimated 200 fF, until at most 48 buffers are left at
the top. The core mux is a sky130_fd_sc_hd__mux2_8 at the clk_core pin,
in the middle channel of row S.

From release 1.1 the trunk splits after the mux. The mux drives two split
buffers in the gap between the macro rows, straight above it, and each
drives a trunk west or east along the gap and north through a row-M
channel (u_avg0 to u_avg1, u_avg1 to u_base) to a hub 30 um above the
macro rows at the channel's centre, near a third and two thirds of the
core's width. Each top buffer belongs to the hub nearer in x, moves to it
and drives its own trunk to its group, so that a hub's top buffers are the
loads of its split trunk. No trunk runs round a macro, and one stage is
saved: until run 11 one spine from the mux ran round the east end of
u_avg1 to root drivers above the rows, and each top buffer hung from a
root of its own there (mux, spine, root driver, root, top buffer, against
mux, split buffer, top buffer now). The tree trials of release 1.1 in the
run records give the arrivals of each form.

The macros obstruct met1 to met4 and clock nets are held to met3 and met4,
so a tree net between a sink among the macros and one above them runs
round a macro. The placement estimate draws such a net straight over the
macro. In run 4 two such nets were routed 3.4 mm long for 0.6 mm of
spread, and their sinks came 1.1 ns late (global route trial 2 in the run
records). No leaf, gate copy or tree group therefore mixes sinks below the
top of the macro rows with sinks above it. The sinks among the macros get
subtrees of their own, whose tops are reached by their own trunks.

The split trunks, the top buffers' trunks and the clk_cfg trunks take
double width and double spacing on met3 and met4 (the spine until run 11). The rule is written as a layer range with multipliers. In
the first full pass it was malformed, and the trunks were routed at
default width. The 48 root trunks leave the root drivers side by side and
overflowed there at double width, so they are routed on the default rule.
The post-route stage takes the rule off the spine and the clk_cfg trunks
too and routes them again at default width (about 15 ps more on a 1 mm
trunk): its detailed router, which also rewrites wires of nets that the
repair did not touch, left 20 of these trunks open in the database it
wrote, while its own check passed them (run 7 record).

The late side of the tree is made faster before anything is padded. Leaf
drivers whose registers arrive more than 0.4 ns before the latest group
then get a delay cell in front of their clock pin. The latest group sets
the target, so the padding narrows the skew without raising insertion.

The macro clock pins and the gates of the read-capture registers leave the
main tree for macro branches. Each macro port has a leg, a trim cell
driving a clkbuf_4 at the pin, so no delay cell drives a clock pin. Ports
whose capture registers share a clock gate share one branch: the averaging
read's capture register u_tables.average_word takes dout1 of u_avg0 or
u_avg1 through the bank mux, so the port 1 legs of both averaging banks and
the gates of their capture registers, average_word's among them, hang from
one branch. A branch's root sits among its legs and its taps, one tap for
each group of gate copies under the load limit, and drives them on a
short net. Its trim sits at the branch's origin and drives the trunk to
the root, with a repeater half-way where the trunk is longer than 1.5 mm;
it keeps to the strong end of the ladder (clkbuf_16 to clkbuf_4), and
delay cells go in front of it beyond that. A branch without capture gates
whose root lies level with row M or above it (the port 0 legs of row M)
takes its origin at the nearest hub, on that hub's split trunk; the others
take theirs beside the mux. There the mux drives the trims of branches
whose roots lie level with row M or above, and one buffer beside it the
others, so that the near branches do not load the mux. The split tree has one stage less than the spine tree, and the
branches lost one, the end buffer between root and legs, with which they
came up to 0.48 ns after the mean.
Rooted at a hub, a branch with capture gates came 0.2 to 1.0 ns after the
mean, since the hub is reached only after the split trunk (tree trials of
release 1.1 in the run records). A trim
cell ahead of each root brings the branch's capture registers to the mean
arrival of the rest of clk_core, or to their planned offset, and the leg
trims bring each macro pin to its planned distance from its capture
registers (a row's planned offset less theirs), or 50 ps ahead of them
where the pin has no row, inside their window of -0.2 to +0.3 ns, so that
a branch which cannot reach the mean misses its row but not the window.

The read-capture registers are found by one query, shared by the tree
stage, the post-route stage, the clock check and the schedule paths: from
every used dout pin through buffers, inverters and at most two levels of
other logic (the bank mux is two nand2 levels after synthesis) to the
first registers. A register counts once for each macro port that reaches
it. The synthesized netlist holds 320 such pairs (288 registers,
average_word for both banks), the floorplan stage records the count, and
the clock check fails when it finds fewer.

Delay and trim cells are clock buffers and clock delay buffers taken from
a ladder that runs from clkbuf_16 down to clkdlybuf4s50_2. The ladder's
steps are coarse, so each reversal of direction in tuning widens the
cell's tolerance.

clk_cfg is built the same way from its own mux and brought to the mean
clk_core arrival by a delay cell ahead of its roots. clk_scan reaches the
core mux from a buffer at its pin, and the configuration mux over clock
buffers every 600 um along its path: up the middle channel of row S, west
along the gap between the rows and north beside the west edge. One buffer
half-way left that branch over the slew limit in runs 8 and 11. In the shift mode each
tree is balanced from its own mux (review finding R16), so clk_scan must
reach both muxes together. A delay cell ahead of the core mux's clk_scan
input is tuned until the two arrivals lie within about 0.2 ns.

Padding of early leaves and the macro trims are decided after the tree on
placement estimates. Editing the pads between the incremental sessions of
global routing stopped the routing stage (run 4 record), so they are
decided again after detailed routing instead: each round of the scripted
post-route stage first steps the masters of the existing pads, keeping
leaf drivers within 0.3 ns of the latest and 0.1 ns more, and of the macro
trims, on extracted parasitics, and then repairs slew, capacitance, setup
and hold on the same parasitics before it routes what changed and extracts
again. Only masters change in that step, so every net keeps the
parasitics that it was extracted with. The routing stage and the
post-route stage lock the tree's cells while they legalize their own,
because a clock cell that moves leaves its nets to be routed again through
the full block (run 5 record).

The same repair session splits a clock leaf whose sinks see more than
0.24 ns of slew at ss (about 140 ps at tt, against the 150 ps limit): a
copy of its driver on the same inputs takes the sinks farthest from it. It
times the shift mode in a session of its own on the same parasitics and
puts a delay cell ahead of each shift-mode hold miss whose functional setup
slack is at least 2 ns, and it moves one cell of each abutting pair whose
nitride poly cut shapes break npc.2, found from the kit's cell layouts, a
site apart. Detailed routing runs in a session of its own from the
repair's database; when it stops at a pin without an access point
(DRT-1231) or leaves nets open (DRT-0206), the next attempt starts again
from that database with the wires of those nets removed. Before the slew
repair, a net that breaks the slew limit on the extracted parasitics and
is routed 400 um or more gets a buffer half-way along its global route,
since the resizer buffers along a Steiner tree that crosses the macros and
cannot see a route that goes round one; the roots of the macro branches
take part with a clkbuf_16, since a repeater there delays a macro pin and
its capture registers together. From the second round a short signal net
still over the limit gets a buffer beside its driver, which the slew
repair, judging it on placement estimates, leaves (run 8 record). A setup
miss at the start of a
round steps up the pad ahead of its capture leaf while the leaf's
registers keep 0.05 ns of hold and the paths they launch keep more slack
than the miss; the repair that follows judges the wires it changes on
placement estimates, which read the map read 0.4 ns too fast once (run 7
record). The clk_core spine, 1.8 mm from the core mux round the east end
of u_avg1 to the root drivers, and the clk_scan branch to the
configuration mux, 1.3 mm on met1 and met2 as a signal net, were the last
pins over the slew limit (run 8 record). A clock pin still over the limit
at the start of a round on the spine gets an inverter pair, one beside the
spine buffer (resized to clkbuf_8) and one half-way along its route, which
a pi-model what-if gave as delay-neutral where a half-way clkbuf_16 added
about 0.19 ns; on the clk_scan branch it makes the net a clock net with a
delay cell ahead of the mux, which keeps clk_scan at both muxes together.
Incremental global routing does not hold a net it routes again to the
clock layers, so the guides of these nets are moved from met1 and met2 to
met3 and met4 before detailed routing (run 9 record). Last in the tree
step, the trim ahead of the clk_cfg roots is stepped again until the
clk_cfg mean lies within 0.1 ns of the clk_core mean, as after the tree,
because the pads and the spine take clk_core later while clk_cfg stays
(-0.328 ns after run 9's fifth round, against the clock check's 0.3 ns).
Up to five rounds run by default, each kept as its own routed database,
and the stage stops after the first round that leaves nothing.

From the revision after run 12 the tree stage finishes the clock drive
(review finding R36). Every clock net above the leaves is read on
placement estimates at ss, with 1.35 times the wire for a net whose pins'
box overlaps a macro, and mended while its sinks see more than 0.38 ns:
a copy of the driver beside it for loads that lie round it, an inverter
pair in place of a clkbuf_16 (clkinv_8 at the driver, clkinv_16 half-way
along the L-path that runs less over the macros), a clkinv_16 for a first
inverter still over, the second inverter doubled, and a clkbuf_16
repeater only when none of these is allowed or enough. A macro branch's
root trim may become a pair; leg trims, tap trims, pads and delay cells
keep their cells. The clk_cfg trunks are sized like the others: a
single clkbuf_16 into 1.0 to 1.7 mm of wire reads 0.41 to 0.59 ns on the
estimate and 0.44 to 0.62 ns on the global route (run 14). The split
trunks start beside the mux, which then drives only cells beside it (with
their heads 500 um north in the gap, the mux2_8 drove that wire at
0.51 ns). The post-route rounds add no cell to a clock net: a clock pin
over a limit after routing is a fault of the tree stage, and the gate
before detailed routing holds every clock sink within the 0.5 ns limit
on the global route in the functional and the shift mode, with 0.40 ns as
the printed margin. The drive step reads the slews after a full delay
update: read straight after the estimate, the timer gave the inner nets
of the clk_cfg trunks' new inverter pairs 0.000 ns and their outer nets
their readings from before the pair, so in run 14 those pairs kept their
clkinv_8 first inverters (0.41 ns on their inner nets at global route)
and their trunks took repeaters they did not need.

The shared u_avg port 1 branch starts at an inverter on the west split
trunk's first inverter, below the channel between u_avg0 and u_avg1, a
stage before the hub, and drives the common point of its legs and its
gates' copies in that channel. There each leg has a leg tap, which drives
the leg's wire to its trim and pin buffer at the pin, and each gate's
copies a tap with delay cells ahead of it as the gates' trim; the taps
keep the strongest cell. Every leg and the gates thus take the same
stages after the common point. The flow keeps the earlier origins as
options (CTS_BRANCH_ORIGIN): hub, at the common point on the hub's split
trunk (run 13), and trunk, a trunk of its own from the core mux as an
inverter pair (run 14's trials).

Scan and clock gating
---------------------

Eight chains of balanced length (about 600 registers each) hold every
register except the synchronizers. A chain that passes between the two
trees gets a lockup latch, and chains are ordered so that no shift path
runs from an early sink to a late one. Every register group with an enable
(coefficients, weights, control registers, dump registers, the sequencer,
pipeline stages by valid) is clocked through ``bpd_clock_gate``, a wrapper
of sky130_fd_sc_hd__sdlclkp with SCE tied to ``scan_en``. In the RTL the
scan ports exist and ``scan_out`` is tied low until the chains are
stitched.

Modes: ``func`` (scan_mode 0, scan_en 0) and ``shift`` (scan_mode 1,
scan_en 1). The shift constraints leave scan_en free so that capture paths
with clk_scan on both trees are timed as well.

Floorplan
---------

Utilization is standard cells and macros over the core area, after scan
insertion, and is 45% at the start. With about 0.5 mm2 of cells and
1.99 mm2 of macros the core is about 5.5 mm2. Row S sets the width,
because each macro has pins on both side faces and needs a channel on each
side: 4 x 683.1 + 5 x 40 = 2932 um. The core is therefore about 2930 by
1900 um (1.55:1, long side north), fixed from the first synthesis (see
Size).

The logic band runs along the north edge, about 850 um deep. The input
stage sits under the smp pins, correction and fit follow eastward, the
CORDIC is in the centre and the result stage under the res pins.
Calibration lies south of correction, and the AXI slave and register file
on the west edge. South of the band, row M holds u_avg0, u_avg1 and u_base
(u_base at the east end, under the result stage), and row S holds u_hist0
to u_hist3 along the south edge. Channels of at least 40 um separate the
macros of row S and the end macros from the core edges, and 90 um separate
the rows. Row M spreads its three macros with four equal channels of about
220 um. Every macro's top edge lies on a line of the 6.9 um gcell grid.
A gcell that a macro covers in part has no vertical capacity left for the
global router, and the top pins, 1.06 um deep, lie in the gcell at the
macro's top edge. Until run 11 the tops lay 0.8 um above a gcell line, so
the gcell above the line held the pins with 0.8 um of it covered, and
global routing overflowed there (run 11). Moving the tops to 1.27 um, so
that the pins no longer straddle the line, did not cure it (run 12,
attempt 1: 23 edges over after 50 extra iterations). On the same tree
database with the macros moved, global routing converged in 10 extra
iterations with the tops on the lines, 11 at 0.30 um, 14 at 0.55 um and
16 at 0.8 um (run 12 record). Every macro has the data and mask pins of port 0 on its south face,
most of the port 0 address on its west face and the port 1 data on its
north face, so the nets from the logic band to the port 0 pins of row M,
and all those to row S, run down between the row M macros. A global-route trial with row M in the 40 um columns of row S
overflowed by 4,505 gcell edges, almost all of them over the row M macros
where no track is free (global route trial 1 in the run records). No macro is turned by 90
degrees, because its met4 supply pins must cross the met5 straps.

The north edge holds 96 pins in one group centred on the edge at a fixed
pitch, west to east: smp_data[0] to [47], smp_tag[0] to [2], smp_valid,
smp_turn, beam_dump, res_phase[0] to [15], res_charge[0] to [15],
res_bucket[0] to [8], res_valid. The AXI ports, clk_cfg and rst_cfg_n are on
the west edge, clk_core, rst_core_n and scan on the south edge.

The grid has met1 rails, met4 straps over the standard-cell area and met5
straps over the whole block, which are the block's supply pins and join the
top-level grid. Signals use met1 to met4 only. The static drop limit of 3%
(54 mV) is the block's own share, measured from its met5 pins, with 5 mW
for each SRAM and the workload's power for the logic.

Size
----

Cell counts come from the flow's synthesis, which maps adders and
multipliers for speed because the slow corner needs it. With the platform's
stock settings the adders become ripple chains that miss the period at ss
by 2 to 24 ns in unit-level timing, and a plain area mapping of the RTL at
width 14 gives about 46,000 cells. Logic cells are all cells less buffers,
ties and macros.

============ =============== ==========
COEF_WIDTH   logic cells     all cells
============ =============== ==========
12           64,998          67,191
14           69,936          72,267
16           73,024          75,489
============ =============== ==========

No width in the accepted range comes near the planned 40,000 cells, so the
nearest, 12, is set, and the function is neither cut nor padded. The
multipliers of correction and fit take most of the difference, because the
plan's estimate assumed area-mapped arithmetic. The planned size is
therefore about 67,000 cells at COEF_WIDTH 12. The run on the frozen RTL
(commit 09c91fd) gave 64,807 logic cells and 66,979 in all. Synthesis that
keeps every register's name, so that the comparison with the RTL pairs
them, gives 66,864 logic cells and 69,089 in all (run 4), because 136
flip-flops that are constant after their first load or equal to another
are kept.

The outline holds, because the cells are small and their area stays near
0.52 mm2. It comes from the 45% start, and closure works inside it with
the die area held at 5.70 mm2 at most.

======== ====================== ==========
Outline  Width by height        Area
======== ====================== ==========
core     2932.5 by 1895.8 um    5.56 mm2
die      2952.7 by 1917.6 um    5.66 mm2
core     2932.5 by 1904.0 um    5.58 mm2
(run 4)
die      2952.7 by 1925.8 um    5.69 mm2
(run 4)
======== ====================== ==========

The first two rows are the outline of run 3. The netlist of run 4 is 3%
larger, and the same start gives a core 8 um taller.

Budgets
-------

============================ ===============================================
Item                         Estimate or limit
============================ ===============================================
register stage at ss         13.333 ns less 0.4 ns uncertainty and about
                             0.6 ns of clock-to-output and setup, with 5%
                             OCV on top
sample inputs                7.6 ns from a smp pin to its register (5.3 ns
                             input delay), counted from the mean arrival
result outputs               6.9 ns from a register to a res pin (6.0 ns
                             output delay)
AXI ports                    12.5 ns (13.3 ns input and output delay in a
                             26.666 ns period)
SRAM read                    6.67 ns less 1.22 ns clock-to-output (the
                             typical 0.53 ns times 2.30), 0.4 ns
                             uncertainty and 0.1 ns setup: about 4.95 ns
                             of wire to a capture register (estimate)
clock                        insertion at most 3.5 ns, skew at most 0.6 ns,
                             scheduled sinks within 150 ps, all at ss
power                        35 mW in the SRAMs and about 30 mW of logic
============================ ===============================================

The SRAM macros have a typical view only, so their derate is taken from the
kit's standard cells. ``scripts/measure_derate.py`` reads the
tt_025C_1v80, ss_100C_1v60 and ff_n40C_1v95 Liberty of 34 cell types
(inverters, buffers, clock buffers, gates, the full adder, flip-flops, a
latch and clock gates) at five points of input slew and load: 0.05 and
0.2 ns with 5 and 20 fF, and 0.5 ns with 50 fF. It keeps the 569 arcs of
at least 0.1 ns at tt, because shorter arcs are mostly the input ramp,
unlike a macro's clock-to-output. These arcs slow by 1.26 to 2.29 times
from tt to ss and take 0.40 to 0.84 times as long at ff. The late derate
must be at least 2.1, and the constraints derate the macro arcs by 2.30
late (the worst measured ratio, rounded up) and 0.40 early. Figures that
rest on the macro view are estimates.
