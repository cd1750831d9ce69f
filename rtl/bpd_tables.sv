module bpd_tables (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rst_reg_n,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire         in_active,
  input  wire         in_give,
  input  wire         in_boundary,
  input  wire         in_turn_start,
  input  wire         in_dump,
  input  wire  [8:0]  in_bucket,
  input  wire  [8:0]  in_bucket_copy,
  input  wire  [15:0] s17_phase_error,
  input  wire  [15:0] s17_charge,
  input  wire  [2:0]  avg_shift,
  input  wire         swap_request,
  input  wire         rearm,
  output logic [31:0] s14_base,
  output logic [8:0]  s14_bucket,
  output logic        swap_pending,
  output logic        avg_bank,
  output logic        frozen,
  output wire  [10:0] dump_info,
  input  wire         tbl_request,
  input  wire         tbl_write,
  input  wire  [2:0]  tbl_select,
  input  wire  [8:0]  tbl_address,
  input  wire  [31:0] tbl_wdata,
  input  wire  [3:0]  tbl_wstrb,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata
);

  // slot entering stage 2
  logic       pipe_bank;
  logic       swap_armed;
  logic [1:0] turn_count;
  logic       dump_held;
  logic       swap_slot;
  logic       entry_bank;
  logic [1:0] entry_history;
  logic       entry_record;
  logic       entry_dump;

  assign swap_slot = swap_armed & in_boundary;
  assign entry_bank = pipe_bank ^ swap_slot;
  assign entry_history = in_turn_start ? turn_count + 2'd1 : turn_count;
  assign entry_record = in_active & !dump_held;
  assign entry_dump = in_dump & entry_record;

  // slot control pipe, stages 2 to 19
  logic [19:2] slot_active;
  logic [19:2] slot_give;
  logic [19:2] slot_bank;
  logic [19:2] slot_record;
  logic [19:2] slot_swap;
  logic [19:2] slot_dump;
  logic [8:0]  slot_bucket [2:19];
  logic [1:0]  slot_history [2:19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_give <= '0;
      slot_bank <= '0;
      slot_record <= '0;
      slot_swap <= '0;
      slot_dump <= '0;
    end else begin
      slot_active <= {slot_active[18:2], in_active};
      slot_give <= {slot_give[18:2], in_give};
      slot_bank <= {slot_bank[18:2], entry_bank};
      slot_record <= {slot_record[18:2], entry_record};
      slot_swap <= {slot_swap[18:2], swap_slot};
      slot_dump <= {slot_dump[18:2], entry_dump};
    end
  end

  for (genvar stage = 2; stage <= 19; stage++) begin : g_slot
    wire        slot_clk;
    wire        enable;
    wire [8:0]  bucket_in;
    wire [1:0]  history_in;
    logic [8:0] bucket;
    logic [1:0] history;

    if (stage == 2) begin : g_entry
      assign enable = in_active;
      assign bucket_in = in_bucket;
      assign history_in = entry_history;
    end else begin : g_follow
      assign enable = slot_active[stage-1];
      assign bucket_in = slot_bucket[stage-1];
      assign history_in = slot_history[stage-1];
    end

    bpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bucket <= bucket_in;
      history <= history_in;
    end

    assign slot_bucket[stage] = bucket;
    assign slot_history[stage] = history;
  end

  assign s14_bucket = slot_bucket[14];

  // turn count, swap and freeze state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_count <= 2'd3;
      pipe_bank <= 1'b0;
      swap_armed <= 1'b0;
      swap_pending <= 1'b0;
      avg_bank <= 1'b0;
    end else begin
      if (in_turn_start) begin
        turn_count <= turn_count + 2'd1;
      end

      if (swap_slot) begin
        pipe_bank <= !pipe_bank;
      end

      if (swap_request) begin
        swap_armed <= 1'b1;
      end else if (swap_slot) begin
        swap_armed <= 1'b0;
      end

      // the swap completes as the swap slot leaves stage 19
      if (swap_request) begin
        swap_pending <= 1'b1;
      end else if (slot_swap[19]) begin
        swap_pending <= 1'b0;
      end

      if (slot_swap[19]) begin
        avg_bank <= !avg_bank;
      end
    end
  end

  // history freeze, kept through a core reset. dump_held alone decides that
  // recording stops and frozen alone that the freeze is complete, which it is
  // once the dump slot has left stage 19 or a core reset has dropped it.
  // held_info takes the dump slot's bucket and history macro at the edge where
  // dump_held takes the dump, from registers without reset that took them one
  // edge earlier, so a core reset asserted in that edge's window cannot change
  // them. A core reset asserted in the window of the earlier edge clears the
  // stage-1 dump bit before the later one, so no dump is taken with them.
  logic       freeze_now;
  logic [10:0] held_info;
  logic [1:0]  count_copy;
  logic [1:0]  history_copy;
  wire        held_clk;

  always_ff @(posedge clk) begin
    count_copy <= entry_history;
  end

  assign history_copy = (in_bucket_copy == 9'd0) ? count_copy + 2'd1 : count_copy;

  assign freeze_now = dump_held & !frozen & !(|slot_dump[18:2]);
  assign dump_info = frozen ? held_info : '0;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      dump_held <= 1'b0;
    end else if (entry_dump) begin
      dump_held <= 1'b1;
    end else if (rearm & frozen) begin
      dump_held <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      frozen <= 1'b0;
    end else if (freeze_now) begin
      frozen <= 1'b1;
    end else if (rearm) begin
      frozen <= 1'b0;
    end
  end

  bpd_clock_gate u_gate_held (
    .clk       (clk),
    .enable    (!dump_held),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_info <= {history_copy, in_bucket_copy};
  end

  // table port from the bridge
  logic        table_pending;
  logic        table_write;
  logic [2:0]  table_select;
  logic [8:0]  table_address;
  logic [31:0] table_wdata;
  logic [3:0]  table_wstrb;
  logic        table_reset;
  logic        base_collision;
  logic        history_collision;
  logic        average_blocked;
  logic        table_issue;

  wire request_clk;

  bpd_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (tbl_request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    table_write <= tbl_write;
    table_select <= tbl_select;
    table_address <= tbl_address;
    table_wdata <= tbl_wdata;
    table_wstrb <= tbl_wstrb;
  end

  // an access waits while the pipeline uses its macro and bucket on the other port
  assign base_collision = (table_select == 3'd0) & slot_active[11] & (slot_bucket[11] == table_address);
  assign history_collision = table_select[2] & slot_record[17] & (slot_history[17] == table_select[1:0])
                           & (slot_bucket[17] == table_address);
  assign average_blocked = (table_select == 3'd1) & swap_pending;
  assign table_issue = table_pending & !base_collision & !history_collision & !average_blocked;
  assign table_reset = !rst_n | !rst_reg_n;

  // macro selects, reset synchronously
  logic       base_read;
  logic [1:0] average_read;
  logic [1:0] average_write;
  logic [3:0] history_write;
  logic       base_access;
  logic       base_write;
  logic [1:0] average_access;
  logic [3:0] history_access;
  logic       table_reading;
  logic       table_captured;
  logic       reading_base;
  logic [1:0] reading_average;
  logic [3:0] reading_history;
  logic       late_write;

  // the read of a bucket whose write-back enters the macro in the same cycle is dropped and forwarded instead
  assign late_write = slot_give[17] & (slot_bank[17] == slot_bank[14]) & (slot_bucket[17] == slot_bucket[14]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_read <= 1'b0;
      average_read <= '0;
      average_write <= '0;
      history_write <= '0;
    end else begin
      base_read <= slot_active[11];
      for (int bank = 0; bank < 2; bank++) begin
        average_read[bank] <= slot_give[14] & (slot_bank[14] == 1'(bank)) & !late_write;
        average_write[bank] <= slot_give[17] & (slot_bank[17] == 1'(bank));
      end
      for (int macro = 0; macro < 4; macro++) begin
        history_write[macro] <= slot_record[17] & (slot_history[17] == 2'(macro));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_reset) begin
      table_pending <= 1'b0;
      base_access <= 1'b0;
      base_write <= 1'b0;
      average_access <= '0;
      history_access <= '0;
      table_reading <= 1'b0;
      table_captured <= 1'b0;
      reading_base <= 1'b0;
      reading_average <= '0;
      reading_history <= '0;
      tbl_done <= 1'b0;
    end else begin
      table_pending <= tbl_request | (table_pending & !table_issue);
      base_access <= table_issue & (table_select == 3'd0);
      base_write <= table_issue & (table_select == 3'd0) & table_write;
      for (int bank = 0; bank < 2; bank++) begin
        average_access[bank] <= table_issue & (table_select == 3'd1) & (avg_bank != 1'(bank));
      end
      for (int macro = 0; macro < 4; macro++) begin
        history_access[macro] <= table_issue & (table_select == {1'b1, 2'(macro)});
      end
      table_reading <= base_access | (|average_access) | (|history_access);
      reading_base <= base_access & !base_write;
      reading_average <= average_access;
      reading_history <= history_access;
      table_captured <= table_reading;
      tbl_done <= table_captured;
    end
  end

  // macros
  logic [31:0] base_dout0;
  logic [31:0] base_dout1;
  logic [31:0] average_dout [2];
  logic [31:0] history_dout [4];
  logic [31:0] update_word;
  logic [31:0] history_word;

  bpd_sram u_base (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (!base_access),
    .web0      (!base_write),
    .wmask0    (table_wstrb),
    .addr0     (table_address),
    .din0      (table_wdata),
    .dout0     (base_dout0),
    .csb1      (!base_read),
    .addr1     (slot_bucket[12]),
    .dout1     (base_dout1)
  );

  bpd_sram u_avg0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (!average_write[0]),
    .web0      (1'b0),
    .wmask0    (4'hf),
    .addr0     (slot_bucket[18]),
    .din0      (update_word),
    .dout0     (),
    .csb1      (!(average_read[0] | average_access[0])),
    .addr1     (average_access[0] ? table_address : slot_bucket[15]),
    .dout1     (average_dout[0])
  );

  bpd_sram u_avg1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (!average_write[1]),
    .web0      (1'b0),
    .wmask0    (4'hf),
    .addr0     (slot_bucket[18]),
    .din0      (update_word),
    .dout0     (),
    .csb1      (!(average_read[1] | average_access[1])),
    .addr1     (average_access[1] ? table_address : slot_bucket[15]),
    .dout1     (average_dout[1])
  );

  bpd_sram u_hist0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (!history_write[0]),
    .web0      (1'b0),
    .wmask0    (4'hf),
    .addr0     (slot_bucket[18]),
    .din0      (history_word),
    .dout0     (),
    .csb1      (!history_access[0]),
    .addr1     (table_address),
    .dout1     (history_dout[0])
  );

  bpd_sram u_hist1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (!history_write[1]),
    .web0      (1'b0),
    .wmask0    (4'hf),
    .addr0     (slot_bucket[18]),
    .din0      (history_word),
    .dout0     (),
    .csb1      (!history_access[1]),
    .addr1     (table_address),
    .dout1     (history_dout[1])
  );

  bpd_sram u_hist2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (!history_write[2]),
    .web0      (1'b0),
    .wmask0    (4'hf),
    .addr0     (slot_bucket[18]),
    .din0      (history_word),
    .dout0     (),
    .csb1      (!history_access[2]),
    .addr1     (table_address),
    .dout1     (history_dout[2])
  );

  bpd_sram u_hist3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (!history_write[3]),
    .web0      (1'b0),
    .wmask0    (4'hf),
    .addr0     (slot_bucket[18]),
    .din0      (history_word),
    .dout0     (),
    .csb1      (!history_access[3]),
    .addr1     (table_address),
    .dout1     (history_dout[3])
  );

  // stage 14: baseline word
  wire base_clk;

  bpd_clock_gate u_gate_base (
    .clk       (clk),
    .enable    (slot_active[13]),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    s14_base <= base_dout1;
  end

  // maps of the buckets written since each bank started averaging
  logic [8:0]   map_address [2];
  logic [1:0]   map_bit;
  logic [511:0] map_mark;
  logic         frozen_bank;

  assign map_mark = slot_give[16] ? 512'(1) << slot_bucket[16] : '0;
  assign frozen_bank = !avg_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_map
    wire          map_clk;
    logic [511:0] marks;

    // the frozen bank's map is free for table reads, the pipeline uses only the other one
    assign map_address[bank] = (slot_bank[16] == 1'(bank)) ? slot_bucket[16] : table_address;
    assign map_bit[bank] = marks[map_address[bank]];

    bpd_clock_gate u_gate (
      .clk       (clk),
      .enable    ((slot_bank[16] == 1'(bank)) & (slot_give[16] | slot_swap[16])),
      .scan_en   (scan_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        marks <= '0;
      end else begin
        marks <= (slot_swap[16] ? '0 : marks) | map_mark;
      end
    end
  end

  // stage 17: averaging word and forwarding from the three slots ahead
  logic [31:0] average_word;
  logic        forward_recent;
  logic        forward_middle;
  logic        forward_oldest;
  logic        marked;

  function automatic logic same_word(input logic give, input logic bank, input logic [8:0] bucket,
                                     input logic reader_bank, input logic [8:0] reader_bucket);
    return give & (bank == reader_bank) & (bucket == reader_bucket);
  endfunction

  wire capture_clk;

  bpd_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (slot_give[16]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    average_word <= slot_bank[16] ? average_dout[1] : average_dout[0];
    forward_recent <= same_word(slot_give[17], slot_bank[17], slot_bucket[17], slot_bank[16], slot_bucket[16]);
    forward_middle <= same_word(slot_give[18], slot_bank[18], slot_bucket[18], slot_bank[16], slot_bucket[16]);
    forward_oldest <= same_word(slot_give[19], slot_bank[19], slot_bucket[19], slot_bank[16], slot_bucket[16]);
    marked <= !slot_swap[16] & map_bit[slot_bank[16]];
  end

  // stage 18: dithered average
  logic [15:0]        lfsr;
  logic [31:0]        update_word_19;
  logic [31:0]        update_word_20;
  logic [31:0]        previous_word;
  logic [6:0]         dither;
  logic [15:0]        phase_difference;
  logic signed [16:0] phase_sum;
  logic signed [16:0] phase_step;
  logic [15:0]        phase_average;
  logic signed [16:0] charge_difference;
  logic signed [17:0] charge_sum;
  logic signed [17:0] charge_step;
  logic [15:0]        charge_average;

  always_comb begin
    if (forward_recent) begin
      previous_word = update_word;
    end else if (forward_middle) begin
      previous_word = update_word_19;
    end else if (forward_oldest) begin
      previous_word = update_word_20;
    end else begin
      previous_word = average_word;
    end
  end

  assign dither = lfsr[6:0] & ~(7'h7f << avg_shift);

  // phase wraps modulo 2^16, so the difference is taken in 16 bits
  assign phase_difference = s17_phase_error - previous_word[15:0];
  assign phase_sum = 17'($signed(phase_difference)) + 17'(dither);
  assign phase_step = phase_sum >>> avg_shift;
  assign phase_average = previous_word[15:0] + phase_step[15:0];

  assign charge_difference = 17'(s17_charge) - 17'(previous_word[31:16]);
  assign charge_sum = 18'(charge_difference) + 18'(dither);
  assign charge_step = charge_sum >>> avg_shift;
  assign charge_average = previous_word[31:16] + charge_step[15:0];

  wire update_clk;

  bpd_clock_gate u_gate_update (
    .clk       (clk),
    .enable    (slot_give[17]),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_word <= marked ? {charge_average, phase_average} : {s17_charge, s17_phase_error};
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 16'hace1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  wire update_19_clk;
  wire update_20_clk;

  bpd_clock_gate u_gate_update_19 (
    .clk       (clk),
    .enable    (slot_give[18]),
    .scan_en   (scan_en),
    .gated_clk (update_19_clk)
  );

  bpd_clock_gate u_gate_update_20 (
    .clk       (clk),
    .enable    (slot_give[19]),
    .scan_en   (scan_en),
    .gated_clk (update_20_clk)
  );

  always_ff @(posedge update_19_clk) begin
    update_word_19 <= update_word;
  end

  always_ff @(posedge update_20_clk) begin
    update_word_20 <= update_word_19;
  end

  // stage 18: history word, zero for an active slot without a result
  wire history_clk;

  bpd_clock_gate u_gate_history (
    .clk       (clk),
    .enable    (slot_record[17]),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_word <= slot_give[17] ? {s17_charge, s17_phase_error} : '0;
  end

  // table read data, captured at each macro and selected a cycle later, so that no
  // read path crosses the macro rows in the half cycle after the falling edge
  wire capture_base_clk;

  bpd_clock_gate u_gate_capture_base (
    .clk       (clk),
    .enable    (reading_base),
    .scan_en   (scan_en),
    .gated_clk (capture_base_clk)
  );

  logic [31:0] captured_base;

  always_ff @(posedge capture_base_clk) begin
    captured_base <= base_dout0;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_capture_average
    wire         word_clk;
    logic [31:0] word;

    bpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (reading_average[bank]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= average_dout[bank];
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_capture_history
    wire         word_clk;
    logic [31:0] word;

    bpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (reading_history[macro]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= history_dout[macro];
    end
  end

  logic [31:0] table_word;

  always_comb begin
    case (table_select)
      3'd0: table_word = captured_base;
      3'd1: table_word = !map_bit[frozen_bank] ? '0 : frozen_bank ? g_capture_average[1].word : g_capture_average[0].word;
      3'd4: table_word = g_capture_history[0].word;
      3'd5: table_word = g_capture_history[1].word;
      3'd6: table_word = g_capture_history[2].word;
      default: table_word = g_capture_history[3].word;
    endcase
  end

  wire table_clk;

  bpd_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (table_captured & !table_write),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_rdata <= table_word;
  end

endmodule
