module tpf_slice_front #(
  parameter int LANES = 4,
  localparam int PORTS = (LANES == 8) ? 2 : 1,
  localparam int PORT_LANES = LANES / PORTS,
  localparam int BEATS = 4 / PORT_LANES,
  localparam int AGE_S8 = 3 + BEATS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [PORTS-1:0]          head_valid,
  input  logic [PORTS*62-1:0]       head_data,
  output logic [PORTS-1:0]          pop,
  input  logic                      hold_updates,

  input  logic                      seam_valid,
  input  logic [10:0]               seam_key,
  input  logic [39:0]               seam_samples,
  input  logic [23:0]               seam_weights,
  input  logic [3:0]                seam_mask,

  input  logic                      gen_write,
  input  logic [3:0]                gen_slot,
  input  logic [2:0]                gen_value,
  input  logic                      gen_live,

  input  logic [7:0]                queue_full,
  input  logic [7:0]                queue_empty,
  input  logic [8*PORTS-1:0]        lookup_hit,
  input  logic [8*PORTS*64-1:0]     lookup_data,

  output logic [PORTS*8-1:0]        read_request,
  output logic [PORTS*8-1:0]        read_address,

  output logic [PORTS-1:0]          advance,
  output logic [PORTS*40-1:0]       s4_samples,
  output logic [PORTS*24-1:0]       s4_weights,
  output logic [PORTS*4-1:0]        s4_mask,
  output logic [PORTS*AGE_S8-1:0]   stage_valid,
  output logic [PORTS*2-1:0]        old_source,
  output logic [PORTS-1:0]          old_result_port,
  output logic [PORTS*8-1:0]        old_bank_select,
  output logic [PORTS*64-1:0]       forward_data,
  output logic [PORTS-1:0]          s5_forward,
  output logic [PORTS-1:0]          s5_forward_port,
  input  logic [PORTS*64-1:0]       results,

  output logic [PORTS-1:0]          s8_valid,
  output logic [PORTS*11-1:0]       s8_key,

  output logic                      drop,
  output logic [PORTS-1:0]          retire,
  output logic [15:0]               pending,
  output logic                      drained
);

  localparam logic [1:0] SOURCE_BANK = 2'd0;
  localparam logic [1:0] SOURCE_FORWARD = 2'd1;
  localparam logic [1:0] SOURCE_RESULT = 2'd2;

  // a key is {slot, hr}, hr = {z[2:0], y[2:0], x[2]}
  function automatic logic [2:0] bank_of(input logic [10:0] key);
    return {key[4], key[1], key[0]};
  endfunction

  function automatic logic [7:0] address_of(input logic [10:0] key);
    return {key[10:7], key[6:5], key[3:2]};
  endfunction

  // generation table
  logic [2:0]  slot_gen [16];
  logic [15:0] slot_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_live <= '0;
      for (int s = 0; s < 16; s++) begin
        slot_gen[s] <= '0;
      end
    end else if (gen_write) begin
      slot_live[gen_slot] <= gen_live;
      slot_gen[gen_slot] <= gen_value;
    end
  end

  // head decode
  logic [10:0] head_key [PORTS];
  logic [39:0] head_samples [PORTS];
  logic [23:0] head_weights [PORTS];
  logic [PORTS-1:0] head_ok;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_key[p] = {head_data[62*p +: 4], head_data[62*p+7 +: 7]};
      head_samples[p] = head_data[62*p+14 +: 40];
      for (int v = 0; v < 4; v++) begin
        head_weights[p][6*v +: 6] = {4'd0, head_data[62*p+54+2*v +: 2]};
      end
      head_ok[p] = slot_live[head_data[62*p +: 4]] && (slot_gen[head_data[62*p +: 4]] == head_data[62*p+4 +: 3]);
    end
  end

  // stage 4 and in-flight tracking
  logic [PORTS-1:0] s4_valid;
  logic [PORTS-1:0] s4_wait;
  logic [PORTS-1:0] s4_seam;
  logic [10:0]      s4_key [PORTS];
  logic [7:0]       s4_bank_select [PORTS];

  logic [AGE_S8:1]  track_valid [PORTS];
  logic [AGE_S8:1]  track_seam [PORTS];
  logic [10:0]      track_key [PORTS][AGE_S8:1];

  // issue from the fifo heads
  logic [PORTS-1:0] ready;
  logic [PORTS-1:0] take;
  logic [PORTS-1:0] load;
  logic [PORTS-1:0] drop_port;
  logic             age1_busy;

  if (BEATS == 2) begin : g_interval
    assign age1_busy = track_valid[0][1];
  end else begin : g_no_interval
    assign age1_busy = 1'b0;
  end

  // s4_bank_select is one-hot, so each bank's request needs only its own queue_full
  logic [7:0] bank_ready [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      bank_ready[p] = s4_bank_select[p] & ~queue_full & {8{s4_valid[p] && !s4_wait[p] && !age1_busy}};
      ready[p] = |bank_ready[p];
    end
  end

  // two ports never read one bank in the same cycle
  if (PORTS == 2) begin : g_bank_arbiter
    logic priority_one;
    logic bank_conflict;

    assign bank_conflict = |(bank_ready[0] & bank_ready[1]);
    assign advance[0] = ready[0] && !(bank_conflict && priority_one);
    assign advance[1] = ready[1] && !(bank_conflict && !priority_one);
    assign read_request[7:0] = bank_ready[0] & {8{!(bank_conflict && priority_one)}};
    assign read_request[15:8] = bank_ready[1] & {8{!(bank_conflict && !priority_one)}};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_one <= 1'b0;
      end else if (bank_conflict) begin
        priority_one <= !priority_one;
      end
    end
  end else begin : g_single_port
    assign advance = ready;
    assign read_request = bank_ready[0];
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      take[p] = head_valid[p] && head_ok[p] && !hold_updates && (!s4_valid[p] || advance[p]);
      drop_port[p] = head_valid[p] && !head_ok[p] && !hold_updates;
      if (p > 0 && drop_port[0]) begin
        drop_port[p] = 1'b0;
      end
      pop[p] = take[p] || drop_port[p];
      load[p] = take[p] || (p == 0 && seam_valid);
    end
  end

  assign drop = |drop_port;

  // a same half-row hazard that forwarding cannot cover is found a cycle early
  // and registered in s4_wait, to keep the compare off the bank request path
  // with four lanes per port it is the update advancing now, with two it is
  // the update entering its second stage 6 beat
  logic [PORTS-1:0] wait_source_valid;
  logic [10:0]      wait_source_key [PORTS];
  logic [PORTS-1:0] wait_next;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      if (BEATS == 2) begin
        wait_source_valid[q] = track_valid[q][2];
        wait_source_key[q] = track_key[q][2];
      end else begin
        wait_source_valid[q] = advance[q];
        wait_source_key[q] = s4_key[q];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [10:0] new_key;
      logic        match_new;
      logic        match_held;

      new_key = (p == 0 && seam_valid) ? seam_key : head_key[p];
      match_new = 1'b0;
      match_held = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        match_new = match_new || (wait_source_valid[q] && (wait_source_key[q] == new_key));
        match_held = match_held || (wait_source_valid[q] && (wait_source_key[q] == s4_key[p]));
      end
      wait_next[p] = load[p] ? match_new : match_held;
    end
  end

  // stage 4 registers
  logic [39:0] s4_samples_q [PORTS];
  logic [23:0] s4_weights_q [PORTS];
  logic [3:0]  s4_mask_q [PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= '0;
      s4_wait <= '0;
    end else begin
      s4_valid <= load | (s4_valid & ~advance);
      s4_wait <= wait_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (load[p]) begin
        if (p == 0 && seam_valid) begin
          s4_key[p] <= seam_key;
          s4_bank_select[p] <= 8'(1) << bank_of(seam_key);
          s4_seam[p] <= 1'b1;
          s4_samples_q[p] <= seam_samples;
          s4_weights_q[p] <= seam_weights;
          s4_mask_q[p] <= seam_mask;
        end else begin
          s4_key[p] <= head_key[p];
          s4_bank_select[p] <= 8'(1) << bank_of(head_key[p]);
          s4_seam[p] <= 1'b0;
          s4_samples_q[p] <= head_samples[p];
          s4_weights_q[p] <= head_weights[p];
          s4_mask_q[p] <= 4'hf;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      s4_samples[40*p +: 40] = s4_samples_q[p];
      s4_weights[24*p +: 24] = s4_weights_q[p];
      s4_mask[4*p +: 4] = s4_mask_q[p];
      read_address[8*p +: 8] = address_of(s4_key[p]);
    end
  end

  // in-flight ages 1 to AGE_S8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        track_valid[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        track_valid[p] <= {track_valid[p][AGE_S8-1:1], advance[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      track_key[p][1] <= s4_key[p];
      track_seam[p][1] <= s4_seam[p];
      for (int a = 2; a <= AGE_S8; a++) begin
        track_key[p][a] <= track_key[p][a-1];
        track_seam[p][a] <= track_seam[p][a-1];
      end
    end
  end

  // hazard compare with updates in flight and the write queues
  logic [PORTS-1:0] forward_s6;
  logic [PORTS-1:0] forward_s6_port;
  logic [PORTS-1:0] forward_s5;
  logic [PORTS-1:0] forward_s5_port;
  logic [PORTS-1:0] forward_s8;
  logic [PORTS-1:0] forward_s8_port;
  logic [PORTS-1:0] queue_hit;
  logic [63:0]      queue_data [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      forward_s6[p] = 1'b0;
      forward_s6_port[p] = 1'b0;
      forward_s5[p] = 1'b0;
      forward_s5_port[p] = 1'b0;
      forward_s8[p] = 1'b0;
      forward_s8_port[p] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        if (track_valid[q][2] && (track_key[q][2] == s4_key[p])) begin
          forward_s6[p] = 1'b1;
          forward_s6_port[p] = (q == 1);
        end
        if (track_valid[q][AGE_S8-1] && (track_key[q][AGE_S8-1] == s4_key[p])) begin
          forward_s5[p] = 1'b1;
          forward_s5_port[p] = (q == 1);
        end
        if (track_valid[q][AGE_S8] && (track_key[q][AGE_S8] == s4_key[p])) begin
          forward_s8[p] = 1'b1;
          forward_s8_port[p] = (q == 1);
        end
      end
      queue_hit[p] = 1'b0;
      queue_data[p] = '0;
      for (int b = 0; b < 8; b++) begin
        queue_hit[p] = queue_hit[p] || (s4_bank_select[p][b] && lookup_hit[PORTS*b + p]);
        queue_data[p] = queue_data[p] | (lookup_data[64*(PORTS*b + p) +: 64] & {64{s4_bank_select[p][b]}});
      end
    end
  end

  // stage 5 forwarding state
  logic [1:0]       s5_source [PORTS];
  logic [PORTS-1:0] s5_result_port;
  logic [PORTS-1:0] s5_forward_s6;
  logic [PORTS-1:0] s5_forward_s6_port;
  logic [7:0]       s5_bank_select [PORTS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (advance[p]) begin
        s5_bank_select[p] <= s4_bank_select[p];
        s5_forward_s6[p] <= forward_s6[p];
        s5_forward_s6_port[p] <= forward_s6_port[p];
        s5_result_port[p] <= forward_s5_port[p];
        if (forward_s6[p]) begin
          s5_source[p] <= SOURCE_BANK;
        end else if (forward_s5[p]) begin
          s5_source[p] <= SOURCE_RESULT;
        end else if (forward_s8[p] || queue_hit[p]) begin
          s5_source[p] <= SOURCE_FORWARD;
        end else begin
          s5_source[p] <= SOURCE_BANK;
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_forward
    logic forward_clk;
    logic capture;

    // The capture does not wait for advance, to keep the arbitration off the
    // gate enable. A stalled update rewrites only data that no update in stage 5 reads.
    assign capture = s4_valid[p] && (forward_s8[p] || queue_hit[p]);

    tpf_clock_gate u_gate (
      .clk(clk),
      .enable(capture),
      .scan_en(scan_en),
      .gated_clk(forward_clk)
    );

    logic [63:0] data_q;

    always_ff @(posedge forward_clk) begin
      if (forward_s8[p]) begin
        data_q <= results[64*forward_s8_port[p] +: 64];
      end else begin
        data_q <= queue_data[p];
      end
    end

    assign forward_data[64*p +: 64] = data_q;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      stage_valid[AGE_S8*p +: AGE_S8] = track_valid[p];
      old_source[2*p +: 2] = s5_source[p];
      old_result_port[p] = s5_result_port[p];
      old_bank_select[8*p +: 8] = s5_bank_select[p];
      s5_forward[p] = s5_forward_s6[p];
      s5_forward_port[p] = s5_forward_s6_port[p];
      s8_valid[p] = track_valid[p][AGE_S8];
      s8_key[11*p +: 11] = track_key[p][AGE_S8];
      retire[p] = track_valid[p][AGE_S8] && !track_seam[p][AGE_S8];
    end
  end

  // status
  logic busy;

  always_comb begin
    pending = '0;
    busy = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (s4_valid[p] && !s4_seam[p]) begin
        pending[s4_key[p][10:7]] = 1'b1;
      end
      for (int a = 1; a <= AGE_S8; a++) begin
        if (track_valid[p][a] && !track_seam[p][a]) begin
          pending[track_key[p][a][10:7]] = 1'b1;
        end
      end
      busy = busy || s4_valid[p] || (|track_valid[p]);
    end
  end

  assign drained = !busy && (&queue_empty);

  // latency from the fifo to stage 8 when stage 4 does not wait
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    a_latency: assert property (@(posedge clk) disable iff (!rst_n)
      !($past(take[p], AGE_S8 + 1) && $past(advance[p], AGE_S8) &&
        $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) &&
        $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6)) ||
      (track_valid[p][AGE_S8] && (track_key[p][AGE_S8] == $past(s4_key[p], AGE_S8))));

    a_seam_alone: assert property (@(posedge clk) disable iff (!rst_n)
      !(p == 0 && seam_valid) || (!s4_valid[p] && !take[p]));
  end

endmodule
