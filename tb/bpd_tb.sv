`timescale 1ns/1ps

module bpd_tb;
  import bpd_tb_pkg::*;

  localparam int RING = 64;
  localparam int AXI_TIMEOUT = 3000;
  localparam bit [15:0] ADDR_WI1 = ADDR_WI0 + 16'h4;
  localparam bit [15:0] ADDR_WI2 = ADDR_WI0 + 16'h8;
  localparam bit [15:0] ADDR_WI3 = ADDR_WI0 + 16'hC;
  localparam bit [15:0] ADDR_WQ1 = ADDR_WQ0 + 16'h4;

  logic clk_core = 0;
  logic clk_cfg = 0;
  logic clk_scan = 0;
  logic rst_core_n = 1;
  logic rst_cfg_n = 1;
  logic [47:0] smp_data = 0;
  logic [2:0] smp_tag = 0;
  logic smp_valid = 0;
  logic smp_turn = 0;
  logic beam_dump = 0;
  wire [15:0] res_phase;
  wire [15:0] res_charge;
  wire [8:0] res_bucket;
  wire res_valid;
  logic [15:0] cfg_awaddr = 0;
  logic cfg_awvalid = 0;
  wire cfg_awready;
  logic [31:0] cfg_wdata = 0;
  logic [3:0] cfg_wstrb = 0;
  logic cfg_wvalid = 0;
  wire cfg_wready;
  wire [1:0] cfg_bresp;
  wire cfg_bvalid;
  logic cfg_bready = 0;
  logic [15:0] cfg_araddr = 0;
  logic cfg_arvalid = 0;
  wire cfg_arready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_rvalid;
  logic cfg_rready = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic scan_en = 0;
  logic scan_mode = 0;

  bpd dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_cfg(clk_cfg), .rst_cfg_n(rst_cfg_n),
    .smp_data(smp_data), .smp_tag(smp_tag), .smp_valid(smp_valid), .smp_turn(smp_turn),
    .beam_dump(beam_dump),
    .res_phase(res_phase), .res_charge(res_charge), .res_bucket(res_bucket), .res_valid(res_valid),
    .cfg_awaddr(cfg_awaddr), .cfg_awvalid(cfg_awvalid), .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata), .cfg_wstrb(cfg_wstrb), .cfg_wvalid(cfg_wvalid), .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp), .cfg_bvalid(cfg_bvalid), .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr), .cfg_arvalid(cfg_arvalid), .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata), .cfg_rresp(cfg_rresp), .cfg_rvalid(cfg_rvalid), .cfg_rready(cfg_rready),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .scan_mode(scan_mode),
    .clk_scan(clk_scan)
  );

  // run bookkeeping
  string run_name = "";
  string test_name = "";
  int failures = 0;
  int test_failures_at_start = 0;
  string first_failure = "";
  bit reset_done = 0;
  longint watchdog_cycles = 200000;
  longint edge_count = 0;
  longint compared_cycles = 0;
  longint compared_results = 0;
  longint axi_checked = 0;

  function automatic void fail(string message);
    if (failures == 0) first_failure = message;
    failures++;
    if (failures <= 60) $display("ERROR %s: %s", run_name, message);
    if (failures == 60) $display("ERROR %s: further errors are counted but not printed", run_name);
  endfunction

  task automatic finish_run();
    $display("NOTE %0d result cycles compared, %0d of them with a result; %0d AXI transfers checked",
             compared_cycles, compared_results, axi_checked);
    $display("FIGURE cycles %0d", edge_count);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", run_name, failures, first_failure);
    end
    $finish;
  endtask

  task automatic begin_test(string name);
    test_name = name;
    test_failures_at_start = failures;
  endtask

  task automatic end_test();
    axi_drain();
    if (failures == test_failures_at_start) $display("TEST %s ... ok", test_name);
    else $display("TEST %s ... FAILED (%0d errors)", test_name, failures - test_failures_at_start);
  endtask

  // clocks
  real period_ns = 13.333;
  real high_ns = 6.666;
  real low_ns = 6.667;

  initial begin
    longint period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1;
      clk_cfg = !clk_cfg;
      #(high_ns);
      clk_core = 0;
    end
  end

  int core_reset_edges = 0;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
  end

  // clk_cfg edges since rst_core_n asserted, for the handshake window
  int core_reset_cfg_edges = 0;

  always @(posedge clk_cfg) begin
    core_reset_cfg_edges <= rst_core_n ? 0 : core_reset_cfg_edges + 1;
  end

  always @(posedge clk_core) begin
    if (edge_count > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d clk_core cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic core_tick();
    @(negedge clk_core);
    #0.001;
  endtask

  // slot sources
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_TRAFFIC = 2;

  int slot_source = SOURCE_IDLE;
  bench_model model = null;
  bit model_on = 0;
  expectation_t ring [RING];
  bit [53:0] slot_log [RING];
  longint blind_until_edge = 0;
  longint quiet_until_edge = 0;
  bit uncertain = 0;
  int probe_outcome [int];
  longint marker_edge = -1;
  longint write_handshake_edge = -1;
  longint write_response_edge = -1;
  longint read_handshake_edge = -1;
  longint read_response_edge = -1;

  // calibration slots counted by the bench, from traffic that starts right after a core reset
  bit count_calibration = 0;
  longint calibration_slots = 0;
  longint calibration_dump_edge = -1;

  typedef struct packed {
    longint start_edge;
    longint stop_edge;
    bit core;
  } reset_plan_t;

  reset_plan_t reset_plan [$];

  // case data
  bit [53:0] case_stim [$];
  bit [41:0] case_expect [$];
  bit case_expect_known [$];
  int case_index = 0;
  longint case_first_edge = 0;
  int case_tail = 0;

  // throughput and latency
  longint result_count = 0;
  longint first_result_edge = -1;
  longint last_result_edge = -1;
  int sustained_first = -1;
  int sustained_slots = 0;
  int sustained_results = 0;
  longint latency_sample_edge = -1;
  bit [41:0] latency_expected = 0;
  int latency_cycles = -1;

  // directed traffic
  int traffic_turn_length = 512;
  int traffic_position = 0;
  int traffic_turn = 0;
  int traffic_tag = 0;
  int traffic_seed = 1;
  bit traffic_vary = 1;
  int traffic_invalid_percent = 0;
  int traffic_dump_turn = -1;
  int traffic_dump_position = -1;
  bit traffic_dump_hold = 0;
  int traffic_last_position = 0;
  int traffic_last_turn = -1;

  // overrides of single generated slots
  typedef struct packed {
    bit [53:0] mask;
    bit [53:0] value;
    bit bump_tag;
  } forced_slot_t;

  forced_slot_t forced_slots [$];

  initial begin
    foreach (ring[i]) ring[i] = '0;
    foreach (slot_log[i]) slot_log[i] = 0;
  end

  function automatic bit [53:0] traffic_slot();
    bit [31:0] key = mix32(traffic_seed * 32'h9E37_79B9 + (traffic_vary ? traffic_turn * 32'h85EB_CA6B : 0)
                           + traffic_position);
    bit [47:0] data;
    bit valid, marker, dump;
    for (int k = 0; k < 4; k++) begin
      bit [31:0] h = mix32(key + k);
      data[12*k +: 12] = h[11:0];
    end
    valid = (mix32(key ^ 32'h5bd1_e995) % 100) >= traffic_invalid_percent;
    marker = traffic_position == 0;
    dump = traffic_dump_hold || (traffic_turn == traffic_dump_turn && traffic_position == traffic_dump_position);
    traffic_slot = {dump, marker, valid, 3'(traffic_tag), data};
    traffic_last_position = traffic_position;
    traffic_last_turn = traffic_turn;
    traffic_tag = (traffic_tag + 4) % 5;
    traffic_position++;
    if (traffic_position >= traffic_turn_length) begin
      traffic_position = 0;
      traffic_turn++;
    end
  endfunction

  // resets as seen by the expectations
  function automatic void core_reset_applied(longint first_edge);
    for (longint e = first_edge; e <= first_edge + LATENCY; e++) ring[e % RING].compare = 0;
    blind_until_edge = first_edge + 64'd1_000_000_000;
    if (model_on) begin
      model.core_reset();
      model.forget_in_flight(first_edge - LATENCY);
    end
  endfunction

  function automatic void core_reset_released(longint first_edge);
    blind_until_edge = first_edge + 4;
  endfunction

  function automatic void cfg_reset_applied(longint first_edge);
    for (longint e = first_edge + 12; e <= first_edge + LATENCY; e++) ring[e % RING].compare = 0;
    if (quiet_until_edge < first_edge + 2) quiet_until_edge = first_edge + 2;
    if (model_on) begin
      model.cfg_reset();
      model.forget_in_flight(first_edge - LATENCY);
    end
  endfunction

  // outputs against the expectation of the edge about to sample them
  function automatic void check_outputs();
    longint e = edge_count + 1;
    expectation_t x = ring[e % RING];
    bit [41:0] got = {res_valid, res_bucket, res_charge, res_phase};
    ring[e % RING] = '0;

    if (!rst_core_n && core_reset_edges >= 2 && res_valid !== 1'b0)
      fail($sformatf("edge %0d: res_valid high while rst_core_n is held low", e));

    if (x.from_case && res_valid === 1'b1 && sustained_first >= 0 && x.label >= sustained_first
        && x.label < sustained_first + sustained_slots)
      sustained_results++;

    if (reset_done && res_valid === 1'b1) begin
      result_count++;
      if (first_result_edge < 0) first_result_edge = e;
      last_result_edge = e;
    end

    if (latency_sample_edge >= 0 && latency_cycles < 0 && e > latency_sample_edge && res_valid === 1'b1) begin
      latency_cycles = int'(e - latency_sample_edge);
      if (got !== latency_expected)
        fail($sformatf("latency probe: first result after edge %0d is %s, expected %s", latency_sample_edge,
                       result_text(got), result_text(latency_expected)));
    end

    if (x.compare) begin
      compared_cycles++;
      if (x.value[41]) compared_results++;
      if (got === x.value) begin
        if (x.has_alt) probe_outcome[int'(x.probe)] = 1;
      end else if (x.has_alt && got === x.alt) begin
        probe_outcome[int'(x.probe)] = 0;
      end else begin
        string where = x.from_case ? $sformatf("slot %0d", x.label) : $sformatf("slot sampled at edge %0d", x.label);
        fail($sformatf("result of %s: expected %s, got %s%s", where, result_text(x.value), result_text(got),
                       x.has_alt ? $sformatf(" (or %s)", result_text(x.alt)) : ""));
      end
    end
  endfunction

  function automatic void drive_slot();
    longint e = edge_count + 1;
    bit [53:0] slot = 0;
    expectation_t x = '0;

    foreach (reset_plan[i]) begin
      if (reset_plan[i].start_edge == e) begin
        if (reset_plan[i].core) begin
          rst_core_n = 0;
          core_reset_applied(e);
        end else begin
          rst_cfg_n = 0;
          cfg_reset_applied(e);
        end
      end
      if (reset_plan[i].stop_edge == e) begin
        if (reset_plan[i].core) begin
          rst_core_n = 1;
          core_reset_released(e);
        end else begin
          rst_cfg_n = 1;
        end
      end
    end

    case (slot_source)
      SOURCE_CASE: begin
        if (case_index < case_stim.size()) begin
          if (case_index == 0) case_first_edge = e;
          slot = case_stim[case_index];
          x.compare = case_expect_known[case_index];
          x.value = case_expect[case_index];
          x.label = case_index;
          x.from_case = 1;
          if (latency_sample_edge < 0 && case_expect_known[case_index] && case_expect[case_index][41]) begin
            latency_sample_edge = e;
            latency_expected = case_expect[case_index];
          end
          case_index++;
        end else begin
          case_tail++;
        end
      end
      SOURCE_TRAFFIC: begin
        slot = traffic_slot();
        if (forced_slots.size() > 0) begin
          forced_slot_t force_item = forced_slots.pop_front();
          slot = (slot & ~force_item.mask) | (force_item.value & force_item.mask);
          if (force_item.bump_tag) slot[50:48] = 3'((int'(slot[50:48]) + 1) % 5);
        end
      end
      default: slot = 0;
    endcase

    {beam_dump, smp_turn, smp_valid, smp_tag, smp_data} = slot;
    slot_log[e % RING] = slot;
    if (slot[52]) marker_edge = e;
    if (count_calibration && slot[51] && slot[50:48] < 3'd5) begin
      calibration_slots++;
      if (calibration_slots % 65536 == 0) calibration_dump_edge = e;
    end

    if (model_on && slot_source != SOURCE_CASE) begin
      if (e <= blind_until_edge) begin
        x = '0;
      end else begin
        x = model.step(slot, e);
        if (e <= quiet_until_edge) x.compare = 0;
        if (uncertain) begin
          x.compare = 0;
          model.forget_last_slot();
        end
      end
    end
    ring[(e + LATENCY) % RING] = x;
  endfunction

  always @(negedge clk_core) begin
    check_outputs();
    drive_slot();
  end

  // axi sampling, just ahead of each clk_cfg rising edge
  bit s_awready = 0;
  bit s_wready = 0;
  bit s_bvalid = 0;
  bit s_rvalid = 0;
  bit fire_aw = 0;
  bit fire_w = 0;
  bit fire_b = 0;
  bit fire_ar = 0;
  bit fire_r = 0;
  bit [1:0] fire_bresp = 0;
  bit [1:0] fire_rresp = 0;
  bit [31:0] fire_rdata = 0;
  int writes_open = 0;
  int reads_open = 0;

  always @(negedge clk_core) begin
    if (!clk_cfg) begin
      s_awready = cfg_awready;
      s_wready = cfg_wready;
      s_bvalid = cfg_bvalid;
      s_rvalid = cfg_rvalid;
      fire_aw = cfg_awvalid && cfg_awready;
      fire_w = cfg_wvalid && cfg_wready;
      fire_b = cfg_bvalid && cfg_bready;
      fire_ar = cfg_arvalid && cfg_arready;
      fire_r = cfg_rvalid && cfg_rready;
      fire_bresp = cfg_bresp;
      fire_rresp = cfg_rresp;
      fire_rdata = cfg_rdata;
      if (fire_aw) write_handshake_edge = edge_count + 1;
      if (fire_b) write_response_edge = edge_count + 1;
      if (fire_ar) read_handshake_edge = edge_count + 1;
      if (fire_r) read_response_edge = edge_count + 1;

      if (reset_done && rst_cfg_n) begin
        if (cfg_bvalid === 1'b1 && writes_open == 0) fail("cfg_bvalid with no write outstanding");
        if (cfg_rvalid === 1'b1 && reads_open == 0) fail("cfg_rvalid with no read outstanding");
        if ((cfg_arready === 1'b1 || cfg_awready === 1'b1) && (writes_open != 0 || reads_open != 0))
          fail("a transfer was accepted before the previous response completed");
        if (fire_aw && fire_ar) fail("a write and a read were accepted in one cycle");
      end

      if (!rst_cfg_n) begin
        writes_open = 0;
        reads_open = 0;
      end else begin
        if (fire_aw) writes_open++;
        if (fire_b) writes_open--;
        if (fire_ar) reads_open++;
        if (fire_r) reads_open--;
      end
    end
  end

  // axi4-lite master
  realtime drive_point_time = -1.0;
  bit axi_busy = 0;
  int bready_delay = 0;
  int rready_delay = 0;

  task automatic cfg_tick();
    do core_tick(); while (!clk_cfg);
    drive_point_time = $realtime;
  endtask

  task automatic cfg_align();
    if ($realtime != drive_point_time) cfg_tick();
  endtask

  task automatic axi_timeout(string what, bit [15:0] address);
    fail($sformatf("AXI %s of 0x%04h got no handshake or response within %0d clk_cfg cycles", what, address,
                   AXI_TIMEOUT));
    finish_run();
  endtask

  task automatic wait_response(bit write, bit [15:0] address);
    int cycles = 0;
    do begin
      cfg_tick();
      if (++cycles > AXI_TIMEOUT) axi_timeout(write ? "write" : "read", address);
    end while (!(write ? fire_b : fire_r));
  endtask

  task automatic axi_acquire();
    while (axi_busy) core_tick();
    axi_busy = 1;
    cfg_align();
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, output bit abandoned);
    int cycles = 0;
    int held = 0;
    bit address_done = 0;
    bit data_done = 0;
    axi_acquire();
    resp = 0;
    abandoned = 0;
    cfg_awaddr = address;
    cfg_awvalid = 1;
    cfg_wdata = data;
    cfg_wstrb = strb;
    cfg_wvalid = 1;
    cfg_bready = bready_delay == 0;
    while (!(address_done && data_done) && !abandoned) begin
      cfg_tick();
      if (fire_aw) begin
        address_done = 1;
        cfg_awvalid = 0;
      end
      if (fire_w) begin
        data_done = 1;
        cfg_wvalid = 0;
      end
      if (!rst_cfg_n) abandoned = 1;
      else if (++cycles > AXI_TIMEOUT) axi_timeout("write", address);
    end
    cycles = 0;
    while (!abandoned) begin
      cfg_tick();
      if (fire_b) begin
        resp = fire_bresp;
        break;
      end
      if (!rst_cfg_n) abandoned = 1;
      else if (++cycles > AXI_TIMEOUT) axi_timeout("write", address);
      if (s_bvalid) held++;
      if (held >= bready_delay) cfg_bready = 1;
    end
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_bready = 0;
    axi_busy = 0;
  endtask

  // the model's answer at the read handshake. The interface specification does
  // not fix the edge between the handshake and the response at which a register
  // is read, so the server accepts the model's answer at either.
  bit read_early_check = 0;
  bit [1:0] read_early_resp;
  bit [31:0] read_early_data;
  bit read_early_known;

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] resp,
                          output bit abandoned);
    int cycles = 0;
    int held = 0;
    bit address_done = 0;
    axi_acquire();
    data = 0;
    resp = 0;
    abandoned = 0;
    cfg_araddr = address;
    cfg_arvalid = 1;
    cfg_rready = rready_delay == 0;
    while (!address_done && !abandoned) begin
      cfg_tick();
      if (fire_ar) begin
        address_done = 1;
        cfg_arvalid = 0;
        if (read_early_check)
          read_early_resp = model.read_register(address, edge_count, read_early_data, read_early_known);
      end
      if (!rst_cfg_n) abandoned = 1;
      else if (++cycles > AXI_TIMEOUT) axi_timeout("read", address);
    end
    cycles = 0;
    while (!abandoned) begin
      cfg_tick();
      if (fire_r) begin
        resp = fire_rresp;
        data = fire_rdata;
        break;
      end
      if (!rst_cfg_n) abandoned = 1;
      else if (++cycles > AXI_TIMEOUT) axi_timeout("read", address);
      if (s_rvalid) held++;
      if (held >= rready_delay) cfg_rready = 1;
    end
    cfg_arvalid = 0;
    cfg_rready = 0;
    axi_busy = 0;
  endtask

  // transfers run one at a time in the server below and callers only queue them,
  // because verilator copies a task into every call site and the build swells. every
  // wait drains the queue first, so a sequence still reads as if each transfer blocked
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXPECT = 1;
  localparam int CHECK_MODEL = 2;

  typedef struct packed {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strb;
    int check;
    bit [1:0] resp;
    bit compare_data;
    bit must_know;
  } axi_request_t;

  axi_request_t axi_requests [$];
  string axi_request_where [$];
  int axi_issued = 0;
  int axi_completed = 0;
  bit [31:0] axi_result_data [int];
  bit [1:0] axi_result_resp [int];

  function automatic string resp_name(bit [1:0] resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      default: return $sformatf("response %0d", resp);
    endcase
  endfunction

  initial begin
    forever begin
      axi_request_t request;
      string where;
      bit [31:0] data;
      bit [31:0] expected_data;
      bit [1:0] resp;
      bit [1:0] expected;
      bit known;
      bit abandoned;
      wait (axi_requests.size() > 0);
      request = axi_requests[0];
      where = axi_request_where[0];
      expected = request.resp;
      expected_data = request.data;
      known = request.compare_data;
      data = 0;
      if (request.write) begin
        if (request.check == CHECK_MODEL)
          expected = model.write_register(request.address, request.data, request.strb, edge_count);
        axi_write(request.address, request.data, request.strb, resp, abandoned);
      end else begin
        read_early_check = request.check == CHECK_MODEL;
        read_early_known = 0;
        axi_read(request.address, data, resp, abandoned);
        read_early_check = 0;
        if (request.check == CHECK_MODEL) begin
          expected = model.read_register(request.address, edge_count, expected_data, known);
          if (resp === read_early_resp && read_early_known && data === read_early_data) begin
            expected = read_early_resp;
            expected_data = read_early_data;
            known = 1;
          end
        end
      end

      if (request.check != CHECK_NONE) begin
        axi_checked++;
        if (abandoned)
          fail($sformatf("%s: %s 0x%04h abandoned by a configuration reset", where,
                         request.write ? "write" : "read", request.address));
        else if (resp !== expected && request.write)
          fail($sformatf("%s: write 0x%04h data 0x%08h strobe %b answered %s, expected %s", where,
                         request.address, request.data, request.strb, resp_name(resp), resp_name(expected)));
        else if (resp !== expected)
          fail($sformatf("%s: read 0x%04h answered %s, expected %s", where, request.address, resp_name(resp),
                         resp_name(expected)));
        else if (!request.write && resp == RESP_SLVERR && data !== 0)
          fail($sformatf("%s: refused read 0x%04h returned 0x%08h, expected zero", where, request.address, data));
        else if (!request.write && resp == RESP_OKAY && !known && request.must_know)
          fail($sformatf("%s: read 0x%04h returned 0x%08h where the bench model has no expected word", where,
                         request.address, data));
        else if (!request.write && resp == RESP_OKAY && known && data !== expected_data)
          fail($sformatf("%s: read 0x%04h returned 0x%08h, expected 0x%08h", where, request.address, data,
                         expected_data));
      end

      axi_result_data[axi_completed + 1] = data;
      axi_result_resp[axi_completed + 1] = resp;
      if (axi_result_data.exists(axi_completed - 63)) begin
        axi_result_data.delete(axi_completed - 63);
        axi_result_resp.delete(axi_completed - 63);
      end
      void'(axi_requests.pop_front());
      void'(axi_request_where.pop_front());
      axi_completed++;
    end
  end

  function automatic void axi_post(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strb, int check,
                                   bit [1:0] resp, bit compare_data, string where, bit must_know = 0);
    axi_request_t request;
    request.must_know = must_know;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strb = strb;
    request.check = check;
    request.resp = resp;
    request.compare_data = compare_data;
    axi_requests.push_back(request);
    axi_request_where.push_back(where);
    axi_issued++;
  endfunction

  task automatic axi_drain();
    wait (axi_completed >= axi_issued);
  endtask

  task automatic axi_collect(output bit [31:0] data, output bit [1:0] resp);
    int ticket = axi_issued;
    wait (axi_completed >= ticket);
    data = axi_result_data[ticket];
    resp = axi_result_resp[ticket];
  endtask

  // queued transfers, checked by the server
  function automatic void expect_write(bit [15:0] address, bit [31:0] data, bit [3:0] strb, bit [1:0] expected,
                                       string where);
    axi_post(1, address, data, strb, CHECK_EXPECT, expected, 0, where);
  endfunction

  function automatic void expect_read(bit [15:0] address, bit [31:0] expected_data, bit compare_data,
                                      bit [1:0] expected, string where);
    axi_post(0, address, expected_data, 4'h0, CHECK_EXPECT, expected, compare_data, where);
  endfunction

  function automatic void reg_write(bit [15:0] address, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_post(1, address, data, strb, CHECK_MODEL, RESP_OKAY, 0, test_name);
  endfunction

  function automatic void reg_check(bit [15:0] address, bit must_know = 0);
    axi_post(0, address, 0, 4'h0, CHECK_MODEL, RESP_OKAY, 0, test_name, must_know);
  endfunction

  // transfers whose answer the caller needs
  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit [1:0] resp;
    axi_post(0, address, 0, 4'h0, CHECK_MODEL, RESP_OKAY, 0, test_name, 1);
    axi_collect(data, resp);
  endtask

  task automatic axi_fetch(bit [15:0] address, output bit [31:0] data, output bit [1:0] resp);
    axi_post(0, address, 0, 4'h0, CHECK_NONE, RESP_OKAY, 0, test_name);
    axi_collect(data, resp);
  endtask

  // case files
  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t" || text[first] == "\n" ||
                             text[first] == "\r"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" ||
                             text[last] == "\r"))
      last--;
    if (first > last) return "";
    return text.substr(first, last);
  endfunction

  function automatic bit parse_hex(string token, output bit [63:0] value);
    string digits = token;
    value = 0;
    if (digits.len() > 2 && digits[0] == "0" && (digits[1] == "x" || digits[1] == "X"))
      digits = digits.substr(2, digits.len() - 1);
    if (digits.len() == 0) return 0;
    for (int i = 0; i < digits.len(); i++) begin
      byte c = digits[i];
      int nibble;
      if (c >= "0" && c <= "9") nibble = c - "0";
      else if (c >= "a" && c <= "f") nibble = c - "a" + 10;
      else if (c >= "A" && c <= "F") nibble = c - "A" + 10;
      else if (c == "_") continue;
      else return 0;
      value = (value << 4) | 64'(nibble);
    end
    return 1;
  endfunction

  task automatic load_hex_lines(string path, int digits, bit allow_unknown, ref bit [63:0] values [$],
                                ref bit known [$]);
    int fd = $fopen(path, "r");
    string line;
    int number = 0;
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    while ($fgets(line, fd) > 0) begin
      bit [63:0] value;
      number++;
      line = trim(line);
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//")) continue;
      if (allow_unknown && (line[0] == "x" || line[0] == "X")) begin
        values.push_back(0);
        known.push_back(0);
      end else if (line.len() != digits || !parse_hex(line, value)) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, number, line));
        finish_run();
      end else begin
        values.push_back(value);
        known.push_back(1);
      end
    end
    $fclose(fd);
  endtask

  localparam int EVENT_WRITE = 0;
  localparam int EVENT_READ = 1;
  localparam int EVENT_READERR = 2;
  localparam int EVENT_WRITEERR = 3;
  localparam int EVENT_CORE_RESET = 4;
  localparam int EVENT_CFG_RESET = 5;
  localparam int EVENT_END = 6;

  typedef struct packed {
    int slot;
    int kind;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strb;
    bit any;
    int cycles;
    int line;
  } case_event_t;

  case_event_t case_events [$];
  case_event_t final_events [$];
  int case_end_slot = -1;
  int case_meta [string];

  function automatic bit parse_event(string line, bit need_slot, int number, output case_event_t event_item);
    string tokens [$];
    string word = "";
    bit [63:0] value;
    int first = 0;
    event_item = '0;
    event_item.line = number;
    event_item.strb = 4'hF;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t") begin
        if (word.len() > 0) tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (!need_slot && tokens.size() > 0 && (tokens[0] == "write" || tokens[0] == "read" ||
                                             tokens[0] == "readerr" || tokens[0] == "writeerr"))
      first = 0;
    else begin
      if (tokens.size() < 2) return 0;
      event_item.slot = tokens[0].atoi();
      first = 1;
    end
    if (tokens.size() <= first) return 0;
    case (tokens[first])
      "write", "writeerr": begin
        event_item.kind = tokens[first] == "write" ? EVENT_WRITE : EVENT_WRITEERR;
        if (tokens.size() < first + 3 || tokens.size() > first + 4) return 0;
        if (!parse_hex(tokens[first + 1], value)) return 0;
        event_item.address = value[15:0];
        if (!parse_hex(tokens[first + 2], value)) return 0;
        event_item.data = value[31:0];
        if (tokens.size() == first + 4) begin
          if (!parse_hex(tokens[first + 3], value)) return 0;
          event_item.strb = value[3:0];
        end
      end
      "read": begin
        event_item.kind = EVENT_READ;
        if (tokens.size() != first + 3) return 0;
        if (!parse_hex(tokens[first + 1], value)) return 0;
        event_item.address = value[15:0];
        if (tokens[first + 2] == "any") event_item.any = 1;
        else if (!parse_hex(tokens[first + 2], value)) return 0;
        else event_item.data = value[31:0];
      end
      "readerr": begin
        event_item.kind = EVENT_READERR;
        if (tokens.size() != first + 2) return 0;
        if (!parse_hex(tokens[first + 1], value)) return 0;
        event_item.address = value[15:0];
      end
      "core_reset", "cfg_reset": begin
        event_item.kind = tokens[first] == "core_reset" ? EVENT_CORE_RESET : EVENT_CFG_RESET;
        if (tokens.size() != first + 2) return 0;
        event_item.cycles = tokens[first + 1].atoi();
        if (event_item.cycles <= 0) return 0;
      end
      "end": begin
        event_item.kind = EVENT_END;
        if (tokens.size() != first + 1) return 0;
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  task automatic load_events(string path, bit optional_file, bit init_file, ref case_event_t list [$]);
    int fd = $fopen(path, "r");
    string line;
    int number = 0;
    bit after_end = 0;
    if (fd == 0) begin
      if (optional_file) return;
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    while ($fgets(line, fd) > 0) begin
      case_event_t item;
      number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#" || (line.len() >= 2 && line.substr(0, 1) == "//")) continue;
      if (!parse_event(line, !init_file && !after_end, number, item)) begin
        fail($sformatf("%s line %0d: cannot read '%s'", path, number, line));
        finish_run();
      end
      if (init_file && item.kind != EVENT_WRITE) begin
        fail($sformatf("%s line %0d: only writes belong here", path, number));
        finish_run();
      end
      if (item.kind == EVENT_END) begin
        after_end = 1;
        case_end_slot = item.slot;
      end else if (after_end) begin
        final_events.push_back(item);
      end else begin
        list.push_back(item);
      end
    end
    $fclose(fd);
  endtask

  function automatic void play_event(case_event_t item, string where);
    case (item.kind)
      EVENT_WRITE: expect_write(item.address, item.data, item.strb, RESP_OKAY, where);
      EVENT_WRITEERR: expect_write(item.address, item.data, item.strb, RESP_SLVERR, where);
      EVENT_READ: expect_read(item.address, item.data, !item.any, RESP_OKAY, where);
      EVENT_READERR: expect_read(item.address, 0, 1, RESP_SLVERR, where);
      default: ;
    endcase
  endfunction

  // both domains reset, as before slot 0 of a case
  task automatic reset_both(int cycles);
    slot_source = SOURCE_IDLE;
    forced_slots.delete();
    core_tick();
    rst_core_n = 0;
    rst_cfg_n = 0;
    core_reset_applied(edge_count + 1);
    cfg_reset_applied(edge_count + 1);
    repeat (cycles) core_tick();
    rst_core_n = 1;
    rst_cfg_n = 1;
    core_reset_released(edge_count + 1);
    repeat (10) core_tick();
    reset_done = 1;
  endtask

  task automatic replay_case(string name);
    string folder = {"tests/cases/", name, "/"};
    bit [63:0] raw [$];
    bit raw_known [$];
    case_event_t init_events [$];
    bit events_done = 0;
    int slots_in_meta = -1;
    int fd;
    string line;

    begin_test({"case_", name});
    case_stim.delete();
    case_expect.delete();
    case_expect_known.delete();
    case_events.delete();
    final_events.delete();
    case_end_slot = -1;

    load_hex_lines({folder, "stim.hex"}, 14, 0, raw, raw_known);
    foreach (raw[i]) case_stim.push_back(raw[i][53:0]);
    raw.delete();
    raw_known.delete();
    load_hex_lines({folder, "expect.hex"}, 11, 1, raw, raw_known);
    foreach (raw[i]) begin
      case_expect.push_back(raw[i][41:0]);
      case_expect_known.push_back(raw_known[i]);
    end
    load_events({folder, "events.txt"}, 0, 0, case_events);
    load_events({folder, "init.txt"}, 1, 1, init_events);

    fd = $fopen({folder, "meta.txt"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        string key;
        int value;
        if ($sscanf(line, "%s %d", key, value) == 2) begin
          case_meta[key] = value;
          if (key == "slots") slots_in_meta = value;
          if (key == "sustained_first") sustained_first = value;
          if (key == "sustained_slots") sustained_slots = value;
          if (key == "coef_width" && value != COEF_WIDTH)
            fail($sformatf("case %s is made for COEF_WIDTH %0d, the block has %0d", name, value, COEF_WIDTH));
        end
      end
      $fclose(fd);
    end
    if (case_stim.size() == 0) fail($sformatf("case %s has no slots", name));
    if (case_stim.size() != case_expect.size())
      fail($sformatf("case %s: %0d stimulus lines but %0d expected lines", name, case_stim.size(),
                     case_expect.size()));
    if (slots_in_meta >= 0 && slots_in_meta != case_stim.size())
      fail($sformatf("case %s: meta.txt gives %0d slots, stim.hex has %0d", name, slots_in_meta,
                     case_stim.size()));
    if (case_end_slot != case_stim.size() - 1)
      fail($sformatf("case %s: events.txt ends at slot %0d, stim.hex at slot %0d", name, case_end_slot,
                     case_stim.size() - 1));
    if (failures != test_failures_at_start) finish_run();
    watchdog_cycles = edge_count + case_stim.size() + 50 * (case_events.size() + final_events.size())
                      + 50000;

    model_on = 0;
    reset_both(10);
    foreach (init_events[i]) play_event(init_events[i], $sformatf("%s init line %0d", name, init_events[i].line));
    axi_drain();

    // slot 0 is driven at the second falling edge from here
    core_tick();
    case_index = 0;
    case_tail = 0;
    case_first_edge = edge_count + 2;
    foreach (case_events[i]) begin
      if (case_events[i].kind == EVENT_CORE_RESET || case_events[i].kind == EVENT_CFG_RESET) begin
        reset_plan_t plan;
        plan.start_edge = case_first_edge + case_events[i].slot;
        plan.stop_edge = plan.start_edge + case_events[i].cycles;
        plan.core = case_events[i].kind == EVENT_CORE_RESET;
        reset_plan.push_back(plan);
      end
    end
    slot_source = SOURCE_CASE;

    fork
      begin
        foreach (case_events[i]) begin
          if (case_events[i].kind <= EVENT_WRITEERR) begin
            while (case_index <= case_events[i].slot) core_tick();
            play_event(case_events[i], $sformatf("%s event line %0d (slot %0d)", name, case_events[i].line,
                                                 case_events[i].slot));
          end
        end
        axi_drain();
        events_done = 1;
      end
    join_none

    while (case_index < case_stim.size() || case_tail < 40 || !events_done) core_tick();
    slot_source = SOURCE_IDLE;
    reset_plan.delete();
    foreach (final_events[i])
      play_event(final_events[i], $sformatf("%s final read line %0d", name, final_events[i].line));
    end_test();
  endtask

  // directed sections
  task automatic start_section();
    if (model == null) model = new();
    model_on = 1;
    uncertain = 0;
    traffic_dump_turn = -1;
    traffic_dump_position = -1;
    traffic_dump_hold = 0;
    traffic_invalid_percent = 0;
    traffic_vary = 1;
    traffic_turn_length = 512;
    reset_both(10);
  endtask

  task automatic traffic_start(int seed);
    axi_drain();
    traffic_seed = seed;
    traffic_position = 0;
    traffic_turn = 0;
    traffic_last_turn = -1;
    traffic_last_position = 0;
    slot_source = SOURCE_TRAFFIC;
  endtask

  task automatic wait_position(int turn, int position);
    axi_drain();
    if (traffic_last_turn > turn)
      fail($sformatf("bench sequencing: turn %0d position %0d had passed before it was awaited", turn, position));
    while (traffic_last_turn < turn || (traffic_last_turn == turn && traffic_last_position < position))
      core_tick();
  endtask

  // a position in the turn that is the given number of turns ahead of the one driven now
  task automatic wait_ahead(int turns, int position);
    axi_drain();
    wait_position(traffic_last_turn + turns, position);
  endtask

  task automatic wait_cycles(int cycles);
    axi_drain();
    repeat (cycles) core_tick();
  endtask

  function automatic bit [31:0] baseline_word(int seed, int b);
    bit [31:0] h = mix32(seed * 32'h27d4_eb2f + b);
    return {16'(18000 + h[27:16]), h[15:0]};
  endfunction

  task automatic load_baselines(int seed);
    for (int b = 0; b < BUCKETS; b++) reg_write(ADDR_BASE + 16'(4 * b), baseline_word(seed, b));
  endtask

  task automatic write_coefficients(int seed);
    for (int s = 0; s < 5; s++) begin
      bit [31:0] h = mix32(seed * 32'h1656_67b1 + s);
      reg_write(ADDR_OFFSET0 + 16'(16 * s), 32'(int'(h[8:0]) - 256));
      reg_write(ADDR_GAIN0 + 16'(16 * s), 32'(GAIN_UNITY - 400 + int'(h[18:9]) % 800));
      reg_write(ADDR_SKEW0 + 16'(16 * s), 32'(int'(h[28:19]) - 512));
    end
  endtask

  task automatic write_weights(int seed);
    for (int k = 0; k < 4; k++) begin
      bit [31:0] h = mix32(seed * 32'h6c8e_9cf5 + k);
      reg_write(ADDR_WI0 + 16'(4 * k), 32'(int'(h[12:0]) - 4096));
      reg_write(ADDR_WQ0 + 16'(4 * k), 32'(int'(h[28:16]) - 4096));
    end
  endtask

  task automatic commit_now();
    reg_write(ADDR_COMMAND, 32'h1);
    wait_cycles(4);
  endtask

  // a section with baselines, coefficients and weights loaded and the run bit set
  task automatic start_running(int seed, int avg_shift, bit unity = 0);
    start_section();
    load_baselines(seed);
    if (!unity) write_coefficients(seed);
    write_weights(seed);
    commit_now();
    reg_write(ADDR_CTRL, CTRL_RUN | (avg_shift << 4));
    axi_drain();
  endtask

  task automatic check_table(bit [15:0] table_address, bit must_know = 0);
    for (int b = 0; b < BUCKETS; b++) reg_check(table_address + 16'(4 * b), must_know);
  endtask

  task automatic check_all_tables();
    check_table(ADDR_AVG, 1);
    for (int m = 0; m < 4; m++) check_table(ADDR_HIST + 16'(m * 'h800), 1);
  endtask

  // a swap requested mid-turn, left to complete
  task automatic swap_and_settle();
    int turn;
    axi_drain();
    turn = traffic_last_turn;
    if (slot_source == SOURCE_TRAFFIC && traffic_last_position > 400) turn++;
    if (slot_source == SOURCE_TRAFFIC) wait_position(turn, 100);
    reg_write(ADDR_COMMAND, 32'h2);
    if (slot_source == SOURCE_TRAFFIC) wait_position(turn + 1, 40);
    else wait_cycles(40);
  endtask

  // the run bit changed mid-turn, with results and table writes in the window not judged
  task automatic change_run(bit run);
    bit [31:0] value;
    axi_drain();
    value = model.ctrl;
    value[0] = run;
    uncertain = 1;
    model.lfsr_unsure = 1;
    reg_write(ADDR_CTRL, value);
    wait_cycles(3);
    uncertain = 0;
  endtask

  // register file
  task automatic test_register_reset_values();
    begin_test("axi_register_reset_values");
    start_section();
    for (int a = 0; a < 'h100; a += 4) reg_check(16'(a));
    end_test();
  endtask

  task automatic test_register_access();
    bit [15:0] read_only [4] = '{ADDR_ID, ADDR_STATUS, ADDR_DUMP, ADDR_CAL_DUMPS};
    bit [15:0] unmapped [16] = '{16'h0020, 16'h003C, 16'h004C, 16'h008C, 16'h00B0, 16'h00BC, 16'h00FC,
                                 16'h0100, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h2800, 16'h3FFC, 16'h6000,
                                 16'h8000, 16'hFFFC};
    begin_test("axi_register_read_write_strobes");

    // ctrl, cal_shift and errors
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL);
    for (int i = 0; i < 12; i++) begin
      bit [31:0] h = mix32(32'h100 + i);
      reg_write(ADDR_CTRL, h, h[31:28]);
      reg_check(ADDR_CTRL);
    end
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CAL_SHIFT, 32'hFFFF_FFFF);
    reg_check(ADDR_CAL_SHIFT);
    for (int i = 0; i < 8; i++) begin
      bit [31:0] h = mix32(32'h200 + i);
      reg_write(ADDR_CAL_SHIFT, h, h[31:28]);
      reg_check(ADDR_CAL_SHIFT);
    end
    reg_write(ADDR_ERRORS, 32'hF);
    reg_check(ADDR_ERRORS);

    // coefficients and weights, every byte lane
    for (int a = 'h40; a < 'hB0; a += 4) begin
      if (a < 'h90 && (a & 'hC) == 'hC) continue;
      reg_write(16'(a), 32'hFFFF_FFFF);
      reg_check(16'(a));
      reg_write(16'(a), 32'h0000_2000);
      reg_check(16'(a));
      for (int i = 0; i < 4; i++) begin
        bit [31:0] h = mix32(32'h300 + a * 8 + i);
        reg_write(16'(a), h, 4'(1 << i));
        reg_check(16'(a));
      end
      reg_write(16'(a), mix32(32'h400 + a), 4'b0011);
      reg_check(16'(a));
    end

    // byte address bits 1:0 are ignored
    reg_check(16'h0001);
    reg_check(16'h0002);
    reg_check(16'h0003);
    reg_write(ADDR_CTRL + 16'h3, 32'h0000_0300);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'h0);

    // read-only registers refuse writes and keep their value
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
      reg_check(read_only[i]);
    end
    for (int a = 'hC0; a < 'hFC; a += 4) begin
      reg_write(16'(a), 32'h1234_5678);
      reg_check(16'(a));
    end

    // unmapped space
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
      reg_write(unmapped[i], 32'hA5A5_A5A5);
    end
    for (int m = 0; m < 4; m++) reg_write(ADDR_HIST + 16'(m * 'h800 + 4 * m), 32'h1);
    reg_write(ADDR_AVG + 16'h10, 32'h1);

    // calibration enable locks the coefficients only
    reg_write(ADDR_CTRL, CTRL_CAL_EN);
    for (int a = 'h40; a < 'h90; a += 4) begin
      if ((a & 'hC) == 'hC) continue;
      reg_write(16'(a), 32'h0000_0155);
      reg_check(16'(a));
    end
    reg_write(ADDR_WI0, 32'h0000_0123);
    reg_check(ADDR_WI0);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_OFFSET0, 32'h0000_0155);
    reg_check(ADDR_OFFSET0);

    // command reads zero and acts on byte 0 only
    reg_check(ADDR_COMMAND);
    reg_write(ADDR_COMMAND, 32'h0000_0001, 4'b1110);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_COMMAND, 32'h0000_0001);
    wait_cycles(4);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_COMMAND, 32'h0000_0002);
    wait_cycles(40);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_COMMAND, 32'h0000_0004);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_COMMAND);
    for (int a = 0; a < 'h100; a += 4) reg_check(16'(a));
    end_test();
  endtask

  task automatic test_handshake();
    bit [31:0] data;
    int cycles;
    begin_test("axi_handshake_order");
    axi_drain();
    axi_acquire();

    // address ahead of data
    cfg_awaddr = ADDR_WI1;
    cfg_awvalid = 1;
    cfg_bready = 1;
    repeat (4) begin
      cfg_tick();
      if (s_awready || s_wready) fail("write accepted with cfg_wvalid low");
    end
    cfg_wdata = 32'h0000_0AAA;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1;
    cycles = 0;
    do begin
      cfg_tick();
      if (fire_aw != fire_w) fail("cfg_awready and cfg_wready not raised together");
      if (++cycles > AXI_TIMEOUT) axi_timeout("write", ADDR_WI1);
    end while (!fire_aw);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    wait_response(1, cfg_awaddr);
    if (fire_bresp != RESP_OKAY) fail("write with late data refused");
    void'(model.write_register(ADDR_WI1, 32'h0000_0AAA, 4'hF, edge_count));

    // data ahead of address
    cfg_wdata = 32'h0000_0555;
    cfg_wvalid = 1;
    repeat (4) begin
      cfg_tick();
      if (s_awready || s_wready) fail("write accepted with cfg_awvalid low");
    end
    cfg_awaddr = ADDR_WQ1;
    cfg_awvalid = 1;
    cycles = 0;
    do begin
      cfg_tick();
      if (fire_aw != fire_w) fail("cfg_awready and cfg_wready not raised together");
      if (++cycles > AXI_TIMEOUT) axi_timeout("write", ADDR_WQ1);
    end while (!fire_aw);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    wait_response(1, cfg_awaddr);
    if (fire_bresp != RESP_OKAY) fail("write with late address refused");
    void'(model.write_register(ADDR_WQ1, 32'h0000_0555, 4'hF, edge_count));

    // a write and a read waiting together: the write goes first
    cfg_awaddr = ADDR_WI2;
    cfg_wdata = 32'h0000_0123;
    cfg_awvalid = 1;
    cfg_wvalid = 1;
    cfg_araddr = ADDR_WI2;
    cfg_arvalid = 1;
    cfg_rready = 1;
    cycles = 0;
    do begin
      cfg_tick();
      if (fire_ar) fail("read taken ahead of a waiting write");
      if (++cycles > AXI_TIMEOUT) axi_timeout("write", ADDR_WI2);
    end while (!fire_aw);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    void'(model.write_register(ADDR_WI2, 32'h0000_0123, 4'hF, edge_count));
    do begin
      cfg_tick();
      if (fire_ar && !fire_b) fail("read taken before the write response");
    end while (!fire_b);
    cycles = 0;
    while (!fire_ar) begin
      cfg_tick();
      if (++cycles > AXI_TIMEOUT) axi_timeout("read", ADDR_WI2);
    end
    cfg_arvalid = 0;
    wait_response(0, cfg_araddr);
    if (fire_rdata !== 32'h0000_0123) fail($sformatf("read after write returned 0x%08h", fire_rdata));
    cfg_rready = 0;
    cfg_bready = 0;
    axi_busy = 0;

    // responses held while ready is low
    bready_delay = 5;
    rready_delay = 5;
    reg_write(ADDR_WI3, 32'h0000_0777);
    reg_check(ADDR_WI3);
    reg_check(ADDR_ID);
    reg_write(ADDR_ID, 32'h0);
    axi_drain();
    bready_delay = 0;
    rready_delay = 0;
    end_test();
  endtask

  // every table written and read back, with traffic
  task automatic test_tables();
    begin_test("R3_table_reads_return_written_data");
    start_section();
    load_baselines(11);
    check_table(ADDR_BASE, 1);
    for (int i = 0; i < 64; i++) begin
      bit [31:0] h = mix32(32'h500 + i);
      reg_write(ADDR_BASE + 16'(4 * (h[8:0])), mix32(h), h[31:28]);
      reg_check(ADDR_BASE + 16'(4 * (h[8:0])), 1);
    end
    load_baselines(12);
    write_coefficients(12);
    write_weights(12);
    commit_now();
    reg_write(ADDR_CTRL, CTRL_RUN | (2 << 4));

    traffic_invalid_percent = 15;
    traffic_dump_turn = 5;
    traffic_dump_position = 300;
    traffic_start(12);
    wait_position(1, 100);
    reg_write(ADDR_COMMAND, 32'h2);
    wait_position(2, 60);
    reg_check(ADDR_STATUS);
    wait_position(5, 400);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DUMP);
    check_all_tables();
    check_table(ADDR_BASE, 1);
    end_test();
  endtask

  // axi writes and reads of u_base swept across the pipeline read of the same bucket
  task automatic sweep_base(bit writes, int seed);
    int turn;
    int delta_of [int];
    int outcome_new = 0;
    int outcome_old = 0;
    longint issue_edge;
    axi_drain();
    turn = traffic_last_turn + 1;
    wait_position(turn, 20);
    for (int k = 0; k < 40; k++) begin
      int here = traffic_last_position;
      int b = here + k - 16;
      longint slot_edge = edge_count + 1 + (b - here);
      bit [31:0] old_word = model.base[b];
      bit [31:0] new_word = baseline_word(seed, b);
      if (here > 470) break;
      if (b < 1) continue;
      issue_edge = edge_count;
      delta_of[k] = int'(slot_edge + 12 - issue_edge);
      if (writes) begin
        if (b > here) begin
          model.base_next[b] = new_word;
          model.base_next_valid[b] = 1;
          model.base_next_probe[b] = k;
        end else begin
          bit [53:0] slot = slot_log[slot_edge % RING];
          expectation_t x = ring[(slot_edge + LATENCY) % RING];
          if (x.compare && x.value[41]) begin
            x.has_alt = 1;
            x.alt = x.value;
            x.value = {x.value[41:32], model.bunch_result(slot[47:0], slot[50:48], new_word)};
            x.probe = k;
            ring[(slot_edge + LATENCY) % RING] = x;
          end
          model.base[b] = new_word;
          model.forget_edge(slot_edge);
        end
        expect_write(ADDR_BASE + 16'(4 * b), new_word, 4'hF, RESP_OKAY, test_name);
      end else begin
        expect_read(ADDR_BASE + 16'(4 * b), old_word, 1, RESP_OKAY, test_name);
      end
      axi_drain();
    end
    if (!writes) return;
    wait_position(turn + 1, 511);
    foreach (delta_of[k]) begin
      if (!probe_outcome.exists(k)) continue;
      if (probe_outcome[k]) outcome_new++;
      else outcome_old++;
      foreach (delta_of[j]) begin
        if (probe_outcome.exists(j) && delta_of[j] > delta_of[k] && probe_outcome[k] && !probe_outcome[j])
          fail($sformatf("base write %0d cycles ahead of the pipeline read took effect, %0d cycles ahead did not",
                         delta_of[k], delta_of[j]));
      end
    end
    if (outcome_new == 0 || outcome_old == 0)
      fail($sformatf("base write sweep did not straddle the pipeline read (%0d old, %0d new)", outcome_old,
                     outcome_new));
    else
      $display("NOTE base write sweep: %0d writes took effect in the turn they were issued, %0d in the next",
               outcome_new, outcome_old);
    probe_outcome.delete();
  endtask

  // axi reads of the history macro being recorded, swept across its write of the same bucket
  task automatic sweep_history();
    int turn;
    int delta_of [int];
    bit saw_new [int];
    int swept_macro = 0;
    int outcome_new = 0;
    int outcome_old = 0;
    axi_drain();
    turn = traffic_last_turn + 1;
    wait_position(turn, 40);
    for (int k = 0; k < 40; k++) begin
      int here = traffic_last_position;
      int b = here + k - 30;
      int m = model.turn;
      longint issue_edge = edge_count;
      longint slot_edge = edge_count + 1 + (b - here);
      bit [31:0] data;
      bit [1:0] resp;
      swept_macro = m;
      if (here > 480) break;
      if (b < 1) continue;
      axi_fetch(ADDR_HIST + 16'(m * 'h800 + 4 * b), data, resp);
      if (resp != RESP_OKAY) fail($sformatf("history read of macro %0d bucket %0d refused", m, b));
      if (model.hist_edge[m][b] >= issue_edge - 40) begin
        if (!model.hist_known[m][b] || !model.hist_previous_known[m][b]) continue;
        if (model.hist[m][b] == model.hist_previous[m][b]) begin
          if (data !== model.hist[m][b])
            fail($sformatf("history read of macro %0d bucket %0d returned 0x%08h, expected 0x%08h", m, b, data,
                           model.hist[m][b]));
          continue;
        end
        if (data === model.hist[m][b]) saw_new[k] = 1;
        else if (data === model.hist_previous[m][b]) saw_new[k] = 0;
        else fail($sformatf("history read of macro %0d bucket %0d during its write returned 0x%08h, expected 0x%08h or 0x%08h",
                            m, b, data, model.hist[m][b], model.hist_previous[m][b]));
      end else begin
        if (model.hist_known[m][b] && data !== model.hist[m][b])
          fail($sformatf("history read of macro %0d bucket %0d ahead of its write returned 0x%08h, expected 0x%08h",
                         m, b, data, model.hist[m][b]));
        if (model.hist_known[m][b]) saw_new[k] = 0;
      end
      delta_of[k] = int'(slot_edge + 19 - issue_edge);
    end
    foreach (saw_new[k]) begin
      if (saw_new[k]) outcome_new++;
      else outcome_old++;
      foreach (saw_new[j]) begin
        if (delta_of[j] < delta_of[k] && saw_new[k] && !saw_new[j])
          fail($sformatf("history read %0d cycles ahead of the write saw it, %0d cycles ahead did not",
                         delta_of[k], delta_of[j]));
      end
    end
    if (outcome_new == 0 || outcome_old == 0)
      fail($sformatf("history read sweep did not straddle the write (%0d old, %0d new)", outcome_old,
                     outcome_new));
    else
      $display("NOTE history read sweep of macro %0d: %0d reads saw the new word, %0d the old one",
               swept_macro, outcome_new, outcome_old);
  endtask

  // an averaging-bank read issued while a swap is pending waits for it
  task automatic read_avg_during_swap();
    longint swap_slot_edge;
    bit [31:0] data;
    bit [1:0] resp;
    int turn;
    axi_drain();
    turn = traffic_last_turn + 1;
    wait_position(turn, 150);
    reg_write(ADDR_COMMAND, 32'h2);
    reg_write(ADDR_COMMAND, 32'h2);
    reg_check(ADDR_STATUS);
    axi_drain();
    swap_slot_edge = edge_count + 1 + (512 - traffic_last_position);
    for (int i = 0; i < 3; i++) begin
      int b = 7 + 100 * i;
      axi_fetch(ADDR_AVG + 16'(4 * b), data, resp);
      if (i == 0 && edge_count < swap_slot_edge + 18)
        fail($sformatf("averaging-bank read answered at edge %0d, before the swap slot (edge %0d) was written",
                       edge_count, swap_slot_edge));
      begin
        bit [31:0] expected;
        bit known;
        void'(model.read_register(ADDR_AVG + 16'(4 * b), edge_count, expected, known));
        if (resp != RESP_OKAY || (known && data !== expected))
          fail($sformatf("averaging-bank read of bucket %0d across a swap returned 0x%08h (%s), expected 0x%08h",
                         b, data, resp_name(resp), expected));
      end
    end
    reg_check(ADDR_STATUS);
  endtask

  task automatic test_collisions();
    begin_test("axi_collisions_base");
    start_running(21, 1);
    traffic_start(21);
    wait_position(1, 10);
    sweep_base(1, 22);
    sweep_base(0, 0);
    end_test();

    begin_test("axi_collisions_avg_swap");
    read_avg_during_swap();
    check_table(ADDR_AVG);
    read_avg_during_swap();
    check_table(ADDR_AVG);
    end_test();

    begin_test("axi_collisions_history");
    for (int m = 0; m < 4; m++) sweep_history();
    end_test();

    begin_test("axi_run_bit_mid_turn");
    wait_ahead(1, 200);
    change_run(0);
    wait_ahead(0, 400);
    reg_check(ADDR_STATUS);
    change_run(1);
    wait_ahead(1, 100);
    end_test();
  endtask

  // short turns make the averaging read meet its own write-back
  task automatic test_forwarding();
    begin_test("axi_averaging_forwarding");
    start_running(31, 3);
    traffic_turn_length = 1;
    traffic_start(31);
    wait_cycles(40);
    traffic_turn_length = 2;
    wait_cycles(40);
    traffic_turn_length = 3;
    wait_cycles(60);
    traffic_turn_length = 5;
    wait_cycles(40);
    traffic_invalid_percent = 100;
    wait_cycles(30);
    change_run(0);
    wait_cycles(30);
    reg_write(ADDR_COMMAND, 32'h2);
    wait_cycles(60);
    for (int b = 0; b < 6; b++) reg_check(ADDR_AVG + 16'(4 * b), 1);
    reg_check(ADDR_ERRORS);
    for (int m = 0; m < 4; m++)
      for (int b = 0; b < 6; b++) reg_check(ADDR_HIST + 16'(m * 'h800 + 4 * b));
    end_test();
  endtask

  // resets
  task automatic core_reset_assert();
    rst_core_n = 0;
    core_reset_applied(edge_count + 1);
  endtask

  task automatic core_reset_release();
    rst_core_n = 1;
    core_reset_released(edge_count + 1);
  endtask

  task automatic cfg_reset_assert();
    rst_cfg_n = 0;
    cfg_reset_applied(edge_count + 1);
  endtask

  task automatic cfg_reset_release();
    rst_cfg_n = 1;
  endtask

  // a transfer whose address was taken just before a reset of one domain, held for
  // hold_cycles clk_cfg cycles. no response may follow a configuration reset, and the
  // bench drops the transfer as the fabric would
  task automatic transfer_then_reset(bit write, bit [15:0] address, bit [31:0] value, bit core, int hold_cycles,
                                     output bit [31:0] data, output bit [1:0] resp, output bit answered,
                                     input int delay_cycles = 0);
    int cycles = 0;
    axi_drain();
    axi_acquire();
    answered = 0;
    data = 0;
    resp = 0;
    if (write) begin
      cfg_awaddr = address;
      cfg_awvalid = 1;
      cfg_wdata = value;
      cfg_wstrb = 4'hF;
      cfg_wvalid = 1;
      cfg_bready = 1;
    end else begin
      cfg_araddr = address;
      cfg_arvalid = 1;
      cfg_rready = 1;
    end
    do begin
      cfg_tick();
      if (++cycles > AXI_TIMEOUT) axi_timeout(write ? "write" : "read", address);
    end while (!(write ? fire_aw : fire_ar));
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;

    // a delay lets the core side take the transfer before the reset
    repeat (delay_cycles) begin
      cfg_tick();
      if (write ? fire_b : fire_r) fail($sformatf("transfer at 0x%04h answered before the reset", address));
    end

    if (core) core_reset_assert();
    else begin
      cfg_reset_assert();
      cfg_bready = 0;
      cfg_rready = 0;
    end
    cycles = 0;
    while (!answered && cycles < AXI_TIMEOUT) begin
      cfg_tick();
      cycles++;
      if (cycles == hold_cycles) begin
        if (core) core_reset_release();
        else cfg_reset_release();
      end
      if (write ? fire_b : fire_r) begin
        answered = 1;
        data = fire_rdata;
        resp = write ? fire_bresp : fire_rresp;
      end
      if (!core && cycles > hold_cycles + 40) break;
    end
    if (core && !answered) axi_timeout(write ? "write" : "read", address);
    if (!core && answered) fail($sformatf("transfer abandoned by rst_cfg_n was answered with %s", resp_name(resp)));
    if (cycles < hold_cycles) begin
      repeat (hold_cycles - cycles) cfg_tick();
      if (core) core_reset_release();
      else cfg_reset_release();
    end
    cfg_rready = 0;
    cfg_bready = 0;
    axi_busy = 0;
  endtask

  task automatic rearm_history();
    axi_drain();
    uncertain = 1;
    reg_write(ADDR_COMMAND, 32'h4);
    wait_cycles(3);
    uncertain = 0;
  endtask

  // a transfer presented while the given reset is held, accepted only after it ends
  task automatic access_across_reset(bit core, int cycles_held);
    int cycles = 0;
    int early_reads = 0;
    longint release_edge;
    string domain = "rst_cfg_n";
    if (core) domain = "rst_core_n";
    axi_drain();
    axi_acquire();
    if (core) core_reset_assert();
    else cfg_reset_assert();
    cfg_araddr = ADDR_CTRL;
    cfg_arvalid = 1;
    cfg_rready = 1;
    // a read taken early is answered, then presented again for the rest of the reset
    for (int edge_index = 1; edge_index <= cycles_held; edge_index++) begin
      cfg_tick();
      if (fire_r && (fire_rresp != RESP_SLVERR || fire_rdata !== 0))
        fail($sformatf("read accepted after %s asserted answered %s with 0x%08h, expected SLVERR and zero",
                       domain, resp_name(fire_rresp), fire_rdata));
      if (fire_ar && (!core || edge_index > 3))
        fail($sformatf("read accepted while %s was low", domain));
      if (fire_ar) begin
        cfg_arvalid = 0;
        early_reads++;
      end
      if (fire_r) early_reads--;
      if (!cfg_arvalid && early_reads == 0) cfg_arvalid = 1;
    end
    while (early_reads > 0) begin
      cfg_tick();
      if (fire_r) early_reads--;
      if (++cycles > AXI_TIMEOUT) axi_timeout("read", ADDR_CTRL);
    end
    cycles = 0;
    cfg_arvalid = 1;
    if (core) core_reset_release();
    else cfg_reset_release();
    release_edge = edge_count;
    do begin
      cfg_tick();
      if (++cycles > AXI_TIMEOUT) axi_timeout("read", ADDR_CTRL);
    end while (!fire_ar);
    cfg_arvalid = 0;
    wait_response(0, cfg_araddr);
    if (fire_rresp != RESP_OKAY || fire_rdata !== model.ctrl)
      fail($sformatf("first read after %s returned 0x%08h (%s), expected 0x%08h", domain, fire_rdata,
                     resp_name(fire_rresp), model.ctrl));
    $display("NOTE first access after %s accepted %0d clk_core cycles after its release", domain,
             edge_count - release_edge);
    cfg_rready = 0;
    axi_busy = 0;
  endtask

  task automatic test_core_reset_directed();
    bit [31:0] data;
    bit [1:0] resp;
    bit answered;
    int turn;

    begin_test("R2_bucket_after_core_reset");
    start_running(41, 2);
    traffic_invalid_percent = 10;
    traffic_start(41);
    wait_position(2, 150);
    reg_write(ADDR_COMMAND, 32'h2);
    wait_position(2, 190);
    transfer_then_reset(0, ADDR_BASE + 16'h40, 0, 1, 4, data, resp, answered);
    if (resp != RESP_SLVERR || data !== 0)
      fail($sformatf("read accepted before the core reset answered %s with 0x%08h, expected SLVERR and zero",
                     resp_name(resp), data));
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_WI0);
    reg_check(ADDR_ERRORS);
    axi_drain();
    turn = traffic_last_turn;
    wait_position(turn + 1, 5);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ERRORS);
    traffic_dump_turn = turn + 5;
    traffic_dump_position = 300;
    wait_position(turn + 5, 320);
    swap_and_settle();
    check_all_tables();
    reg_check(ADDR_ERRORS);
    reg_check(ADDR_DUMP);
    rearm_history();
    end_test();

    begin_test("core_reset_axi_in_flight");
    wait_ahead(1, 100);
    transfer_then_reset(1, ADDR_WI1, 32'h0000_0321, 1, 3, data, resp, answered);
    if (resp != RESP_SLVERR)
      fail($sformatf("write accepted before the core reset answered %s, expected SLVERR", resp_name(resp)));
    reg_write(ADDR_WI1, 32'h0000_0321);
    reg_check(ADDR_WI1);
    access_across_reset(1, 10);
    reg_check(ADDR_STATUS);
    wait_ahead(2, 100);
    reg_check(ADDR_STATUS);
    end_test();

    begin_test("core_reset_keeps_freeze");
    axi_drain();
    traffic_dump_turn = traffic_last_turn + 1;
    traffic_dump_position = 250;
    wait_position(traffic_dump_turn, 300);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DUMP);
    axi_drain();
    core_tick();
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    wait_cycles(20);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DUMP);
    wait_ahead(2, 20);
    for (int m = 0; m < 4; m++) check_table(ADDR_HIST + 16'(m * 'h800));
    end_test();

    // an AVG read held by a pending swap is open on the core side when the reset comes
    begin_test("core_reset_held_table_read");
    wait_ahead(1, 100);
    reg_write(ADDR_COMMAND, 32'h2);
    transfer_then_reset(0, ADDR_AVG + 16'h40, 0, 1, 4, data, resp, answered, 20);
    if (!answered || resp != RESP_SLVERR || data !== 0)
      fail($sformatf("AVG read held over a core reset answered %s with 0x%08h, expected SLVERR and zero",
                     resp_name(resp), data));
    end_test();
  endtask

  task automatic test_cfg_reset_directed();
    bit [31:0] data;
    bit [1:0] resp;
    bit answered;

    begin_test("cfg_reset_in_traffic");
    start_running(51, 1);
    traffic_invalid_percent = 5;
    traffic_start(51);
    traffic_dump_turn = 1;
    traffic_dump_position = 100;
    wait_position(1, 300);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DUMP);
    transfer_then_reset(0, ADDR_HIST + 16'h100, 0, 0, 3, data, resp, answered);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_CAL_SHIFT);
    reg_check(ADDR_GAIN0);
    reg_check(ADDR_WI0);
    reg_check(ADDR_DUMP);
    reg_check(ADDR_STATUS);
    wait_ahead(1, 50);
    reg_check(ADDR_STATUS);
    change_run(1);
    wait_ahead(1, 50);
    write_weights(52);
    commit_now();
    wait_ahead(1, 50);
    end_test();

    begin_test("cfg_reset_first_access");
    access_across_reset(0, 6);
    reg_check(ADDR_CAL_SHIFT);
    change_run(1);
    write_weights(53);
    commit_now();
    wait_ahead(1, 60);
    reg_check(ADDR_STATUS);
    end_test();

    begin_test("cfg_reset_resumes_recording");
    wait_ahead(4, 60);
    axi_drain();
    traffic_dump_turn = traffic_last_turn + 1;
    traffic_dump_position = 80;
    wait_position(traffic_dump_turn, 200);
    reg_check(ADDR_DUMP);
    for (int m = 0; m < 4; m++) check_table(ADDR_HIST + 16'(m * 'h800));
    end_test();

    // a frozen-bank read held by a pending swap is dropped by the configuration
    // reset, so it can never answer a later transfer
    begin_test("R15_cfg_reset_drops_held_read");
    wait_ahead(1, 100);
    reg_write(ADDR_COMMAND, 32'h2);
    transfer_then_reset(0, ADDR_AVG + 16'h40, 0, 0, 3, data, resp, answered, 20);
    repeat (40) reg_check(ADDR_ID);
    end_test();
  endtask

  // averaging and freeze
  task automatic test_map_seeding();
    begin_test("R4_map_seeds_average");
    start_running(61, 7);
    traffic_invalid_percent = 40;
    traffic_start(61);
    wait_position(2, 60);
    swap_and_settle();
    wait_position(4, 60);
    swap_and_settle();
    wait_position(7, 60);
    swap_and_settle();
    check_table(ADDR_AVG, 1);
    end_test();
  endtask

  task automatic test_dithered_average();
    longint phase_error_sum = 0;
    longint charge_error_sum = 0;
    real phase_bias, charge_bias;
    begin_test("R6_dithered_average");
    start_running(71, 2, 1);
    traffic_vary = 0;
    traffic_start(71);
    wait_position(0, 500);
    traffic_seed = 72;
    wait_position(40, 100);
    swap_and_settle();
    for (int b = 0; b < BUCKETS; b++) begin
      bit [31:0] data;
      bit [53:0] slot;
      bit [31:0] settled;
      reg_read(ADDR_AVG + 16'(4 * b), data);
      settled = model.last_word[b];
      phase_error_sum += sign_extend(longint'(data[15:0]) - longint'(settled[15:0]), 16);
      charge_error_sum += longint'(data[31:16]) - longint'(settled[31:16]);
    end
    phase_bias = real'(phase_error_sum) / BUCKETS;
    charge_bias = real'(charge_error_sum) / BUCKETS;
    $display("NOTE turn average minus input over %0d buckets: phase %0.3f, charge %0.3f counts", BUCKETS,
             phase_bias, charge_bias);
    if (phase_bias > 1.0 || phase_bias < -1.0 || charge_bias > 1.0 || charge_bias < -1.0)
      fail($sformatf("turn average biased by %0.3f (phase) and %0.3f (charge) counts", phase_bias, charge_bias));
    end_test();
  endtask

  task automatic test_freeze();
    int dump_turn;
    begin_test("R8_freeze_keeps_bunches_in_flight");
    start_running(81, 1);
    traffic_invalid_percent = 10;
    traffic_start(81);
    dump_turn = 5;
    traffic_dump_turn = dump_turn;
    traffic_dump_position = 300;
    wait_position(dump_turn, 100);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DUMP);
    wait_position(dump_turn, 330);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DUMP);
    for (int b = 280; b <= 302; b++) reg_check(ADDR_HIST + 16'(model.dump_word[17:16] * 'h800 + 4 * b));
    wait_position(dump_turn + 1, 50);
    for (int m = 0; m < 4; m++) check_table(ADDR_HIST + 16'(m * 'h800), 1);
    end_test();

    begin_test("freeze_second_dump_ignored");
    axi_drain();
    traffic_dump_turn = traffic_last_turn + 1;
    traffic_dump_position = 60;
    wait_position(traffic_dump_turn, 100);
    reg_check(ADDR_DUMP);
    reg_check(ADDR_STATUS);
    end_test();

    begin_test("freeze_rearm_with_dump_held");
    traffic_dump_hold = 1;
    wait_ahead(1, 100);
    reg_check(ADDR_DUMP);
    begin
      bit [31:0] data;
      bit [1:0] resp;
      int first;
      axi_drain();
      first = traffic_last_position;
      rearm_history();
      traffic_dump_hold = 0;
      wait_cycles(30);
      axi_fetch(ADDR_DUMP, data, resp);
      if (data[8:0] < first || data[8:0] > first + 40 || data[17:16] != model.dump_word[17:16])
        fail($sformatf("rearm with beam_dump held: DUMP 0x%08h, expected macro %0d and a bucket from %0d to %0d",
                       data, model.dump_word[17:16], first, first + 40));
    end
    rearm_history();
    wait_ahead(1, 10);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DUMP);
    end_test();
  endtask

  // commits
  task automatic test_commit_consistent();
    begin_test("R7_commit_slot_consistent");
    start_running(91, 1);
    traffic_start(91);
    wait_position(1, 20);
    write_coefficients(92);
    write_weights(92);
    reg_write(ADDR_COMMAND, 32'h1);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_COMMAND, 32'h1);
    wait_position(1, 500);
    reg_check(ADDR_STATUS);
    wait_position(2, 60);
    reg_check(ADDR_STATUS);
    write_coefficients(93);
    write_weights(93);
    wait_position(2, 200);
    change_run(0);
    wait_position(2, 300);
    reg_write(ADDR_COMMAND, 32'h1);
    wait_cycles(10);
    reg_check(ADDR_STATUS);
    change_run(1);
    wait_position(3, 100);
    end_test();
  endtask

  task automatic test_commit_with_calibration();
    begin_test("R5_commit_with_calibration");
    wait_ahead(1, 20);
    write_coefficients(94);
    reg_write(ADDR_CTRL, CTRL_RUN | CTRL_CAL_EN | (1 << 4));
    write_coefficients(95);
    reg_check(ADDR_OFFSET0);
    write_weights(95);
    reg_write(ADDR_COMMAND, 32'h1);
    wait_ahead(1, 100);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_CTRL, CTRL_RUN | (1 << 4));
    for (int a = 'h40; a < 'h90; a += 4) if ((a & 'hC) != 'hC) reg_check(16'(a));
    reg_write(ADDR_COMMAND, 32'h1);
    wait_ahead(1, 100);
    end_test();
  endtask

  // error flags
  localparam int TAG_KEEP = -1;
  localparam int TAG_SKIP = -2;

  // the next generated slot with its marker, valid and tag replaced
  task automatic force_slot(bit marker, bit valid, int tag);
    forced_slot_t force_item;
    axi_drain();
    force_item.mask = {1'b0, 1'b1, 1'b1, tag >= 0 ? 3'b111 : 3'b000, 48'd0};
    force_item.value = {1'b0, marker, valid, tag >= 0 ? 3'(tag) : 3'd0, 48'd0};
    force_item.bump_tag = tag == TAG_SKIP;
    forced_slots.push_back(force_item);
  endtask

  task automatic test_error_flags();
    begin_test("errors_each_flag");
    start_running(101, 0);
    traffic_start(101);
    wait_position(1, 100);
    reg_check(ADDR_ERRORS);

    // tag out of range
    force_slot(0, 1, 6);
    wait_cycles(30);
    reg_check(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 32'h4);
    reg_check(ADDR_ERRORS);

    // tag out of sequence
    force_slot(0, 1, TAG_SKIP);
    wait_cycles(30);
    reg_check(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 32'hF);
    reg_check(ADDR_ERRORS);

    // early marker, then the count runs on from it
    wait_ahead(1, 200);
    force_slot(1, 1, TAG_KEEP);
    wait_cycles(30);
    reg_check(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 32'h1);
    reg_check(ADDR_ERRORS);
    wait_ahead(1, 100);
    reg_check(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 32'hF);
    wait_ahead(1, 100);
    reg_check(ADDR_ERRORS);

    // missing marker
    wait_ahead(0, 505);
    while (traffic_position != 0) core_tick();
    force_slot(0, 1, TAG_KEEP);
    wait_cycles(30);
    reg_check(ADDR_ERRORS);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_ERRORS, 32'hF);
    wait_ahead(2, 100);
    reg_check(ADDR_ERRORS);
    end_test();

    begin_test("errors_clear_meets_new_error");
    traffic_turn_length = 1;
    wait_cycles(20);
    reg_check(ADDR_ERRORS);
    reg_write(ADDR_ERRORS, 32'h1);
    reg_check(ADDR_ERRORS);
    axi_drain();
    traffic_turn_length = 512;
    end_test();

    begin_test("errors_checks_off_while_stopped");
    start_running(102, 0);
    reg_write(ADDR_CTRL, 32'h0);
    traffic_start(102);
    wait_position(0, 100);
    force_slot(0, 1, 7);
    force_slot(0, 1, 3);
    force_slot(1, 1, 1);
    wait_position(1, 100);
    reg_check(ADDR_ERRORS);
    reg_check(ADDR_STATUS);
    end_test();
  endtask

  // timed writes, for windows that the bench model cannot place to the cycle
  function automatic string edge_text(string name, longint delta);
    if (delta == 0) return name;
    if (delta > 0) return $sformatf("%s+%0d", name, delta);
    return $sformatf("%s-%0d", name, -delta);
  endfunction

  // a write whose AXI handshake falls on the given clk_cfg edge; it does not wait for the response
  task automatic write_at(bit [15:0] address, bit [31:0] data, longint handshake, bit modelled = 0);
    axi_drain();
    if (handshake % 2 == 0 || edge_count > handshake - 6) begin
      fail($sformatf("bench sequencing: no write can be handed over at edge %0d from edge %0d", handshake,
                     edge_count));
      return;
    end
    while (edge_count < handshake - 6) core_tick();
    if (modelled) reg_write(address, data);
    else expect_write(address, data, 4'hF, RESP_OKAY, test_name);
  endtask

  function automatic void check_handshake(longint handshake);
    if (write_handshake_edge != handshake)
      fail($sformatf("bench timing: write handed over at edge %0d, aimed at edge %0d", write_handshake_edge,
                     handshake));
  endfunction

  // the next generated slot carries no bunch
  function automatic void skip_bunch();
    forced_slot_t force_item;
    force_item.mask = 54'(1) << 51;
    force_item.value = '0;
    force_item.bump_tag = 0;
    forced_slots.push_back(force_item);
  endfunction

  // the traffic starts again with its markers one clk_core cycle later within the clk_cfg
  // cycle. with the run bit clear no slot is checked, so the jump raises no error
  task automatic restart_traffic_shifted(int seed);
    longint old_marker;
    change_run(0);
    wait_cycles(30);
    old_marker = marker_edge;
    while (edge_count % 2 == old_marker % 2) core_tick();
    traffic_start(seed);
    wait_cycles(30);
    change_run(1);
  endtask

  // one COMMAND write with commit and swap, swept across a turn boundary. the bench
  // model takes no part in the command, and follows once STATUS gives the outcome
  task automatic test_commit_swap_together();
    int outcome_of [int];
    int at_boundary = 0;
    int at_next = 0;
    begin_test("commit_swap_together");
    start_running(111, 1);
    traffic_start(111);
    wait_position(1, 100);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) restart_traffic_shifted(112);
      for (int offset = -9; offset <= 2; offset++) begin
        int turn;
        longint boundary;
        bit [31:0] status;
        bit [1:0] resp;
        if ((marker_edge + 1 + offset) % 2 == 0) continue;
        axi_drain();
        turn = traffic_last_turn + 1;
        write_weights(113 + offset + 20 * phase);
        wait_position(turn, 480);
        // bucket 0 enters stage 2 at edge boundary
        boundary = edge_count + 1 + (BUCKETS - traffic_last_position) + 1;
        uncertain = 1;
        write_at(ADDR_COMMAND, 32'h3, boundary + offset);
        axi_drain();
        check_handshake(boundary + offset);
        wait_position(turn + 1, 60);
        axi_fetch(ADDR_STATUS, status, resp);
        if (resp != RESP_OKAY || status[3] != status[1]) begin
          fail($sformatf("COMMAND 0x3 handed over at edge %s, bucket 0 entering stage 2 at edge B: STATUS 0x%02h (%s) at edge B+%0d, commit and swap not at one boundary",
                         edge_text("B", offset), status, resp_name(resp), edge_count - boundary));
          outcome_of[offset] = -1;
        end else begin
          outcome_of[offset] = status[1] ? 0 : 1;
        end
        if (status[1] || status[3]) begin
          wait_position(turn + 2, 60);
          axi_fetch(ADDR_STATUS, status, resp);
          if (status[1] || status[3])
            fail($sformatf("COMMAND 0x3 handed over at edge %s: STATUS 0x%02h a turn later, still pending",
                           edge_text("B", offset), status));
        end
        model.apply_commit();
        model.swap_banks(edge_count);
        uncertain = 0;
        reg_check(ADDR_STATUS);
      end
    end
    foreach (outcome_of[a]) begin
      if (outcome_of[a] == 1) at_boundary++;
      if (outcome_of[a] == 0) at_next++;
      foreach (outcome_of[b])
        if (a < b && outcome_of[a] == 0 && outcome_of[b] == 1)
          fail($sformatf("COMMAND 0x3 handed over at edge %s waited a turn, at edge %s it did not",
                         edge_text("B", a), edge_text("B", b)));
    end
    if (at_boundary == 0 || at_next == 0)
      fail($sformatf("commit and swap sweep did not straddle the boundary (%0d at it, %0d a turn later)",
                     at_boundary, at_next));
    else
      $display("NOTE commit and swap sweep: %0d commands took effect at the boundary, %0d a turn later",
               at_boundary, at_next);
    end_test();
  endtask

  // the result of a slot with the late weight in place of the committed one, as the alternative
  function automatic void expect_either_weight(longint e, int raw, int probe);
    expectation_t x = ring[(e + LATENCY) % RING];
    bit [53:0] slot = slot_log[e % RING];
    int keep = model.use_wi[0];
    if (!x.compare || !x.value[41]) return;
    model.use_wi[0] = raw;
    x.alt = {x.value[41:32], model.bunch_result(slot[47:0], slot[50:48], model.base[x.value[40:32]])};
    model.use_wi[0] = keep;
    x.has_alt = 1;
    x.probe = probe;
    ring[(e + LATENCY) % RING] = x;
  endfunction

  // a weight written just after the commit slot, swept over the cycles around it
  task automatic test_commit_late_weight();
    bit [31:0] late = 32'hcd7f_2ac0;
    int late_raw = int'(late[COEF_WIDTH-1:0]);
    int outcome_of [int];
    int joined = 0;
    int waited = 0;
    int attempt = 0;
    begin_test("commit_late_weight");
    start_running(121, 1);
    traffic_start(121);
    wait_position(1, 100);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) restart_traffic_shifted(122);
      for (int offset = -6; offset <= 3; offset++) begin
        int turn;
        longint first_slot;
        longint handshake;
        int probe_base = 300000 + 100 * attempt;
        int old_set = 0;
        int new_set = 0;
        if ((marker_edge + 1 + offset) % 2 == 0) continue;
        attempt++;
        axi_drain();
        turn = traffic_last_turn + 1;
        wait_position(turn, 100);
        write_weights(123 + offset + 20 * phase);
        if (model.shadow_wi[0] == late_raw) reg_write(ADDR_WI0, 32'h0000_0111);
        reg_write(ADDR_COMMAND, 32'h1);
        axi_drain();
        // bucket 0 is sampled at edge first_slot and enters stage 2 at edge B
        first_slot = edge_count + 1 + (BUCKETS - traffic_last_position);
        handshake = first_slot + 1 + offset;
        do begin
          core_tick();
          if (edge_count == handshake - 6) expect_write(ADDR_WI0, late, 4'hF, RESP_OKAY, test_name);
          if (edge_count + 1 >= first_slot)
            expect_either_weight(edge_count + 1, late_raw, probe_base + int'(edge_count + 1 - first_slot));
        end while (edge_count + 1 < first_slot + LATENCY);
        // the bucket-0 result has been judged: the model follows it from here
        model.shadow_wi[0] = late_raw;
        if (probe_outcome.exists(probe_base) && probe_outcome[probe_base] == 0) begin
          model.use_wi[0] = late_raw;
          for (longint e = first_slot; e <= first_slot + LATENCY; e++) model.forget_edge(e);
        end
        wait_cycles(LATENCY + 2);
        check_handshake(handshake);
        for (int i = 0; i <= LATENCY; i++) begin
          if (!probe_outcome.exists(probe_base + i)) continue;
          if (probe_outcome[probe_base + i] == 1) old_set++;
          else new_set++;
          probe_outcome.delete(probe_base + i);
        end
        if (old_set > 0 && new_set > 0)
          fail($sformatf("WI0 handed over at edge %s: %0d results from bucket 0 on used it, %0d did not",
                         edge_text("B", offset), new_set, old_set));
        else if (offset > 0 && new_set > 0)
          fail($sformatf("WI0 handed over at edge %s, after the commit took effect at edge B, was used by the results from bucket 0 on",
                         edge_text("B", offset)));
        if (old_set + new_set > 0) outcome_of[offset] = new_set > 0 ? 1 : 0;
        reg_check(ADDR_WI0);
        // a second commit brings it in
        wait_position(turn + 1, 100);
        reg_write(ADDR_COMMAND, 32'h1);
        wait_position(turn + 2, 40);
        reg_check(ADDR_STATUS);
        reg_check(ADDR_WI0);
      end
    end
    foreach (outcome_of[a]) begin
      if (outcome_of[a] == 1) joined++;
      else waited++;
      foreach (outcome_of[b])
        if (a < b && outcome_of[a] == 0 && outcome_of[b] == 1)
          fail($sformatf("WI0 handed over at edge %s waited for the next commit, at edge %s it joined this one",
                         edge_text("B", a), edge_text("B", b)));
    end
    if (joined == 0 || waited == 0)
      fail($sformatf("late weight sweep did not straddle the commit slot (%0d joined, %0d waited)", joined, waited));
    else
      $display("NOTE late weight sweep: %0d writes joined the commit, %0d waited for the next one", joined, waited);
    end_test();
  endtask

  // calibration sequencer against the reference and shifts that stand at the dump
  int calibration_before [15];
  int calibration_after [15];
  longint calibration_stats [15];
  bit calibration_busy_seen = 0;

  function automatic int coefficient_value(bit [31:0] data, int kind);
    if (kind == 1) return int'(data[COEF_WIDTH-1:0]);
    return int'(sign_extend(longint'(data[COEF_WIDTH-1:0]), COEF_WIDTH));
  endfunction

  function automatic longint clamp_coefficient(longint value, int kind);
    if (kind == 1) return saturate(value, 0, (longint'(1) << COEF_WIDTH) - 1);
    return saturate(value, -(longint'(1) << (COEF_WIDTH - 1)), (longint'(1) << (COEF_WIDTH - 1)) - 1);
  endfunction

  // the coefficients after the dump are those of a sequence against reference r
  function automatic bit sequence_matches(int r, bit [31:0] shifts);
    for (int s = 0; s < 5; s++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int i = 3 * s + kind;
        longint expected = calibration_before[i];
        if (s != r) begin
          longint delta = (calibration_stats[i] - calibration_stats[3 * r + kind]) >>> int'(shifts[8 * kind +: 5]);
          expected = clamp_coefficient(kind == 1 ? expected - delta : expected + delta, kind);
        end
        if (expected != longint'(calibration_after[i])) return 0;
      end
    end
    return 1;
  endfunction

  // -1 when no coefficient moved, the reference of the sequence that moved them, or -2
  function automatic int sequence_reference(bit [31:0] shifts);
    bit moved = 0;
    for (int i = 0; i < 15; i++) if (calibration_after[i] != calibration_before[i]) moved = 1;
    if (!moved) return -1;
    for (int r = 0; r < 5; r++) if (sequence_matches(r, shifts)) return r;
    return -2;
  endfunction

  task automatic read_coefficients(ref int values [15]);
    bit [31:0] data;
    bit [1:0] resp;
    for (int i = 0; i < 15; i++) begin
      axi_fetch(ADDR_OFFSET0 + 16'(16 * (i / 3) + 4 * (i % 3)), data, resp);
      values[i] = coefficient_value(data, i % 3);
    end
  endtask

  // dump registers, sums signed and the others unsigned
  task automatic read_statistics();
    bit [31:0] data;
    bit [1:0] resp;
    for (int i = 0; i < 15; i++) begin
      axi_fetch(16'h00C0 + 16'(4 * i), data, resp);
      calibration_stats[i] = i % 3 == 0 ? sign_extend(longint'(data), 32) : longint'(data);
    end
  endtask

  // one dump, with a write handed over the given number of edges after the dump slot is sampled
  task automatic calibration_attempt(bit [15:0] address, bit [31:0] data, int offset, output longint dump_slot);
    longint dumps_before;
    bit [31:0] value;
    bit [1:0] resp;
    axi_drain();
    read_coefficients(calibration_before);
    dumps_before = calibration_slots / 65536;
    dump_slot = edge_count + 1 + (65536 * (dumps_before + 1) - calibration_slots);
    if ((dump_slot + offset) % 2 == 0) begin
      skip_bunch();
      dump_slot++;
    end
    write_at(address, data, dump_slot + offset);
    axi_drain();
    check_handshake(dump_slot + offset);
    calibration_busy_seen = 0;
    while (edge_count < dump_slot + 60) begin
      axi_fetch(ADDR_STATUS, value, resp);
      if (value[5]) calibration_busy_seen = 1;
    end
    if (calibration_dump_edge != dump_slot)
      fail($sformatf("bench counting: calibration slot %0d sampled at edge %0d, expected at edge %0d",
                     65536 * (dumps_before + 1), calibration_dump_edge, dump_slot));
    axi_fetch(ADDR_CAL_DUMPS, value, resp);
    if (value != 32'(dumps_before + 1))
      fail($sformatf("CAL_DUMPS reads %0d after calibration slot %0d, expected %0d", value,
                     65536 * (dumps_before + 1), dumps_before + 1));
    read_statistics();
    read_coefficients(calibration_after);
  endtask

  task automatic test_calibration_at_dump();
    bit [31:0] shifts = 32'h0014_1414;
    bit [31:0] late_shifts = 32'h0012_1316;
    int outcome_of [int];
    int ran = 0;
    int idle = 0;
    int latest = 3;
    longint dump_slot;
    int r;

    begin_test("calibration_reference_at_dump");
    start_section();
    model_on = 0;
    watchdog_cycles = edge_count + 700000;
    write_coefficients(131);
    expect_write(ADDR_COMMAND, 32'h1, 4'hF, RESP_OKAY, test_name);
    expect_write(ADDR_CAL_SHIFT, shifts, 4'hF, RESP_OKAY, test_name);
    expect_write(ADDR_CTRL, 32'h151, 4'hF, RESP_OKAY, test_name);
    axi_drain();
    wait_cycles(4);
    calibration_slots = 0;
    count_calibration = 1;
    traffic_start(131);
    for (int offset = 2; offset <= 4; offset++) begin
      calibration_attempt(ADDR_CTRL, 32'h253, offset, dump_slot);
      r = sequence_reference(shifts);
      // the timing counts any sequence, whatever its reference
      outcome_of[offset] = r != -1;
      if (r >= 0 && r != 2)
        fail($sformatf("CTRL 0x253 (cal_en, cal_ref 2) handed over at edge D+%0d, the dump slot sampled at edge D: the sequence ran against sub-ADC %0d and moved sub-ADC 2, the new reference",
                       offset, r));
      else if (r == -2)
        fail($sformatf("CTRL 0x253 handed over at edge D+%0d: the coefficients moved as no sequence against one reference moves them",
                       offset));
      if (r >= 0 && !calibration_busy_seen)
        fail($sformatf("CTRL 0x253 handed over at edge D+%0d: a sequence ran with STATUS.cal_busy never seen", offset));
      if (r == -1 && calibration_busy_seen)
        fail($sformatf("CTRL 0x253 handed over at edge D+%0d: STATUS.cal_busy set with no coefficient moved", offset));
      expect_write(ADDR_CTRL, 32'h151, 4'hF, RESP_OKAY, test_name);
    end
    foreach (outcome_of[a]) begin
      if (outcome_of[a]) ran++;
      else idle++;
      foreach (outcome_of[b])
        if (a < b && !outcome_of[a] && outcome_of[b])
          fail($sformatf("cal_en handed over at edge D+%0d started no sequence, at edge D+%0d it did", a, b));
    end
    if (ran == 0 || idle == 0) begin
      fail($sformatf("cal_en sweep did not straddle the dump (%0d sequences, %0d without)", ran, idle));
    end else begin
      latest = -100;
      foreach (outcome_of[a]) if (outcome_of[a] && a > latest) latest = a;
      $display("NOTE cal_en sweep: a write handed over up to edge D+%0d started a sequence, %0d of %0d attempts",
               latest, ran, ran + idle);
    end
    end_test();

    begin_test("calibration_no_reference");
    for (int reference = 5; reference <= 7; reference++) begin
      bit [31:0] value = 32'h053 | (reference << 8);
      calibration_attempt(ADDR_CTRL, value, latest, dump_slot);
      r = sequence_reference(shifts);
      if (r != -1)
        fail($sformatf("CTRL 0x%03h (cal_en, cal_ref %0d) handed over at edge D+%0d: coefficients moved (%s)", value,
                       reference, latest, r >= 0 ? $sformatf("a sequence against sub-ADC %0d", r) : "in no pattern"));
      if (calibration_busy_seen)
        fail($sformatf("CTRL 0x%03h (cal_en, cal_ref %0d) handed over at edge D+%0d: STATUS.cal_busy set", value,
                       reference, latest));
      expect_write(ADDR_CTRL, 32'h151, 4'hF, RESP_OKAY, test_name);
    end
    end_test();

    begin_test("calibration_shift_at_dump");
    expect_write(ADDR_CTRL, 32'h353, 4'hF, RESP_OKAY, test_name);
    for (int after = 0; after < 2; after++) begin
      bit with_new;
      bit with_old;
      expect_write(ADDR_CAL_SHIFT, shifts, 4'hF, RESP_OKAY, test_name);
      calibration_attempt(ADDR_CAL_SHIFT, late_shifts, latest + after, dump_slot);
      with_new = sequence_matches(3, late_shifts);
      with_old = sequence_matches(3, shifts);
      if (after == 0 && !with_new)
        fail($sformatf("CAL_SHIFT 0x%06h handed over at edge D+%0d, in time for the dump: the sequence %s", late_shifts,
                       latest, with_old ? "used the shifts from before the write" : "matched neither shift setting"));
      if (after == 1 && !with_old)
        fail($sformatf("CAL_SHIFT 0x%06h handed over at edge D+%0d, after the dump: the sequence %s", late_shifts,
                       latest + 1, with_new ? "used it" : "matched neither shift setting"));
    end
    expect_write(ADDR_CTRL, 32'h151, 4'hF, RESP_OKAY, test_name);
    count_calibration = 0;
    end_test();
  endtask

  // beam dump and a reset of one domain while the dump slot is between stages 2 and 19
  task automatic reset_after_dump(bit core, int cycles, output int turn);
    longint dump_edge;
    axi_drain();
    turn = traffic_last_turn + 1;
    traffic_dump_turn = turn;
    traffic_dump_position = 150 + 7 * cycles;
    wait_position(turn, traffic_dump_position);
    dump_edge = edge_count + 1;
    traffic_dump_turn = -1;
    while (edge_count < dump_edge + cycles - 1) core_tick();
    @(posedge clk_core);
    #3;
    if (core) core_reset_assert();
    else cfg_reset_assert();
    repeat (4) core_tick();
    model.forget_edge(dump_edge);
    if (core) core_reset_release();
    else cfg_reset_release();
  endtask

  // STATUS and DUMP after a reset that met a dump, against the model
  task automatic check_freeze_state(string reset_name, int cycles);
    bit [31:0] status;
    bit [31:0] dump;
    bit [31:0] expected;
    bit [1:0] resp;
    axi_fetch(ADDR_STATUS, status, resp);
    expected = model.status_word(edge_count);
    if (resp != RESP_OKAY || status != expected)
      fail($sformatf("%s 3 ns after edge D+%0d, the dump slot sampled at edge D: STATUS 0x%02h, expected 0x%02h",
                     reset_name, cycles, status, expected));
    axi_fetch(ADDR_DUMP, dump, resp);
    if (resp != RESP_OKAY || dump != model.dump_word)
      fail($sformatf("%s 3 ns after edge D+%0d, the dump slot sampled at edge D: DUMP 0x%08h, expected 0x%08h",
                     reset_name, cycles, dump, model.dump_word));
  endtask

  // a sample of each history macro, read while frozen so that no write meets the read
  task automatic check_history_sample();
    for (int m = 0; m < 4; m++)
      for (int i = 0; i < 16; i++) reg_check(ADDR_HIST + 16'(m * 'h800 + 4 * (5 + 32 * i)));
  endtask

  task automatic test_core_reset_after_dump();
    begin_test("core_reset_after_dump");
    start_running(141, 1);
    traffic_start(141);
    wait_position(1, 100);
    for (int cycles = 1; cycles <= 18; cycles++) begin
      int turn;
      int errors_before = failures;
      reset_after_dump(1, cycles, turn);
      wait_cycles(30);
      check_freeze_state("rst_core_n", cycles);
      wait_position(turn + 2, 20);
      check_history_sample();
      reg_check(ADDR_STATUS);
      reg_check(ADDR_DUMP);
      rearm_history();
      if (failures > errors_before)
        $display("NOTE core_reset_after_dump: reset at edge D+%0d, %0d errors", cycles, failures - errors_before);
    end
    end_test();
  endtask

  task automatic test_cfg_reset_after_dump();
    int cycles_of [5] = '{1, 5, 9, 14, 18};
    begin_test("cfg_reset_after_dump");
    start_running(151, 1);
    traffic_start(151);
    wait_position(1, 100);
    foreach (cycles_of[i]) begin
      int turn;
      int errors_before = failures;
      reset_after_dump(0, cycles_of[i], turn);
      wait_cycles(30);
      check_freeze_state("rst_cfg_n", cycles_of[i]);
      // recording resumes: a later dump freezes the history again, which is then read
      change_run(1);
      traffic_dump_turn = turn + 1;
      traffic_dump_position = 300;
      wait_position(turn + 1, 340);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_DUMP);
      check_history_sample();
      rearm_history();
      if (failures > errors_before)
        $display("NOTE cfg_reset_after_dump: reset at edge D+%0d, %0d errors", cycles_of[i], failures - errors_before);
    end
    end_test();
  endtask

  // charge clamp, counted at the result outputs while the limits case replays
  int clamp_results = 0;
  int below_clamp_results = 0;

  always @(negedge clk_core) begin
    if (run_name == "limits" && slot_source == SOURCE_CASE && res_valid === 1'b1) begin
      if (res_charge == 16'hFFFF) clamp_results++;
      if (res_charge == 16'hFFFE) below_clamp_results++;
    end
  end

  function automatic int meta_count(string key);
    return case_meta.exists(key) ? case_meta[key] : 0;
  endfunction

  task automatic check_charge_clamp();
    int clamped = meta_count("charge_clamped");
    int rounded = meta_count("charge_rounded_over");
    int at_limit = meta_count("charge_at_limit");
    int below = meta_count("charge_below_limit");
    begin_test("limits_charge_clamp");
    $display("NOTE charge clamp: %0d results read 65535 (%0d clamped, %0d of them only by the rounding, %0d exactly 65535) and %0d read 65534",
             clamp_results, clamped, rounded, at_limit, below_clamp_results);
    if (clamped == 0 || rounded == 0 || at_limit == 0 || below == 0)
      fail("the limits case lacks bunches on one side of the charge clamp");
    if (clamp_results != clamped + at_limit || below_clamp_results != below)
      fail($sformatf("results at 65535 and 65534: %0d and %0d, the case gives %0d and %0d", clamp_results,
                     below_clamp_results, clamped + at_limit, below));
    end_test();
  endtask

  // COMMAND.rearm handed over while the dump slot, sampled at edge D, is in stages 2 to 19
  task automatic test_rearm_in_flight();
    int offsets [4] = '{3, 5, 7, 9};
    begin_test("limits_rearm_dump_in_flight");
    start_running(161, 1);
    traffic_invalid_percent = 10;
    traffic_start(161);
    wait_position(1, 100);
    foreach (offsets[i]) begin
      int turn = traffic_last_turn + 1;
      int position = 200;
      int macro;
      longint dump_edge;
      longint answered;
      bit [31:0] status;
      bit [31:0] dump;
      bit [1:0] resp;

      // one slot later when D+offset would miss a clk_cfg edge
      wait_position(turn, position - 20);
      dump_edge = edge_count + 21;
      if ((dump_edge + offsets[i]) % 2 == 0) begin
        position++;
        dump_edge++;
      end
      traffic_dump_turn = turn;
      traffic_dump_position = position;

      write_at(ADDR_COMMAND, 32'h4, dump_edge + offsets[i], 1);
      axi_drain();
      check_handshake(dump_edge + offsets[i]);
      answered = write_response_edge;
      traffic_dump_turn = -1;

      // a COMMAND write is answered only after the register file has judged it, so an
      // answer by edge D+18 places the rearm while the dump slot is still in flight
      if (answered > dump_edge + 18)
        fail($sformatf("rearm handed over at edge D+%0d was answered at edge D+%0d, after the dump slot left stage 19",
                       offsets[i], answered - dump_edge));

      while (edge_count < dump_edge + 40) core_tick();
      axi_fetch(ADDR_STATUS, status, resp);
      axi_fetch(ADDR_DUMP, dump, resp);
      macro = int'(model.dump_word[17:16]);
      $display("NOTE rearm handed over at edge D+%0d and answered at edge D+%0d, dump slot at bucket %0d: then STATUS 0x%02h, DUMP 0x%08h",
               offsets[i], answered - dump_edge, position, status, dump);
      if (model.dump_word[8:0] != 9'(position) || !model.frozen)
        fail($sformatf("bench model: dump slot at bucket %0d not frozen (DUMP 0x%08h)", position, model.dump_word));
      if (status != model.status_word(edge_count) || dump != model.dump_word)
        fail($sformatf("rearm handed over at edge D+%0d, the dump slot in stage %0d: STATUS 0x%02h and DUMP 0x%08h, expected 0x%02h and 0x%08h",
                       offsets[i], offsets[i] + 1, status, dump, model.status_word(edge_count), model.dump_word));

      // recording stays stopped behind the dump slot
      for (int b = position - 2; b <= position + 24; b++) reg_check(ADDR_HIST + 16'(macro * 'h800 + 4 * b));
      rearm_history();
      wait_ahead(1, 100);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_DUMP);
    end
    end_test();
  endtask

  // calibration traffic counted from slot 0, with the sequencer's settings
  task automatic start_calibration(bit [31:0] shifts, bit [31:0] enabled, int seed);
    reg_write(ADDR_CAL_SHIFT, shifts);
    reg_write(ADDR_CTRL, enabled);
    wait_cycles(4);
    calibration_slots = 0;
    count_calibration = 1;
    traffic_start(seed);
  endtask

  // cal_en cleared by a CTRL write handed over at edge D+offset, the dump slot sampled at edge D.
  // update j is first used by the slot entering stage 2 at edge D+8+2j
  task automatic clear_within_sequence(bit [31:0] cleared, int offset, int reference, bit [31:0] shifts);
    longint dump_slot;
    longint handshake;
    longint answered;
    longint drop_edge;
    longint first_idle = -1;
    longint first_idle_answer = -1;
    longint last_busy = -1;
    bit busy_before = 0;
    int index [12];
    int j = 0;
    longint expected [12];
    int written = 0;
    int due = 0;
    bit [31:0] value;
    bit [1:0] resp;

    axi_drain();
    read_coefficients(calibration_before);
    dump_slot = edge_count + 1 + (65536 * (calibration_slots / 65536 + 1) - calibration_slots);
    if ((dump_slot + offset) % 2 == 0) begin
      skip_bunch();
      dump_slot++;
    end
    handshake = dump_slot + offset;

    // cal_busy while the sequence runs, where the write leaves room for a read
    while (edge_count + 22 <= handshake) begin
      if (edge_count < dump_slot + 3) begin
        core_tick();
      end else begin
        axi_fetch(ADDR_STATUS, value, resp);
        if (value[5]) busy_before = 1;
        else if (read_handshake_edge >= dump_slot + 8)
          fail($sformatf("STATUS.cal_busy read clear at edge D+%0d, before cal_en was cleared at edge D+%0d",
                         read_handshake_edge - dump_slot, offset));
      end
    end
    write_at(ADDR_CTRL, cleared, handshake);
    axi_drain();
    check_handshake(handshake);
    answered = write_response_edge;

    // cal_busy after the write, up to edge D+60
    while (edge_count < dump_slot + 60) begin
      axi_fetch(ADDR_STATUS, value, resp);
      if (value[5]) begin
        last_busy = read_handshake_edge;
      end else if (first_idle < 0) begin
        first_idle = read_handshake_edge;
        first_idle_answer = read_response_edge;
      end
    end
    if (calibration_dump_edge != dump_slot)
      fail($sformatf("bench counting: dump slot sampled at edge %0d, expected at edge %0d", calibration_dump_edge,
                     dump_slot));
    read_statistics();
    read_coefficients(calibration_after);

    // the twelve updates in order, each from the active value before the sequence
    for (int s = 0; s < 5; s++) begin
      if (s == reference) continue;
      for (int kind = 0; kind < 3; kind++) begin
        longint delta = (calibration_stats[3 * s + kind] - calibration_stats[3 * reference + kind])
                        >>> int'(shifts[8 * kind +: 5]);
        index[j] = 3 * s + kind;
        expected[j] = clamp_coefficient(kind == 1 ? calibration_before[index[j]] - delta
                                                  : calibration_before[index[j]] + delta, kind);
        j++;
      end
    end
    while (written < 12 && longint'(calibration_after[index[written]]) == expected[written]) written++;
    for (int k = 0; k < 12; k++) if (dump_slot + 8 + 2 * k < handshake) due = k + 1;
    drop_edge = dump_slot + 8 + 2 * written;
    $display("NOTE cal_en cleared by CTRL 0x%03h handed over at edge D+%0d and answered at edge D+%0d: %0d of 12 updates written, the next dropped at edge D+%0d; cal_busy %s before the write and %s after it, first read clear from edge D+%0d to D+%0d",
             cleared, offset, answered - dump_slot, written, drop_edge - dump_slot,
             busy_before ? "read set" : "not read", last_busy < 0 ? "never read set" : "read set",
             first_idle - dump_slot, first_idle_answer - dump_slot);

    // written updates form a prefix, the rest and the reference stay
    for (int k = written; k < 12; k++)
      if (calibration_after[index[k]] != calibration_before[index[k]])
        fail($sformatf("cal_en cleared at edge D+%0d: update %0d (sub-ADC %0d, coefficient %0d) reads %0d, neither its value before (%0d) nor the sequence's (%0d), with update %0d dropped",
                       offset, k, index[k] / 3, index[k] % 3, calibration_after[index[k]],
                       calibration_before[index[k]], expected[k], written));
    for (int kind = 0; kind < 3; kind++)
      if (calibration_after[3 * reference + kind] != calibration_before[3 * reference + kind])
        fail($sformatf("cal_en cleared at edge D+%0d: reference sub-ADC %0d coefficient %0d moved", offset, reference,
                       kind));
    if (written < due)
      fail($sformatf("cal_en cleared by a write handed over at edge D+%0d: %0d updates written, %0d were due before it",
                     offset, written, due));
    if (written == 12 && answered < dump_slot + 30)
      fail($sformatf("cal_en cleared by a write answered at edge D+%0d, yet all twelve updates were written (the last is used from edge D+30)",
                     answered - dump_slot));

    // cal_busy falls with the dropped update and stays clear
    if (first_idle < 0)
      fail($sformatf("cal_en cleared at edge D+%0d: STATUS.cal_busy never read clear up to edge D+60", offset));
    if (last_busy > drop_edge + 2)
      fail($sformatf("cal_en cleared at edge D+%0d: STATUS.cal_busy read set at edge D+%0d, after the sequence dropped at edge D+%0d",
                     offset, last_busy - dump_slot, drop_edge - dump_slot));
  endtask

  // the results from the next marker on, with the coefficients read back as the active set
  task automatic check_active_coefficients(bit [31:0] ctrl_value);
    longint compared_before;
    bit [31:0] mask = (32'd1 << COEF_WIDTH) - 1;

    // the model missed the write that cleared cal_en and has stood still since the
    // section began, so it takes CTRL, the first commit and the coefficients here
    reg_write(ADDR_CTRL, ctrl_value);
    axi_drain();
    model.apply_commit();
    model.commit_pending = 0;
    for (int s = 0; s < 5; s++) begin
      model.shadow_offset[s] = calibration_after[3 * s] & mask;
      model.shadow_gain[s] = calibration_after[3 * s + 1] & mask;
      model.shadow_skew[s] = calibration_after[3 * s + 2] & mask;
      model.use_offset[s] = model.shadow_offset[s];
      model.use_gain[s] = model.shadow_gain[s];
      model.use_skew[s] = model.shadow_skew[s];
    end
    quiet_until_edge = edge_count + traffic_turn_length - traffic_last_position;
    compared_before = compared_results;
    model_on = 1;
    wait_ahead(2, 0);
    model_on = 0;
    $display("NOTE %0d results compared with the coefficients read back as the active set",
             compared_results - compared_before);
  endtask

  task automatic test_calibration_cleared();
    bit [31:0] shifts = 32'h0014_1414;
    int reference = 1;
    bit [31:0] enabled = CTRL_RUN | CTRL_CAL_EN | (5 << 4) | (reference << 8);
    int offsets [2] = '{9, 25};
    begin_test("limits_cal_en_cleared_in_sequence");
    start_section();
    model_on = 0;
    watchdog_cycles = edge_count + 200000;
    load_baselines(171);
    write_coefficients(171);
    write_weights(171);
    commit_now();
    start_calibration(shifts, enabled, 171);
    foreach (offsets[i]) begin
      clear_within_sequence(enabled & ~CTRL_CAL_EN, offsets[i], reference, shifts);
      check_active_coefficients(enabled & ~CTRL_CAL_EN);
      reg_write(ADDR_CTRL, enabled);
    end
    count_calibration = 0;
    end_test();
  endtask

  // coefficients near the ends of their ranges against a reference at unity, with shifts
  // too small for a stable loop, so that most updates overshoot an end. the values are
  // those of CW 12, scaled so that the statistics and the steps do not depend on COEF_WIDTH
  task automatic test_sequencer_clamps();
    int reference = 3;
    int offsets [5] = '{1900, 1900, -1900, 0, 0};
    int gains [5] = '{2048, 3900, 3900, 2048, 200};
    int skews [5] = '{-1900, -1900, 1900, 0, 0};
    int scale = COEF_WIDTH - 12;
    bit [31:0] shifts = ((26 - COEF_WIDTH) << 16) | ((26 - COEF_WIDTH) << 8) | (28 - COEF_WIDTH);
    bit [31:0] enabled = CTRL_RUN | CTRL_CAL_EN | (5 << 4) | (reference << 8);
    string names [3] = '{"offset", "gain", "skew"};
    int below [3] = '{0, 0, 0};
    int above [3] = '{0, 0, 0};
    longint dump_slot;
    longint first_busy = -1;
    longint last_busy = -1;
    bit [31:0] value;
    bit [1:0] resp;

    begin_test("limits_sequencer_clamps");
    start_section();
    model_on = 0;
    watchdog_cycles = edge_count + 100000;
    load_baselines(181);
    for (int s = 0; s < 5; s++) begin
      reg_write(ADDR_OFFSET0 + 16'(16 * s), 32'(offsets[s] << scale));
      reg_write(ADDR_GAIN0 + 16'(16 * s), 32'(gains[s] << scale));
      reg_write(ADDR_SKEW0 + 16'(16 * s), 32'(skews[s] << scale));
    end
    write_weights(181);
    commit_now();
    read_coefficients(calibration_before);
    start_calibration(shifts, enabled, 181);
    dump_slot = edge_count + 1 + (65536 - calibration_slots);

    // cal_busy around the first dump
    while (edge_count < dump_slot - 12) core_tick();
    while (edge_count < dump_slot + 60) begin
      axi_fetch(ADDR_STATUS, value, resp);
      if (value[5]) begin
        if (first_busy < 0) first_busy = read_handshake_edge;
        last_busy = read_handshake_edge;
      end
    end
    if (calibration_dump_edge != dump_slot)
      fail($sformatf("bench counting: dump slot sampled at edge %0d, expected at edge %0d", calibration_dump_edge,
                     dump_slot));
    if (first_busy < 0)
      fail("STATUS.cal_busy never read set while the sequence ran");
    else if (first_busy <= dump_slot || last_busy > dump_slot + 34)
      fail($sformatf("STATUS.cal_busy read set from edge D+%0d to D+%0d, the dump slot sampled at edge D and the last update used from edge D+30",
                     first_busy - dump_slot, last_busy - dump_slot));
    axi_fetch(ADDR_CAL_DUMPS, value, resp);
    if (value != 32'd1) fail($sformatf("CAL_DUMPS reads %0d after calibration slot 65536, expected 1", value));
    read_statistics();
    read_coefficients(calibration_after);

    // every update from the value before the sequence. the reference's own step is zero
    for (int s = 0; s < 5; s++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int i = 3 * s + kind;
        longint delta = (calibration_stats[i] - calibration_stats[3 * reference + kind])
                        >>> int'(shifts[8 * kind +: 5]);
        longint sum = kind == 1 ? calibration_before[i] - delta : calibration_before[i] + delta;
        longint expected = clamp_coefficient(sum, kind);
        if (sum < expected) below[kind]++;
        if (sum > expected) above[kind]++;
        if (longint'(calibration_after[i]) != expected)
          fail($sformatf("sub-ADC %0d %s reads %0d after the sequence against sub-ADC %0d, expected %0d from %0d before and %0d unclamped",
                         s, names[kind], calibration_after[i], reference, expected, calibration_before[i], sum));
      end
    end
    $display("NOTE sequencer updates clamped against sub-ADC %0d: gain low %0d, gain high %0d, signed low %0d (offset %0d, skew %0d), signed high %0d (offset %0d, skew %0d), of 12",
             reference, below[1], above[1], below[0] + below[2], below[0], below[2], above[0] + above[2], above[0],
             above[2]);
    if (below[1] == 0 || above[1] == 0 || below[0] + below[2] == 0 || above[0] + above[2] == 0)
      fail("the sequence left an end of the coefficient ranges unreached");

    check_active_coefficients(enabled & ~CTRL_CAL_EN);
    count_calibration = 0;
    end_test();
  endtask

  // run selection
  localparam int RUN_WORKLOAD = 1;
  localparam int RUN_CORE_RESET = 2;
  localparam int RUN_CFG_RESET = 3;
  localparam int RUN_SWAP_FREEZE = 4;
  localparam int RUN_COMMIT_CAL = 5;
  localparam int RUN_ERRORS = 6;
  localparam int RUN_AXI = 7;
  localparam int RUN_CALIBRATION = 8;
  localparam int RUN_LIMITS = 9;

  int run_index = 0;
  bit run_finished = 0;
  bit axi_second_half = 0;

  initial begin
    string name = "";

    // a two-state simulator starts the reset synchronizers at zero, and a register
    // behind a clock gate resets only on a falling edge of its reset. the resets are
    // released for a few cycles first so that asserting them makes that edge
    rst_core_n = 1;
    rst_cfg_n = 1;
    repeat (6) @(negedge clk_core);
    rst_core_n = 0;
    rst_cfg_n = 0;
    if (!$value$plusargs("test=%s", name)) begin
      run_name = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    run_name = name;
    case (name)
      "workload": run_index = RUN_WORKLOAD;
      "core_reset": run_index = RUN_CORE_RESET;
      "cfg_reset": run_index = RUN_CFG_RESET;
      "swap_freeze": run_index = RUN_SWAP_FREEZE;
      "commit_cal": run_index = RUN_COMMIT_CAL;
      "errors": run_index = RUN_ERRORS;
      "axi": run_index = RUN_AXI;
      "calibration": run_index = RUN_CALIBRATION;
      "limits": run_index = RUN_LIMITS;
      default: begin
        fail($sformatf("unknown run +test=%s", name));
        finish_run();
      end
    endcase
    if (run_index != RUN_AXI && run_index != RUN_CALIBRATION) replay_case(name);
    watchdog_cycles = edge_count + 180000;
    run_index = -run_index;
    wait (run_finished);
    wait_cycles(30);
    finish_run();
  end

  // each run's directed part has a process of its own, which keeps the generated
  // code in pieces that compile separately
  initial begin
    wait (run_index == -RUN_WORKLOAD);
    if (latency_cycles < 0) fail("no result seen, latency not measured");
    else $display("FIGURE latency_cycles %0d", latency_cycles);
    // throughput over the stretch in which every slot carries a bunch
    if (sustained_first >= 0 && sustained_slots >= 1000)
      $display("FIGURE fits_per_1000_cycles %0d", (sustained_results * 1000) / sustained_slots);
    else fail("the workload names no full stretch of at least 1000 slots, throughput not measured");
    run_finished = 1;
  end

  initial begin
    wait (run_index == -RUN_CORE_RESET);
    test_core_reset_directed();
    test_core_reset_after_dump();
    run_finished = 1;
  end

  initial begin
    wait (run_index == -RUN_CFG_RESET);
    test_cfg_reset_directed();
    test_cfg_reset_after_dump();
    run_finished = 1;
  end

  initial begin
    wait (run_index == -RUN_SWAP_FREEZE);
    test_map_seeding();
    test_dithered_average();
    test_freeze();
    run_finished = 1;
  end

  initial begin
    wait (run_index == -RUN_COMMIT_CAL);
    test_commit_consistent();
    test_commit_with_calibration();
    test_commit_swap_together();
    test_commit_late_weight();
    run_finished = 1;
  end

  initial begin
    wait (run_index == -RUN_CALIBRATION);
    test_calibration_at_dump();
    run_finished = 1;
  end

  initial begin
    wait (run_index == -RUN_LIMITS);
    check_charge_clamp();
    test_rearm_in_flight();
    test_calibration_cleared();
    test_sequencer_clamps();
    run_finished = 1;
  end

  initial begin
    wait (run_index == -RUN_ERRORS);
    test_error_flags();
    run_finished = 1;
  end

  initial begin
    wait (run_index == -RUN_AXI);
    test_register_reset_values();
    test_register_access();
    test_handshake();
    test_tables();
    axi_second_half = 1;
  end

  initial begin
    wait (axi_second_half);
    test_collisions();
    test_forwarding();
    run_finished = 1;
  end

  // assertions
  a_idle_outputs_zero: assert property (@(posedge clk_core) disable iff (!reset_done)
    !res_valid |-> res_phase == 0 && res_charge == 0 && res_bucket == 0)
    else fail("result outputs not zero while res_valid is low");

  a_outputs_known: assert property (@(posedge clk_core) disable iff (!reset_done)
    !$isunknown({res_valid, res_phase, res_charge, res_bucket, cfg_awready, cfg_wready, cfg_bvalid,
                 cfg_arready, cfg_rvalid}))
    else fail("unknown value on an output");

  // a handshake can still complete at the first three clk_cfg edges after rst_core_n asserts
  a_no_ready_in_reset: assert property (@(posedge clk_cfg) disable iff (!reset_done)
    !rst_cfg_n || (!rst_core_n && core_reset_cfg_edges >= 3) |-> !cfg_awready && !cfg_wready && !cfg_arready)
    else fail("AXI ready while a domain is in reset");

  a_write_ready_together: assert property (@(posedge clk_cfg) disable iff (!reset_done)
    cfg_awready == cfg_wready)
    else fail("cfg_awready and cfg_wready differ");

  a_write_ready_needs_valid: assert property (@(posedge clk_cfg) disable iff (!reset_done)
    cfg_awready |-> cfg_awvalid && cfg_wvalid)
    else fail("write accepted without both cfg_awvalid and cfg_wvalid");

  a_read_ready_needs_valid: assert property (@(posedge clk_cfg) disable iff (!reset_done)
    cfg_arready |-> cfg_arvalid)
    else fail("cfg_arready without cfg_arvalid");

  a_ready_one_cycle: assert property (@(posedge clk_cfg) disable iff (!reset_done)
    cfg_awready || cfg_arready |=> !cfg_awready && !cfg_arready)
    else fail("ready held for more than one cycle");

  a_bvalid_held: assert property (@(posedge clk_cfg) disable iff (!reset_done || !rst_cfg_n)
    cfg_bvalid && !cfg_bready |=> cfg_bvalid && $stable(cfg_bresp))
    else fail("cfg_bvalid or cfg_bresp changed before cfg_bready");

  // registered outputs move only in the high phase after a rising edge
  always @(res_valid or res_phase or res_charge or res_bucket)
    if (reset_done && rst_core_n && rst_cfg_n && clk_core !== 1'b1)
      fail("result outputs changed while clk_core is low");

  always @(cfg_awready or cfg_wready or cfg_arready or cfg_bvalid or cfg_rvalid or cfg_rdata)
    if (reset_done && rst_core_n && rst_cfg_n && clk_cfg !== 1'b1)
      fail("AXI outputs changed while clk_cfg is low");

  a_rvalid_held: assert property (@(posedge clk_cfg) disable iff (!reset_done || !rst_cfg_n)
    cfg_rvalid && !cfg_rready |=> cfg_rvalid && $stable(cfg_rdata) && $stable(cfg_rresp))
    else fail("cfg_rvalid, cfg_rdata or cfg_rresp changed before cfg_rready");

endmodule
