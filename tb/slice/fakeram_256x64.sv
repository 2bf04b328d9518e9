module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  initial begin
    for (int i = 0; i < 256; i++)
      memory[i] = {$urandom, $urandom};
    rd_out = {$urandom, $urandom};
  end

  // a disabled read port gives noise, so that no design relies on it holding
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
