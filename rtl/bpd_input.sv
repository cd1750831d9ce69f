module bpd_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire  [47:0] smp_data,
  input  wire  [2:0]  smp_tag,
  input  wire         smp_valid,
  input  wire         smp_turn,
  input  wire         beam_dump,
  input  wire         run,
  output logic [47:0] in_x,
  output logic [2:0]  in_tag,
  output logic        in_active,
  output logic        in_give,
  output logic        in_calib,
  output logic        in_boundary,
  output logic        in_turn_start,
  output logic        in_dump,
  output logic [8:0]  in_bucket,
  output logic [8:0]  in_bucket_copy,
  output logic        aligned,
  output logic        err_marker_early,
  output logic        err_marker_missing,
  output logic        err_tag_range,
  output logic        err_tag_sequence
);

  // stage 1: sample registers
  logic valid;
  logic turn;
  logic dump;

  always_ff @(posedge clk) begin
    in_x <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tag <= '0;
      valid <= 1'b0;
      turn <= 1'b0;
      dump <= 1'b0;
    end else begin
      in_tag <= smp_tag;
      valid <= smp_valid;
      turn <= smp_turn;
      dump <= beam_dump;
    end
  end

  // bucket and slot class
  logic [8:0] bucket;
  logic [2:0] expected_tag;
  logic       tag_known;
  logic       tag_in_range;

  assign in_bucket = turn ? 9'd0 : bucket + 9'd1;
  assign in_active = (aligned | turn) & run;
  assign in_give = in_active & valid;
  assign tag_in_range = in_tag < 3'd5;
  assign in_calib = in_give & tag_in_range;
  assign in_boundary = !in_active | (in_bucket == 9'd0);
  assign in_turn_start = in_active & (in_bucket == 9'd0);
  assign in_dump = in_active & dump;

  // the same bucket from registers without reset, taken at the same edges, so
  // that a register which takes the bucket at the edge where a core reset
  // asserts takes it from sources that do not change in that edge's window
  logic       turn_copy;
  logic [8:0] bucket_copy;

  always_ff @(posedge clk) begin
    turn_copy <= smp_turn;
    bucket_copy <= in_bucket;
  end

  assign in_bucket_copy = turn_copy ? 9'd0 : bucket_copy + 9'd1;

  // checks, with the marker checks off until the previous bucket is known
  assign err_marker_early = in_active & aligned & turn & (bucket != 9'd511);
  assign err_marker_missing = in_active & aligned & !turn & (bucket == 9'd511);
  assign err_tag_range = in_give & !tag_in_range;
  assign err_tag_sequence = in_calib & tag_known & (in_tag != expected_tag);

  // state of the slot entering stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket <= '0;
      aligned <= 1'b0;
      expected_tag <= '0;
      tag_known <= 1'b0;
    end else begin
      bucket <= in_bucket;
      aligned <= aligned | turn;

      // the expected tag advances by 4 modulo 5
      if (tag_known) begin
        expected_tag <= (expected_tag == 3'd0) ? 3'd4 : expected_tag - 3'd1;
      end else if (in_calib) begin
        expected_tag <= (in_tag == 3'd0) ? 3'd4 : in_tag - 3'd1;
        tag_known <= 1'b1;
      end
    end
  end

endmodule
