module bpd_cfg_bridge (
  input  wire         clk_cfg,
  input  wire         rst_cfg_n,
  input  wire         clk_core,
  input  wire         rst_reg_n,
  input  wire         rst_core_n,
  input  wire         scan_en,
  input  wire         request_start,
  input  wire         request_write,
  input  wire  [15:0] request_address,
  input  wire  [31:0] request_wdata,
  input  wire  [3:0]  request_wstrb,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        reg_request,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  wire         reg_done,
  input  wire  [31:0] reg_rdata,
  input  wire         reg_error,
  output logic        tbl_request,
  output logic        tbl_write,
  output logic [2:0]  tbl_select,
  output logic [8:0]  tbl_address,
  output logic [31:0] tbl_wdata,
  output logic [3:0]  tbl_wstrb,
  input  wire         tbl_done,
  input  wire  [31:0] tbl_rdata
);

  // configuration side, the request is held for one clk_cfg cycle
  logic phase;
  logic request;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      phase <= 1'b0;
      request <= 1'b0;
    end else begin
      phase <= !phase;
      request <= request_start;
    end
  end

  // core side sees the request in the first clk_core cycle of that clk_cfg cycle only
  logic phase_seen;
  logic first_half;

  assign first_half = phase_seen ^ phase;

  // the transfer payload stays in the configuration registers until the response
  logic to_registers;
  logic to_base;
  logic to_average;
  logic to_history;
  logic refused;

  assign to_registers = request_address[15:8] == 8'h00;
  assign to_base = request_address[15:11] == 5'b00010;
  assign to_average = request_address[15:11] == 5'b00100;
  assign to_history = request_address[15:13] == 3'b010;
  assign refused = !(to_registers | to_base | to_average | to_history) | (request_write & (to_average | to_history));

  assign reg_write = request_write;
  assign reg_address = request_address[7:0];
  assign reg_wdata = request_wdata;
  assign reg_wstrb = request_wstrb;
  assign tbl_write = request_write;
  assign tbl_select = to_history ? {1'b1, request_address[12:11]} : {2'b00, to_average};
  assign tbl_address = request_address[10:2];
  assign tbl_wdata = request_wdata;
  assign tbl_wstrb = request_wstrb;

  // core side. core_up alone carries the core domain's reset state to the
  // bridge; one stage, so that the reset closes the bridge before the AXI slave
  // can complete a handshake after it. A response is decided one edge after
  // the register file or the tables took its read data from core registers:
  // a core reset asserted in the window of that earlier edge is seen by
  // core_up at the deciding edge, and one asserted in the window of the
  // deciding edge finds the read data already taken.
  logic core_up;
  logic busy;
  logic reg_answered;
  logic tbl_answered;
  logic response_hold;
  logic take;
  logic respond;
  logic respond_error;
  logic [31:0] respond_rdata;

  assign take = request & first_half & !busy & !response_valid;

  always_ff @(posedge clk_core or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= rst_core_n;
    end
  end

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b1;
    respond_rdata = '0;
    if (take & (refused | !core_up)) begin
      respond = 1'b1;
    end else if (busy & (reg_answered | tbl_answered)) begin
      respond = 1'b1;
      respond_error = (reg_answered & reg_error) | !core_up;
      if (!respond_error) begin
        respond_rdata = reg_answered ? reg_rdata : tbl_rdata;
      end
    end else if (busy & !core_up) begin
      // the core domain entered reset with the transfer open
      respond = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      phase_seen <= 1'b0;
      busy <= 1'b0;
      response_valid <= 1'b0;
      response_hold <= 1'b0;
      reg_answered <= 1'b0;
      tbl_answered <= 1'b0;
    end else begin
      phase_seen <= phase;
      reg_answered <= reg_done;
      tbl_answered <= tbl_done;

      if (take & !refused & core_up) begin
        busy <= 1'b1;
      end else if (respond) begin
        busy <= 1'b0;
      end

      // the response is held for two clk_core cycles, so exactly one clk_cfg edge samples it
      if (respond) begin
        response_valid <= 1'b1;
        response_hold <= 1'b0;
      end else if (response_valid & !response_hold) begin
        response_hold <= 1'b1;
      end else begin
        response_valid <= 1'b0;
        response_hold <= 1'b0;
      end
    end
  end

  // the requests reach core-domain registers, so a configuration reset clears
  // them at a clock edge
  always_ff @(posedge clk_core) begin
    if (!rst_reg_n) begin
      reg_request <= 1'b0;
      tbl_request <= 1'b0;
    end else begin
      reg_request <= take & !refused & core_up & to_registers;
      tbl_request <= take & !refused & core_up & !to_registers;
    end
  end

  wire response_clk;

  bpd_clock_gate u_gate_response (
    .clk       (clk_core),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= respond_error;
    response_rdata <= respond_rdata;
  end

endmodule
