// Eight-to-four record crossbar with per-port request order and output skid.
module swb_xbar
  import swb_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst,

  // PARTITION RECORDS
  input  logic [PARTS-1:0]              rec_valid,
  input  logic [PARTS-1:0][REC_W-1:0]   rec_data,
  input  logic [PARTS-1:0]              rec_last,
  input  logic [PARTS-1:0]              rec_empty,
  input  logic [PARTS-1:0][1:0]         rec_port,
  output logic [PARTS-1:0]              rec_credit,
  output logic [PARTS-1:0]              rec_busy,    // record credits out

  // PORT QUEUES
  input  logic [PORTS-1:0]              xq_push,
  input  logic [PORTS-1:0][2:0]         xq_part,
  input  logic [PORTS-1:0]              xq_range,
  output logic [PORTS-1:0]              tile_done,
  output logic [PORTS-1:0]              range_err,

  // RENDER RECORDS
  output logic [PORTS-1:0]              rd_rec_valid,
  input  logic [PORTS-1:0]              rd_rec_ready,
  output logic [PORTS-1:0][REC_W-1:0]   rd_rec_data,
  output logic [PORTS-1:0]              rd_rec_last,
  output logic [PORTS-1:0]              rd_rec_empty
);

  localparam int REC_BODY = REC_CREDITS - 2;      // beside the input and head registers
  localparam int REC_INDEX_W = $clog2(REC_BODY);
  localparam int REC_COUNT_W = $clog2(REC_CREDITS + 1);
  localparam int QUEUE_BODY = PORT_OUTSTANDING - 1;
  localparam int QUEUE_INDEX_W = $clog2(QUEUE_BODY);
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_BODY + 1);

  typedef struct packed {
    logic [REC_W-1:0] data;
    logic             last;
    logic             empty;
    logic [1:0]       port;
  } record_t;

  typedef struct packed {
    logic [REC_W-1:0] data;
    logic             last;
    logic             empty;
  } beat_t;

  logic [PARTS-1:0]            front_valid;
  record_t [PARTS-1:0]         front_record;
  logic [PARTS-1:0]            take;
  logic [PORTS-1:0]            pull;
  logic [PORTS-1:0]            pull_record;     // pull from a partition, not a range beat
  logic [PORTS-1:0][2:0]       pull_part;
  logic [PARTS-1:0][PORTS-1:0] pull_by_part;

  // RECORD BUFFERS
  // The input register is one of the six entries. While the head is empty the
  // ports read the input register directly, which keeps the buffer out of the
  // latency. When the body is full the input register holds its record, and no
  // new record can arrive because every credit is then in use.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic                   in_valid;
    record_t                in_record;
    logic                   head_valid;
    record_t                head_record;
    record_t                body [REC_BODY];
    logic [REC_INDEX_W-1:0] body_read;
    logic [REC_INDEX_W-1:0] body_write;
    logic [REC_COUNT_W-1:0] body_count;
    logic                   body_full;
    logic                   body_pop;
    logic                   body_push;
    logic                   head_from_input;
    logic                   input_leaves;
    logic                   credit;

    for (genvar q = 0; q < PORTS; q++) begin : g_pull
      assign pull_by_part[p][q] = pull_record[q] & (pull_part[q] == 3'(p));
    end

    assign take[p] = pull_by_part[p] != '0;
    assign front_valid[p] = head_valid | in_valid;
    assign front_record[p] = head_valid ? head_record : in_record;

    assign body_full = body_count == REC_COUNT_W'(REC_BODY);
    assign body_pop = head_valid & take[p] & (body_count != '0);
    assign head_from_input = in_valid & (head_valid ? take[p] & (body_count == '0) : ~take[p]);
    assign body_push = in_valid & head_valid & ~(take[p] & (body_count == '0)) & (~body_full | take[p]);
    assign input_leaves = in_valid & (~head_valid | take[p] | ~body_full);

    always_ff @(posedge core_clk) begin
      if (rst) begin
        in_valid <= 1'b0;
        head_valid <= 1'b0;
        body_read <= '0;
        body_write <= '0;
        body_count <= '0;
        credit <= 1'b0;
      end
      else begin
        in_valid <= rec_valid[p] | (in_valid & ~input_leaves);
        if (head_valid)
          head_valid <= ~take[p] | (body_count != '0) | in_valid;
        else
          head_valid <= in_valid & ~take[p];
        if (body_pop)
          body_read <= (body_read == REC_INDEX_W'(REC_BODY - 1)) ? '0 : body_read + 1'b1;
        if (body_push)
          body_write <= (body_write == REC_INDEX_W'(REC_BODY - 1)) ? '0 : body_write + 1'b1;
        body_count <= body_count + REC_COUNT_W'(body_push) - REC_COUNT_W'(body_pop);
        credit <= take[p];
      end
    end

    always_ff @(posedge core_clk) begin
      if (rec_valid[p])
        in_record <= {rec_data[p], rec_last[p], rec_empty[p], rec_port[p]};
      if (body_pop)
        head_record <= body[body_read];
      else if (head_from_input)
        head_record <= in_record;
      if (body_push)
        body[body_write] <= in_record;
    end

    assign rec_credit[p] = credit;
    assign rec_busy[p] = in_valid | head_valid | credit;

    // CHECKS
    always @(posedge core_clk) begin
      if (~rst) begin
        a_buffer_room: assert (REC_COUNT_W'(in_valid) + REC_COUNT_W'(head_valid) + body_count <= REC_COUNT_W'(REC_CREDITS));
        a_body_room: assert (~body_push | body_pop | ~body_full);
        a_input_free: assert (~rec_valid[p] | ~in_valid | input_leaves);
      end
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_port

    // PORT QUEUE
    logic                     valid;
    logic                     range;
    logic [2:0]               part;
    logic [3:0]               body [QUEUE_BODY];
    logic [QUEUE_INDEX_W-1:0] body_read;
    logic [QUEUE_INDEX_W-1:0] body_write;
    logic [QUEUE_COUNT_W-1:0] body_count;
    logic                     pop;
    logic                     load;
    logic                     body_pop;
    logic                     body_push;

    assign load = ~valid | pop;
    assign body_pop = load & (body_count != '0);
    assign body_push = xq_push[q] & ~(load & (body_count == '0));

    always_ff @(posedge core_clk) begin
      if (rst) begin
        valid <= 1'b0;
        body_read <= '0;
        body_write <= '0;
        body_count <= '0;
      end
      else begin
        if (load)
          valid <= (body_count != '0) | xq_push[q];
        if (body_pop)
          body_read <= (body_read == QUEUE_INDEX_W'(QUEUE_BODY - 1)) ? '0 : body_read + 1'b1;
        if (body_push)
          body_write <= (body_write == QUEUE_INDEX_W'(QUEUE_BODY - 1)) ? '0 : body_write + 1'b1;
        body_count <= body_count + QUEUE_COUNT_W'(body_push) - QUEUE_COUNT_W'(body_pop);
      end
    end

    always_ff @(posedge core_clk) begin
      if (body_pop)
        {range, part} <= body[body_read];
      else if (load & xq_push[q])
        {range, part} <= {xq_range[q], xq_part[q]};
      if (body_push)
        body[body_write] <= {xq_range[q], xq_part[q]};
    end

    // SELECT
    // A beat is pulled only while the output stage has room for it even if the
    // current beat is not taken, so rd_rec_ready never reaches back into the
    // buffers. Three places (output register and skid) hold the full rate.
    record_t    candidate;
    logic       match;
    beat_t      pulled;
    logic [1:0] stage_count;

    assign candidate = front_record[part];
    assign match = front_valid[part] & (candidate.port == 2'(q));
    assign pull[q] = valid & (stage_count != 2'd3) & (range | match);
    assign pull_record[q] = pull[q] & ~range;
    assign pull_part[q] = part;
    assign pop = pull[q] & pulled.last;

    assign pulled.last = range | candidate.last;
    assign pulled.empty = range | candidate.empty;
    assign pulled.data = pulled.empty ? '0 : candidate.data;

    // OUTPUT STAGE
    // Entries move toward the output register when a beat is taken, and a
    // pulled beat lands in the first free place. Both next states are prepared
    // so that the late rd_rec_ready only drives the last select.
    logic       out_valid;
    beat_t      out_beat;
    beat_t      skid_first;
    beat_t      skid_second;
    logic       taken;
    logic       done;
    logic       range_beat;
    logic [1:0] count_if_taken;
    logic [1:0] count_if_kept;
    logic       out_load_if_taken;
    logic       out_load_if_kept;
    beat_t      out_if_taken;
    logic       first_load_if_taken;
    logic       first_load_if_kept;
    beat_t      first_if_taken;
    logic       second_load_if_kept;

    assign rd_rec_valid[q] = out_valid & ~rst;
    assign rd_rec_data[q] = out_beat.data;
    assign rd_rec_last[q] = out_beat.last;
    assign rd_rec_empty[q] = out_beat.empty;
    assign taken = out_valid & ~rst & rd_rec_ready[q];
    assign tile_done[q] = done;
    assign range_err[q] = range_beat;

    assign count_if_taken = stage_count - 2'd1 + 2'(pull[q]);
    assign count_if_kept = stage_count + 2'(pull[q]);
    assign out_load_if_taken = (stage_count >= 2'd2) | pull[q];
    assign out_load_if_kept = (stage_count == 2'd0) & pull[q];
    assign out_if_taken = (stage_count >= 2'd2) ? skid_first : pulled;
    assign first_load_if_taken = (stage_count == 2'd3) | ((stage_count == 2'd2) & pull[q]);
    assign first_load_if_kept = (stage_count == 2'd1) & pull[q];
    assign first_if_taken = (stage_count == 2'd3) ? skid_second : pulled;
    assign second_load_if_kept = (stage_count == 2'd2) & pull[q];

    always_ff @(posedge core_clk) begin
      if (rst) begin
        stage_count <= '0;
        out_valid <= 1'b0;
        done <= 1'b0;
        range_beat <= 1'b0;
      end
      else begin
        stage_count <= taken ? count_if_taken : count_if_kept;
        out_valid <= taken ? (count_if_taken != '0) : (count_if_kept != '0);
        done <= taken & out_beat.last;
        range_beat <= pull[q] & range;
      end
    end

    // The flags are reset so that rd_rec_last and rd_rec_empty are known from
    // reset on, although they only mean something with rd_rec_valid.
    always_ff @(posedge core_clk) begin
      if (rst) begin
        out_beat.last <= 1'b0;
        out_beat.empty <= 1'b0;
      end
      else if (taken ? out_load_if_taken : out_load_if_kept) begin
        out_beat.last <= taken ? out_if_taken.last : pulled.last;
        out_beat.empty <= taken ? out_if_taken.empty : pulled.empty;
      end
    end

    always_ff @(posedge core_clk) begin
      if (taken ? out_load_if_taken : out_load_if_kept)
        out_beat.data <= taken ? out_if_taken.data : pulled.data;
      if (taken ? first_load_if_taken : first_load_if_kept)
        skid_first <= taken ? first_if_taken : pulled;
      if (~taken & second_load_if_kept)
        skid_second <= pulled;
    end

    // CHECKS
    always @(posedge core_clk) begin
      if (~rst) begin
        a_port_field: assert (~pull[q] | range | (candidate.port == 2'(q)));
        a_queue_room: assert (~body_push | body_pop | (body_count < QUEUE_COUNT_W'(QUEUE_BODY)));
      end
    end
  end

endmodule
