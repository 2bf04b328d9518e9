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
  logic       read_stage_valid;
  logic       read_down;
  logic       read_stage_down;
  logic [7:0] read_low_select;
  logic [7:0] read_high_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_stage_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_valid_q <= beat_valid && ((beat_code == OP_READ2) || (beat_code == OP_READ1) || (beat_code == OP_DOWN));
      read_stage_valid <= read_valid_q;
      rd_valid <= read_stage_valid;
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
    if (read_valid_q) begin
      read_stage_down <= read_down;
    end
  end

  // The bank outputs arrive late in their cycle, so a read is registered once
  // before rd_data and a block average is only reduced to carry-save form
  // there. This makes the read latency four cycles.
  typedef struct packed {
    logic [12:0] sum;
    logic [12:0] carry;
  } redundant_t;

  function automatic redundant_t compress(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c);
    redundant_t out;
    out.sum = a ^ b ^ c;
    out.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return out;
  endfunction

  // eight voxel fields plus the rounding constant 4
  function automatic redundant_t reduce(input logic [12:0] rows [9]);
    redundant_t level [7];
    level[0] = compress(rows[0], rows[1], rows[2]);
    level[1] = compress(rows[3], rows[4], rows[5]);
    level[2] = compress(rows[6], rows[7], rows[8]);
    level[3] = compress(level[0].sum, level[0].carry, level[1].sum);
    level[4] = compress(level[1].carry, level[2].sum, level[2].carry);
    level[5] = compress(level[3].sum, level[3].carry, level[4].sum);
    level[6] = compress(level[5].sum, level[5].carry, level[4].carry);
    return level[6];
  endfunction

  logic [127:0] read_word;
  redundant_t   tsdf_total [4];
  redundant_t   weight_total [4];

  always_comb begin
    read_word = '0;
    for (int b = 0; b < 8; b++) begin
      read_word[63:0] = read_word[63:0] | (bank_read_data[64*b +: 64] & {64{read_low_select[b]}});
      read_word[127:64] = read_word[127:64] | (bank_read_data[64*b +: 64] & {64{read_high_select[b]}});
    end
  end

  // coarse voxel i takes fine voxels 2i and 2i+1 of the block's four rows
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [12:0] tsdf_rows [9];
      logic [12:0] weight_rows [9];

      for (int row = 0; row < 4; row++) begin
        for (int j = 0; j < 2; j++) begin
          logic [15:0] voxel;

          voxel = bank_read_data[64*(2*row + i/2) + 16*(2*(i%2) + j) +: 16];
          tsdf_rows[2*row + j] = 13'($signed(voxel[9:0]));
          weight_rows[2*row + j] = 13'(voxel[15:10]);
        end
      end
      tsdf_rows[8] = 13'd4;
      weight_rows[8] = 13'd4;
      tsdf_total[i] = reduce(tsdf_rows);
      weight_total[i] = reduce(weight_rows);
    end
  end

  logic         read_stage_clk;
  logic [127:0] read_word_q;
  redundant_t   tsdf_total_q [4];
  redundant_t   weight_total_q [4];

  tpf_clock_gate u_read_stage_gate (
    .clk(clk),
    .enable(read_valid_q),
    .scan_en(scan_en),
    .gated_clk(read_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    read_word_q <= read_word;
    tsdf_total_q <= tsdf_total;
    weight_total_q <= weight_total;
  end

  // block average
  logic [63:0]  average;
  logic [127:0] read_result;
  logic         rd_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [12:0] tsdf_sum;
      logic [12:0] weight_sum;

      tsdf_sum = tsdf_total_q[i].sum + tsdf_total_q[i].carry;
      weight_sum = weight_total_q[i].sum + weight_total_q[i].carry;
      average[16*i +: 16] = {weight_sum[8:3], tsdf_sum[12:3]};
    end
    read_result = read_stage_down ? {64'd0, average} : read_word_q;
  end

  tpf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_stage_valid),
    .scan_en(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= read_result;
  end

endmodule
