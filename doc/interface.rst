Alnitak-BPD interface specification
===================================

This document gives what is seen at the ports and registers of ``bpd``,
with enough detail to verify the block from it. Number formats and the
function are those of the Alnitak-BPD design plan, and CW is
``COEF_WIDTH``.

Ports
-----

=============== ====== ===== ========= ==============================================
Port            Dir    Width Clock     Meaning
=============== ====== ===== ========= ==============================================
clk_core        in     1               core clock, 13.333 ns
rst_core_n      in     1     async     core reset, active low
clk_cfg         in     1               configuration clock, 26.666 ns, rising edges
                                       aligned with clk_core
rst_cfg_n       in     1     async     configuration reset, active low, shared with
                                       the AXI fabric
smp_data        in     48    clk_core  sample k in bits 12k+11:12k, sample 0 first
smp_tag         in     3     clk_core  sub-ADC of sample 0
smp_valid       in     1     clk_core  the slot holds a bunch
smp_turn        in     1     clk_core  turn marker, the slot is bucket 0
beam_dump       in     1     clk_core  freeze the history with this slot
res_phase       out    16    clk_core  phase error, signed
res_charge      out    16    clk_core  charge, unsigned
res_bucket      out    9     clk_core  bucket of the result
res_valid       out    1     clk_core  the result is valid
cfg_aw*, cfg_w* in/out       clk_cfg   AXI4-Lite write address and data
cfg_b*          in/out       clk_cfg   AXI4-Lite write response
cfg_ar*, cfg_r* in/out       clk_cfg   AXI4-Lite read address and data
scan_in         in     8     clk_scan  scan chain inputs
scan_out        out    8     clk_scan  scan chain outputs
scan_en         in     1               scan shift enable
scan_mode       in     1               test mode, selects clk_scan
clk_scan        in     1               scan clock, 40 ns
=============== ====== ===== ========= ==============================================

The AXI ports are cfg_awaddr[15:0], cfg_awvalid, cfg_awready,
cfg_wdata[31:0], cfg_wstrb[3:0], cfg_wvalid, cfg_wready, cfg_bresp[1:0],
cfg_bvalid, cfg_bready, cfg_araddr[15:0], cfg_arvalid, cfg_arready,
cfg_rdata[31:0], cfg_rresp[1:0], cfg_rvalid and cfg_rready. In the
functional mode scan_mode and scan_en are low, and scan_out carries no
defined value. The RTL drives it low, and in the stitched netlist each bit
follows the last register of its chain.

Sample and result buses
-----------------------

A slot is sampled at every rising edge of clk_core. The result of a slot
sampled at edge n is driven after edge n + 17 and is sampled by the
neighbour at edge n + 18, so the latency is 18 cycles and one result leaves
every cycle with no back-pressure. Outputs are zero in every cycle without
a result.

AXI4-Lite slave
---------------

The slave handles one transfer at a time. It waits until both cfg_awvalid
and cfg_wvalid are high, then raises cfg_awready and cfg_wready together
for one cycle. A read raises cfg_arready for one cycle. When a write and a
read are both waiting, the write is taken first. The response (cfg_bvalid
or cfg_rvalid) is held until its ready is high, and the next transfer is
taken only after it. The latency of a transfer is not fixed, because table
accesses may wait for the pipeline.

Addresses are byte addresses, and bits 1:0 are ignored. Responses are
OKAY (0) or SLVERR (2). A refused transfer has no effect, and a refused
read returns zero. Register writes apply cfg_wstrb byte by byte, and
writes to u_base pass cfg_wstrb to the macro's write mask.

Register map
------------

========== ============ ===== ============ ========================================
Address    Name         Type  Reset        Contents
========== ============ ===== ============ ========================================
0x0000     ID           RO    0x42504401   block identifier
0x0004     CTRL         RW    0x00000000   bit 0 run, bit 1 cal_en, bits 6:4
                                           avg_shift (N), bits 10:8 cal_ref
