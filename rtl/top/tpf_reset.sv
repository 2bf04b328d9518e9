module tpf_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic csr_clk,
  input  logic csr_rst_n,
  output logic core_rst_n,
  output logic port_rst_n
);

  tpf_reset_sync u_core_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  tpf_reset_sync u_port_sync (
    .clk(csr_clk),
    .async_rst_n(csr_rst_n),
    .sync_rst_n(port_rst_n)
  );

endmodule
