module tpf_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         async_rst_n,
  input  logic         scan_en,
  input  logic         enable,

  input  logic [3:0]   prj_upd_valid,
  output logic [3:0]   prj_upd_ready,
  input  logic [255:0] prj_upd_data,

  output logic [3:0]   upd_valid,
  output logic [247:0] upd_data,
  input  logic [3:0]   upd_credit,

  output logic [63:0]  queued
);

  logic [3:0]  head_valid;
  logic [63:0] head [4];
  logic [3:0]  tail_valid;
  logic [63:0] tail [4];
  logic [3:0]  pop;
  logic [61:0] word [4];

  logic [3:0]  request [4];
  logic [3:0]  grant [4];
  logic [1:0]  pointer [4];
  logic [2:0]  credits [4];
  logic [3:0]  granted;

  logic [61:0] dispatch [4];
  logic [3:0]  dispatch_valid;

  // st_pending shows an update from cycle 4, so the dispatch register is kept for cycle 3
  logic [3:0]  shadow_valid;
  logic [3:0]  shadow_slot [4];

  logic [3:0]  presented;
  logic [5:0]  presented_slot [4];

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic gate_rst_n;

    tpf_gate_reset u_gate_sync (
      .clk(clk),
      .rst_n(async_rst_n),
      .gate_rst_n(gate_rst_n)
    );

    tpf_skid_buffer #(
      .WIDTH(64)
    ) u_skid (
      .clk(clk),
      .rst_n(rst_n),
      .gate_rst_n(gate_rst_n),
      .enable(enable),
      .in_valid(prj_upd_valid[lane]),
      .in_ready(prj_upd_ready[lane]),
      .in_data(prj_upd_data[64*lane +: 64]),
      .out_valid(head_valid[lane]),
      .out_ready(pop[lane]),
      .out_data(head[lane]),
      .tail_valid(tail_valid[lane]),
      .tail(tail[lane])
    );

    // slice word: weights, samples, half-row, generation, slot
    assign word[lane] = {head[lane][63:9], head[lane][2:0], head[lane][6:3]};
  end

  // round-robin arbiters
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic found;
      logic [1:0] lane;
      found = 1'b0;
      grant[slice] = 4'b0000;
      for (int lane_index = 0; lane_index < 4; lane_index++) begin
        request[slice][lane_index] = head_valid[lane_index] && head[lane_index][8:7] == 2'(slice);
      end
      for (int step = 1; step <= 4; step++) begin
        lane = pointer[slice] + 2'(step);
        if (!found && request[slice][lane] && credits[slice] != 3'd0) begin
          grant[slice][lane] = 1'b1;
          found = 1'b1;
        end
      end
      granted[slice] = found;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pop[lane] = grant[0][lane] | grant[1][lane] | grant[2][lane] | grant[3][lane];
    end
  end

  // credits, pointers, dispatch valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        credits[slice] <= 3'd4;
        pointer[slice] <= 2'd3;
      end
      shadow_valid <= 4'b0000;
      dispatch_valid <= 4'b0000;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        credits[slice] <= credits[slice] - {2'b00, granted[slice]} + {2'b00, upd_credit[slice]};
        for (int lane = 0; lane < 4; lane++) begin
          if (grant[slice][lane]) begin
            pointer[slice] <= 2'(lane);
          end
        end
      end
      shadow_valid <= dispatch_valid;
      dispatch_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      shadow_slot[slice] <= dispatch[slice][3:0];
    end
  end

  // dispatch registers next to the slice pins
  for (genvar slice = 0; slice < 4; slice++) begin : g_dispatch
    logic        dispatch_clk;
    logic [61:0] selected;
    logic [61:0] dispatch_reg;

    always_comb begin
      selected = '0;
      for (int lane = 0; lane < 4; lane++) begin
        selected = selected | ({62{grant[slice][lane]}} & word[lane]);
      end
    end

    tpf_clock_gate u_dispatch_gate (
      .clk(clk),
      .enable(granted[slice]),
      .scan_en(scan_en),
      .gated_clk(dispatch_clk)
    );

    always_ff @(posedge dispatch_clk) begin
      dispatch_reg <= selected;
    end

    assign dispatch[slice] = dispatch_reg;

    assign upd_valid[slice] = dispatch_valid[slice];
    assign upd_data[62*slice +: 62] = dispatch[slice];
  end

  // handles presented at the port, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented <= 4'b0000;
    end else begin
      presented <= prj_upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      presented_slot[lane] <= prj_upd_data[64*lane+3 +: 6];
    end
  end

  // slots named anywhere between the port and st_pending
  function automatic logic [63:0] slot_mask(input logic [5:0] slot, input logic valid);
    logic [7:0] upper;
    logic [7:0] lower;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      upper[bit_index] = valid && slot[5:3] == 3'(bit_index);
      lower[bit_index] = slot[2:0] == 3'(bit_index);
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      slot_mask[bit_index] = upper[bit_index / 8] && lower[bit_index % 8];
    end
  endfunction

  function automatic logic [15:0] slice_mask(input logic [3:0] slot, input logic valid);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      slice_mask[bit_index] = valid && slot == 4'(bit_index);
    end
  endfunction

  always_comb begin
    queued = '0;
    for (int lane = 0; lane < 4; lane++) begin
      queued = queued | slot_mask(presented_slot[lane], presented[lane])
                      | slot_mask(head[lane][8:3], head_valid[lane])
                      | slot_mask(tail[lane][8:3], tail_valid[lane]);
    end
    for (int slice = 0; slice < 4; slice++) begin
      queued[16*slice +: 16] = queued[16*slice +: 16] | slice_mask(dispatch[slice][3:0], dispatch_valid[slice])
                                                     | slice_mask(shadow_slot[slice], shadow_valid[slice]);
    end
  end

  // fixed latency: accepted in cycle 0, at the head in cycle 1, dispatched in cycle 2
  logic [3:0] accepted_idle;

  assign accepted_idle = prj_upd_valid & prj_upd_ready & ~head_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_latency
    a_accept: assert property (@(posedge clk) disable iff (!rst_n)
      !($past(rst_n) && $past(accepted_idle[lane]))
      || (head_valid[lane] && head[lane] == $past(prj_upd_data[64*lane +: 64])))
      else $error("lane %0d: accepted update not at the head in the next cycle", lane);

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      a_dispatch: assert property (@(posedge clk) disable iff (!rst_n)
        !($past(rst_n) && $past(request[slice] == 4'(1 << lane) && credits[slice] != 3'd0))
        || (dispatch_valid[slice] && dispatch[slice] == $past(word[lane])))
        else $error("lane %0d: uncontested update not dispatched to slice %0d", lane, slice);
    end
  end

endmodule