0x0008     STATUS       RO    0x00000000   bit 0 aligned, bit 1 swap_pending,
                                           bit 2 averaging bank (0: u_avg0),
                                           bit 3 commit_pending, bit 4 frozen,
                                           bit 5 cal_busy
0x000C     ERRORS       W1C   0x00000000   bit 0 marker_early, bit 1
                                           marker_missing, bit 2 tag_range, bit 3
                                           tag_sequence
0x0010     COMMAND      WO    reads 0      bit 0 commit, bit 1 swap, bit 2 rearm
0x0014     DUMP         RO    0x00000000   bits 8:0 bucket and bits 17:16 history
                                           macro of the dump slot, zero while
                                           recording
0x0018     CAL_SHIFT    RW    0x00101010   bits 4:0 offset shift, bits 12:8 gain
                                           shift, bits 20:16 skew shift; set
                                           before cal_en, offset shift at least
                                           30 - CW (the reset value diverges at
                                           CW 12)
0x001C     CAL_DUMPS    RO    0x00000000   bits 15:0 dumps since core reset
0x0040     OFFSET0      RW    0            offset of sub-ADC 0 (shadow)
+ 16 s     ...                             sub-ADC s at 0x0040 + 16 s
0x0044     GAIN0        RW    2^(CW-1)     gain of sub-ADC 0 (shadow)
+ 16 s
0x0048     SKEW0        RW    0            skew of sub-ADC 0 (shadow)
+ 16 s
0x0090     WI0 to WI3   RW    0            in-phase weights, at 0x0090 + 4 k
0x00A0     WQ0 to WQ3   RW    0            quadrature weights, at 0x00A0 + 4 k
0x00C0     SUM0         RO    0            dump of sum_s at 0x00C0 + 12 s
0x00C4     ABS0         RO    0            dump of abs_s at 0x00C4 + 12 s
0x00C8     DIF0         RO    0            dump of dif_s at 0x00C8 + 12 s
0x1000     BASE[b]      RW    (SRAM)       u_base word of bucket b at 0x1000 + 4 b
0x2000     AVG[b]       RO    (SRAM)       frozen averaging bank, bucket b at
                                           0x2000 + 4 b, zero where its map is clear
0x4000     HIST_t[b]    RO    (SRAM)       u_hist t, bucket b at 0x4000 + 0x800 t
                                           + 4 b
========== ============ ===== ============ ========================================

Bits of CTRL and CAL_SHIFT outside their named fields read as zero and
ignore writes. STATUS bit 2 changes as swap_pending clears. STATUS bit 5
(cal_busy) is set while a sequence runs, from the dump that starts it to its
last update or its drop.

Coefficients and weights are CW bits wide. Signed ones read back sign
extended and gains zero extended, and a write keeps the low CW bits. A
read of a coefficient or weight returns its shadow register. Every address
that the table does not name, and every write to a read-only register or
table, is refused with SLVERR.

A COMMAND write acts on bits 2:0 when cfg_wstrb[0] is set. It is refused as
a whole when it asks for a commit while a commit is pending, or for a swap
while a swap is pending. Otherwise each requested action starts. A rearm
while recording has no effect. This includes a rearm that lands while a
dump slot is between stages 2 and 19: recording has already stopped, and
STATUS.frozen and DUMP follow when that slot leaves stage 19, or at once
when a core reset drops it from the pipeline.

Where requests meet
-------------------

================================= ==============================================
Case                              Outcome
================================= ==============================================
AXI access to u_base at bucket b  the AXI access waits while the collision
in the cycle that the pipeline    lasts (one cycle unless markers come in
reads b                           consecutive slots); a write takes effect from
                                  the next pipeline read of bucket b
