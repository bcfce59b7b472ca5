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

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  localparam int QUEUE_BODY = PORT_OUTSTANDING - 1;
  localparam int QUEUE_INDEX_W = $clog2(QUEUE_BODY);
  localparam int QUEUE_COUNT_W = $clog2(QUEUE_BODY + 1);

  typedef struct packed {
    logic [REC_W-1:0] data;
    logic             last;
    logic             empty;
    logic [PORTS-1:0] port;                       // one-hot
  } record_t;

  typedef struct packed {
    logic [REC_W-1:0] data;
    logic             last;
    logic             empty;
  } beat_t;

  record_t [PARTS-1:0]         front_record;    // port field zero for no record
  logic [PORTS-1:0]            pull;
  logic [PORTS-1:0]            pull_record;     // pull from a partition, not a range beat
  logic [PORTS-1:0][2:0]       pull_part;
  logic [PARTS-1:0][PORTS-1:0] pull_by_part;

  // RECORD BUFFERS
  // A pull is registered and the head leaves one cycle later, so the port
  // select and the buffer shift never share a cycle. While the pop is pending
  // the ports see the entry behind the head.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    record_t                entry [REC_CREDITS];
    logic [REC_CREDITS-1:0] filled;               // entry 0 is the head
    logic                   pop_pending;
    logic [REC_CREDITS-2:0] shift;                // pop_pending per entry
    logic                   take;
    logic [REC_CREDITS-1:0] kept;
    logic [REC_CREDITS-1:0] write;
    logic [REC_CREDITS-1:0] filled_next;
    record_t                arriving;
    record_t                head;
    logic                   head_valid;

    for (genvar q = 0; q < PORTS; q++) begin : g_pull
      assign pull_by_part[p][q] = pull_record[q] & (pull_part[q] == 3'(p));
    end

    // FRONT SEEN BY THE PORTS
    assign head = pop_pending ? entry[1] : entry[0];
    assign head_valid = pop_pending ? filled[1] : filled[0];
    assign front_record[p].data = head.data;
    assign front_record[p].last = head.last;
    assign front_record[p].empty = head.empty;
    assign front_record[p].port = head_valid ? head.port : '0;

    // SHIFT AND PUSH
    assign kept = pop_pending ? filled >> 1 : filled;
    assign write[0] = rec_valid[p] & ~kept[0];
    for (genvar i = 1; i < REC_CREDITS; i++) begin : g_write
      assign write[i] = rec_valid[p] & ~kept[i] & kept[i - 1];
    end
    assign filled_next = kept | write;

    assign arriving.data = rec_data[p];
    assign arriving.last = rec_last[p];
    assign arriving.empty = rec_empty[p];
    assign arriving.port = PORTS'(1) << rec_port[p];

    assign take = pull_by_part[p] != '0;

    // The pop is registered once for the ports and once per entry, so that no
    // single register drives the whole buffer.
    always_ff @(posedge core_clk) begin
      if (rst) begin
        filled <= '0;
        pop_pending <= 1'b0;
        shift <= '0;
      end
      else begin
        filled <= filled_next;
        pop_pending <= take;
        shift <= {(REC_CREDITS - 1){take}} & filled_next[REC_CREDITS-1:1];
      end
    end

    for (genvar i = 0; i < REC_CREDITS; i++) begin : g_entry
      if (i < REC_CREDITS - 1) begin : g_shift
        always_ff @(posedge core_clk) begin
          if (write[i])
            entry[i] <= arriving;
          else if (shift[i])
            entry[i] <= entry[i + 1];
        end
      end
      else begin : g_last
        always_ff @(posedge core_clk) begin
          if (write[i])
            entry[i] <= arriving;
        end
      end
    end

    assign rec_credit[p] = pop_pending;
    assign rec_busy[p] = filled[0];

    // CHECKS
    always @(posedge core_clk) begin
      if (~rst & checks_on) begin
        a_buffer_room: assert (~rec_valid[p] | ~kept[REC_CREDITS - 1]);
        a_pop_head: assert (~pop_pending | filled[0]);
        a_shift: assert (shift == ({(REC_CREDITS - 1){pop_pending}} & filled[REC_CREDITS-1:1]));
        a_one_pull: assert ((pull_by_part[p] & (pull_by_part[p] - 1'b1)) == '0);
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
    assign match = candidate.port[q];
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
      if (~rst & checks_on) begin
        a_queue_room: assert (~body_push | body_pop | (body_count < QUEUE_COUNT_W'(QUEUE_BODY)));
      end
    end
  end

endmodule
