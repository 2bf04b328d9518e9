module tpf_write_queue #(
  parameter int PORTS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                capture,
  input  logic                push,
  input  logic [7:0]          push_address,
  input  logic [63:0]         push_data,
  input  logic                pop,
  output logic                empty,
  output logic                full,
  output logic [7:0]          head_address,
  output logic [63:0]         head_data,
  input  logic [PORTS*8-1:0]  lookup_address,
  output logic [PORTS-1:0]    lookup_hit,
  output logic [PORTS*64-1:0] lookup_data,
  output logic [15:0]         pending
);

  logic [7:0]  entry_address [4];
  logic [63:0] entry_data [4];
  logic [3:0]  entry_valid;
  logic [3:0]  entry_latest;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [3:0]  capture_select;
  logic [3:0]  push_select;
  logic [3:0]  pop_select;
  logic [3:0]  push_match;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      capture_select[i] = capture && (tail == 2'(i));
      push_select[i] = push && (tail == 2'(i));
      pop_select[i] = pop && (head == 2'(i));
      push_match[i] = push && entry_valid[i] && (entry_address[i] == push_address);
    end
  end

  // the tail entry is written whenever a result targets this bank and push
  // only commits it, which keeps the bank arbitration out of the gate enable
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;

    tpf_clock_gate u_gate (
      .clk(clk),
      .enable(capture_select[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [7:0]  address_q;
    logic [63:0] data_q;

    always_ff @(posedge entry_clk) begin
      address_q <= push_address;
      data_q <= push_data;
    end

    assign entry_address[i] = address_q;
    assign entry_data[i] = data_q;
  end

  // order and newest copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_latest <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      entry_valid <= (entry_valid & ~pop_select) | push_select;
      entry_latest <= (entry_latest & ~push_match) | push_select;
      head <= head + 2'(pop);
      tail <= tail + 2'(push);
    end
  end

  assign empty = ~|entry_valid;
  assign full = &entry_valid;
  assign head_address = entry_address[head];
  assign head_data = entry_data[head];

  // forwarding lookup
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lookup_hit[p] = 1'b0;
      lookup_data[64*p +: 64] = '0;
      for (int i = 0; i < 4; i++) begin
        if (entry_valid[i] && entry_latest[i] && (entry_address[i] == lookup_address[8*p +: 8])) begin
          lookup_hit[p] = 1'b1;
          lookup_data[64*p +: 64] = lookup_data[64*p +: 64] | entry_data[i];
        end
      end
    end
  end

  always_comb begin
    pending = '0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i]) begin
        pending[entry_address[i][7:4]] = 1'b1;
      end
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !push || !full || pop);

  a_push_captured: assert property (@(posedge clk) disable iff (!rst_n)
    !push || capture);

  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !pop || !empty);

endmodule
