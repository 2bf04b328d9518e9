module tpf_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] window,
  input  logic [63:0] queued,
  input  logic [63:0] pending,

  input  logic [3:0]  command,
  input  logic [5:0]  command_slot,
  input  logic [10:0] commit_set,
  input  logic        commit_way,
  input  logic        release_all,

  input  logic [5:0]  read_slot,
  output logic        read_allocated,
  output logic [2:0]  read_gen,
  output logic        read_fresh,
  output logic [10:0] read_set,
  output logic        read_way,

  output logic [63:0] eligible,
  output logic [63:0] held,
  output logic        free_found,
  output logic [5:0]  free_pick,
  output logic        victim_found,
  output logic [5:0]  victim_pick
);

  localparam logic [3:0] SLOT_HOLD = 4'd1;
  localparam logic [3:0] SLOT_HOLD_NEW = 4'd2;
  localparam logic [3:0] SLOT_UNHOLD = 4'd3;
  localparam logic [3:0] SLOT_RENEW = 4'd4;
  localparam logic [3:0] SLOT_COMMIT = 4'd5;
  localparam logic [3:0] SLOT_FREE = 4'd6;
  localparam logic [3:0] SLOT_FREE_SPENT = 4'd7;
  localparam logic [3:0] SLOT_GRANT = 4'd8;
  localparam logic [3:0] SLOT_RETIRE = 4'd9;

  logic [63:0] allocated;
  logic [63:0] fresh;
  logic [63:0] open;
  logic [2:0]  generation [64];
  logic [15:0] deadline [64];
  logic [11:0] location [64];

  logic [15:0] now;
  logic [15:0] deadline_start;
  logic [1:0]  last_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // the grant arrives a cycle after the response was taken, so the deadline is
  // now + WINDOW - 1, which the sum registered a cycle early gives exactly
  always_ff @(posedge clk) begin
    deadline_start <= now + window;
  end

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic        here;
    logic        grant_here;
    logic        commit_here;
    logic        deadline_clk;
    logic        location_clk;
    logic [15:0] deadline_reg;
    logic [11:0] location_reg;

    assign here = command_slot == 6'(slot);
    assign grant_here = here && command == SLOT_GRANT;
    assign commit_here = here && command == SLOT_COMMIT;

    tpf_clock_gate u_deadline_gate (
      .clk(clk),
      .enable(grant_here),
      .scan_en(scan_en),
      .gated_clk(deadline_clk)
    );

    always_ff @(posedge deadline_clk) begin
      deadline_reg <= deadline_start;
    end

    assign deadline[slot] = deadline_reg;

    tpf_clock_gate u_location_gate (
      .clk(clk),
      .enable(commit_here),
      .scan_en(scan_en),
      .gated_clk(location_clk)
    );

    always_ff @(posedge location_clk) begin
      location_reg <= {commit_set, commit_way};
    end

    assign location[slot] = location_reg;

    // generation 7 at reset, so the first use of a slot issues generation 0
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open[slot] <= 1'b0;
        allocated[slot] <= 1'b0;
        fresh[slot] <= 1'b0;
        held[slot] <= 1'b0;
        generation[slot] <= 3'd7;
        eligible[slot] <= 1'b0;
      end else begin
        if (grant_here) begin
          open[slot] <= window > 16'd1;
        end else if (now == deadline[slot]) begin
          open[slot] <= 1'b0;
        end

        if (release_all) begin
          held[slot] <= 1'b0;
        end

        if (here) begin
          case (command)
            SLOT_HOLD, SLOT_HOLD_NEW: begin
              held[slot] <= 1'b1;
            end
            SLOT_UNHOLD: begin
              held[slot] <= 1'b0;
            end
            SLOT_RENEW: begin
              generation[slot] <= generation[slot] + 3'd1;
              fresh[slot] <= 1'b1;
            end
            SLOT_COMMIT: begin
              allocated[slot] <= 1'b1;
              fresh[slot] <= 1'b0;
            end
            SLOT_FREE: begin
              allocated[slot] <= 1'b0;
            end
            SLOT_FREE_SPENT: begin
              allocated[slot] <= 1'b0;
              fresh[slot] <= 1'b0;
            end
            SLOT_RETIRE: begin
              generation[slot] <= generation[slot] + 3'd1;
              fresh[slot] <= 1'b0;
            end
            default: ;
          endcase
        end

        eligible[slot] <= !open[slot] && !queued[slot] && !pending[slot];
      end
    end
  end

  // read port
  assign read_allocated = allocated[read_slot];
  assign read_gen = generation[read_slot];
  assign read_fresh = fresh[read_slot];
  assign read_set = location[read_slot][11:1];
  assign read_way = location[read_slot][0];

  // free slots and victims, round-robin over slices from the last new brick
  logic       free_any;
  logic [5:0] free_next;
  logic       victim_any;
  logic [5:0] victim_next;

  tpf_slot_pick u_free_pick (
    .candidates(~allocated & ~held),
    .last_slice(last_slice),
    .found(free_any),
    .slot(free_next)
  );

  tpf_slot_pick u_victim_pick (
    .candidates(allocated & eligible & ~held),
    .last_slice(last_slice),
    .found(victim_any),
    .slot(victim_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= 2'd3;
      free_found <= 1'b0;
      free_pick <= 6'd0;
      victim_found <= 1'b0;
      victim_pick <= 6'd0;
    end else begin
      if (command == SLOT_HOLD_NEW) begin
        last_slice <= command_slot[5:4];
      end
      free_found <= free_any;
      free_pick <= free_next;
      victim_found <= victim_any;
      victim_pick <= victim_next;
    end
  end

endmodule
