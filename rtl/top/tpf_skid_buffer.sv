module tpf_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             tail_valid,
  output logic [WIDTH-1:0] tail
);

  logic             head_valid;
  logic             ready_reg;
  logic [WIDTH-1:0] head;
  logic             push;
  logic             pop;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             head_load;
  logic             tail_load;

  // both handshakes are cut by a reset synchronizer of their own, to keep the
  // core reset tree off the handshake paths
  assign in_ready = ready_reg & gate_rst_n;
  assign out_valid = head_valid & gate_rst_n;
  assign out_data = head;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  assign head_valid_next = head_valid ? (!pop || tail_valid || push) : push;
  assign tail_valid_next = tail_valid ? (!pop || push) : (push && head_valid && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready_reg <= enable && !(head_valid_next && tail_valid_next);
    end
  end

  // data registers
  // plain enable registers rather than clock gates: the enables come from
  // the handshakes, which a gate would have to sample at its own clock, some
  // 250 ps ahead of the registers it drives. The loads take in_ready in place
  // of push, so that in_valid, which may come straight from a port, selects
  // no data. A register whose valid bit stays low may then hold any data.
  assign head_load = (pop && tail_valid) || (in_ready && (pop || !head_valid));
  assign tail_load = in_ready && head_valid && !pop;

  // a load with the tail full is always a pop, so the select needs no pop
  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= tail_valid ? tail : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail <= in_data;
    end
  end

endmodule
