module tpf_fusion_lane (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] old_voxel,
  input  logic [16:0] sample_product,
  input  logic [5:0]  sample_weight,
  input  logic        enable,
  output logic [15:0] new_voxel
);

  // The sums are written as explicit carry-save trees with one carry-propagate
  // add each, because the mapped operators came out as ripple arrays that did
  // not fit stages 6 and 7.
  localparam int WIDTH = 26;

  typedef struct packed {
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
  } redundant_t;

  function automatic redundant_t compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                          input logic [WIDTH-1:0] c);
    redundant_t out;
    out.sum = a ^ b ^ c;
    out.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return out;
  endfunction

  // stage 6
  logic signed [9:0]  tsdf;
  logic [5:0]         weight;
  logic [WIDTH-1:0]   tsdf_rows [7];
  redundant_t         tsdf_first [2];
  redundant_t         tsdf_second;
  redundant_t         tsdf_third;
  redundant_t         tsdf_fourth;
  logic [16:0]        numerator;
  logic [6:0]         weight_sum;
  logic [15:0]        reciprocal;

  assign tsdf = old_voxel[9:0];
  assign weight = old_voxel[15:10];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      tsdf_rows[j] = weight[j] ? WIDTH'(tsdf) << j : '0;
    end
    tsdf_rows[6] = WIDTH'($signed(sample_product));
  end

  // the sample product is ready early, so it joins last
  assign tsdf_first[0] = compress(tsdf_rows[0], tsdf_rows[1], tsdf_rows[2]);
  assign tsdf_first[1] = compress(tsdf_rows[3], tsdf_rows[4], tsdf_rows[5]);
  assign tsdf_second = compress(tsdf_first[0].sum, tsdf_first[0].carry, tsdf_first[1].sum);
  assign tsdf_third = compress(tsdf_second.sum, tsdf_second.carry, tsdf_first[1].carry);
  assign tsdf_fourth = compress(tsdf_third.sum, tsdf_third.carry, tsdf_rows[6]);
  assign numerator = 17'(tsdf_fourth.sum + tsdf_fourth.carry);

  assign weight_sum = {1'b0, weight} + {1'b0, sample_weight};

  tpf_reciprocal_table u_table (
    .weight_sum(weight_sum),
    .reciprocal(reciprocal)
  );

  // radix-4 booth digits of the reciprocal, digit i from bits 2i+1 to 2i-1
  logic [18:0] booth_bits;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [8:0]  digit_negative;

  assign booth_bits = {2'b00, reciprocal, 1'b0};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [2:0] triple;

      triple = booth_bits[2*i +: 3];
      digit_one[i] = triple[1] ^ triple[0];
      digit_two[i] = (triple == 3'b100) || (triple == 3'b011);
      digit_negative[i] = triple[2] && !(triple[1] && triple[0]);
    end
  end

  logic [16:0] numerator_q;
  logic [8:0]  digit_one_q;
  logic [8:0]  digit_two_q;
  logic [8:0]  digit_negative_q;
  logic [6:0]  weight_sum_q;
  logic        keep_q;
  logic [15:0] old_voxel_q;

  always_ff @(posedge clk) begin
    if (load) begin
      numerator_q <= numerator;
      digit_one_q <= digit_one;
      digit_two_q <= digit_two;
      digit_negative_q <= digit_negative;
      weight_sum_q <= weight_sum;
      keep_q <= !enable || (weight_sum == 7'd0);
      old_voxel_q <= old_voxel;
    end
  end

  // stage 7
  // Each negative digit adds its +1 in a free low bit of the next row. The
  // rounding constant 2^14 shares bit 14 of the top row with digit 7, so the
  // pair is stored as 2^15 when digit 7 is negative and as 2^14 otherwise.
  logic [WIDTH-1:0] multiplicand;
  logic [WIDTH-1:0] scale_rows [9];
  redundant_t       scale_first [3];
  redundant_t       scale_second [2];
  redundant_t       scale_third;
  redundant_t       scale_fourth;
  logic [WIDTH-1:0] scaled;

  assign multiplicand = WIDTH'($signed(numerator_q));

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic [WIDTH-1:0] magnitude;

      magnitude = (digit_one_q[i] ? multiplicand : '0) | (digit_two_q[i] ? multiplicand << 1 : '0);
      scale_rows[i] = (magnitude ^ {WIDTH{digit_negative_q[i]}}) << (2 * i);
      if (i > 0) begin
        scale_rows[i][2*i-2] = digit_negative_q[i-1];
      end
    end
    scale_rows[8][15] = digit_negative_q[7];
    scale_rows[8][14] = !digit_negative_q[7];
  end

  assign scale_first[0] = compress(scale_rows[0], scale_rows[1], scale_rows[2]);
  assign scale_first[1] = compress(scale_rows[3], scale_rows[4], scale_rows[5]);
  assign scale_first[2] = compress(scale_rows[6], scale_rows[7], scale_rows[8]);
  assign scale_second[0] = compress(scale_first[0].sum, scale_first[0].carry, scale_first[1].sum);
  assign scale_second[1] = compress(scale_first[1].carry, scale_first[2].sum, scale_first[2].carry);
  assign scale_third = compress(scale_second[0].sum, scale_second[0].carry, scale_second[1].sum);
  assign scale_fourth = compress(scale_third.sum, scale_third.carry, scale_second[1].carry);
  assign scaled = scale_fourth.sum + scale_fourth.carry;

  // With |n| <= 512 * (w + v) the rounded quotient lies in -513 to 512, so
  // bits 25:15 hold it and only 512 and -513 saturate. Their low ten bits are
  // the complements of 511 and -512, so saturation inverts them.
  logic [10:0] rounded;
  logic [9:0]  tsdf_new;
  logic [5:0]  weight_new;

  assign rounded = scaled[25:15];
  assign tsdf_new = rounded[9:0] ^ {10{rounded[10] ^ rounded[9]}};
  assign weight_new = weight_sum_q[6] ? 6'd63 : weight_sum_q[5:0];
  assign new_voxel = keep_q ? old_voxel_q : {weight_new, tsdf_new};

endmodule
