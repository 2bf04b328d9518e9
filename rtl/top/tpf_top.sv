module tpf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  input  logic         prj_alloc_valid,
  output logic         prj_alloc_ready,
  input  logic [47:0]  prj_alloc_data,
  output logic         prj_resp_valid,
  input  logic         prj_resp_ready,
  output logic [15:0]  prj_resp_data,
  input  logic [3:0]   prj_upd_valid,
  output logic [3:0]   prj_upd_ready,
  input  logic [255:0] prj_upd_data,

  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  input  logic         fab_in_head,
  input  logic [127:0] fab_in_data,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic         fab_out_head,
  output logic [127:0] fab_out_data,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

  logic         core_rst_n;
  logic         port_rst_n;

  // register file
  logic         access_valid;
  logic         access_write;
  logic [9:0]   access_address;
  logic [31:0]  access_wdata;
  logic [31:0]  access_rdata;
  logic [11:0]  thresh0;
  logic [11:0]  thresh1;
  logic [11:0]  hyst;
  logic [15:0]  window;
  logic         flush_start;
  logic         flush_busy;
  logic         request_busy;
  logic         granted;
  logic         retried;
  logic         resampled;
  logic         fill_sent;
  logic         evict_sent;
  logic         barrier_done;

  // crossbar and slices
  logic [3:0]   upd_valid;
  logic [247:0] upd_data;
  logic [3:0]   upd_credit;
  logic [63:0]  queued;
  logic [63:0]  pending;
  logic [3:0]   slice_drop;
  logic [3:0]   slice_retire;
  logic [15:0]  slice_scan_out;

  // lookup
  logic         sweep_done;
  logic         lookup_valid;
  logic [2:0]   lookup_code;
  logic [35:0]  lookup_key;
  logic [1:0]   lookup_level;
  logic [10:0]  lookup_set;
  logic         lookup_way;
  logic [5:0]   lookup_slot;
  logic [10:0]  lookup_last_set;
  logic         result_valid;
  logic [10:0]  result_set;
  logic         result_hit;
  logic         result_way;
  logic [5:0]   result_slot;
  logic [1:0]   result_taken;
  logic [1:0]   result_recent;
  logic [5:0]   result_slot0;
  logic [5:0]   result_slot1;
  logic [35:0]  result_key;
  logic [1:0]   result_level;
  logic [1:0]   ram_enable;
  logic [1:0]   ram_write;
  logic [10:0]  ram_address;
  logic [38:0]  ram_write_data0;
  logic [38:0]  ram_write_data1;
  logic [38:0]  ram_read_data0;
  logic [38:0]  ram_read_data1;

  // slots
  logic [15:0]  request_window;
  logic [3:0]   slot_command;
  logic [5:0]   slot_command_slot;
  logic [10:0]  commit_set;
  logic         commit_way;
  logic         release_all;
  logic [5:0]   read_slot;
  logic         read_allocated;
  logic [2:0]   read_gen;
  logic         read_fresh;
  logic [10:0]  read_set;
  logic         read_way;
  logic [63:0]  eligible;
  logic [63:0]  held;
  logic         free_found;
  logic [5:0]   free_pick;
  logic         victim_found;
  logic [5:0]   victim_pick;

  // link
  logic         header_valid;
  logic         header_ready;
  logic [3:0]   header_opcode;
  logic [35:0]  header_key;
  logic [1:0]   header_level;
  logic         answer_valid;
  logic         answer_ready;
  logic [3:0]   answer_status;
  logic [1:0]   answer_level;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         evict_valid;
  logic         evict_ready;
  logic [127:0] evict_data;

  // sequencer
  logic         seq_cmd_valid;
  logic         seq_cmd_ready;
  logic [2:0]   seq_cmd_code;
  logic [5:0]   seq_cmd_dst;
  logic [5:0]   seq_cmd_src;
  logic [2:0]   seq_cmd_child;
  logic [2:0]   seq_cmd_face;
  logic [2:0]   seq_cmd_gen;
  logic         seq_cmd_live;
  logic         seq_busy;
  logic [3:0]   slice_op_valid;
  logic [3:0]   slice_op_ready;
  logic [11:0]  slice_op_code;
  logic [15:0]  slice_op_slot;
  logic [27:0]  slice_op_index;
  logic [15:0]  slice_op_mask;
  logic [11:0]  slice_op_gen;
  logic [511:0] slice_op_data;
  logic [3:0]   slice_rd_valid;
  logic [511:0] slice_rd_data;

  // chains 16 to 20 are the top's own, stitched after placement
  assign scan_out = {5'd0, slice_scan_out};

  tpf_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n)
  );

  tpf_csr_port u_csr_port (
    .csr_clk(csr_clk),
    .port_rst_n(port_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  tpf_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .thresh0(thresh0),
    .thresh1(thresh1),
    .hyst(hyst),
    .window(window),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .sweep_done(sweep_done),
    .barrier_done(barrier_done),
    .request_busy(request_busy),
    .slice_drop(slice_drop),
    .slice_retire(slice_retire),
    .granted(granted),
    .retried(retried),
    .resampled(resampled),
    .fill_sent(fill_sent),
    .evict_sent(evict_sent)
  );

  tpf_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_rst_n(rst_n),
    .scan_en(scan_en),
    .enable(sweep_done),
    .prj_upd_valid(prj_upd_valid),
    .prj_upd_ready(prj_upd_ready),
    .prj_upd_data(prj_upd_data),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_credit(upd_credit),
    .queued(queued)
  );

  tpf_lookup u_lookup (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sweep_done(sweep_done),
    .op_valid(lookup_valid),
    .op_code(lookup_code),
    .op_key(lookup_key),
    .op_level(lookup_level),
    .op_set(lookup_set),
    .op_way(lookup_way),
    .op_slot(lookup_slot),
    .op_last_set(lookup_last_set),
    .result_valid(result_valid),
    .result_set(result_set),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_slot(result_slot),
    .result_taken(result_taken),
    .result_recent(result_recent),
    .result_slot0(result_slot0),
    .result_slot1(result_slot1),
    .result_key(result_key),
    .result_level(result_level),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .ram_write_data0(ram_write_data0),
    .ram_write_data1(ram_write_data1),
    .ram_read_data0(ram_read_data0),
    .ram_read_data1(ram_read_data1)
  );

  tpf_lookup_ram u_way0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .address(ram_address),
    .write_data(ram_write_data0),
    .read_data(ram_read_data0)
  );

  tpf_lookup_ram u_way1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .address(ram_address),
    .write_data(ram_write_data1),
    .read_data(ram_read_data1)
  );

  tpf_slots u_slots (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .window(request_window),
    .queued(queued),
    .pending(pending),
    .command(slot_command),
    .command_slot(slot_command_slot),
    .commit_set(commit_set),
    .commit_way(commit_way),
    .release_all(release_all),
    .read_slot(read_slot),
    .read_allocated(read_allocated),
    .read_gen(read_gen),
    .read_fresh(read_fresh),
    .read_set(read_set),
    .read_way(read_way),
    .eligible(eligible),
    .held(held),
    .free_found(free_found),
    .free_pick(free_pick),
    .victim_found(victim_found),
    .victim_pick(victim_pick)
  );

  tpf_alloc u_alloc (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_rst_n(rst_n),
    .prj_alloc_valid(prj_alloc_valid),
    .prj_alloc_ready(prj_alloc_ready),
    .prj_alloc_data(prj_alloc_data),
    .prj_resp_valid(prj_resp_valid),
    .prj_resp_ready(prj_resp_ready),
    .prj_resp_data(prj_resp_data),
    .thresh0(thresh0),
    .thresh1(thresh1),
    .hyst(hyst),
    .window(window),
    .request_window(request_window),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .request_busy(request_busy),
    .granted(granted),
    .retried(retried),
    .resampled(resampled),
    .sweep_done(sweep_done),
    .lookup_valid(lookup_valid),
    .lookup_code(lookup_code),
    .lookup_key(lookup_key),
    .lookup_level(lookup_level),
    .lookup_set(lookup_set),
    .lookup_way(lookup_way),
    .lookup_slot(lookup_slot),
    .lookup_last_set(lookup_last_set),
    .result_valid(result_valid),
    .result_set(result_set),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_slot(result_slot),
    .result_taken(result_taken),
    .result_recent(result_recent),
    .result_slot0(result_slot0),
    .result_slot1(result_slot1),
    .result_key(result_key),
    .result_level(result_level),
    .slot_command(slot_command),
    .slot_command_slot(slot_command_slot),
    .commit_set(commit_set),
    .commit_way(commit_way),
    .release_all(release_all),
    .read_slot(read_slot),
    .read_allocated(read_allocated),
    .read_gen(read_gen),
    .read_fresh(read_fresh),
    .read_set(read_set),
    .read_way(read_way),
    .eligible(eligible),
    .held(held),
    .free_found(free_found),
    .free_pick(free_pick),
    .victim_found(victim_found),
    .victim_pick(victim_pick),
    .header_valid(header_valid),
    .header_ready(header_ready),
    .header_opcode(header_opcode),
    .header_key(header_key),
    .header_level(header_level),
    .answer_valid(answer_valid),
    .answer_ready(answer_ready),
    .answer_status(answer_status),
    .answer_level(answer_level),
    .seq_cmd_valid(seq_cmd_valid),
    .seq_cmd_ready(seq_cmd_ready),
    .seq_cmd_code(seq_cmd_code),
    .seq_cmd_dst(seq_cmd_dst),
    .seq_cmd_src(seq_cmd_src),
    .seq_cmd_child(seq_cmd_child),
    .seq_cmd_face(seq_cmd_face),
    .seq_cmd_gen(seq_cmd_gen),
    .seq_cmd_live(seq_cmd_live),
    .seq_busy(seq_busy),
    .out_pending(fab_out_valid)
  );

  tpf_link u_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_rst_n(rst_n),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_head(fab_in_head),
    .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_head(fab_out_head),
    .fab_out_data(fab_out_data),
    .header_valid(header_valid),
    .header_ready(header_ready),
    .header_opcode(header_opcode),
    .header_key(header_key),
    .header_level(header_level),
    .answer_valid(answer_valid),
    .answer_ready(answer_ready),
    .answer_status(answer_status),
    .answer_level(answer_level),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .evict_valid(evict_valid),
    .evict_ready(evict_ready),
    .evict_data(evict_data),
    .barrier_done(barrier_done),
    .fill_sent(fill_sent),
    .evict_sent(evict_sent)
  );

  tpf_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .seq_cmd_valid(seq_cmd_valid),
    .seq_cmd_ready(seq_cmd_ready),
    .seq_cmd_code(seq_cmd_code),
    .seq_cmd_dst(seq_cmd_dst),
    .seq_cmd_src(seq_cmd_src),
    .seq_cmd_child(seq_cmd_child),
    .seq_cmd_face(seq_cmd_face),
    .seq_cmd_gen(seq_cmd_gen),
    .seq_cmd_live(seq_cmd_live),
    .seq_busy(seq_busy),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .evict_valid(evict_valid),
    .evict_ready(evict_ready),
    .evict_data(evict_data),
    .slice_op_valid(slice_op_valid),
    .slice_op_ready(slice_op_ready),
    .slice_op_code(slice_op_code),
    .slice_op_slot(slice_op_slot),
    .slice_op_index(slice_op_index),
    .slice_op_mask(slice_op_mask),
    .slice_op_gen(slice_op_gen),
    .slice_op_data(slice_op_data),
    .slice_rd_valid(slice_rd_valid),
    .slice_rd_data(slice_rd_data)
  );

  tpf_slice u_slice_nw (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(slice_scan_out[3:0]),
    .upd_valid(upd_valid[0]),
    .upd_data(upd_data[61:0]),
    .upd_credit(upd_credit[0]),
    .op_valid(slice_op_valid[0]),
    .op_ready(slice_op_ready[0]),
    .op_code(slice_op_code[2:0]),
    .op_slot(slice_op_slot[3:0]),
    .op_index(slice_op_index[6:0]),
    .op_mask(slice_op_mask[3:0]),
    .op_gen(slice_op_gen[2:0]),
    .op_data(slice_op_data[127:0]),
    .rd_valid(slice_rd_valid[0]),
    .rd_data(slice_rd_data[127:0]),
    .st_pending(pending[15:0]),
    .st_drop(slice_drop[0]),
    .st_retire(slice_retire[0])
  );

  tpf_slice u_slice_ne (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(slice_scan_out[7:4]),
    .upd_valid(upd_valid[1]),
    .upd_data(upd_data[123:62]),
    .upd_credit(upd_credit[1]),
    .op_valid(slice_op_valid[1]),
    .op_ready(slice_op_ready[1]),
    .op_code(slice_op_code[5:3]),
    .op_slot(slice_op_slot[7:4]),
    .op_index(slice_op_index[13:7]),
    .op_mask(slice_op_mask[7:4]),
    .op_gen(slice_op_gen[5:3]),
    .op_data(slice_op_data[255:128]),
    .rd_valid(slice_rd_valid[1]),
    .rd_data(slice_rd_data[255:128]),
    .st_pending(pending[31:16]),
    .st_drop(slice_drop[1]),
    .st_retire(slice_retire[1])
  );

  tpf_slice u_slice_sw (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(slice_scan_out[11:8]),
    .upd_valid(upd_valid[2]),
    .upd_data(upd_data[185:124]),
    .upd_credit(upd_credit[2]),
    .op_valid(slice_op_valid[2]),
    .op_ready(slice_op_ready[2]),
    .op_code(slice_op_code[8:6]),
    .op_slot(slice_op_slot[11:8]),
    .op_index(slice_op_index[20:14]),
    .op_mask(slice_op_mask[11:8]),
    .op_gen(slice_op_gen[8:6]),
    .op_data(slice_op_data[383:256]),
    .rd_valid(slice_rd_valid[2]),
    .rd_data(slice_rd_data[383:256]),
    .st_pending(pending[47:32]),
    .st_drop(slice_drop[2]),
    .st_retire(slice_retire[2])
  );

  tpf_slice u_slice_se (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(slice_scan_out[15:12]),
    .upd_valid(upd_valid[3]),
    .upd_data(upd_data[247:186]),
    .upd_credit(upd_credit[3]),
    .op_valid(slice_op_valid[3]),
    .op_ready(slice_op_ready[3]),
    .op_code(slice_op_code[11:9]),
    .op_slot(slice_op_slot[15:12]),
    .op_index(slice_op_index[27:21]),
    .op_mask(slice_op_mask[15:12]),
    .op_gen(slice_op_gen[11:9]),
    .op_data(slice_op_data[511:384]),
    .rd_valid(slice_rd_valid[3]),
    .rd_data(slice_rd_data[511:384]),
    .st_pending(pending[63:48]),
    .st_drop(slice_drop[3]),
    .st_retire(slice_retire[3])
  );

  // no port completes a handshake while its reset is asserted
  a_core_reset: assert property (@(posedge clk)
    rst_n || !((prj_alloc_valid && prj_alloc_ready) || (prj_resp_valid && prj_resp_ready)
               || |(prj_upd_valid & prj_upd_ready) || (fab_in_valid && fab_in_ready)
               || (fab_out_valid && fab_out_ready)))
    else $error("handshake while rst_n is asserted");

  a_port_reset: assert property (@(posedge csr_clk) csr_rst_n || !csr_ack)
    else $error("csr_ack while csr_rst_n is asserted");

endmodule
