module bpd_regs #(
  parameter int COEF_WIDTH = 14
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     rst_reg_n,
  input  wire                     scan_en,
  input  wire                     reg_request,
  input  wire                     reg_write,
  input  wire  [7:0]              reg_address,
  input  wire  [31:0]             reg_wdata,
  input  wire  [3:0]              reg_wstrb,
  output logic                    reg_done,
  output logic [31:0]             reg_rdata,
  output logic                    reg_error,
  input  wire                     in_boundary,
  input  wire                     err_marker_early,
  input  wire                     err_marker_missing,
  input  wire                     err_tag_range,
  input  wire                     err_tag_sequence,
  input  wire                     aligned,
  input  wire                     swap_pending,
  input  wire                     avg_bank,
  input  wire                     frozen,
  input  wire  [10:0]             dump_info,
  input  wire                     cal_busy,
  input  wire  [479:0]            dump_stats,
  input  wire  [15:0]             dump_count,
  input  wire                     seq_write,
  input  wire  [3:0]              seq_index,
  input  wire  [COEF_WIDTH-1:0]   seq_value,
  output logic [5*COEF_WIDTH-1:0] use_offset,
  output logic [5*COEF_WIDTH-1:0] use_gain,
  output logic [5*COEF_WIDTH-1:0] use_skew,
  output logic [4*COEF_WIDTH-1:0] use_wi,
  output logic [4*COEF_WIDTH-1:0] use_wq,
  output logic [5*COEF_WIDTH-1:0] active_offset,
  output logic [5*COEF_WIDTH-1:0] active_gain,
  output logic [5*COEF_WIDTH-1:0] active_skew,
  output logic                    run,
  output logic                    cal_en,
  output logic [2:0]              avg_shift,
  output logic [2:0]              cal_ref,
  output logic [20:0]             cal_shift,
  output logic                    swap_request,
  output logic                    rearm
);

  localparam logic [31:0] IDENTIFIER = 32'h42504401;
  localparam logic [COEF_WIDTH-1:0] UNITY_GAIN = COEF_WIDTH'(2 ** (COEF_WIDTH - 1));

  // registers
  logic [4:0]            offset_shift;
  logic [4:0]            gain_shift;
  logic [4:0]            skew_shift;
  logic [3:0]            errors;
  logic                  commit_pending;
  logic [3:0]            weight_mark;
  logic [COEF_WIDTH-1:0] shadow_coef [15];
  logic [COEF_WIDTH-1:0] active_coef [15];
  logic [COEF_WIDTH-1:0] use_coef [15];
  logic [COEF_WIDTH-1:0] shadow_weight [8];
  logic [COEF_WIDTH-1:0] next_weight [8];
  logic [COEF_WIDTH-1:0] active_weight [8];

  assign cal_shift = {skew_shift, 3'b000, gain_shift, 3'b000, offset_shift};

  // address decode
  logic [5:0] word;
  logic       coef_space;
  logic [2:0] coef_row;
  logic [3:0] coef_index;
  logic       weight_space;
  logic [2:0] weight_index;
  logic       stats_space;

  assign word = reg_address[7:2];
  assign coef_space = (reg_address[7:4] >= 4'h4) & (reg_address[7:4] <= 4'h8) & (reg_address[3:2] != 2'd3);
  assign coef_row = 3'(reg_address[7:4] - 4'h4);
  assign coef_index = {coef_row, 1'b0} + {1'b0, coef_row} + {2'b00, reg_address[3:2]};
  assign weight_space = (reg_address[7:4] == 4'h9) | (reg_address[7:4] == 4'ha);
  assign weight_index = {reg_address[5], reg_address[3:2]};
  assign stats_space = (reg_address[7:6] == 2'b11) & (reg_address[5:2] != 4'hf);

  // read value and refusals
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        refused;
  logic        command_refused;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    case (word)
      6'h00: begin
        read_value = IDENTIFIER;
      end
      6'h01: begin
        read_value = {21'd0, cal_ref, 1'b0, avg_shift, 2'b00, cal_en, run};
        writable = 1'b1;
      end
      6'h02: begin
        read_value = {26'd0, cal_busy, frozen, commit_pending, avg_bank, swap_pending, aligned};
      end
      6'h03: begin
        read_value = {28'd0, errors};
        writable = 1'b1;
      end
      6'h04: begin
        writable = 1'b1;
      end
      6'h05: begin
        read_value = {14'd0, dump_info[10:9], 7'd0, dump_info[8:0]};
      end
      6'h06: begin
        read_value = {11'd0, cal_shift};
        writable = 1'b1;
      end
      6'h07: begin
        read_value = {16'd0, dump_count};
      end
      default: begin
        if (coef_space) begin
          read_value = (reg_address[3:2] == 2'd1) ? 32'(shadow_coef[coef_index])
                                                  : 32'($signed(shadow_coef[coef_index]));
          writable = 1'b1;
        end else if (weight_space) begin
          read_value = 32'($signed(shadow_weight[weight_index]));
          writable = 1'b1;
        end else if (stats_space) begin
          read_value = dump_stats[32*reg_address[5:2] +: 32];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign command_refused = (word == 6'h04) & reg_wstrb[0]
                         & ((reg_wdata[0] & commit_pending) | (reg_wdata[1] & swap_pending));

  // coefficients stay with the sequencer while calibration runs
  assign refused = !mapped | (reg_write & !writable) | (reg_write & coef_space & cal_en)
                 | (reg_write & command_refused);

  // byte strobes
  logic [31:0] byte_mask;
  logic [31:0] write_value;
  logic        write_accept;

  assign byte_mask = {{8{reg_wstrb[3]}}, {8{reg_wstrb[2]}}, {8{reg_wstrb[1]}}, {8{reg_wstrb[0]}}};
  assign write_value = (reg_wdata & byte_mask) | (read_value & ~byte_mask);
  assign write_accept = reg_request & reg_write & !refused;

  // response
  wire response_clk;

  bpd_clock_gate u_gate_response (
    .clk       (clk),
    .enable    (reg_request),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_rdata <= (reg_write | refused) ? 32'd0 : read_value;
    reg_error <= refused;
  end

  always_ff @(posedge clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= reg_request;
    end
  end

  // control registers
  wire control_clk;

  bpd_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (write_accept & ((word == 6'h01) | (word == 6'h06))),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      avg_shift <= '0;
      cal_ref <= '0;
      offset_shift <= 5'd16;
      gain_shift <= 5'd16;
      skew_shift <= 5'd16;
    end else if (word == 6'h01) begin
      avg_shift <= write_value[6:4];
      cal_ref <= write_value[10:8];
    end else begin
      offset_shift <= write_value[4:0];
      gain_shift <= write_value[12:8];
      skew_shift <= write_value[20:16];
    end
  end

  // run and cal_en steer core-domain registers, so a configuration reset clears
  // them at a clock edge and never in the middle of a core cycle
  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      run <= 1'b0;
      cal_en <= 1'b0;
    end else if (write_accept & (word == 6'h01)) begin
      run <= write_value[0];
      cal_en <= write_value[1];
    end
  end

  // errors, a new error wins over a clear in the same cycle
  logic [3:0] error_clear;
  logic [3:0] error_new;

  assign error_clear = (write_accept & (word == 6'h03) & reg_wstrb[0]) ? reg_wdata[3:0] : 4'd0;
  assign error_new = {err_tag_sequence, err_tag_range, err_marker_missing, err_marker_early};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~error_clear) | error_new;
    end
  end

  // commands, taken by one core-domain register so that commit and swap start together
  logic command_accept;
  logic command_taken;
  logic [1:0] command_bits;
  logic commit_now;
  logic commit_coefs;
  logic commit_cal;
  logic coef_copy;
  logic weight_copy;

  assign command_accept = write_accept & (word == 6'h04) & reg_wstrb[0];
  assign commit_now = commit_pending & in_boundary;
  assign commit_coefs = commit_now & !cal_en;
  assign swap_request = command_taken & command_bits[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_taken <= 1'b0;
    end else begin
      command_taken <= command_accept;
    end
  end

  always_ff @(posedge clk) begin
    command_bits <= reg_wdata[1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (command_taken & command_bits[0]) begin
      commit_pending <= 1'b1;
    end else if (in_boundary) begin
      commit_pending <= 1'b0;
    end
  end

  // weight_mark[0] alone decides the register-domain side of a commit. The copy
  // follows the commit slot, the coefficients one cycle on and the weights to
  // stage 6, and finishes through a core reset.
  always_ff @(posedge clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      weight_mark <= '0;
      commit_cal <= 1'b0;
      rearm <= 1'b0;
    end else begin
      weight_mark <= {weight_mark[2:0], commit_now};
      commit_cal <= cal_en;
      rearm <= command_accept & reg_wdata[2];
    end
  end

  assign coef_copy = weight_mark[0] & !commit_cal;
  assign weight_copy = weight_mark[3];

  // the committed set, a copy of the shadow registers held from the commit slot until the copy
  logic shadow_moved;
  logic next_load;
  wire  next_clk;

  assign next_load = shadow_moved & !(|weight_mark[2:0]);

  always_ff @(posedge clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      shadow_moved <= 1'b0;
    end else begin
      shadow_moved <= (shadow_moved & !next_load) | seq_write
                    | (write_accept & (coef_space | weight_space));
    end
  end

  bpd_clock_gate u_gate_next (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  // coefficients, index 3 s + j with j 0 offset, 1 gain, 2 skew
  for (genvar index = 0; index < 15; index++) begin : g_coef
    localparam logic [COEF_WIDTH-1:0] RESET_VALUE = (index % 3 == 1) ? UNITY_GAIN : '0;

    wire                   sequencer_hit;
    wire                   shadow_clk;
    wire                   active_clk;
    logic [COEF_WIDTH-1:0] shadow;
    logic [COEF_WIDTH-1:0] next;
    logic [COEF_WIDTH-1:0] active;

    assign sequencer_hit = seq_write & (seq_index == 4'(index));

    bpd_clock_gate u_gate_shadow (
      .clk       (clk),
      .enable    ((write_accept & coef_space & (coef_index == 4'(index))) | sequencer_hit),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    bpd_clock_gate u_gate_active (
      .clk       (clk),
      .enable    (coef_copy | sequencer_hit),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_reg_n) begin
      if (!rst_reg_n) begin
        shadow <= RESET_VALUE;
      end else begin
        shadow <= sequencer_hit ? seq_value : write_value[COEF_WIDTH-1:0];
      end
    end

    always_ff @(posedge next_clk or negedge rst_reg_n) begin
      if (!rst_reg_n) begin
        next <= RESET_VALUE;
      end else begin
        next <= shadow;
      end
    end

    always_ff @(posedge active_clk or negedge rst_reg_n) begin
      if (!rst_reg_n) begin
        active <= RESET_VALUE;
      end else begin
        active <= sequencer_hit ? seq_value : next;
      end
    end

    assign shadow_coef[index] = shadow;
    assign active_coef[index] = active;

    // the commit slot takes the shadow value and the slot behind it the held copy
    always_comb begin
      if (commit_coefs) begin
        use_coef[index] = shadow;
      end else if (coef_copy) begin
        use_coef[index] = next;
      end else begin
        use_coef[index] = active;
      end
    end
  end

  for (genvar sub_adc = 0; sub_adc < 5; sub_adc++) begin : g_sub_adc
    assign use_offset[sub_adc*COEF_WIDTH +: COEF_WIDTH] = use_coef[3*sub_adc];
    assign use_gain[sub_adc*COEF_WIDTH +: COEF_WIDTH] = use_coef[3*sub_adc+1];
    assign use_skew[sub_adc*COEF_WIDTH +: COEF_WIDTH] = use_coef[3*sub_adc+2];
    assign active_offset[sub_adc*COEF_WIDTH +: COEF_WIDTH] = active_coef[3*sub_adc];
    assign active_gain[sub_adc*COEF_WIDTH +: COEF_WIDTH] = active_coef[3*sub_adc+1];
    assign active_skew[sub_adc*COEF_WIDTH +: COEF_WIDTH] = active_coef[3*sub_adc+2];
  end

  // weights, index 0 to 3 in-phase and 4 to 7 quadrature
  for (genvar index = 0; index < 8; index++) begin : g_weight
    wire                   shadow_clk;
    wire                   active_clk;
    logic [COEF_WIDTH-1:0] shadow;
    logic [COEF_WIDTH-1:0] next;
    logic [COEF_WIDTH-1:0] active;

    bpd_clock_gate u_gate_shadow (
      .clk       (clk),
      .enable    (write_accept & weight_space & (weight_index == 3'(index))),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    bpd_clock_gate u_gate_active (
      .clk       (clk),
      .enable    (weight_copy),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_reg_n) begin
      if (!rst_reg_n) begin
        shadow <= '0;
      end else begin
        shadow <= write_value[COEF_WIDTH-1:0];
      end
    end

    always_ff @(posedge next_clk or negedge rst_reg_n) begin
      if (!rst_reg_n) begin
        next <= '0;
      end else begin
        next <= shadow;
      end
    end

    always_ff @(posedge active_clk or negedge rst_reg_n) begin
      if (!rst_reg_n) begin
        active <= '0;
      end else begin
        active <= next;
      end
    end

    assign shadow_weight[index] = shadow;
    assign next_weight[index] = next;
    assign active_weight[index] = active;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign use_wi[lane*COEF_WIDTH +: COEF_WIDTH] = weight_copy ? next_weight[lane] : active_weight[lane];
    assign use_wq[lane*COEF_WIDTH +: COEF_WIDTH] = weight_copy ? next_weight[lane+4] : active_weight[lane+4];
  end

endmodule
