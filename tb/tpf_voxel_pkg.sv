`timescale 1ns/1ps

package tpf_voxel_pkg;

  // round(2^15 / k), halves up
  function automatic int reciprocal(int k);
    return (65536 + k) / (2 * k);
  endfunction

  // corner cases met by the model, for the run summary
  int unsigned zero_sums = 0;
  int unsigned full_sums = 0;
  int unsigned saturations = 0;

  function automatic bit [15:0] fuse_voxel(bit [15:0] voxel, int sample, int weight);
    int     tsdf;
    int     old_weight;
    int     sum;
    int     new_weight;
    longint numerator;
    longint scaled;

    tsdf = $signed(voxel[9:0]);
    old_weight = int'(voxel[15:10]);
    sum = old_weight + weight;
    if (sum == 0) begin
      zero_sums++;
      return voxel;
    end
    if (sum == 126)
      full_sums++;

    numerator = longint'(tsdf) * old_weight + longint'(sample) * weight;
    scaled = (numerator * reciprocal(sum) + 16384) >>> 15;
    if (scaled > 511 || scaled < -512)
      saturations++;
    if (scaled > 511)
      scaled = 511;
    if (scaled < -512)
      scaled = -512;
    new_weight = (sum > 63) ? 63 : sum;
    return {new_weight[5:0], scaled[9:0]};
  endfunction

  function automatic bit [15:0] make_voxel(int tsdf, int weight);
    return {weight[5:0], tsdf[9:0]};
  endfunction

endpackage
