module tpf_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  output logic [11:0] thresh0,
  output logic [11:0] thresh1,
  output logic [11:0] hyst,
  output logic [15:0] window,
  output logic        flush_start,
  input  logic        flush_busy,
  input  logic        sweep_done,
  input  logic        barrier_done,
  input  logic        request_busy,

  input  logic [3:0]  slice_drop,
  input  logic [3:0]  slice_retire,
  input  logic        granted,
  input  logic        retried,
  input  logic        resampled,
  input  logic        fill_sent,
  input  logic        evict_sent
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_THRESH0 = 10'h004;
  localparam logic [9:0] ADDRESS_THRESH1 = 10'h005;
  localparam logic [9:0] ADDRESS_HYST = 10'h006;
  localparam logic [9:0] ADDRESS_WINDOW = 10'h007;
  localparam logic [9:0] ADDRESS_DROP_COUNT = 10'h008;
  localparam logic [9:0] ADDRESS_UPDATE_COUNT = 10'h009;
  localparam logic [9:0] ADDRESS_GRANT_COUNT = 10'h00a;
  localparam logic [9:0] ADDRESS_RETRY_COUNT = 10'h00b;
  localparam logic [9:0] ADDRESS_RESAMPLE_COUNT = 10'h00c;
  localparam logic [9:0] ADDRESS_FILL_COUNT = 10'h00d;
  localparam logic [9:0] ADDRESS_EVICT_COUNT = 10'h00e;

  localparam logic [31:0] IDENTIFICATION = 32'h5450_4601;

  logic        write;
  logic [3:0]  drop_reg;
  logic [3:0]  retire_reg;
  logic [2:0]  drop_sum;
  logic [2:0]  retire_sum;
  logic [31:0] drop_count;
  logic [31:0] update_count;
  logic [31:0] grant_count;
  logic [31:0] retry_count;
  logic [31:0] resample_count;
  logic [31:0] fill_count;
  logic [31:0] evict_count;

  assign write = access_valid && access_write;

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thresh0 <= 12'h100;
      thresh1 <= 12'h400;
      hyst <= 12'h020;
      window <= 16'h0400;
      flush_start <= 1'b0;
    end else begin
      flush_start <= write && access_address == ADDRESS_CTRL && access_wdata[0];
      if (write && access_address == ADDRESS_THRESH0) begin
        thresh0 <= access_wdata[11:0];
      end
      if (write && access_address == ADDRESS_THRESH1) begin
        thresh1 <= access_wdata[11:0];
      end
      if (write && access_address == ADDRESS_HYST) begin
        hyst <= access_wdata[11:0];
      end
      if (write && access_address == ADDRESS_WINDOW) begin
        window <= access_wdata[15:0];
      end
    end
  end

  // counters
  assign drop_sum = {2'b00, drop_reg[0]} + {2'b00, drop_reg[1]} + {2'b00, drop_reg[2]} + {2'b00, drop_reg[3]};
  assign retire_sum = {2'b00, retire_reg[0]} + {2'b00, retire_reg[1]} + {2'b00, retire_reg[2]} + {2'b00, retire_reg[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_reg <= 4'd0;
      retire_reg <= 4'd0;
      drop_count <= 32'd0;
      update_count <= 32'd0;
      grant_count <= 32'd0;
      retry_count <= 32'd0;
      resample_count <= 32'd0;
      fill_count <= 32'd0;
      evict_count <= 32'd0;
    end else begin
      drop_reg <= slice_drop;
      retire_reg <= slice_retire;
      drop_count <= drop_count + 32'(drop_sum);
      update_count <= update_count + 32'(retire_sum);
      grant_count <= grant_count + 32'(granted);
      retry_count <= retry_count + 32'(retried);
      resample_count <= resample_count + 32'(resampled);
      fill_count <= fill_count + 32'(fill_sent);
      evict_count <= evict_count + 32'(evict_sent);
    end
  end

  // read
  always_comb begin
    case (access_address)
      ADDRESS_ID: access_rdata = IDENTIFICATION;
      ADDRESS_CTRL: access_rdata = {31'd0, flush_busy};
      ADDRESS_STATUS: access_rdata = {29'd0, request_busy, barrier_done, sweep_done};
      ADDRESS_THRESH0: access_rdata = {20'd0, thresh0};
      ADDRESS_THRESH1: access_rdata = {20'd0, thresh1};
      ADDRESS_HYST: access_rdata = {20'd0, hyst};
      ADDRESS_WINDOW: access_rdata = {16'd0, window};
      ADDRESS_DROP_COUNT: access_rdata = drop_count;
      ADDRESS_UPDATE_COUNT: access_rdata = update_count;
      ADDRESS_GRANT_COUNT: access_rdata = grant_count;
      ADDRESS_RETRY_COUNT: access_rdata = retry_count;
      ADDRESS_RESAMPLE_COUNT: access_rdata = resample_count;
      ADDRESS_FILL_COUNT: access_rdata = fill_count;
      ADDRESS_EVICT_COUNT: access_rdata = evict_count;
      default: access_rdata = 32'd0;
    endcase
  end

endmodule
