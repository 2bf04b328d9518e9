module tpf_slice #(
  parameter int LANES = 4,
  localparam int UPD_PORTS = (LANES == 8) ? 2 : 1,
  localparam int AGE_S8 = (LANES == 2) ? 5 : 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  input  logic [UPD_PORTS-1:0]    upd_valid,
  input  logic [62*UPD_PORTS-1:0] upd_data,
  output logic [UPD_PORTS-1:0]    upd_credit,

  input  logic                    op_valid,
  output logic                    op_ready,
  input  logic [2:0]              op_code,
  input  logic [3:0]              op_slot,
  input  logic [6:0]              op_index,
  input  logic [3:0]              op_mask,
  input  logic [2:0]              op_gen,
  input  logic [127:0]            op_data,

  output logic                    rd_valid,
  output logic [127:0]            rd_data,

  output logic [15:0]             st_pending,
  output logic                    st_drop,
  output logic [UPD_PORTS-1:0]    st_retire
);

  localparam int PORTS = UPD_PORTS;

  // chains are stitched in the netlist
  assign scan_out = '0;

  // input fifos
  logic [PORTS-1:0]      head_valid;
  logic [PORTS*62-1:0]   head_data;
  logic [PORTS-1:0]      pop;
  logic [15:0]           fifo_pending [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_fifo
    tpf_slice_input_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(upd_valid[p]),
      .in_data(upd_data[62*p +: 62]),
      .pop(pop[p]),
      .head_valid(head_valid[p]),
      .head_data(head_data[62*p +: 62]),
      .credit(upd_credit[p]),
      .pending(fifo_pending[p])
    );
  end

  // op engine
  logic         drained;
  logic         hold_updates;
  logic         seam_valid;
  logic [10:0]  seam_key;
  logic [39:0]  seam_samples;
  logic [23:0]  seam_weights;
  logic [3:0]   seam_mask;
  logic         gen_write;
  logic [3:0]   gen_slot;
  logic [2:0]   gen_value;
  logic         gen_live;
  logic [7:0]   op_bank_enable;
  logic [7:0]   op_bank_write;
  logic [7:0]   op_bank_address;
  logic [511:0] op_bank_write_data;
  logic [511:0] bank_read_data;

  tpf_slice_ops u_ops (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_code(op_code),
    .op_slot(op_slot),
    .op_index(op_index),
    .op_mask(op_mask),
    .op_gen(op_gen),
    .op_data(op_data),
    .drained(drained),
    .hold_updates(hold_updates),
    .seam_valid(seam_valid),
    .seam_key(seam_key),
    .seam_samples(seam_samples),
    .seam_weights(seam_weights),
    .seam_mask(seam_mask),
    .gen_write(gen_write),
    .gen_slot(gen_slot),
    .gen_value(gen_value),
    .gen_live(gen_live),
    .bank_enable(op_bank_enable),
    .bank_write(op_bank_write),
    .bank_address(op_bank_address),
    .bank_write_data(op_bank_write_data),
    .bank_read_data(bank_read_data),
    .rd_valid(rd_valid),
    .rd_data(rd_data)
  );

  // front end
  logic [7:0]               queue_full;
  logic [7:0]               queue_empty;
  logic [8*PORTS-1:0]       lookup_hit;
  logic [8*PORTS*64-1:0]    lookup_data;
  logic [PORTS*8-1:0]       read_request;
  logic [PORTS*8-1:0]       read_address;
  logic [PORTS-1:0]         advance;
  logic [PORTS*40-1:0]      s4_samples;
  logic [PORTS*24-1:0]      s4_weights;
  logic [PORTS*4-1:0]       s4_mask;
  logic [PORTS*AGE_S8-1:0]  stage_valid;
  logic [PORTS*2-1:0]       old_source;
  logic [PORTS-1:0]         old_result_port;
  logic [PORTS*8-1:0]       old_bank_select;
  logic [PORTS*64-1:0]      forward_data;
  logic [PORTS-1:0]         s5_forward;
  logic [PORTS-1:0]         s5_forward_port;
  logic [PORTS*64-1:0]      results;
  logic [PORTS*64-1:0]      next_results;
  logic [PORTS-1:0]         s8_valid;
  logic [PORTS*11-1:0]      s8_key;
  logic                     drop;
  logic [PORTS-1:0]         retire;
  logic [15:0]              front_pending;

  tpf_slice_front #(
    .LANES(LANES)
  ) u_front (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .hold_updates(hold_updates),
    .seam_valid(seam_valid),
    .seam_key(seam_key),
    .seam_samples(seam_samples),
    .seam_weights(seam_weights),
    .seam_mask(seam_mask),
    .gen_write(gen_write),
    .gen_slot(gen_slot),
    .gen_value(gen_value),
    .gen_live(gen_live),
    .queue_full(queue_full),
    .queue_empty(queue_empty),
    .lookup_hit(lookup_hit),
    .lookup_data(lookup_data),
    .read_request(read_request),
    .read_address(read_address),
    .advance(advance),
    .s4_samples(s4_samples),
    .s4_weights(s4_weights),
    .s4_mask(s4_mask),
    .stage_valid(stage_valid),
    .old_source(old_source),
    .old_result_port(old_result_port),
    .old_bank_select(old_bank_select),
    .forward_data(forward_data),
    .s5_forward(s5_forward),
    .s5_forward_port(s5_forward_port),
    .results(results),
    .s8_valid(s8_valid),
    .s8_key(s8_key),
    .drop(drop),
    .retire(retire),
    .pending(front_pending),
    .drained(drained)
  );

  // fusion lanes
  for (genvar p = 0; p < PORTS; p++) begin : g_pipe
    tpf_fusion_pipe #(
      .LANES(LANES)
    ) u_pipe (
      .clk(clk),
      .advance(advance[p]),
      .samples(s4_samples[40*p +: 40]),
      .weights(s4_weights[24*p +: 24]),
      .mask(s4_mask[4*p +: 4]),
      .stage_valid(stage_valid[AGE_S8*p +: AGE_S8]),
      .old_source(old_source[2*p +: 2]),
      .old_result_port(old_result_port[p]),
      .old_bank_select(old_bank_select[8*p +: 8]),
      .forward_data(forward_data[64*p +: 64]),
      .s5_forward(s5_forward[p]),
      .s5_forward_port(s5_forward_port[p]),
      .bank_data(bank_read_data),
      .results(results),
      .next_results(next_results),
      .next_result(next_results[64*p +: 64]),
      .result(results[64*p +: 64])
    );
  end

  // bank access in the order op, read, queue head, stage 8
  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [7:0]   bank_address [8];
  logic [63:0]  bank_write_data [8];
  logic [7:0]   bank_read;
  logic [7:0]   bank_result;
  logic [7:0]   bank_drain;
  logic [7:0]   bank_direct;
  logic [7:0]   queue_push;
  logic [7:0]   queue_push_address [8];
  logic [63:0]  queue_push_data [8];
  logic [7:0]   queue_head_address [8];
  logic [63:0]  queue_head_data [8];
  logic [15:0]  queue_pending [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] read_at;
      logic       result_hit;
      logic [7:0] result_address;
      logic [63:0] result_data;

      bank_read[b] = 1'b0;
      read_at = read_address[7:0];
      result_hit = 1'b0;
      result_address = '0;
      result_data = results[63:0];
      for (int p = 0; p < PORTS; p++) begin
        if (read_request[8*p + b]) begin
          bank_read[b] = 1'b1;
          read_at = read_address[8*p +: 8];
        end
        if (s8_valid[p] && ({s8_key[11*p+4], s8_key[11*p+1], s8_key[11*p]} == 3'(b))) begin
          result_hit = 1'b1;
          result_address = {s8_key[11*p+7 +: 4], s8_key[11*p+5 +: 2], s8_key[11*p+2 +: 2]};
          result_data = results[64*p +: 64];
        end
      end

      bank_result[b] = result_hit;
      bank_drain[b] = !bank_read[b] && !queue_empty[b];
      bank_direct[b] = !bank_read[b] && queue_empty[b] && result_hit;
      queue_push[b] = result_hit && !bank_direct[b];
      queue_push_address[b] = result_address;
      queue_push_data[b] = result_data;

      if (op_bank_enable[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = op_bank_write[b];
        bank_address[b] = op_bank_address;
        bank_write_data[b] = op_bank_write_data[64*b +: 64];
      end else begin
        bank_enable[b] = bank_read[b] || bank_drain[b] || bank_direct[b];
        bank_write[b] = bank_drain[b] || bank_direct[b];
        if (bank_read[b]) begin
          bank_address[b] = read_at;
        end else if (queue_empty[b]) begin
          bank_address[b] = result_address;
        end else begin
          bank_address[b] = queue_head_address[b];
        end
        bank_write_data[b] = queue_empty[b] ? result_data : queue_head_data[b];
      end
    end
  end

  // write queues
  for (genvar b = 0; b < 8; b++) begin : g_queue
    tpf_write_queue #(
      .PORTS(PORTS)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .capture(bank_result[b]),
      .push(queue_push[b]),
      .push_address(queue_push_address[b]),
      .push_data(queue_push_data[b]),
      .pop(bank_drain[b]),
      .empty(queue_empty[b]),
      .full(queue_full[b]),
      .head_address(queue_head_address[b]),
      .head_data(queue_head_data[b]),
      .lookup_address(read_address),
      .lookup_hit(lookup_hit[PORTS*b +: PORTS]),
      .lookup_data(lookup_data[64*PORTS*b +: 64*PORTS]),
      .pending(queue_pending[b])
    );
  end

  // banks, numbered {z[0], y[0], x[2]}
  tpf_bank_ram u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[63:0])
  );

  tpf_bank_ram u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[127:64])
  );

  tpf_bank_ram u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[191:128])
  );

  tpf_bank_ram u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data(bank_read_data[255:192])
  );

  tpf_bank_ram u_bank4 (
    .clk(clk),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .address(bank_address[4]),
    .write_data(bank_write_data[4]),
    .read_data(bank_read_data[319:256])
  );

  tpf_bank_ram u_bank5 (
    .clk(clk),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .address(bank_address[5]),
    .write_data(bank_write_data[5]),
    .read_data(bank_read_data[383:320])
  );

  tpf_bank_ram u_bank6 (
    .clk(clk),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .address(bank_address[6]),
    .write_data(bank_write_data[6]),
    .read_data(bank_read_data[447:384])
  );

  tpf_bank_ram u_bank7 (
    .clk(clk),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .address(bank_address[7]),
    .write_data(bank_write_data[7]),
    .read_data(bank_read_data[511:448])
  );

  // status outputs
  logic [15:0] pending_all;

  always_comb begin
    pending_all = front_pending;
    for (int p = 0; p < PORTS; p++) begin
      pending_all = pending_all | fifo_pending[p];
    end
    for (int b = 0; b < 8; b++) begin
      pending_all = pending_all | queue_pending[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_pending <= '0;
      st_drop <= 1'b0;
      st_retire <= '0;
    end else begin
      st_pending <= pending_all;
      st_drop <= drop;
      st_retire <= retire;
    end
  end

  // writes leave each bank in order
  for (genvar b = 0; b < 8; b++) begin : g_check
    a_direct_in_order: assert property (@(posedge clk) disable iff (!rst_n)
      !bank_direct[b] || (queue_empty[b] && !bank_read[b]));

    a_read_first: assert property (@(posedge clk) disable iff (!rst_n)
      !bank_read[b] || (!bank_drain[b] && !bank_direct[b]));

    a_ops_alone: assert property (@(posedge clk) disable iff (!rst_n)
      !op_bank_enable[b] || (!bank_read[b] && !bank_drain[b] && !bank_result[b]));
  end

endmodule
