module tpf_sequencer_staging (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [15:0]  write_row,
  input  logic [127:0] write_data,
  input  logic [2:0]   read_pair,
  output logic [127:0] read_data
);

  logic [63:0] stored [16];

  // even rows load bits 63:0 and odd rows bits 127:64
  for (genvar row = 0; row < 16; row++) begin : g_row
    logic        row_clk;
    logic [63:0] value;

    tpf_clock_gate u_row_gate (
      .clk(clk),
      .enable(write_row[row]),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= write_data[64*(row%2) +: 64];
    end

    assign stored[row] = value;
  end

  assign read_data = {stored[{read_pair, 1'b1}], stored[{read_pair, 1'b0}]};

endmodule
