module bpd #(
  parameter int COEF_WIDTH = 12
) (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        clk_cfg,
  input  wire        rst_cfg_n,
  input  wire [47:0] smp_data,
  input  wire [2:0]  smp_tag,
  input  wire        smp_valid,
  input  wire        smp_turn,
  input  wire        beam_dump,
  output wire [15:0] res_phase,
  output wire [15:0] res_charge,
  output wire [8:0]  res_bucket,
  output wire        res_valid,
  input  wire [15:0] cfg_awaddr,
  input  wire        cfg_awvalid,
  output wire        cfg_awready,
  input  wire [31:0] cfg_wdata,
  input  wire [3:0]  cfg_wstrb,
  input  wire        cfg_wvalid,
  output wire        cfg_wready,
  output wire [1:0]  cfg_bresp,
  output wire        cfg_bvalid,
  input  wire        cfg_bready,
  input  wire [15:0] cfg_araddr,
  input  wire        cfg_arvalid,
  output wire        cfg_arready,
  output wire [31:0] cfg_rdata,
  output wire [1:0]  cfg_rresp,
  output wire        cfg_rvalid,
  input  wire        cfg_rready,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire        clk_scan
);

  localparam int CW = COEF_WIDTH;

  // chains are stitched after synthesis
  assign scan_out = 8'h00;

  // clock roots
  wire core_clk;
  wire cfg_clk;

  bpd_clock_mux u_clock_mux_core (
    .clk_a   (clk_core),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  bpd_clock_mux u_clock_mux_cfg (
    .clk_a   (clk_cfg),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (cfg_clk)
  );

  // resets
  wire core_rst_n;
  wire cfg_rst_n;
  wire reg_rst_n;

  bpd_reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  bpd_reset_sync u_reset_sync_cfg (
    .clk       (cfg_clk),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_n)
  );

  // register domain, the configuration reset released in clk_core
  bpd_reset_sync u_reset_sync_reg (
    .clk       (core_clk),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  // stage 1 and slot state
  wire [47:0] in_x;
  wire [2:0]  in_tag;
  wire        in_active;
  wire        in_give;
  wire        in_calib;
  wire        in_boundary;
  wire        in_turn_start;
  wire        in_dump;
  wire [8:0]  in_bucket;
  wire [8:0]  in_bucket_copy;
  wire        aligned;
  wire        err_marker_early;
  wire        err_marker_missing;
  wire        err_tag_range;
  wire        err_tag_sequence;
  wire        run;

  bpd_input u_input (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .smp_data           (smp_data),
    .smp_tag            (smp_tag),
    .smp_valid          (smp_valid),
    .smp_turn           (smp_turn),
    .beam_dump          (beam_dump),
    .run                (run),
    .in_x               (in_x),
    .in_tag             (in_tag),
    .in_active          (in_active),
    .in_give            (in_give),
    .in_calib           (in_calib),
    .in_boundary        (in_boundary),
    .in_turn_start      (in_turn_start),
    .in_dump            (in_dump),
    .in_bucket          (in_bucket),
    .in_bucket_copy     (in_bucket_copy),
    .aligned            (aligned),
    .err_marker_early   (err_marker_early),
    .err_marker_missing (err_marker_missing),
    .err_tag_range      (err_tag_range),
    .err_tag_sequence   (err_tag_sequence)
  );

  // correction
  wire [5*CW-1:0] use_offset;
  wire [5*CW-1:0] use_gain;
  wire [5*CW-1:0] use_skew;
  wire [63:0]     s5_c;
  wire            s5_give;
  wire            s5_calib;
  wire [2:0]      s5_tag;

  bpd_correct #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_correct (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_x       (in_x),
    .in_tag     (in_tag),
    .in_give    (in_give),
    .in_calib   (in_calib),
    .use_offset (use_offset),
    .use_gain   (use_gain),
    .use_skew   (use_skew),
    .s5_c       (s5_c),
    .s5_give    (s5_give),
    .s5_calib   (s5_calib),
    .s5_tag     (s5_tag)
  );

  // calibration
  wire [479:0]    dump_stats;
  wire            dump_event;
  wire [15:0]     dump_count;
  wire            cal_en;
  wire [2:0]      cal_ref;
  wire [20:0]     cal_shift;
  wire [5*CW-1:0] active_offset;
  wire [5*CW-1:0] active_gain;
  wire [5*CW-1:0] active_skew;
  wire            seq_write;
  wire [3:0]      seq_index;
  wire [CW-1:0]   seq_value;
  wire            cal_busy;

  bpd_calib_acc u_calib_acc (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .s5_c       (s5_c),
    .s5_calib   (s5_calib),
    .s5_tag     (s5_tag),
    .dump_stats (dump_stats),
    .dump_event (dump_event),
    .dump_count (dump_count)
  );

  bpd_calib_seq #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_calib_seq (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .rst_reg_n     (reg_rst_n),
    .scan_en       (scan_en),
    .dump_event    (dump_event),
    .dump_stats    (dump_stats),
    .cal_en        (cal_en),
    .cal_ref       (cal_ref),
    .cal_shift     (cal_shift),
    .active_offset (active_offset),
    .active_gain   (active_gain),
    .active_skew   (active_skew),
    .seq_write     (seq_write),
    .seq_index     (seq_index),
    .seq_value     (seq_value),
    .busy          (cal_busy)
  );

  // fit and CORDIC
  wire [4*CW-1:0] use_wi;
  wire [4*CW-1:0] use_wq;
  wire [19:0]     s8_i;
  wire [19:0]     s8_q;
  wire            s8_give;
  wire [15:0]     s14_phase;
  wire [15:0]     s14_amp;
  wire            s14_give;

  bpd_fit #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_fit (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s5_c    (s5_c),
    .s5_give (s5_give),
    .use_wi  (use_wi),
    .use_wq  (use_wq),
    .s8_i    (s8_i),
    .s8_q    (s8_q),
    .s8_give (s8_give)
  );

  bpd_cordic u_cordic (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .s8_i      (s8_i),
    .s8_q      (s8_q),
    .s8_give   (s8_give),
    .s14_phase (s14_phase),
    .s14_amp   (s14_amp),
    .s14_give  (s14_give)
  );

  // result
  wire [31:0] s14_base;
  wire [8:0]  s14_bucket;
  wire [15:0] s17_phase_error;
  wire [15:0] s17_charge;

  bpd_result u_result (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s14_phase       (s14_phase),
    .s14_amp         (s14_amp),
    .s14_give        (s14_give),
    .s14_base        (s14_base),
    .s14_bucket      (s14_bucket),
    .res_phase       (res_phase),
    .res_charge      (res_charge),
    .res_bucket      (res_bucket),
    .res_valid       (res_valid),
    .s17_phase_error (s17_phase_error),
    .s17_charge      (s17_charge)
  );

  // tables
  wire [2:0]  avg_shift;
  wire        swap_request;
  wire        rearm;
  wire        swap_pending;
  wire        avg_bank;
  wire        frozen;
  wire [10:0] dump_info;
  wire        tbl_request;
  wire        tbl_write;
  wire [2:0]  tbl_select;
  wire [8:0]  tbl_address;
  wire [31:0] tbl_wdata;
  wire [3:0]  tbl_wstrb;
  wire        tbl_done;
  wire [31:0] tbl_rdata;

  bpd_tables u_tables (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .rst_reg_n       (reg_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .in_active       (in_active),
    .in_give         (in_give),
    .in_boundary     (in_boundary),
    .in_turn_start   (in_turn_start),
    .in_dump         (in_dump),
    .in_bucket       (in_bucket),
    .in_bucket_copy  (in_bucket_copy),
    .s17_phase_error (s17_phase_error),
    .s17_charge      (s17_charge),
    .avg_shift       (avg_shift),
    .swap_request    (swap_request),
    .rearm           (rearm),
    .s14_base        (s14_base),
    .s14_bucket      (s14_bucket),
    .swap_pending    (swap_pending),
    .avg_bank        (avg_bank),
    .frozen          (frozen),
    .dump_info       (dump_info),
    .tbl_request     (tbl_request),
    .tbl_write       (tbl_write),
    .tbl_select      (tbl_select),
    .tbl_address     (tbl_address),
    .tbl_wdata       (tbl_wdata),
    .tbl_wstrb       (tbl_wstrb),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata)
  );

  // register file
  wire        reg_request;
  wire        reg_write;
  wire [7:0]  reg_address;
  wire [31:0] reg_wdata;
  wire [3:0]  reg_wstrb;
  wire        reg_done;
  wire [31:0] reg_rdata;
  wire        reg_error;

  bpd_regs #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .rst_reg_n          (reg_rst_n),
    .scan_en            (scan_en),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_wstrb          (reg_wstrb),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .in_boundary        (in_boundary),
    .err_marker_early   (err_marker_early),
    .err_marker_missing (err_marker_missing),
    .err_tag_range      (err_tag_range),
    .err_tag_sequence   (err_tag_sequence),
    .aligned            (aligned),
    .swap_pending       (swap_pending),
    .avg_bank           (avg_bank),
    .frozen             (frozen),
    .dump_info          (dump_info),
    .cal_busy           (cal_busy),
    .dump_stats         (dump_stats),
    .dump_count         (dump_count),
    .seq_write          (seq_write),
    .seq_index          (seq_index),
    .seq_value          (seq_value),
    .use_offset         (use_offset),
    .use_gain           (use_gain),
    .use_skew           (use_skew),
    .use_wi             (use_wi),
    .use_wq             (use_wq),
    .active_offset      (active_offset),
    .active_gain        (active_gain),
    .active_skew        (active_skew),
    .run                (run),
    .cal_en             (cal_en),
    .avg_shift          (avg_shift),
    .cal_ref            (cal_ref),
    .cal_shift          (cal_shift),
    .swap_request       (swap_request),
    .rearm              (rearm)
  );

  // configuration access
  wire        request_start;
  wire        request_write;
  wire [15:0] request_address;
  wire [31:0] request_wdata;
  wire [3:0]  request_wstrb;
  wire        response_valid;
  wire        response_error;
  wire [31:0] response_rdata;

  bpd_cfg_bridge u_bridge (
    .clk_cfg         (cfg_clk),
    .rst_cfg_n       (cfg_rst_n),
    .clk_core        (core_clk),
    .rst_reg_n       (reg_rst_n),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .request_start   (request_start),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .tbl_request     (tbl_request),
    .tbl_write       (tbl_write),
    .tbl_select      (tbl_select),
    .tbl_address     (tbl_address),
    .tbl_wdata       (tbl_wdata),
    .tbl_wstrb       (tbl_wstrb),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata)
  );

  bpd_axi u_axi (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_n),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .request_start   (request_start),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

endmodule
