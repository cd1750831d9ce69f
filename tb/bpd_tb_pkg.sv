`timescale 1ns/1ps

package bpd_tb_pkg;

  localparam int COEF_WIDTH = 12;
  localparam int BUCKETS = 512;
  localparam int LATENCY = 18;
  localparam int GAIN_UNITY = 1 << (COEF_WIDTH - 1);

  // register map
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_ERRORS = 16'h000C;
  localparam bit [15:0] ADDR_COMMAND = 16'h0010;
  localparam bit [15:0] ADDR_DUMP = 16'h0014;
  localparam bit [15:0] ADDR_CAL_SHIFT = 16'h0018;
  localparam bit [15:0] ADDR_CAL_DUMPS = 16'h001C;
  localparam bit [15:0] ADDR_OFFSET0 = 16'h0040;
  localparam bit [15:0] ADDR_GAIN0 = 16'h0044;
  localparam bit [15:0] ADDR_SKEW0 = 16'h0048;
  localparam bit [15:0] ADDR_WI0 = 16'h0090;
  localparam bit [15:0] ADDR_WQ0 = 16'h00A0;
  localparam bit [15:0] ADDR_BASE = 16'h1000;
  localparam bit [15:0] ADDR_AVG = 16'h2000;
  localparam bit [15:0] ADDR_HIST = 16'h4000;

  localparam bit [31:0] ID_VALUE = 32'h4250_4401;
  localparam bit [31:0] CTRL_MASK = 32'h0000_0773;
  localparam bit [31:0] CAL_SHIFT_RESET = 32'h0010_1010;
  localparam bit [31:0] CAL_SHIFT_MASK = 32'h001F_1F1F;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  localparam int CTRL_RUN = 32'h1;
  localparam int CTRL_CAL_EN = 32'h2;

  localparam int CORDIC_ANGLE [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                       41, 20, 10, 5, 3, 1, 1, 0};

  // expected result pins at one edge
  typedef struct packed {
    bit compare;
    bit has_alt;
    bit from_case;
    bit [31:0] label;
    bit [31:0] probe;
    bit [41:0] value;
    bit [41:0] alt;
  } expectation_t;

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int width);
    longint top = longint'(1) << (width - 1);
    value = value & ((longint'(1) << width) - 1);
    return (value ^ top) - top;
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic bit [31:0] merge_bytes(bit [31:0] old_word, bit [31:0] new_word, bit [3:0] strb);
    bit [31:0] mask = strobe_mask(strb);
    return (old_word & ~mask) | (new_word & mask);
  endfunction

  function automatic bit [31:0] mix32(bit [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [15:0] lfsr_next(bit [15:0] l);
    return {l[14:0], l[15] ^ l[13] ^ l[12] ^ l[10]};
  endfunction

  function automatic string result_text(bit [41:0] word);
    return $sformatf("valid=%0d bucket=%0d charge=%0d phase=%0d", word[41], word[40:32],
                     word[31:16], $signed(word[15:0]));
  endfunction

  // register file, tables and slot behaviour for the bench's own traffic. it keeps no
  // calibration statistics, so a directed section must stay within one dump interval
  // of its core reset
  class bench_model;

    int shadow_offset [5];
    int shadow_gain [5];
    int shadow_skew [5];
    int shadow_wi [4];
    int shadow_wq [4];
    int use_offset [5];
    int use_gain [5];
    int use_skew [5];
    int use_wi [4];
    int use_wq [4];
    bit [31:0] ctrl;
    bit [31:0] cal_shift;

    bit aligned;
    int bucket;
    bit [3:0] errors;
    bit tag_loaded;
    int expected_tag;
    bit commit_pending;
    bit swap_pending;
    longint swap_done_edge;

    bit [31:0] base [512];
    bit base_known [512];
    bit [31:0] base_next [512];
    bit base_next_valid [512];
    int base_next_probe [512];

    bit [31:0] avg [2][512];
    bit avg_map [2][512];
    bit avg_known [2][512];
    int bank;
    bit [15:0] lfsr;
    bit lfsr_unsure;
    bit avg_unsure;
    bit [31:0] last_word [512];

    bit [31:0] hist [4][512];
    bit hist_known [4][512];
    bit [31:0] hist_previous [4][512];
    bit hist_previous_known [4][512];
    longint hist_edge [4][512];
    int turn;
    bit dump_held;
    bit [31:0] held_word;
    longint freeze_edge;
    bit frozen;
    bit [31:0] dump_word;

    // slots still inside the pipeline, for invalidation by a reset
    longint recent_edge [32];
    int recent_bucket [32];
    int recent_bank [32];
    int recent_macro [32];
    bit recent_averaged [32];
    bit recent_recorded [32];
    bit recent_aligned [32];
    bit recent_valid [32];
    int recent_head;

    function new();
      for (int b = 0; b < BUCKETS; b++) begin
        base[b] = 0;
        base_known[b] = 0;
        base_next[b] = 0;
        base_next_valid[b] = 0;
        base_next_probe[b] = 0;
        last_word[b] = 0;
        for (int k = 0; k < 2; k++) begin
          avg[k][b] = 0;
          avg_known[k][b] = 0;
        end
        for (int m = 0; m < 4; m++) begin
          hist[m][b] = 0;
          hist_known[m][b] = 0;
          hist_previous[m][b] = 0;
          hist_previous_known[m][b] = 0;
          hist_edge[m][b] = -1000;
        end
      end
      for (int i = 0; i < 32; i++) begin
        recent_edge[i] = -100;
        recent_bucket[i] = 0;
        recent_bank[i] = 0;
        recent_macro[i] = 0;
        recent_averaged[i] = 0;
        recent_recorded[i] = 0;
        recent_aligned[i] = 0;
        recent_valid[i] = 0;
      end
      recent_head = 0;
      swap_done_edge = 0;
      cfg_reset();
      core_reset();
    endfunction

    function void cfg_reset();
      ctrl = 0;
      cal_shift = CAL_SHIFT_RESET;
      for (int s = 0; s < 5; s++) begin
        shadow_offset[s] = 0;
        shadow_gain[s] = GAIN_UNITY;
        shadow_skew[s] = 0;
        use_offset[s] = 0;
        use_gain[s] = GAIN_UNITY;
        use_skew[s] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        shadow_wi[k] = 0;
        shadow_wq[k] = 0;
        use_wi[k] = 0;
        use_wq[k] = 0;
      end
      dump_held = 0;
      held_word = 0;
      freeze_edge = 0;
      frozen = 0;
      dump_word = 0;
    endfunction

    function void core_reset();
      // a dropped dump slot completes its freeze
      if (dump_held) complete_freeze();
      aligned = 0;
      bucket = 0;
      errors = 0;
      tag_loaded = 0;
      expected_tag = 0;
      commit_pending = 0;
      swap_pending = 0;
      swap_done_edge = 0;
      for (int b = 0; b < BUCKETS; b++) begin
        avg_map[0][b] = 0;
        avg_map[1][b] = 0;
      end
      bank = 0;
      lfsr = 16'hACE1;
      lfsr_unsure = 0;
      avg_unsure = 0;
      turn = 3;
    endfunction

    // table writes of slots sampled from first_edge on may be lost or changed
    function void forget_in_flight(longint first_edge);
      for (int i = 0; i < 32; i++) if (recent_edge[i] >= first_edge) forget_slot(i);
    endfunction

    function void forget_edge(longint edge_number);
      for (int i = 0; i < 32; i++) if (recent_edge[i] == edge_number) forget_slot(i);
    endfunction

    // the slot just stepped may or may not have been active
    function void forget_last_slot();
      int i = (recent_head + 31) % 32;
      forget_slot(i);
      if (recent_aligned[i] && recent_valid[i]) avg_unsure = 1;
    endfunction

    function void forget_slot(int i);
      if (recent_averaged[i]) avg_known[recent_bank[i]][recent_bucket[i]] = 0;
      if (recent_recorded[i] || recent_aligned[i]) hist_known[recent_macro[i]][recent_bucket[i]] = 0;
    endfunction

    function void complete_freeze();
      frozen = 1;
      dump_word = held_word;
    endfunction

    function void apply_commit();
      for (int k = 0; k < 4; k++) begin
        use_wi[k] = shadow_wi[k];
        use_wq[k] = shadow_wq[k];
      end
      if (!ctrl[1]) begin
        for (int s = 0; s < 5; s++) begin
          use_offset[s] = shadow_offset[s];
          use_gain[s] = shadow_gain[s];
          use_skew[s] = shadow_skew[s];
        end
      end
    endfunction

    function void swap_banks(longint done_edge);
      bank = 1 - bank;
      for (int b = 0; b < BUCKETS; b++) avg_map[bank][b] = 0;
      swap_pending = 0;
      swap_done_edge = done_edge;
    endfunction

    // phase error in 15:0 and charge in 31:16
    function bit [31:0] bunch_result(bit [47:0] data, bit [2:0] tag, bit [31:0] base_word);
      longint x [4];
      longint d [4];
      longint c [4];
      longint sum_i, sum_q, value_i, value_q;
      longint cx, cy, nx, ny, amp, charge;
      int cz;
      bit [15:0] phase, phase_error;

      for (int k = 0; k < 4; k++) x[k] = sign_extend(longint'(data[12*k +: 12]), 12);
      d[0] = x[1] - x[0];
      d[1] = (x[2] - x[0]) >>> 1;
      d[2] = (x[3] - x[1]) >>> 1;
      d[3] = x[3] - x[2];

      for (int k = 0; k < 4; k++) begin
        longint offset_value = 0;
        longint gain_value = GAIN_UNITY;
        longint skew_value = 0;
        longint e;
        if (tag < 5) begin
          int s = (int'(tag) + k) % 5;
          offset_value = sign_extend(longint'(use_offset[s]), COEF_WIDTH) >>> (COEF_WIDTH - 12);
          gain_value = longint'(use_gain[s]);
          skew_value = sign_extend(longint'(use_skew[s]), COEF_WIDTH);
        end
        e = x[k] - offset_value;
        c[k] = saturate((gain_value * e - skew_value * d[k] + (longint'(1) << (COEF_WIDTH - 5)))
                        >>> (COEF_WIDTH - 4), -32768, 32767);
      end

      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < 4; k++) begin
        sum_i += sign_extend(longint'(use_wi[k]), COEF_WIDTH) * c[k];
        sum_q += sign_extend(longint'(use_wq[k]), COEF_WIDTH) * c[k];
      end
      value_i = saturate((sum_i + (longint'(1) << (COEF_WIDTH - 4))) >>> (COEF_WIDTH - 3), -524288, 524287);
      value_q = saturate((sum_q + (longint'(1) << (COEF_WIDTH - 4))) >>> (COEF_WIDTH - 3), -524288, 524287);

      // cordic
      if (value_i < 0) begin
        cx = -4 * value_i;
        cy = -4 * value_q;
        cz = 32768;
      end else begin
        cx = 4 * value_i;
        cy = 4 * value_q;
        cz = 0;
      end
      for (int i = 0; i < 16; i++) begin
        if (cy >= 0) begin
          nx = cx + (cy >>> i);
          ny = cy - (cx >>> i);
          cz = cz + CORDIC_ANGLE[i];
        end else begin
          nx = cx - (cy >>> i);
          ny = cy + (cx >>> i);
          cz = cz - CORDIC_ANGLE[i];
        end
        cx = nx;
        cy = ny;
      end
      phase = cz[15:0];
      amp = cx >> 7;

      phase_error = phase - base_word[15:0];
      charge = (amp * longint'(base_word[31:16]) + (longint'(1) << 14)) >> 15;
      if (charge > 65535) charge = 65535;
      return {charge[15:0], phase_error};
    endfunction

    function bit [31:0] average(bit [31:0] old_word, bit [31:0] new_word, int shift, int dither);
      longint ap = sign_extend(longint'(old_word[15:0]), 16);
      longint vp = sign_extend(longint'(new_word[15:0]), 16);
      longint aq = longint'(old_word[31:16]);
      longint vq = longint'(new_word[31:16]);
      longint dp = sign_extend(vp - ap, 16);
      longint dq = vq - aq;
      longint np = ap + ((dp + dither) >>> shift);
      longint nq = aq + ((dq + dither) >>> shift);
      return {nq[15:0], np[15:0]};
    endfunction

    function bit [31:0] status_word(longint edge_now);
      bit swap_busy = swap_pending || edge_now <= swap_done_edge;
      return {26'd0, 1'b0, frozen, commit_pending, bank[0], swap_busy, aligned};
    endfunction

    // one slot as it is sampled at edge_now
    function expectation_t step(bit [53:0] slot, longint edge_now);
      expectation_t result;
      bit marker = slot[52];
      bit valid = slot[51];
      bit dump = slot[53];
      bit [2:0] tag = slot[50:48];
      bit was_aligned = aligned;
      int previous = bucket;
      bit active, giving, boundary, known;
      bit [31:0] word, alt_word;
      int slot_index = recent_head;

      result = '0;
      result.compare = 1;
      result.label = edge_now[31:0];

      // the dump slot leaves stage 19 at freeze_edge. reads that follow this step see the
      // registers as they stand after edge edge_now - 1
      if (dump_held && !frozen && edge_now > freeze_edge) complete_freeze();

      // bucket, alignment and checks
      if (marker) begin
        aligned = 1;
        bucket = 0;
      end else if (aligned) begin
        bucket = (bucket + 1) % BUCKETS;
      end
      active = aligned && ctrl[0];
      giving = active && valid;
      if (active && was_aligned) begin
        if (marker && previous != BUCKETS - 1) errors[0] = 1;
        if (!marker && previous == BUCKETS - 1) errors[1] = 1;
      end
      if (giving) begin
        if (tag >= 5) begin
          errors[2] = 1;
        end else if (!tag_loaded) begin
          tag_loaded = 1;
          expected_tag = tag;
        end else if (int'(tag) != expected_tag) begin
          errors[3] = 1;
        end
      end
      if (tag_loaded) expected_tag = (expected_tag + 4) % 5;

      // commit and swap
      boundary = !active || bucket == 0;
      if (commit_pending && boundary) begin
        apply_commit();
        commit_pending = 0;
      end
      if (swap_pending && boundary) swap_banks(edge_now + 19);

      recent_head = (recent_head + 1) % 32;
      recent_edge[slot_index] = edge_now;
      recent_bucket[slot_index] = bucket;
      recent_bank[slot_index] = bank;
      recent_averaged[slot_index] = 0;
      recent_recorded[slot_index] = 0;
      recent_aligned[slot_index] = aligned;
      recent_valid[slot_index] = valid;

      // result
      known = 1;
      word = 0;
      if (giving) begin
        known = base_known[bucket];
        word = bunch_result(slot[47:0], tag, base[bucket]);
        result.value = {1'b1, bucket[8:0], word};
        if (base_next_valid[bucket]) begin
          alt_word = word;
          word = bunch_result(slot[47:0], tag, base_next[bucket]);
          result.value = {1'b1, bucket[8:0], word};
          result.alt = {1'b1, bucket[8:0], alt_word};
          result.has_alt = 1;
          result.probe = base_next_probe[bucket];
          base[bucket] = base_next[bucket];
          base_known[bucket] = 1;
          base_next_valid[bucket] = 0;
          known = 0;
        end
        if (!base_known[bucket] && !result.has_alt) result.compare = 0;
      end

      // averaging
      if (giving) begin
        int shift = int'(ctrl[6:4]);
        int dither = shift == 0 ? 0 : int'(lfsr & ((16'd1 << shift) - 1));
        if (!avg_map[bank][bucket]) begin
          avg[bank][bucket] = word;
          avg_map[bank][bucket] = 1;
          avg_known[bank][bucket] = known;
        end else begin
          avg[bank][bucket] = average(avg[bank][bucket], word, shift, dither);
          avg_known[bank][bucket] = avg_known[bank][bucket] && known && !(lfsr_unsure && shift != 0);
        end
        last_word[bucket] = word;
        lfsr = lfsr_next(lfsr);
        recent_averaged[slot_index] = 1;
      end

      // history
      if (active && bucket == 0) turn = (turn + 1) % 4;
      recent_macro[slot_index] = turn;
      if (active && !dump_held) begin
        hist_previous[turn][bucket] = hist[turn][bucket];
        hist_previous_known[turn][bucket] = hist_known[turn][bucket];
        hist_edge[turn][bucket] = edge_now;
        hist[turn][bucket] = giving ? word : 32'd0;
        hist_known[turn][bucket] = known;
        recent_recorded[slot_index] = 1;
        if (dump) begin
          dump_held = 1;
          held_word = {14'd0, turn[1:0], 7'd0, bucket[8:0]};
          freeze_edge = edge_now + 19;
        end
      end

      return result;
    endfunction

    function bit [31:0] coef_read(int raw, bit signed_value);
      if (signed_value) return 32'(sign_extend(longint'(raw), COEF_WIDTH));
      return 32'(raw);
    endfunction

    function int coef_write(int raw, bit [31:0] wdata, bit [3:0] strb);
      bit [31:0] merged = merge_bytes(32'(raw), wdata, strb);
      return int'(merged & ((32'd1 << COEF_WIDTH) - 1));
    endfunction

    // expected answer to a read, from the model's state now
    function bit [1:0] read_register(bit [15:0] address, longint edge_now, output bit [31:0] data,
                                     output bit known);
      int a = int'(address & 16'hFFFC);
      data = 0;
      known = 1;
      if (a == ADDR_ID) data = ID_VALUE;
      else if (a == ADDR_CTRL) data = ctrl;
      else if (a == ADDR_STATUS) data = status_word(edge_now);
      else if (a == ADDR_ERRORS) data = {28'd0, errors};
      else if (a == ADDR_COMMAND) data = 0;
      else if (a == ADDR_DUMP) data = dump_word;
      else if (a == ADDR_CAL_SHIFT) data = cal_shift;
      else if (a == ADDR_CAL_DUMPS) data = 0;
      else if (a >= 'h40 && a < 'h90 && (a & 'hC) != 'hC) begin
        int s = (a - 'h40) / 16;
        case ((a - 'h40) % 16)
          0: data = coef_read(shadow_offset[s], 1);
          4: data = coef_read(shadow_gain[s], 0);
          default: data = coef_read(shadow_skew[s], 1);
        endcase
      end else if (a >= 'h90 && a < 'hA0) data = coef_read(shadow_wi[(a - 'h90) / 4], 1);
      else if (a >= 'hA0 && a < 'hB0) data = coef_read(shadow_wq[(a - 'hA0) / 4], 1);
      else if (a >= 'hC0 && a < 'hFC) data = 0;
      else if (a >= 'h1000 && a < 'h1800) begin
        int b = (a - 'h1000) / 4;
        data = base[b];
        known = base_known[b] && !base_next_valid[b];
      end else if (a >= 'h2000 && a < 'h2800) begin
        int b = (a - 'h2000) / 4;
        int frozen_bank = 1 - bank;
        data = avg_map[frozen_bank][b] ? avg[frozen_bank][b] : 32'd0;
        known = !avg_unsure && (!avg_map[frozen_bank][b] || avg_known[frozen_bank][b]);
      end else if (a >= 'h4000 && a < 'h6000) begin
        int m = (a - 'h4000) / 'h800;
        int b = ((a - 'h4000) % 'h800) / 4;
        data = hist[m][b];
        known = hist_known[m][b];
      end else begin
        return RESP_SLVERR;
      end
      return RESP_OKAY;
    endfunction

    // expected answer to a write; applies the write when it is accepted
    function bit [1:0] write_register(bit [15:0] address, bit [31:0] wdata, bit [3:0] strb,
                                      longint edge_now);
      int a = int'(address & 16'hFFFC);
      if (a == ADDR_CTRL) ctrl = merge_bytes(ctrl, wdata, strb) & CTRL_MASK;
      else if (a == ADDR_ERRORS) begin
        if (strb[0]) errors = errors & ~wdata[3:0];
      end else if (a == ADDR_COMMAND) begin
        if (strb[0]) begin
          bit swap_busy = swap_pending || edge_now <= swap_done_edge;
          if ((wdata[0] && commit_pending) || (wdata[1] && swap_busy)) return RESP_SLVERR;
          if (wdata[0]) commit_pending = 1;
          if (wdata[1]) swap_pending = 1;
          if (wdata[2] && frozen) begin
            dump_held = 0;
            frozen = 0;
            dump_word = 0;
          end
        end
      end else if (a == ADDR_CAL_SHIFT) cal_shift = merge_bytes(cal_shift, wdata, strb) & CAL_SHIFT_MASK;
      else if (a >= 'h40 && a < 'h90 && (a & 'hC) != 'hC) begin
        int s = (a - 'h40) / 16;
        if (ctrl[1]) return RESP_SLVERR;
        case ((a - 'h40) % 16)
          0: shadow_offset[s] = coef_write(shadow_offset[s], wdata, strb);
          4: shadow_gain[s] = coef_write(shadow_gain[s], wdata, strb);
          default: shadow_skew[s] = coef_write(shadow_skew[s], wdata, strb);
        endcase
      end else if (a >= 'h90 && a < 'hA0) begin
        shadow_wi[(a - 'h90) / 4] = coef_write(shadow_wi[(a - 'h90) / 4], wdata, strb);
      end else if (a >= 'hA0 && a < 'hB0) begin
        shadow_wq[(a - 'hA0) / 4] = coef_write(shadow_wq[(a - 'hA0) / 4], wdata, strb);
      end else if (a >= 'h1000 && a < 'h1800) begin
        int b = (a - 'h1000) / 4;
        base[b] = merge_bytes(base[b], wdata, strb);
        base_known[b] = base_known[b] || strb == 4'hF;
      end else begin
        return RESP_SLVERR;
      end
      return RESP_OKAY;
    endfunction

  endclass

endpackage
