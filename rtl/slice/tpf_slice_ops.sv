module tpf_slice_ops (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [2:0]   op_code,
  input  logic [3:0]   op_slot,
  input  logic [6:0]   op_index,
  input  logic [3:0]   op_mask,
  input  logic [2:0]   op_gen,
  input  logic [127:0] op_data,

  input  logic         drained,
  output logic         hold_updates,
  output logic         busy,

  output logic         seam_valid,
  output logic [10:0]  seam_key,
  output logic [39:0]  seam_samples,
  output logic [23:0]  seam_weights,
  output logic [3:0]   seam_mask,

  output logic         gen_write,
  output logic [3:0]   gen_slot,
  output logic [2:0]   gen_value,
  output logic         gen_live,

  output logic [7:0]   bank_enable,
  output logic [7:0]   bank_write,
  output logic [7:0]   bank_address,
  output logic [511:0] bank_write_data,
  input  logic [511:0] bank_read_data,

  output logic         rd_valid,
  output logic [127:0] rd_data
);

  localparam logic [2:0] OP_WRITE2 = 3'd0;
  localparam logic [2:0] OP_READ2 = 3'd1;
  localparam logic [2:0] OP_WRITE1 = 3'd2;
  localparam logic [2:0] OP_READ1 = 3'd3;
  localparam logic [2:0] OP_DOWN = 3'd4;
  localparam logic [2:0] OP_UP = 3'd5;
  localparam logic [2:0] OP_SEAM = 3'd6;
  localparam logic [2:0] OP_GEN = 3'd7;

  // beat register
  logic         request_q;
  logic         beat_valid;
  logic [2:0]   beat_code;
  logic [3:0]   beat_slot;
  logic [6:0]   beat_index;
  logic [3:0]   beat_mask;
  logic [2:0]   beat_gen;
  logic [127:0] beat_data;
  logic         beat_clk;

  tpf_clock_gate u_beat_gate (
    .clk(clk),
    .enable(op_ready),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_code <= op_code;
    beat_slot <= op_slot;
    beat_index <= op_index;
    beat_mask <= op_mask;
    beat_gen <= op_gen;
    beat_data <= op_data;
  end

  // a seam beat refills stages 4 to 8, which every beat needs empty, so the
  // registered op_ready drops in the cycle a seam is taken through a port term
  logic seam_taken;
  logic seam_beat;

  assign seam_taken = op_valid && op_ready && (op_code == OP_SEAM);
  assign seam_beat = beat_valid && (beat_code == OP_SEAM);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      beat_valid <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      request_q <= op_valid;
      beat_valid <= op_valid && op_ready;
      op_ready <= request_q && drained && !seam_beat && !seam_taken;
    end
  end

  // updates still in the fifo wait behind a requested op
  assign hold_updates = request_q || op_ready || beat_valid;

  // bank access
  logic [2:0] half_bank;
  logic [1:0] pair_bank;
  logic [7:0] half_address;
  logic [7:0] pair_address;
  logic [7:0] block_address;
  logic [63:0] up_data [2];

  assign half_bank = {beat_index[4], beat_index[1], beat_index[0]};
  assign half_address = {beat_slot, beat_index[6:5], beat_index[3:2]};
  assign pair_bank = {beat_index[3], beat_index[0]};
  assign pair_address = {beat_slot, beat_index[5:4], beat_index[2:1]};
  assign block_address = {beat_slot, beat_index[3:0]};

  // fine voxel x copies coarse voxel x/2
  always_comb begin
    for (int x2 = 0; x2 < 2; x2++) begin
      for (int x = 0; x < 4; x++) begin
        up_data[x2][16*x +: 16] = beat_data[16*(2*x2 + x/2) +: 16];
      end
    end
  end

  always_comb begin
    bank_enable = '0;
    bank_write = '0;
    bank_address = half_address;
    bank_write_data = '0;
    if (beat_valid) begin
      case (beat_code)
        OP_WRITE2, OP_READ2: begin
          bank_address = pair_address;
          for (int b = 0; b < 8; b++) begin
            if (b[2:1] == pair_bank) begin
              bank_enable[b] = 1'b1;
              bank_write[b] = (beat_code == OP_WRITE2);
              bank_write_data[64*b +: 64] = beat_data[64*b[0] +: 64];
            end
          end
        end
        OP_WRITE1, OP_READ1: begin
          for (int b = 0; b < 8; b++) begin
            if (b[2:0] == half_bank) begin
              bank_enable[b] = 1'b1;
              bank_write[b] = (beat_code == OP_WRITE1);
              bank_write_data[64*b +: 64] = beat_data[63:0];
            end
          end
        end
        OP_DOWN, OP_UP: begin
          bank_address = block_address;
          bank_enable = '1;
          for (int b = 0; b < 8; b++) begin
            bank_write[b] = (beat_code == OP_UP);
            bank_write_data[64*b +: 64] = up_data[b[0]];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // seam and generation
  assign seam_valid = seam_beat;
  assign seam_key = {beat_slot, beat_index};
  assign seam_samples = beat_data[39:0];
  assign seam_weights = beat_data[63:40];
  assign seam_mask = beat_mask;

  assign gen_write = beat_valid && (beat_code == OP_GEN);
  assign gen_slot = beat_slot;
  assign gen_value = beat_gen;
  assign gen_live = beat_mask[0];

  // read return, with one-hot bank selects because they fan out to every data bit
  logic       read_valid_q;
  logic       read_down;
  logic [7:0] read_low_select;
  logic [7:0] read_high_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_valid_q <= beat_valid && ((beat_code == OP_READ2) || (beat_code == OP_READ1) || (beat_code == OP_DOWN));
      rd_valid <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      read_down <= (beat_code == OP_DOWN);
      read_low_select <= '0;
      read_high_select <= '0;
      if (beat_code == OP_READ2) begin
        read_low_select[{pair_bank, 1'b0}] <= 1'b1;
        read_high_select[{pair_bank, 1'b1}] <= 1'b1;
      end else if (beat_code == OP_READ1) begin
        read_low_select[half_bank] <= 1'b1;
      end
    end
  end

  // block average, summed as a balanced tree because it follows the macro output
  logic [63:0] average;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [9:0]  tsdf [8];
      logic [5:0]         weight [8];
      logic signed [10:0] tsdf_pair [4];
      logic [6:0]         weight_pair [4];
      logic signed [11:0] tsdf_quad [2];
      logic [7:0]         weight_quad [2];
      logic [9:0]         tsdf_average;
      logic [5:0]         weight_average;

      for (int row = 0; row < 4; row++) begin
        for (int j = 0; j < 2; j++) begin
          tsdf[2*row + j] = bank_read_data[64*(2*row + i/2) + 16*(2*(i%2) + j) +: 10];
          weight[2*row + j] = bank_read_data[64*(2*row + i/2) + 16*(2*(i%2) + j) + 10 +: 6];
        end
      end
      for (int k = 0; k < 4; k++) begin
        tsdf_pair[k] = 11'(tsdf[2*k]) + 11'(tsdf[2*k+1]);
        weight_pair[k] = 7'(weight[2*k]) + 7'(weight[2*k+1]);
      end
      for (int k = 0; k < 2; k++) begin
        tsdf_quad[k] = 12'(tsdf_pair[2*k]) + 12'(tsdf_pair[2*k+1]);
        weight_quad[k] = 8'(weight_pair[2*k]) + 8'(weight_pair[2*k+1]);
      end
      tsdf_average = 10'((13'(tsdf_quad[0]) + 13'(tsdf_quad[1]) + 13'sd4) >>> 3);
      weight_average = 6'((9'(weight_quad[0]) + 9'(weight_quad[1]) + 9'd4) >> 3);
      average[16*i +: 16] = {weight_average, tsdf_average};
    end
  end

  logic [127:0] read_result;
  logic         rd_clk;

  always_comb begin
    read_result = read_down ? {64'd0, average} : '0;
    for (int b = 0; b < 8; b++) begin
      read_result[63:0] = read_result[63:0] | (bank_read_data[64*b +: 64] & {64{read_low_select[b]}});
      read_result[127:64] = read_result[127:64] | (bank_read_data[64*b +: 64] & {64{read_high_select[b]}});
    end
  end

  tpf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_valid_q),
    .scan_en(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= read_result;
  end

  assign busy = beat_valid || read_valid_q || rd_valid;

endmodule
