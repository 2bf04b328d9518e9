module tpf_fusion_pipe #(
  parameter int LANES = 4,
  localparam int PORTS = (LANES == 8) ? 2 : 1,
  localparam int PORT_LANES = LANES / PORTS,
  localparam int BEATS = 4 / PORT_LANES,
  localparam int AGE_S8 = 3 + BEATS
) (
  input  logic                  clk,
  input  logic                  advance,
  input  logic [39:0]           samples,
  input  logic [23:0]           weights,
  input  logic [3:0]            mask,
  input  logic [AGE_S8:1]       stage_valid,
  input  logic [1:0]            old_source,
  input  logic                  old_result_port,
  input  logic [7:0]            old_bank_select,
  input  logic [63:0]           forward_data,
  input  logic                  s5_forward,
  input  logic                  s5_forward_port,
  input  logic [511:0]          bank_data,
  input  logic [PORTS*64-1:0]   results,
  input  logic [PORTS*64-1:0]   next_results,
  output logic [63:0]           next_result,
  output logic [63:0]           result
);

  localparam logic [1:0] SOURCE_FORWARD = 2'd1;
  localparam logic [1:0] SOURCE_RESULT = 2'd2;

  // stage 5
  logic [39:0] s5_samples;
  logic [23:0] s5_weights;
  logic [3:0]  s5_mask;
  logic [63:0] s5_bank_data;
  logic [63:0] s5_old;

  always_ff @(posedge clk) begin
    if (advance) begin
      s5_samples <= samples;
      s5_weights <= weights;
      s5_mask <= mask;
    end
  end

  // s*v from six shifted rows in carry-save form, kept out of the stage 6 recurrence
  function automatic logic [16:0] weigh(input logic [9:0] sample, input logic [5:0] weight);
    logic [16:0] rows [6];
    logic [16:0] sum [4];
    logic [16:0] carry [4];

    for (int j = 0; j < 6; j++) begin
      rows[j] = weight[j] ? 17'($signed(sample)) << j : '0;
    end
    sum[0] = rows[0] ^ rows[1] ^ rows[2];
    carry[0] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum[1] = rows[3] ^ rows[4] ^ rows[5];
    carry[1] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum[2] = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    sum[3] = sum[2] ^ carry[2] ^ carry[1];
    carry[3] = ((sum[2] & carry[2]) | (sum[2] & carry[1]) | (carry[2] & carry[1])) << 1;
    return sum[3] + carry[3];
  endfunction

  logic [67:0] s5_products;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      s5_products[17*v +: 17] = weigh(s5_samples[10*v +: 10], s5_weights[6*v +: 6]);
    end
  end

  always_comb begin
    s5_bank_data = '0;
    for (int b = 0; b < 8; b++) begin
      s5_bank_data = s5_bank_data | (bank_data[64*b +: 64] & {64{old_bank_select[b]}});
    end
  end

  always_comb begin
    case (old_source)
      SOURCE_FORWARD: s5_old = forward_data;
      SOURCE_RESULT: s5_old = results[64*old_result_port +: 64];
      default: s5_old = s5_bank_data;
    endcase
  end

  // stage 6
  logic [67:0] s6_products;
  logic [23:0] s6_weights;
  logic [3:0]  s6_mask;
  logic [63:0] s6_old;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      s6_products <= s5_products;
      s6_weights <= s5_weights;
      s6_mask <= s5_mask;
    end
  end

  // a two-cycle update is at ages 2 and 3 in stage 6 and at ages 3 and 4 in stage 7
  logic       s6_active;
  logic       s6_beat;
  logic       s7_active;
  logic       s7_beat;
  logic [3:0] result_load;

  if (BEATS == 2) begin : g_two_beats
    assign s6_active = stage_valid[2] || stage_valid[3];
    assign s6_beat = stage_valid[3];
    assign s7_active = stage_valid[3] || stage_valid[4];
    assign s7_beat = stage_valid[4];
  end else begin : g_one_beat
    assign s6_active = stage_valid[2];
    assign s6_beat = 1'b0;
    assign s7_active = stage_valid[3];
    assign s7_beat = 1'b0;
  end

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      result_load[v] = s7_active && (int'(s7_beat) == v / PORT_LANES);
    end
  end

  // An update that follows the previous update of its half-row by two cycles
  // takes that update's stage 7 output straight into s6_old, which keeps the
  // forwarding select out of stage 6. With two beats, voxels 2 and 3 of that
  // output arrive one cycle later, during the first stage 6 beat.
  logic [63:0] forward_voxels;
  logic [63:0] stage5_voxels;

  // flat and-or selects, because the stage 7 output is the late input here
  always_comb begin
    forward_voxels = '0;
    for (int q = 0; q < PORTS; q++) begin
      forward_voxels = forward_voxels | (next_results[64*q +: 64] & {64{s5_forward && (int'(s5_forward_port) == q)}});
    end
    stage5_voxels = s5_old & {64{!s5_forward}};
  end

  if (BEATS == 2) begin : g_two_beat_old
    logic s6_forward;

    always_ff @(posedge clk) begin
      if (stage_valid[1]) begin
        s6_forward <= s5_forward;
      end
    end

    always_ff @(posedge clk) begin
      for (int v = 0; v < 4; v++) begin
        if (stage_valid[1]) begin
          s6_old[16*v +: 16] <= (s5_forward && result_load[v]) ? forward_voxels[16*v +: 16] : s5_old[16*v +: 16];
        end else if (stage_valid[2] && s6_forward && result_load[v]) begin
          s6_old[16*v +: 16] <= forward_voxels[16*v +: 16];
        end
      end
    end
  end else begin : g_one_beat_old
    // stage 6 lasts one cycle, so s6_old loads every cycle
    always_ff @(posedge clk) begin
      s6_old <= forward_voxels | stage5_voxels;
    end
  end

  // lanes
  logic [15:0] new_voxel [PORT_LANES];

  for (genvar l = 0; l < PORT_LANES; l++) begin : g_lane
    logic [1:0]  voxel;
    logic [15:0] old_voxel;

    assign voxel = 2'(l + PORT_LANES * int'(s6_beat));
    assign old_voxel = s6_old[16*voxel +: 16];

    tpf_fusion_lane u_lane (
      .clk(clk),
      .load(s6_active),
      .old_voxel(old_voxel),
      .sample_product(s6_products[17*voxel +: 17]),
      .sample_weight(s6_weights[6*voxel +: 6]),
      .enable(s6_mask[voxel]),
      .new_voxel(new_voxel[l])
    );
  end

  // stage 8 result, read only in the cycle after stage 7 when an update takes one beat
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      next_result[16*v +: 16] = new_voxel[v % PORT_LANES];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (BEATS == 1 || result_load[v]) begin
        result[16*v +: 16] <= next_result[16*v +: 16];
      end
    end
  end

endmodule