AXI read of u_histN at bucket b   the read waits while the collision lasts and
in the cycle that the pipeline    returns the new word
writes b to u_histN
AXI read of AVG while a swap is   the read waits until the swap completes and
pending                           returns the newly frozen bank
AXI read of AVG otherwise         never meets the pipeline, which uses the
                                  other bank
averaging read of bucket b while  the write-back is forwarded, so the read sees
a write-back of b is in stages    the newest word
17 to 19
swap request while one is pending refused with SLVERR
commit while one is pending       refused with SLVERR
commit while cal_en is set        copies the weights only
coefficient write while cal_en    refused with SLVERR
is set
sequencer update and commit       never meet: the sequencer writes only while
                                  cal_en is set, when a commit copies no
                                  coefficient
two dumps of beam_dump while      the second is ignored
frozen, or beam_dump held high
rearm while beam_dump is high     the next active slot freezes the history again
ERRORS clear and a new error in   the new error is kept
the same cycle
write to CTRL.run during a turn   slots that enter stage 2 after the write
                                  follow the new value
================================= ==============================================

Resets
------

================================= ==============================================
Case                              Outcome
================================= ==============================================
rst_core_n alone, in traffic      results stop within one cycle of the
                                  synchronized reset and stay zero until the
                                  first marker after release; registers,
                                  history freeze and SRAM content are kept;
                                  STATUS.aligned is 0; an AVG or history word
                                  that the slot in stage 19 writes as
                                  rst_core_n asserts may or may not be
                                  written
rst_core_n while a dump slot is   the freeze completes: STATUS.frozen is set
in stages 2 to 19                 and DUMP gives the dump slot's bucket and
                                  history macro, as if it had left stage 19;
                                  the history words of that slot and the slots
                                  behind it may be left unwritten
rst_cfg_n alone, in traffic       AXI transfers are abandoned on both sides;
                                  the register file (CTRL, shadow and active
                                  coefficients and weights, CAL_SHIFT)
                                  returns to its reset values, so CTRL.run
                                  clears and new slots give no result; slots
                                  already in stages 1 to 18 still give their
                                  results and record as before the reset,
                                  and those in stages 1 to 5 use the reset
                                  weights; when rst_cfg_n asserts in the
                                  capture window of a clk_core edge, the
                                  values that slots take at that edge from
                                  the coefficients, the weights and
                                  avg_shift can mix old and reset bits, and
                                  those slots' results, records and
                                  statistics operands are undefined; a
                                  write caught by rst_cfg_n may or may not
                                  take effect; pipeline
                                  alignment, ERRORS, CAL_DUMPS, the dump
                                  registers, a pending commit or swap and SRAM
                                  content are kept
rst_cfg_n while a dump slot is    the freeze is cleared: STATUS.frozen stays
in stages 1 to 19                 clear and DUMP reads zero
AXI valid while rst_core_n is     a handshake can still complete at the first
asserted                          three rising edges of clk_cfg after the
                                  assertion (four when the assertion falls in
                                  a capture window); the transfer is answered
                                  with SLVERR (read data zero) and has no
                                  effect, except that a write whose handshake
                                  is at the first of those edges may take
                                  effect when the assertion falls in that
                                  edge's capture window; after that no ready
                                  is given until both domains are out of
                                  reset; a handshake at or after the third
                                  rising edge of clk_core after rst_core_n
                                  rises is handled normally
AXI valid while rst_cfg_n is      not accepted (no ready) until both domains
asserted                          are out of reset
AXI transfer not yet answered     completed with SLVERR (read data zero); a
when the core side samples        write completed so may have taken effect
rst_core_n asserted (the first
rising edge of clk_core after
the assertion)
AXI transfer answered at or       keeps that answer
before that edge
first AXI access after a reset    handled normally, with the reset values
ends
first slot after rst_core_n ends  the first slot taken is the one sampled at
                                  the third rising edge of clk_core after
                                  rst_core_n rises; it gives no result unless
                                  it is a marker and run is set (it then
                                  aligns and gives a result if valid)
================================= ==============================================
