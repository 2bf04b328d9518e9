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
  input  logic                  s6_forward,
  input  logic                  s6_result_port,
  input  logic [511:0]          bank_data,
  input  logic [PORTS*64-1:0]   results,
  output logic [63:0]           result
);

  localparam logic [1:0] SOURCE_FORWARD = 2'd1;
  localparam logic [1:0] SOURCE_RESULT = 2'd2;

  // sample products, kept out of the stage 6 recurrence
  logic [67:0] products;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      products[17*v +: 17] = $signed(samples[10*v +: 10]) * $signed({1'b0, weights[6*v +: 6]});
    end
  end

  // stage 5
  logic [67:0] s5_products;
  logic [23:0] s5_weights;
  logic [3:0]  s5_mask;
  logic [63:0] s5_bank_data;
  logic [63:0] s5_old;

  always_ff @(posedge clk) begin
    if (advance) begin
      s5_products <= products;
      s5_weights <= weights;
      s5_mask <= mask;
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
      s6_old <= s5_old;
    end
  end

  // a two-cycle update is at ages 2 and 3 in stage 6 and at ages 3 and 4 in stage 7
  logic s6_active;
  logic s6_beat;
  logic s7_active;
  logic s7_beat;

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

  // lanes
  logic [63:0] forward_result;

  assign forward_result = results[64*s6_result_port +: 64];

  logic [15:0] new_voxel [PORT_LANES];

  for (genvar l = 0; l < PORT_LANES; l++) begin : g_lane
    logic [1:0]  voxel;
    logic [15:0] old_voxel;

    assign voxel = 2'(l + PORT_LANES * int'(s6_beat));
    assign old_voxel = s6_forward ? forward_result[16*voxel +: 16] : s6_old[16*voxel +: 16];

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

  // stage 8 result
  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (s7_active && (int'(s7_beat) == v / PORT_LANES)) begin
        result[16*v +: 16] <= new_voxel[v % PORT_LANES];
      end
    end
  end

endmodule
