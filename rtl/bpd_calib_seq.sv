module bpd_calib_seq #(
  parameter int COEF_WIDTH = 14
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     rst_reg_n,
  input  wire                     scan_en,
  input  wire                     dump_event,
  input  wire  [479:0]            dump_stats,
  input  wire                     cal_en,
  input  wire  [2:0]              cal_ref,
  input  wire  [20:0]             cal_shift,
  input  wire  [5*COEF_WIDTH-1:0] active_offset,
  input  wire  [5*COEF_WIDTH-1:0] active_gain,
  input  wire  [5*COEF_WIDTH-1:0] active_skew,
  output logic                    seq_write,
  output logic [3:0]              seq_index,
  output logic [COEF_WIDTH-1:0]   seq_value,
  output logic                    busy
);

  localparam logic signed [33:0] SIGNED_LARGEST = 34'(2 ** (COEF_WIDTH - 1) - 1);
  localparam logic signed [33:0] SIGNED_SMALLEST = -34'(2 ** (COEF_WIDTH - 1));
  localparam logic signed [33:0] GAIN_LARGEST = 34'(2 ** COEF_WIDTH - 1);

  // sequence state, two cycles for each of the twelve updates
  logic        running;
  logic        second;
  logic [1:0]  position;
  logic [1:0]  kind;
  logic        allowed;
  logic        start;
  logic        first_cycle;
  logic        last;
  logic [2:0]  reference;
  logic [20:0] shifts;
  logic        enabled;

  // cal_en, cal_ref and CAL_SHIFT as they stand at the edge that begins the
  // dump cycle, copied together so that one CTRL write starts a sequence with
  // its own reference or starts none. The live cal_en still stops a sequence.
  assign allowed = cal_en;
  assign start = dump_event & enabled & (reference < 3'd5) & !running;
  assign first_cycle = start | (running & !second);
  assign last = (position == 2'd3) & (kind == 2'd2);
  assign busy = running | start;

  wire setting_clk;

  bpd_clock_gate u_gate_setting (
    .clk       (clk),
    .enable    (!busy),
    .scan_en   (scan_en),
    .gated_clk (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= cal_en;
    end
  end

  // reference, shifts, position and kind feed the update's index and value,
  // which seq_take's edge takes. They have no asynchronous reset, so a core
  // reset asserted in that edge's window cannot change them: the copies load
  // at every edge while no sequence runs, and position and kind clear at every
  // edge while none runs, a core reset included, since it clears running.
  always_ff @(posedge setting_clk) begin
    reference <= cal_ref;
    shifts <= cal_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      second <= 1'b0;
    end else if (!allowed | !(start | running)) begin
      running <= 1'b0;
      second <= 1'b0;
    end else if (first_cycle) begin
      running <= 1'b1;
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (last) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!allowed | !(start | running)) begin
      position <= '0;
      kind <= '0;
    end else if (!first_cycle) begin
      if (last) begin
        position <= '0;
        kind <= '0;
      end else if (kind == 2'd2) begin
        position <= position + 2'd1;
        kind <= '0;
      end else begin
        kind <= kind + 2'd1;
      end
    end
  end

  // sub-ADC of this update, the reference is skipped
  logic [2:0] sub_adc;
  logic [3:0] reference_index;
  logic [4:0] shift;

  logic [3:0] update_index;

  assign sub_adc = (3'(position) >= reference) ? 3'(position) + 3'd1 : 3'(position);
  assign update_index = 4'(3 * sub_adc) + 4'(kind);
  assign reference_index = 4'(3 * reference) + 4'(kind);
  assign shift = shifts[8*kind +: 5];

  // statistics difference in the first cycle and the new coefficient in the second
  // Each has its own adder: one adder shared through a mux would leave a path
  // from the statistics select to the coefficient registers in every cycle.
  logic        [31:0]           own_stat;
  logic        [31:0]           reference_stat;
  logic        [COEF_WIDTH-1:0] coefficient;
  logic        [COEF_WIDTH-1:0] held_coefficient;
  logic signed [32:0]           delta;
  logic signed [33:0]           difference;
  logic signed [33:0]           adder_sum;
  logic                         held_gain;

  assign own_stat = dump_stats[32*update_index +: 32];
  assign reference_stat = dump_stats[32*reference_index +: 32];

  always_comb begin
    case (kind)
      2'd0: coefficient = active_offset[sub_adc*COEF_WIDTH +: COEF_WIDTH];
      2'd1: coefficient = active_gain[sub_adc*COEF_WIDTH +: COEF_WIDTH];
      default: coefficient = active_skew[sub_adc*COEF_WIDTH +: COEF_WIDTH];
    endcase
  end

  always_comb begin
    if (kind == 2'd0) begin
      difference = 34'($signed(own_stat)) - 34'($signed(reference_stat));
    end else begin
      difference = 34'(own_stat) - 34'(reference_stat);
    end
  end

  always_comb begin
    if (held_gain) begin
      adder_sum = 34'(held_coefficient) - 34'(delta);
    end else begin
      adder_sum = 34'($signed(held_coefficient)) + 34'(delta);
    end
  end

  // shifted difference, with the coefficient and its index, taken in the first
  // cycle, so that the second holds only the add and clamp. seq_take alone
  // decides the write, which a core reset in the second cycle no longer splits.
  // The payload's sources (reference, shifts, position, kind, the dump
  // statistics and the active coefficients) have no asynchronous core reset,
  // so the payload taken at seq_take's edge is that of the update decided.
  logic seq_take;
  wire  delta_clk;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      seq_take <= 1'b0;
    end else begin
      seq_take <= first_cycle & allowed;
    end
  end

  bpd_clock_gate u_gate_delta (
    .clk       (clk),
    .enable    (!seq_take),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= 33'(difference >>> shift);
    held_coefficient <= coefficient;
    held_gain <= kind == 2'd1;
    seq_index <= update_index;
  end

  // clamped result, written in the second cycle
  always_comb begin
    if (held_gain) begin
      if (adder_sum < 0) begin
        seq_value = '0;
      end else if (adder_sum > GAIN_LARGEST) begin
        seq_value = '1;
      end else begin
        seq_value = adder_sum[COEF_WIDTH-1:0];
      end
    end else begin
      if (adder_sum < SIGNED_SMALLEST) begin
        seq_value = COEF_WIDTH'(SIGNED_SMALLEST);
      end else if (adder_sum > SIGNED_LARGEST) begin
        seq_value = COEF_WIDTH'(SIGNED_LARGEST);
      end else begin
        seq_value = adder_sum[COEF_WIDTH-1:0];
      end
    end
  end

  assign seq_write = seq_take & allowed;

endmodule
