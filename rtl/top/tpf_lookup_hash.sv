module tpf_lookup_hash (
  input  logic [35:0] key,
  input  logic [1:0]  level,
  output logic [10:0] set,
  output logic [24:0] tag
);

  logic [11:0] key_x;
  logic [11:0] key_y;
  logic [11:0] key_z;
  logic [10:0] direct;
  logic [10:0] fold;

  assign key_x = key[11:0];
  assign key_y = key[23:12];
  assign key_z = key[35:24];

  // the low bits of each axis index the set directly, so the eight children of a brick
  // always fall in different sets
  assign direct = {key_z[3:0], key_y[3:0], key_x[2:0]};
  assign tag = {key_z[11:4], key_y[11:4], key_x[11:3]};

  // the next bits of each axis fold onto another axis's field, so a straight run of
  // keys along any axis fills distinct sets
  assign fold[2:0] = key_y[6:4] ^ key_z[10:8] ^ {1'b0, level};
  assign fold[6:3] = key_z[7:4] ^ key_x[10:7];
  assign fold[10:7] = key_x[6:3] ^ key_y[10:7] ^ {key_z[11], key_y[11], key_x[11], 1'b0};

  assign set = direct ^ fold;

endmodule
