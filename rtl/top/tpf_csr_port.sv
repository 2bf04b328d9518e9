module tpf_csr_port (
  input  logic        csr_clk,
  input  logic        port_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic        request_reg;
  logic        in_reset;
  logic        request_low;
  logic        request_forward;
  logic        ack_reg;
  logic        ack_seen;
  logic        core_reset_seen;
  logic        hold_clk;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [31:0] hold_wdata;

  logic        request_seen;
  logic        seen_low;
  logic        core_ack;
  logic        core_in_reset;
  logic        rdata_clk;
  logic [31:0] core_rdata;

  // register side
  always_ff @(posedge csr_clk) begin
    if (!port_rst_n) begin
      request_reg <= 1'b0;
    end else begin
      request_reg <= csr_req;
    end
  end

  // A request held across a port reset must not be taken again, so after the
  // reset a request is forwarded only once csr_req has been low at an edge.
  // The reset's own edges count, so that a request raised in the first cycle
  // after the release is still served. In that first cycle request_reg still
  // holds its reset value, which is no sample of csr_req.
  always_ff @(posedge csr_clk) begin
    in_reset <= !port_rst_n;
  end

  always_ff @(posedge csr_clk) begin
    if (!port_rst_n) begin
      request_low <= (request_low && in_reset) || !csr_req;
    end else if (!request_reg && !in_reset) begin
      request_low <= 1'b1;
    end
  end

  // request fields load only while idle and have no reset, because the core may still
  // be taking them when csr_rst_n is asserted
  tpf_clock_gate u_hold_gate (
    .clk(csr_clk),
    .enable(state == PORT_IDLE),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= csr_write;
    hold_address <= csr_addr[11:2];
    hold_wdata <= csr_wdata;
  end

  tpf_sync2 u_ack_sync (
    .clk(csr_clk),
    .rst_n(port_rst_n),
    .async_in(core_ack),
    .sync_out(ack_seen)
  );

  tpf_sync2 u_core_reset_sync (
    .clk(csr_clk),
    .rst_n(port_rst_n),
    .async_in(core_in_reset),
    .sync_out(core_reset_seen)
  );

  // a request that meets a core reset is acknowledged with read data 0, and one that
  // arrives while the reset is seen is never forwarded, so the core cannot take it
  always_ff @(posedge csr_clk) begin
    if (!port_rst_n) begin
      state <= PORT_IDLE;
      request_forward <= 1'b0;
      ack_reg <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (request_reg && request_low && !ack_seen) begin
            if (core_reset_seen) begin
              ack_reg <= 1'b1;
              csr_rdata <= 32'd0;
              state <= PORT_DONE;
            end else begin
              request_forward <= 1'b1;
              state <= PORT_WAIT;
            end
          end
        end
        PORT_WAIT: begin
          if (core_reset_seen) begin
            request_forward <= 1'b0;
            ack_reg <= 1'b1;
            csr_rdata <= 32'd0;
            state <= PORT_DONE;
          end else if (ack_seen) begin
            request_forward <= 1'b0;
            ack_reg <= 1'b1;
            csr_rdata <= core_rdata;
            state <= PORT_DONE;
          end
        end
        default: begin
          if (!request_reg && !ack_seen) begin
            ack_reg <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign csr_ack = ack_reg & port_rst_n;

  // core side
  // the request synchronizer is not reset, so that after a core reset the core sees the
  // request as it really is and waits for it to fall before taking another
  tpf_sync2 u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(request_forward),
    .sync_out(request_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
      seen_low <= 1'b0;
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
      if (!request_seen) begin
        core_ack <= 1'b0;
        seen_low <= 1'b1;
      end else if (seen_low) begin
        core_ack <= 1'b1;
        seen_low <= 1'b0;
      end
    end
  end

  assign access_valid = request_seen && seen_low;
  assign access_write = hold_write;
  assign access_address = hold_address;
  assign access_wdata = hold_wdata;

  // read data has no reset and changes only when a request is taken
  tpf_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(access_valid),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= access_write ? 32'd0 : access_rdata;
  end

endmodule
