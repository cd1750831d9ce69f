module bpd_calib_acc (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire  [63:0]  s5_c,
  input  wire          s5_calib,
  input  wire  [2:0]   s5_tag,
  output logic [479:0] dump_stats,
  output logic         dump_event,
  output logic [15:0]  dump_count
);

  // lane operands
  logic        [15:0] previous_c3;
  logic               previous_calib;
  logic signed [15:0] lane_c [4];
  logic signed [16:0] lane_difference [4];
  logic        [15:0] lane_magnitude [4];
  logic        [15:0] lane_distance [4];
  logic               lane_has_distance [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_c[lane] = $signed(s5_c[16*lane +: 16]);
    end
    lane_difference[0] = 17'(lane_c[0]) - 17'($signed(previous_c3));
    for (int lane = 1; lane < 4; lane++) begin
      lane_difference[lane] = 17'(lane_c[lane]) - 17'(lane_c[lane-1]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_magnitude[lane] = lane_c[lane][15] ? 16'(-lane_c[lane]) : 16'(lane_c[lane]);
      lane_distance[lane] = lane_difference[lane][16] ? 16'(-lane_difference[lane]) : 16'(lane_difference[lane]);
      lane_has_distance[lane] = (lane != 0) | previous_calib;
    end
  end

  // routing, sub-ADC s takes lane (s - tag) mod 5, and the one for which that
  // is 4 takes nothing
  logic [31:0] operand [15];

  always_comb begin
    for (int sub_adc = 0; sub_adc < 5; sub_adc++) begin
      logic [2:0] lane;

      lane = (3'(sub_adc) >= s5_tag) ? 3'(sub_adc) - s5_tag : 3'(sub_adc) + 3'd5 - s5_tag;
      operand[3*sub_adc] = '0;
      operand[3*sub_adc+1] = '0;
      operand[3*sub_adc+2] = '0;
      if (lane < 3'd4) begin
        operand[3*sub_adc] = 32'(lane_c[lane[1:0]]);
        operand[3*sub_adc+1] = 32'(lane_magnitude[lane[1:0]]);
        if (lane_has_distance[lane[1:0]]) begin
          operand[3*sub_adc+2] = 32'(lane_distance[lane[1:0]]);
        end
      end
    end
  end

  // accumulators, the 65536th calibration slot dumps and clears them
  wire accumulate_clk;

  bpd_clock_gate u_gate_accumulate (
    .clk       (clk),
    .enable    (s5_calib),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  logic [15:0] slot_count;
  logic        dump;
  logic [31:0] accumulator [15];
  logic [31:0] total [15];

  assign dump = s5_calib & (slot_count == 16'hffff);

  always_comb begin
    for (int index = 0; index < 15; index++) begin
      total[index] = accumulator[index] + operand[index];
    end
  end

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      for (int index = 0; index < 15; index++) begin
        accumulator[index] <= '0;
      end
    end else begin
      slot_count <= slot_count + 16'd1;
      for (int index = 0; index < 15; index++) begin
        accumulator[index] <= dump ? 32'd0 : total[index];
      end
    end
  end

  always_ff @(posedge accumulate_clk) begin
    previous_c3 <= s5_c[63:48];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_calib <= 1'b0;
      dump_event <= 1'b0;
    end else begin
      previous_calib <= s5_calib;
      dump_event <= dump;
    end
  end

  // dump registers. The statistics clear at a clock edge of the core reset,
  // not asynchronously: the sequencer takes them into an update's value at the
  // edge where its write is decided, and a core reset asserted in that edge's
  // window must not change them.
  wire dump_clk;
  wire stats_clk;

  bpd_clock_gate u_gate_dump (
    .clk       (clk),
    .enable    (dump),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  bpd_clock_gate u_gate_stats (
    .clk       (clk),
    .enable    (dump | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stats_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_count <= '0;
    end else begin
      dump_count <= dump_count + 16'd1;
    end
  end

  always_ff @(posedge stats_clk) begin
    if (!rst_n) begin
      dump_stats <= '0;
    end else begin
      for (int index = 0; index < 15; index++) begin
        dump_stats[32*index +: 32] <= total[index];
      end
    end
  end

endmodule
