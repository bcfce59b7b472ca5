// Request queues, band lookup and dispatch to the partitions and the record path.
module swb_req_route
  import swb_pkg::*;
(
  input  logic                             core_clk,     // ungated, from the gate's tap
  input  logic                             rst,
  input  logic                             gate_rst,     // any stage of the core reset pipeline
  input  logic                             scan_en,
  input  logic                             requests_busy,

  // REGISTERED REQUESTS FROM THE PORT REGISTERS
  input  logic [PORTS-1:0]                 req_valid,
  input  logic [PORTS-1:0][9:0]            req_tile,

  // BAND MAP PER PARITY
  input  logic [1:0]                       req_ready,
  input  logic [1:0][PARTS-1:0][5:0]       req_starts,
  input  logic [1:0][6:0]                  req_width,
  output logic [1:0]                       req_done,

  // PARTITION REQUESTS
  output logic [PARTS-1:0]                 rq_valid,
  output logic [PARTS-1:0][6:0]            rq_tile,
  output logic [PARTS-1:0][1:0]            rq_port,
  input  logic [PARTS-1:0]                 rq_credit,

  // RECORD PATH QUEUES
  output logic [1:0][PORTS-1:0]            part_push,    // per row
  output logic [PORTS-1:0][1:0]            part_index,   // partition within the row
  output logic [PORTS-1:0]                 order_push,
  output logic [PORTS-1:0]                 order_row,
  output logic [PORTS-1:0]                 order_range,
  output logic                             route_enable
);

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  localparam int BODY = PORT_OUTSTANDING - 1;
  localparam int QUEUE_INDEX_W = $clog2(BODY);
  localparam int QUEUE_COUNT_W = $clog2(PORT_OUTSTANDING + 1);

  logic [PORTS-1:0]            head_valid;
  logic [PORTS-1:0]            head_parity;
  logic [PORTS-1:0]            out_of_range;
  logic [PORTS-1:0][PARTS-1:0] target;          // one-hot partition
  logic [PORTS-1:0][6:0]       dispatch_tile;   // parity, row and local column
  logic [PORTS-1:0]            live;
  logic [PORTS-1:0]            eligible;
  logic [PORTS-1:0][PARTS-1:0] want;
  logic [PORTS-1:0][PARTS-1:0] grant;
  logic [PARTS-1:0][PORTS-1:0] grant_by_part;
  logic [PARTS-1:0]            granted;
  logic [PORTS-1:0]            take;            // head leaves this cycle
  logic [PORTS-1:0]            counted;         // last cycle's dispatches that count
  logic [PORTS-1:0]            counted_parity;

  logic [1:0]                  active;
  logic [1:0][3:0]             room;            // bit k: more than k counted requests remain
  logic [1:0][PARTS-1:0][5:0]  starts;
  logic [1:0][6:0]             width;
  logic [PARTS-1:0]            credit_ok;
  logic [1:0]                  parity_change;

  // GATE
  // The queue heads stay on the ungated clock, since a request on an idle
  // port reaches its head at the edge after it is accepted, one edge before
  // the gate first passes.
  logic route_clk;

  swb_root_gate #(
    .TERMS (2)
  ) u_gate (
    .core_clk  (core_clk),
    .rst       (gate_rst),
    .scan_en   (scan_en),
    .term      ({requests_busy, parity_change != '0}),
    .enable    (route_enable),
    .gated_clk (route_clk)
  );

  for (genvar q = 0; q < PORTS; q++) begin : g_port

    // REQUEST QUEUE
    // The head register takes the port register's request when the queue is
    // empty, so a request on an idle port is looked up two cycles after it is
    // accepted.
    logic                     valid;
    logic [9:0]               tile;
    logic [9:0]               body [BODY];
    logic [QUEUE_INDEX_W-1:0] body_read;
    logic [QUEUE_INDEX_W-1:0] body_write;
    logic [QUEUE_COUNT_W-1:0] body_count;
    logic                     load;
    logic                     body_pop;
    logic                     body_push;

    assign load = ~valid | take[q];
    assign body_pop = load & (body_count != '0);
    assign body_push = req_valid[q] & ~(load & (body_count == '0));

    always_ff @(posedge core_clk) begin
      if (rst)
        valid <= 1'b0;
      else if (load)
        valid <= (body_count != '0) | req_valid[q];
    end

    always_ff @(posedge route_clk) begin
      if (rst) begin
        body_read <= '0;
        body_write <= '0;
        body_count <= '0;
      end
      else begin
        if (body_pop)
          body_read <= (body_read == QUEUE_INDEX_W'(BODY - 1)) ? '0 : body_read + 1'b1;
        if (body_push)
          body_write <= (body_write == QUEUE_INDEX_W'(BODY - 1)) ? '0 : body_write + 1'b1;
        body_count <= body_count + QUEUE_COUNT_W'(body_push) - QUEUE_COUNT_W'(body_pop);
      end
    end

    // Every request is written at the body's free place, so that the late
    // take does not reach the body's enables. The place only counts as
    // filled when the request does not go straight to the head.
    always_ff @(posedge core_clk) begin
      if (body_pop)
        tile <= body[body_read];
      else if (load & req_valid[q])
        tile <= req_tile[q];
    end

    always_ff @(posedge route_clk) begin
      if (req_valid[q])
        body[body_write] <= req_tile[q];
    end

    assign head_valid[q] = valid;
    assign head_parity[q] = tile[9];

    // BAND LOOKUP
    logic [5:0] column;
    logic [PARTS-1:0][5:0] map;
    logic [PARTS-1:0][2:0] map_low;
    logic [PARTS-1:0] at_or_above;
    logic [2:0]       start_low;
    logic [2:0]       index;

    assign column = tile[5:0];
    assign map = tile[9] ? starts[1] : starts[0];
    assign out_of_range[q] = {1'b0, column} >= (tile[9] ? width[1] : width[0]);

    // Starts rise with the partition number, so the owner is the last
    // partition whose start is not above the column.
    assign at_or_above[0] = 1'b1;
    for (genvar p = 1; p < PARTS; p++) begin : g_compare
      assign at_or_above[p] = column >= map[p];
    end
    for (genvar p = 0; p < PARTS; p++) begin : g_map_low
      assign map_low[p] = map[p][2:0];
    end
    for (genvar p = 0; p < PARTS - 1; p++) begin : g_owner
      assign target[q][p] = at_or_above[p] & ~at_or_above[p + 1];
    end
    assign target[q][PARTS-1] = at_or_above[PARTS-1];

    always_comb begin
      index = '0;
      start_low = '0;
      for (int p = 0; p < PARTS; p++) begin
        if (target[q][p]) begin
          index = 3'(p);
          start_low = map_low[p];
        end
      end
    end

    // Bands are at most eight wide, so three bits of the difference suffice.
    assign dispatch_tile[q] = {tile[9:6], column[2:0] - start_low};

    // DISPATCH REGISTERS
    // Each dispatch pushes the partition within its row into that row's
    // partition queue of the port, and the row, or a range flag, into the
    // port's row-order queue.
    logic       push_counted;
    logic       push_parity;

    always_ff @(posedge route_clk) begin
      if (rst) begin
        push_counted <= 1'b0;
        part_push[0][q] <= 1'b0;
        part_push[1][q] <= 1'b0;
        order_push[q] <= 1'b0;
      end
      else begin
        push_counted <= take[q] & ~out_of_range[q];
        part_push[0][q] <= take[q] & ~out_of_range[q] & ~index[2];
        part_push[1][q] <= take[q] & ~out_of_range[q] & index[2];
        order_push[q] <= take[q];
      end
    end

    always_ff @(posedge route_clk) begin
      if (take[q]) begin
        part_index[q] <= index[1:0];
        order_row[q] <= index[2];
        order_range[q] <= out_of_range[q];
        push_parity <= tile[9];
      end
    end

    assign counted[q] = push_counted;
    assign counted_parity[q] = push_parity;

    // CHECKS
    always @(posedge core_clk) begin
      if (~rst & checks_on) begin
        a_body_room: assert (~body_push | body_pop | (body_count < QUEUE_COUNT_W'(BODY)));
        a_route_open: assert (~(take[q] | body_push) | route_enable);
      end
    end
  end

  // SWATH STATE PER PARITY
  // A parity is active from the cycle after its swath is ready until its 8W-th
  // request has been dispatched. The map and width are copied at activation,
  // and the band unit must show the parity not ready once before the next swath
  // of that parity can become active.
  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic       active_flag;
    logic       wait_low;
    logic [9:0] remaining;    // before last cycle's dispatches
    logic [8:1] at_least;     // remaining >= index
    logic [9:0] remaining_next;
    logic [2:0] pending;
    logic [9:0] left;
    logic       start;
    logic       done;
    logic [PARTS-1:0][5:0] map_copy;
    logic [6:0] width_copy;

    always_comb begin
      pending = '0;
      for (int q = 0; q < PORTS; q++)
        pending += 3'(counted[q] & (counted_parity[q] == 1'(p)));
    end

    assign left = remaining - 10'(pending);
    assign start = ~active_flag & ~wait_low & req_ready[p];

    // A swath that turns ready, or a ready flag that falls after the last
    // dispatch, needs an edge of its own when no request is outstanding.
    assign parity_change[p] = start | (wait_low & ~req_ready[p]);
    assign active[p] = active_flag;
    assign req_done[p] = done;
    assign starts[p] = map_copy;
    assign width[p] = width_copy;
    assign remaining_next = active_flag ? left : start ? {req_width[p], 3'b000} : remaining;

    // The arbitration reads room early in the cycle, so it comes from
    // registered comparisons of remaining, picked by the pending count (at
    // most four), and not from left.
    always_comb begin
      case (pending)
        3'd0: room[p] = at_least[4:1];
        3'd1: room[p] = at_least[5:2];
        3'd2: room[p] = at_least[6:3];
        3'd3: room[p] = at_least[7:4];
        default: room[p] = at_least[8:5];
      endcase
    end

    always_ff @(posedge route_clk) begin
      if (rst) begin
        active_flag <= 1'b0;
        wait_low <= 1'b0;
        remaining <= '0;
        at_least <= '0;
        done <= 1'b0;
      end
      else begin
        done <= active_flag & (pending != '0) & (left == '0);
        remaining <= remaining_next;
        for (int k = 1; k <= 8; k++)
          at_least[k] <= remaining_next >= 10'(k);
        if (active_flag) begin
          if (left == '0) begin
            active_flag <= 1'b0;
            wait_low <= 1'b1;
          end
        end
        else if (wait_low) begin
          if (~req_ready[p])
            wait_low <= 1'b0;
        end
        else if (start)
          active_flag <= 1'b1;
      end
    end

    always_ff @(posedge route_clk) begin
      if (start) begin
        map_copy <= req_starts[p];
        width_copy <= req_width[p];
      end
    end

    // CHECKS
    always @(posedge core_clk) begin
      if (~rst & checks_on) begin
        a_pending: assert (pending <= 3'd4);
        for (int k = 1; k <= 8; k++)
          a_at_least: assert (at_least[k] == (remaining >= 10'(k)));
      end
    end
  end

  // ARBITRATION
  // So that the 8W-th request of a swath is exact, no more counted requests
  // of its parity are dispatched in a cycle than remain: the live heads of a
  // parity that are in range are ranked from the lowest port, and the head of
  // rank k (from 1) may go while at least k requests remain. A head out of
  // range is not counted, so it neither needs room nor holds one back.
  always_comb begin
    for (int q = 0; q < PORTS; q++)
      live[q] = head_valid[q] & active[head_parity[q]] & room[head_parity[q]][0];

    for (int q = 0; q < PORTS; q++) begin
      logic [1:0] rank;

      rank = '0;
      for (int lower = 0; lower < PORTS; lower++)
        if (lower < q)
          rank += 2'(live[lower] & ~out_of_range[lower] & (head_parity[lower] == head_parity[q]));
      eligible[q] = live[q] & (out_of_range[q] | room[head_parity[q]][rank]);
      want[q] = (eligible[q] & ~out_of_range[q]) ? target[q] : '0;
    end

    for (int q = 0; q < PORTS; q++) begin
      logic [PARTS-1:0] blocked;

      blocked = '0;
      for (int lower = 0; lower < PORTS; lower++)
        if (lower < q)
          blocked |= want[lower];
      grant[q] = want[q] & credit_ok & ~blocked;
      take[q] = eligible[q] & (out_of_range[q] | (grant[q] != '0));
    end

    granted = '0;
    for (int q = 0; q < PORTS; q++)
      granted |= grant[q];
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part

    // REQUEST CREDITS
    logic       credit_return;
    logic [4:0] credit_count;
    logic       credit_left;

    always_ff @(posedge route_clk) begin
      if (rst) begin
        credit_return <= 1'b0;
        credit_count <= 5'(RQ_DEPTH);
        credit_left <= 1'b1;
      end
      else begin
        credit_return <= rq_credit[p];
        credit_count <= credit_count - 5'(granted[p]) + 5'(credit_return);
        credit_left <= credit_return | (credit_count >= 5'd2) | ((credit_count == 5'd1) & ~granted[p]);
      end
    end

    assign credit_ok[p] = credit_left;

    // PARTITION REQUEST REGISTERS
    for (genvar q = 0; q < PORTS; q++) begin : g_grant
      assign grant_by_part[p][q] = grant[q][p];
    end

    logic [PORTS-1:0] by_port;
    logic [6:0]       next_tile;
    logic [1:0]       next_port;
    logic             request_valid;
    logic [6:0]       request_tile;
    logic [1:0]       request_port;

    assign by_port = grant_by_part[p];

    always_comb begin
      next_tile = '0;
      next_port = '0;
      for (int q = 0; q < PORTS; q++) begin
        if (by_port[q]) begin
          next_tile = dispatch_tile[q];
          next_port = 2'(q);
        end
      end
    end

    always_ff @(posedge route_clk) begin
      if (rst)
        request_valid <= 1'b0;
      else
        request_valid <= granted[p];
    end

    always_ff @(posedge route_clk) begin
      if (granted[p]) begin
        request_tile <= next_tile;
        request_port <= next_port;
      end
    end

    assign rq_valid[p] = request_valid;
    assign rq_tile[p] = request_tile;
    assign rq_port[p] = request_port;

    // CHECKS
    always @(posedge core_clk) begin
      if (~rst & checks_on) begin
        a_credit: assert (~granted[p] | (credit_count != '0));
        a_credit_open: assert (~rq_credit[p] | route_enable);
        a_credit_limit: assert (credit_count <= 5'(RQ_DEPTH));
      end
    end
  end

endmodule
