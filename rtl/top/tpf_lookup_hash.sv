module tpf_lookup_hash (
  input  logic [35:0] key,
  input  logic [1:0]  level,
  output logic [10:0] set,
  output logic [24:0] tag
);

  logic [10:0] direct;
  logic [10:0] fold;

  // the low bits of each axis index the set directly, so the eight children of a brick
  // always fall in different sets
  assign direct = {key[27:24], key[15:12], key[2:0]};
  assign tag = {key[35:28], key[23:16], key[11:3]};

  assign fold = tag[10:0] ^ tag[21:11] ^ {tag[24:22], level, tag[24:22], level, level[0]};

  assign set = direct ^ fold;

endmodule
