module tpf_fusion_lane (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] old_voxel,
  input  logic [16:0] sample_product,
  input  logic [5:0]  sample_weight,
  input  logic        enable,
  output logic [15:0] new_voxel
);

  // stage 6
  logic signed [9:0]  tsdf;
  logic signed [16:0] tsdf_product;
  logic signed [16:0] numerator;
  logic [6:0]         weight_sum;
  logic [15:0]        reciprocal;

  assign tsdf = old_voxel[9:0];
  assign tsdf_product = tsdf * $signed({1'b0, old_voxel[15:10]});
  assign numerator = tsdf_product + $signed(sample_product);
  assign weight_sum = {1'b0, old_voxel[15:10]} + {1'b0, sample_weight};

  tpf_reciprocal_table u_table (
    .weight_sum(weight_sum),
    .reciprocal(reciprocal)
  );

  logic signed [16:0] numerator_q;
  logic [15:0]        reciprocal_q;
  logic [6:0]         weight_sum_q;
  logic               keep_q;
  logic [15:0]        old_voxel_q;

  always_ff @(posedge clk) begin
    if (load) begin
      numerator_q <= numerator;
      reciprocal_q <= reciprocal;
      weight_sum_q <= weight_sum;
      keep_q <= !enable || (weight_sum == 7'd0);
      old_voxel_q <= old_voxel;
    end
  end

  // stage 7
  logic signed [26:0] scaled;
  logic signed [11:0] rounded;
  logic [9:0]         tsdf_new;
  logic [5:0]         weight_new;

  // n / k lies within -512 to 511, so the product never leaves 26 bits and
  // the upper partial product bits are dropped to shorten the multiplier
  assign scaled = 27'(numerator_q * $signed({1'b0, reciprocal_q}));
  assign rounded = 12'((scaled + 27'sd16384) >>> 15);

  always_comb begin
    if (rounded > 12'sd511) begin
      tsdf_new = 10'd511;
    end else if (rounded < -12'sd512) begin
      tsdf_new = 10'h200;
    end else begin
      tsdf_new = rounded[9:0];
    end
  end

  assign weight_new = weight_sum_q[6] ? 6'd63 : weight_sum_q[5:0];
  assign new_voxel = keep_q ? old_voxel_q : {weight_new, tsdf_new};

endmodule
