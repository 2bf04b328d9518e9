module tpf_slot_pick (
  input  logic [63:0] candidates,
  input  logic [1:0]  last_slice,
  output logic        found,
  output logic [5:0]  slot
);

  logic [3:0] slice_has;
  logic [3:0] lowest [4];

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_has[slice] = |candidates[16*slice +: 16];
      lowest[slice] = 4'd0;
      for (int index = 15; index >= 0; index--) begin
        if (candidates[16*slice + index]) begin
          lowest[slice] = 4'(index);
        end
      end
    end
  end

  // next slice after the last one used that has a candidate
  always_comb begin
    logic [1:0] slice;
    found = 1'b0;
    slot = 6'd0;
    for (int step = 1; step <= 4; step++) begin
      slice = last_slice + 2'(step);
      if (!found && slice_has[slice]) begin
        found = 1'b1;
        slot = {slice, lowest[slice]};
      end
    end
  end

endmodule
