module bpd_axi (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         core_rst_n,
  input  wire         reg_rst_n,
  input  wire  [15:0] cfg_awaddr,
  input  wire         cfg_awvalid,
  output logic        cfg_awready,
  input  wire  [31:0] cfg_wdata,
  input  wire  [3:0]  cfg_wstrb,
  input  wire         cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  wire         cfg_bready,
  input  wire  [15:0] cfg_araddr,
  input  wire         cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  wire         cfg_rready,
  output logic        request_start,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  wire         response_valid,
  input  wire         response_error,
  input  wire  [31:0] response_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ADDRESS,
    READ_ADDRESS,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   domains_ready;
  logic   write_accept;
  logic   read_accept;

  // both core-side reset states reach the slave through one synchronizer
  logic [1:0] ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sync <= '0;
    end else begin
      ready_sync <= {ready_sync[0], core_rst_n & reg_rst_n};
    end
  end

  assign domains_ready = ready_sync[1];
  assign write_accept = (state == WRITE_ADDRESS) & cfg_awvalid & cfg_wvalid;
  assign read_accept = (state == READ_ADDRESS) & cfg_arvalid;
  assign request_start = write_accept | read_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= 2'b00;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= 2'b00;
    end else begin
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      case (state)
        IDLE: begin
          if (domains_ready & cfg_awvalid & cfg_wvalid) begin
            cfg_awready <= 1'b1;
            cfg_wready <= 1'b1;
            state <= WRITE_ADDRESS;
          end else if (domains_ready & cfg_arvalid) begin
            cfg_arready <= 1'b1;
            state <= READ_ADDRESS;
          end
        end
        WRITE_ADDRESS: begin
          if (write_accept) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        READ_ADDRESS: begin
          if (read_accept) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        WAIT: begin
          if (response_valid & request_write) begin
            cfg_bvalid <= 1'b1;
            cfg_bresp <= response_error ? 2'b10 : 2'b00;
            state <= WRITE_RESPONSE;
          end else if (response_valid) begin
            cfg_rvalid <= 1'b1;
            cfg_rresp <= response_error ? 2'b10 : 2'b00;
            state <= READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (cfg_bready) begin
            cfg_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (cfg_rready) begin
            cfg_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // transfer payload
  wire request_clk;

  bpd_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (request_start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= write_accept;
    request_address <= write_accept ? cfg_awaddr : cfg_araddr;
    request_wdata <= cfg_wdata;
    request_wstrb <= cfg_wstrb;
  end

  // read data, zero when refused
  wire read_clk;

  bpd_clock_gate u_gate_read (
    .clk       (clk),
    .enable    ((state == WAIT) & response_valid & !request_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= response_error ? 32'd0 : response_rdata;
    end
  end

endmodule
