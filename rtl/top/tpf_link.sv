module tpf_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         async_rst_n,

  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  input  logic         fab_in_head,
  input  logic [127:0] fab_in_data,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic         fab_out_head,
  output logic [127:0] fab_out_data,

  input  logic         header_valid,
  output logic         header_ready,
  input  logic [3:0]   header_opcode,
  input  logic [35:0]  header_key,
  input  logic [1:0]   header_level,

  output logic         answer_valid,
  input  logic         answer_ready,
  output logic [3:0]   answer_status,
  output logic [1:0]   answer_level,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [127:0] fill_data,
  input  logic         evict_valid,
  output logic         evict_ready,
  input  logic [127:0] evict_data,

  output logic         barrier_done,
  output logic         fill_sent,
  output logic         evict_sent
);

  localparam logic [3:0] OPCODE_FILL = 4'd1;
  localparam logic [3:0] OPCODE_EVICT = 4'd2;
  localparam logic [3:0] OPCODE_BARRIER = 4'd5;
  localparam logic [3:0] STATUS_PRESENT = 4'd0;

  typedef enum logic [1:0] {
    IN_BARRIER,
    IN_HEADER,
    IN_FILL,
    IN_DROP
  } in_state_t;

  typedef enum logic [1:0] {
    OUT_BARRIER,
    OUT_HEADER,
    OUT_EVICT
  } out_state_t;

  // fabric input
  logic         in_gate_rst_n;
  logic         in_valid;
  logic         in_pop;
  logic [128:0] in_beat;
  logic         in_head;
  logic [3:0]   in_opcode;
  logic [3:0]   in_status;
  logic [7:0]   in_tag;
  in_state_t    in_state;
  logic [5:0]   in_count;
  logic         fill_open;
  logic [7:0]   fill_tag;
  logic         answer_take;

  tpf_gate_reset u_in_gate_sync (
    .clk(clk),
    .rst_n(async_rst_n),
    .gate_rst_n(in_gate_rst_n)
  );

  tpf_skid_buffer #(
    .WIDTH(129)
  ) u_in_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(in_gate_rst_n),
    .enable(1'b1),
    .in_valid(fab_in_valid),
    .in_ready(fab_in_ready),
    .in_data({fab_in_head, fab_in_data}),
    .out_valid(in_valid),
    .out_ready(in_pop),
    .out_data(in_beat),
    .tail_valid(),
    .tail()
  );

  assign in_head = in_beat[128];
  assign in_opcode = in_beat[3:0];
  assign in_status = in_beat[7:4];
  assign in_tag = in_beat[15:8];

  assign answer_take = in_valid && in_state == IN_HEADER && in_head && in_opcode == OPCODE_FILL
                       && fill_open && in_tag == fill_tag && !answer_valid;

  always_comb begin
    case (in_state)
      IN_HEADER: in_pop = in_valid && (answer_take || !(in_head && in_opcode == OPCODE_FILL && fill_open && in_tag == fill_tag));
      IN_FILL: in_pop = in_valid && fill_ready;
      default: in_pop = in_valid;
    endcase
  end

  assign fill_valid = in_state == IN_FILL && in_valid;
  assign fill_data = in_beat[127:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_state <= IN_BARRIER;
      in_count <= 6'd0;
      barrier_done <= 1'b0;
      answer_valid <= 1'b0;
      answer_status <= 4'd0;
      answer_level <= 2'd0;
    end else begin
      if (answer_valid && answer_ready) begin
        answer_valid <= 1'b0;
      end
      if (in_pop) begin
        case (in_state)
          IN_BARRIER: begin
            if (in_head && in_opcode == OPCODE_BARRIER && barrier_sent && in_tag == barrier_answer) begin
              barrier_done <= 1'b1;
              in_state <= IN_HEADER;
            end
          end
          IN_HEADER: begin
            if (answer_take) begin
              answer_valid <= 1'b1;
              answer_status <= in_status;
              answer_level <= in_beat[55:54];
            end
            // a present answer that nobody asked for still brings its data
            if (in_head && in_opcode == OPCODE_FILL && in_status == STATUS_PRESENT) begin
              if (answer_take) begin
                in_state <= IN_FILL;
              end else begin
                in_state <= IN_DROP;
              end
              in_count <= 6'd0;
            end
          end
          default: begin
            in_count <= in_count + 6'd1;
            if (in_count == 6'd63) begin
              in_state <= IN_HEADER;
            end
          end
        endcase
      end
    end
  end

  // fabric output
  logic         out_gate_rst_n;
  out_state_t   out_state;
  logic [5:0]   out_count;
  logic         out_push;
  logic         out_ready;
  logic [128:0] out_beat;
  logic [7:0]   next_tag;
  logic         header_take;

  // barrier number
  // kept through a core reset on purpose, so that the answer to a barrier
  // sent before an earlier reset carries another number and is dropped
  logic [7:0]   barrier_number;
  logic [7:0]   barrier_answer;
  logic         barrier_sent;

  assign barrier_answer = barrier_number - 8'd1;
  assign barrier_sent = out_state != OUT_BARRIER;

  always_ff @(posedge clk) begin
    if (out_state == OUT_BARRIER && out_push) begin
      barrier_number <= barrier_number + 8'd1;
    end
  end

  assign header_ready = out_state == OUT_HEADER && out_ready
                        && (header_opcode != OPCODE_FILL || barrier_done);
  assign header_take = header_valid && header_ready;
  assign evict_ready = out_state == OUT_EVICT && out_ready;

  // fill tags run 1 to 255
  assign next_tag = fill_tag == 8'hff ? 8'h01 : fill_tag + 8'h01;

  always_comb begin
    out_push = 1'b0;
    out_beat = '0;
    case (out_state)
      OUT_BARRIER: begin
        out_push = out_ready;
        out_beat = {1'b1, 112'd0, barrier_number, 4'd0, OPCODE_BARRIER};
      end
      OUT_HEADER: begin
        out_push = header_take;
        out_beat = {1'b1, 72'd0, 2'b00, header_level, header_key, 8'h00, 4'd0, header_opcode};
        if (header_opcode == OPCODE_FILL) begin
          out_beat[15:8] = next_tag;
        end
      end
      default: begin
        out_push = evict_valid && evict_ready;
        out_beat = {1'b0, evict_data};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_state <= OUT_BARRIER;
      out_count <= 6'd0;
      fill_tag <= 8'h00;
      fill_open <= 1'b0;
      fill_sent <= 1'b0;
      evict_sent <= 1'b0;
    end else begin
      fill_sent <= header_take && header_opcode == OPCODE_FILL;
      evict_sent <= header_take && header_opcode == OPCODE_EVICT;
      if (answer_take) begin
        fill_open <= 1'b0;
      end
      case (out_state)
        OUT_BARRIER: begin
          if (out_push) begin
            out_state <= OUT_HEADER;
          end
        end
        OUT_HEADER: begin
          if (header_take && header_opcode == OPCODE_FILL) begin
            fill_tag <= next_tag;
            fill_open <= 1'b1;
          end
          if (header_take && header_opcode == OPCODE_EVICT) begin
            out_state <= OUT_EVICT;
            out_count <= 6'd0;
          end
        end
        default: begin
          if (out_push) begin
            out_count <= out_count + 6'd1;
            if (out_count == 6'd63) begin
              out_state <= OUT_HEADER;
            end
          end
        end
      endcase
    end
  end

  tpf_gate_reset u_out_gate_sync (
    .clk(clk),
    .rst_n(async_rst_n),
    .gate_rst_n(out_gate_rst_n)
  );

  tpf_skid_buffer #(
    .WIDTH(129)
  ) u_out_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .gate_rst_n(out_gate_rst_n),
    .enable(1'b1),
    .in_valid(out_push),
    .in_ready(out_ready),
    .in_data(out_beat),
    .out_valid(fab_out_valid),
    .out_ready(fab_out_ready),
    .out_data({fab_out_head, fab_out_data}),
    .tail_valid(),
    .tail()
  );

endmodule
