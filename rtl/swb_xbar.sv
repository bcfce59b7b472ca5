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

  localparam int QUEUE_BODY = PORT_OUTSTANDING - 2;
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
  logic [PARTS-1:0][PORTS-1:0] front_port;      // registered copy for the select loop
  logic [PARTS-1:0]            front_last;
  logic [PORTS-1:0][PARTS-1:0] front_port_by_port;
  logic [PORTS-1:0][PARTS-1:0] pull_select;     // one-hot partition of each port's head
  logic [PORTS-1:0]            pull;
  logic [PORTS-1:0]            pull_record;     // pull from a partition, not a range beat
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
      assign pull_by_part[p][q] = pull_record[q] & pull_select[q][p];
      assign front_port_by_port[q][p] = front_port[p][q];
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

    // LOOP FRONT
    // The port and last flag of the next cycle's front are registered here,
    // with the late pull only selecting between the two candidates, so that
    // the ports' select loop starts at a register with a small load.
    logic [PORTS-1:0] port_next_0;
    logic [PORTS-1:0] port_next_1;
    logic             last_next_0;
    logic             last_next_1;

    assign port_next_0 = ~filled_next[0] ? '0 : write[0] ? arriving.port : shift[0] ? entry[1].port : entry[0].port;
    assign port_next_1 = ~filled_next[1] ? '0 : write[1] ? arriving.port : shift[1] ? entry[2].port : entry[1].port;
    assign last_next_0 = write[0] ? arriving.last : shift[0] ? entry[1].last : entry[0].last;
    assign last_next_1 = write[1] ? arriving.last : shift[1] ? entry[2].last : entry[1].last;

    always_ff @(posedge core_clk) begin
      if (rst)
        front_port[p] <= '0;
      else
        front_port[p] <= take ? port_next_1 : port_next_0;
    end

    always_ff @(posedge core_clk) begin
      front_last[p] <= take ? last_next_1 : last_next_0;
    end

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
        a_front_port: assert (front_port[p] == front_record[p].port);
        a_front_last: assert (~head_valid | (front_last[p] == head.last));
      end
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_port

    // PORT QUEUE
    // The head and the entry behind it are registers, so that a pop only
    // switches the head between two registers and never waits on the body's
    // read. Every push is written at the body's free place, and the place
    // only counts as filled when the entry does not go to the head or next
    // register, so the pop does not reach the body's enables.
    logic                     valid;
    logic                     range;
    logic [2:0]               part;
    logic                     next_valid;
    logic                     next_range;
    logic [2:0]               next_part;
    logic [3:0]               body [QUEUE_BODY];
    logic [QUEUE_INDEX_W-1:0] body_read;
    logic [QUEUE_INDEX_W-1:0] body_write;
    logic [QUEUE_COUNT_W-1:0] body_count;
    logic                     pop;
    logic                     load;
    logic                     next_load;
    logic                     body_pop;
    logic                     body_push;
    logic                     head_range;
    logic [2:0]               head_part;
    logic                     behind_range;
    logic [2:0]               behind_part;

    assign load = ~valid | pop;
    assign next_load = next_valid ? pop : valid & ~pop & xq_push[q];
    assign body_pop = next_valid & pop & (body_count != '0);
    assign body_push = xq_push[q] & next_valid & ~(pop & (body_count == '0));

    assign {head_range, head_part} = next_valid ? {next_range, next_part} : {xq_range[q], xq_part[q]};
    assign {behind_range, behind_part} = (next_valid & (body_count != '0)) ? body[body_read] : {xq_range[q], xq_part[q]};

    always_ff @(posedge core_clk) begin
      if (rst) begin
        valid <= 1'b0;
        next_valid <= 1'b0;
        pull_select[q] <= '0;
        body_read <= '0;
        body_write <= '0;
        body_count <= '0;
      end
      else begin
        if (load) begin
          valid <= next_valid | xq_push[q];
          pull_select[q] <= PARTS'(1) << head_part;
        end
        if (next_valid)
          next_valid <= ~pop | (body_count != '0) | xq_push[q];
        else
          next_valid <= valid & ~pop & xq_push[q];
        if (body_pop)
          body_read <= (body_read == QUEUE_INDEX_W'(QUEUE_BODY - 1)) ? '0 : body_read + 1'b1;
        if (body_push)
          body_write <= (body_write == QUEUE_INDEX_W'(QUEUE_BODY - 1)) ? '0 : body_write + 1'b1;
        body_count <= body_count + QUEUE_COUNT_W'(body_push) - QUEUE_COUNT_W'(body_pop);
      end
    end

    always_ff @(posedge core_clk) begin
      if (load)
        {range, part} <= {head_range, head_part};
      if (next_load)
        {next_range, next_part} <= {behind_range, behind_part};
      if (xq_push[q])
        body[body_write] <= {xq_range[q], xq_part[q]};
    end

    // SELECT
    // A beat is pulled only while the output stage has room for it even if the
    // current beat is not taken, so rd_rec_ready never reaches back into the
    // buffers. Three places (output register and skid) hold the full rate.
    // Match and last come from the registered loop fronts through the one-hot
    // select, and the record's fields through the binary one.
    record_t    candidate;
    logic       match;
    logic       candidate_last;
    beat_t      pulled;
    logic [1:0] stage_count;

    assign candidate = front_record[part];
    assign match = (pull_select[q] & front_port_by_port[q]) != '0;
    assign candidate_last = (pull_select[q] & front_last) != '0;
    assign pull[q] = valid & (stage_count != 2'd3) & (range | match);
    assign pull_record[q] = pull[q] & ~range;
    assign pop = pull[q] & pulled.last;

    assign pulled.last = range | candidate_last;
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
    beat_t      first_if_taken;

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
    assign first_if_taken = (stage_count == 2'd3) ? skid_second : pulled;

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

    // The data places load whenever a pulled beat would land there, pulled or
    // not, so that the pull does not drive their enables. A place loaded
    // without a pull stays empty by stage_count.
    always_ff @(posedge core_clk) begin
      if (taken | (stage_count == 2'd0))
        out_beat.data <= taken ? out_if_taken.data : pulled.data;
      if (taken ? (stage_count >= 2'd2) : (stage_count == 2'd1))
        skid_first <= taken ? first_if_taken : pulled;
      if (~taken & (stage_count == 2'd2))
        skid_second <= pulled;
    end

    // CHECKS
    always @(posedge core_clk) begin
      if (~rst & checks_on) begin
        a_queue_room: assert (~body_push | body_pop | (body_count < QUEUE_COUNT_W'(QUEUE_BODY)));
        a_queue_order: assert ((~next_valid | valid) & ((body_count == '0) | next_valid));
        a_queue_select: assert (~valid | (pull_select[q] == (PARTS'(1) << part)));
      end
    end
  end

endmodule
