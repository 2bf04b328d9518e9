module tpf_slice_input_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [61:0] in_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [61:0] head_data,
  output logic        credit,
  output logic [15:0] pending
);

  logic [61:0] entry_data [4];
  logic [3:0]  entry_valid;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [3:0]  write_select;
  logic [3:0]  pop_select;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_select[i] = in_valid && (write_pointer == 2'(i));
      pop_select[i] = pop && (read_pointer == 2'(i));
    end
  end

  // entry storage
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;

    tpf_clock_gate u_gate (
      .clk(clk),
      .enable(write_select[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [61:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
    end

    assign entry_data[i] = data_q;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      credit <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~pop_select) | write_select;
      write_pointer <= write_pointer + 2'(in_valid);
      read_pointer <= read_pointer + 2'(pop);
      credit <= pop;
    end
  end

  // The head is kept in its own register, a copy of entry read_pointer, to
  // take the pointer decode off the path through the generation check into
  // stage 4. An empty head takes the arriving update.
  logic [1:0]  next_pointer;
  logic [61:0] next_data;
  logic        next_valid;

  assign next_pointer = read_pointer + 2'd1;
  assign next_data = entry_valid[next_pointer] ? entry_data[next_pointer] : in_data;
  assign next_valid = entry_valid[next_pointer] || in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? next_valid : (head_valid || in_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_data <= pop ? next_data : in_data;
    end
  end

  // slots held here
  always_comb begin
    pending = '0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i]) begin
        pending[entry_data[i][3:0]] = 1'b1;
      end
    end
  end

  // the top sends only against a credit, so an arriving update always finds a free entry
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid || !entry_valid[write_pointer]);

  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !pop || head_valid);

  a_head_copy: assert property (@(posedge clk) disable iff (!rst_n)
    (head_valid == entry_valid[read_pointer]) && (!head_valid || (head_data == entry_data[read_pointer])));

endmodule
