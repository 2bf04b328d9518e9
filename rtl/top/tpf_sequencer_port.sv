module tpf_sequencer_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_load,
  input  logic [2:0]   beat_code,
  input  logic [3:0]   beat_slot,
  input  logic [6:0]   beat_index,
  input  logic [3:0]   beat_mask,
  input  logic [2:0]   beat_gen,
  input  logic [127:0] beat_data,
  output logic         ready_reg,
  output logic         rd_valid_reg,
  output logic [127:0] rd_data_reg,

  output logic         op_valid,
  input  logic         op_ready,
  output logic [2:0]   op_code,
  output logic [3:0]   op_slot,
  output logic [6:0]   op_index,
  output logic [3:0]   op_mask,
  output logic [2:0]   op_gen,
  output logic [127:0] op_data,
  input  logic         rd_valid,
  input  logic [127:0] rd_data
);

  logic beat_clk;
  logic read_clk;

  tpf_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  tpf_clock_gate u_read_gate (
    .clk(clk),
    .enable(rd_valid),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      ready_reg <= 1'b0;
      rd_valid_reg <= 1'b0;
    end else begin
      op_valid <= beat_load;
      ready_reg <= op_ready;
      rd_valid_reg <= rd_valid;
    end
  end

  // beat fields
  always_ff @(posedge beat_clk) begin
    op_code <= beat_code;
    op_slot <= beat_slot;
    op_index <= beat_index;
    op_mask <= beat_mask;
    op_gen <= beat_gen;
    op_data <= beat_data;
  end

  always_ff @(posedge read_clk) begin
    rd_data_reg <= rd_data;
  end

endmodule
