`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam time HALF_PERIOD = 20;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;

  wire [15:0] res_phase;
  wire [15:0] res_charge;
  wire [8:0] res_bucket;
  wire res_valid;
  wire cfg_awready;
  wire cfg_wready;
  wire [1:0] cfg_bresp;
  wire cfg_bvalid;
  wire cfg_arready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_rvalid;

  // functional inputs idle, resets asserted: scan_mode must hold the
  // synchronized resets inactive while the chains shift
  bpd dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_cfg(clk_cfg), .rst_cfg_n(rst_cfg_n),
    .smp_data(48'd0), .smp_tag(3'd0), .smp_valid(1'b0), .smp_turn(1'b0), .beam_dump(1'b0),
    .res_phase(res_phase), .res_charge(res_charge), .res_bucket(res_bucket), .res_valid(res_valid),
    .cfg_awaddr(16'd0), .cfg_awvalid(1'b0), .cfg_awready(cfg_awready),
    .cfg_wdata(32'd0), .cfg_wstrb(4'd0), .cfg_wvalid(1'b0), .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp), .cfg_bvalid(cfg_bvalid), .cfg_bready(1'b0),
    .cfg_araddr(16'd0), .cfg_arvalid(1'b0), .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata), .cfg_rresp(cfg_rresp), .cfg_rvalid(cfg_rvalid), .cfg_rready(1'b0),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .scan_mode(scan_mode),
    .clk_scan(clk_scan)
  );

  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string stimulus_file;
  int cycles;

  // scan_in changes after the falling edge, scan_out is strobed 1 ns
  // before the rising edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR missing +stimulus or +cycles");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles out of range", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      if ($isunknown(scan_in)) begin
        $display("SHIFT ERROR stimulus cycle %0d unknown", cycle);
        $finish;
      end
      #(HALF_PERIOD - 1);
      $display("SHIFT %0d %b", cycle, scan_out);
      #1 clk_scan = 1'b1;
      #HALF_PERIOD clk_scan = 1'b0;
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
