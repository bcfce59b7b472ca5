// Tile requests, directory lookup, page walk and record output.
module swb_part_drain
  import swb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // REQUESTS
  input  logic                           rq_valid,
  input  logic [6:0]                     rq_tile,
  input  logic [1:0]                     rq_port,
  output logic                           rq_credit,

  // DIRECTORY LOAD
  input  logic                           load,
  input  logic                           load_parity,
  input  logic [2:0]                     load_width,
  input  logic [TILES-1:0][PAGE_W-1:0]   table_head,
  input  logic [TILES-1:0][COUNT_W-1:0]  table_count,
  output logic [1:0]                     bank_loaded,

  // LINKS AND FREED PAGES
  output logic                           link_parity,
  output logic [PAGE_W-1:0]              link_page,
  input  logic [PAGE_W-1:0]              link_next,
  output logic                           free_valid,
  output logic [5:0]                     free_page,

  // BANK AND POOL
  input  logic                           pool_write_next,
  output logic [1:0]                     bank_read,
  output logic                           pool_read,
  output logic [7:0]                     read_addr,
  input  logic [1:0][REC_W-1:0]          bank_rdata,
  input  logic [2*REC_W-1:0]             pool_rdata,

  // RECORDS
  output logic                           rec_valid,
  output logic [REC_W-1:0]               rec_data,
  output logic                           rec_last,
  output logic                           rec_empty,
  output logic [1:0]                     rec_port,
  input  logic                           rec_credit,

  output logic                           dup,
  output logic                           drained,
  output logic                           busy
);

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  localparam int OUT_DEPTH = 4;

  // BEAT SOURCES
  localparam logic [1:0] SRC_BANK = 2'd0;   // bank page or staging word
  localparam logic [1:0] SRC_POOL = 2'd1;   // even record of a pool word
  localparam logic [1:0] SRC_HIGH = 2'd2;   // odd record kept from the last pool read
  localparam logic [1:0] SRC_ZERO = 2'd3;   // empty beat

  typedef struct packed {
    logic [1:0]         port;
    logic               parity;
    logic [5:0]         tile;
    logic [PAGE_W-1:0]  page;
    logic [COUNT_W-1:0] left;                // records after the first
    logic [1:0]         source;              // of the first beat
    logic [7:0]         addr;                // of the first beat
    logic               walk;                // more than one record
    logic               free;                // the first beat frees a pool page
  } request_t;

  typedef struct packed {
    logic [REC_W-1:0]   data;
    logic               last;
    logic               empty;
    logic [1:0]         port;
  } beat_t;

  // DIRECTORIES
  logic [PAGE_W-1:0]       dir_head [2*TILES];   // by {parity, tile}
  logic [COUNT_W-1:0]      dir_count [2*TILES];
  logic [2*TILES-1:0]      served;

  // LOOKUP REGISTER
  logic                    look_valid;
  logic [1:0]              look_port;
  logic                    look_parity;
  logic [5:0]              look_tile;
  logic [PAGE_W-1:0]       look_page;
  logic [COUNT_W-1:0]      look_count;
  logic                    look_zero;
  logic                    look_single;

  // HEAD REGISTER AND QUEUE
  logic                    hold_valid;
  request_t                hold;
  request_t [RQ_DEPTH-1:0] queue;
  logic [3:0]              queue_read;
  logic [3:0]              queue_write;
  logic [4:0]              queue_count;

  // PAGE WALK
  logic                    walk_active;
  logic                    walk_high;             // next beat is the odd record of a pool word
  logic [1:0]              walk_port;
  logic                    walk_parity;
  logic [5:0]              walk_tile;
  logic [PAGE_W-1:0]       walk_page;
  logic [PAGE_W-1:0]       walk_link;             // next page of walk_page
  logic [2:0]              walk_offset;
  logic [COUNT_W-1:0]      walk_left;             // records still to issue
  logic                    walk_last;

  // READ PIPELINE
  logic                    a_valid;
  logic [1:0]              a_source;
  logic                    a_last;
  logic [1:0]              a_port;
  logic                    a_parity;
  logic                    d_valid;
  logic [1:0]              d_source;
  logic                    d_last;
  logic [1:0]              d_port;
  logic                    d_parity;
  logic [REC_W-1:0]        pool_even;
  logic [REC_W-1:0]        pool_odd;
  logic [REC_W-1:0]        pool_high;

  // OUTPUT
  beat_t [OUT_DEPTH-1:0]   out_fifo;
  logic [1:0]              out_read;
  logic [1:0]              out_write;
  logic [2:0]              out_count;
  logic [2:0]              inflight;              // beats issued and not yet sent
  logic [2:0]              credits;

  // SWATH DRAIN
  logic [1:0][6:0]         remaining;
  logic [1:0]              loaded;
  logic                    oldest;

  logic [2*TILES-1:0]      lookup_select;
  logic [PAGE_W-1:0]       lookup_page;
  logic [COUNT_W-1:0]      lookup_count;
  logic                    lookup_dup;
  logic                    look_pool;
  request_t                look_entry;
  logic                    queue_empty;
  logic                    head_valid;
  request_t                head;
  logic                    hold_load;
  logic                    walk_pool;
  logic [1:0]              walk_source;
  logic [7:0]              walk_addr;
  logic                    space;
  logic                    issue_walk;
  logic                    issue_head;
  logic                    issue;
  logic                    enqueue;
  logic                    dequeue;
  logic [1:0]              source;
  logic                    walk_free;
  logic                    head_free;
  beat_t                   d_beat;
  logic                    send;
  logic                    out_push;
  logic                    out_pop;

  // DIRECTORY LOAD
  always_ff @(posedge clk) begin
    if (load) begin
      for (int t = 0; t < TILES; t++) begin
        dir_head[{load_parity, 6'(t)}] <= table_head[t];
        dir_count[{load_parity, 6'(t)}] <= table_count[t];
      end
    end
  end

  // LOOKUP
  // The entry is read as a one-hot AND-OR so that no request bit drives
  // the select of a 128-way mux tree.
  assign lookup_select = (2*TILES)'(1) << rq_tile;

  always_comb begin
    lookup_page = '0;
    lookup_count = '0;
    for (int e = 0; e < 2*TILES; e++) begin
      lookup_page = lookup_page | (dir_head[e] & {PAGE_W{lookup_select[e]}});
      lookup_count = lookup_count | (dir_count[e] & {COUNT_W{lookup_select[e]}});
    end
  end

  assign lookup_dup = |(served & lookup_select);
  assign dup = rq_valid && lookup_dup;

  always_ff @(posedge clk) begin
    if (rst) begin
      served <= '0;
    end else begin
      if (load) begin
        served[load_parity * TILES +: TILES] <= '0;
      end
      if (rq_valid) begin
        served[rq_tile] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_valid) begin
      look_port <= rq_port;
      look_parity <= rq_tile[6];
      look_tile <= rq_tile[5:0];
      look_page <= lookup_page;
      look_count <= lookup_count;
      look_zero <= (lookup_count == '0) || lookup_dup;
      look_single <= (lookup_count == COUNT_W'(1)) && !lookup_dup;
    end
  end

  // FIRST READ OF A REQUEST
  assign look_pool = look_page[6];
  assign look_entry.port = look_port;
  assign look_entry.parity = look_parity;
  assign look_entry.tile = look_tile;
  assign look_entry.page = look_page;
  assign look_entry.left = look_count - 1'b1;
  assign look_entry.walk = !look_zero && !look_single;
  assign look_entry.free = look_pool && look_single;
  assign look_entry.addr = !look_pool ? {look_page[4:0], 3'b000} :
                           look_single ? {2'b00, look_tile} :
                           {look_page[5:0], 2'b00};

  always_comb begin
    if (look_zero) begin
      look_entry.source = SRC_ZERO;
    end else if (look_pool && !look_single) begin
      look_entry.source = SRC_POOL;
    end else begin
      look_entry.source = SRC_BANK;
    end
  end

  // HEAD REGISTER AND QUEUE
  // The queue always has an entry in the head register ahead of it, so the
  // issue decision sees a 2-way select and not the 16-way queue read. An
  // idle partition issues straight from the lookup register.
  assign queue_empty = (queue_count == '0);
  assign head_valid = hold_valid || look_valid;
  assign head = hold_valid ? hold : look_entry;

  assign enqueue = look_valid && hold_valid && !(issue_head && queue_empty);
  assign dequeue = hold_valid && issue_head && !queue_empty;
  assign hold_load = hold_valid ? issue_head : (look_valid && !issue_head);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      if (issue_head) begin
        hold_valid <= !queue_empty || look_valid;
      end
    end else begin
      hold_valid <= look_valid && !issue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold <= queue_empty ? look_entry : queue[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (enqueue) begin
        queue_write <= queue_write + 1'b1;
      end
      if (dequeue) begin
        queue_read <= queue_read + 1'b1;
      end
      case ({enqueue, dequeue})
        2'b10: queue_count <= queue_count + 1'b1;
        2'b01: queue_count <= queue_count - 1'b1;
        default: ;
      endcase
    end
  end

  // The slot past the tail is written on every lookup, so its enable does
  // not wait for the issue decision. An entry that goes elsewhere leaves the
  // write pointer where it is and the slot is reused.
  always_ff @(posedge clk) begin
    if (look_valid) begin
      queue[queue_write] <= look_entry;
    end
  end

  // WALK BEAT
  // A pool page is read in pairs. The last record of a tile sits in the
  // staging word when it falls on an even offset of a pool page.
  assign walk_pool = walk_page[6];
  assign walk_addr = !walk_pool ? {walk_page[4:0], walk_offset} :
                     walk_last ? {2'b00, walk_tile} :
                     {walk_page[5:0], walk_offset[2:1]};

  always_comb begin
    if (walk_high) begin
      walk_source = SRC_HIGH;
    end else if (walk_pool && !walk_last) begin
      walk_source = SRC_POOL;
    end else begin
      walk_source = SRC_BANK;
    end
  end

  // ISSUE
  // Every read in flight has a FIFO slot whatever the credits do.
  assign space = inflight < 3'(OUT_DEPTH);
  assign issue_walk = walk_active && space && !(walk_source == SRC_POOL && pool_write_next);
  assign issue_head = !walk_active && head_valid && space && !(head.source == SRC_POOL && pool_write_next);
  assign issue = issue_walk || issue_head;
  assign source = walk_active ? walk_source : head.source;
  assign rq_credit = issue_head;

  // WALKER
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
    end else if (issue_walk && walk_last) begin
      walk_active <= 1'b0;
    end else if (issue_head && head.walk) begin
      walk_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_head) begin
      walk_high <= (head.source == SRC_POOL);
      walk_port <= head.port;
      walk_parity <= head.parity;
      walk_tile <= head.tile;
      walk_page <= head.page;
      walk_offset <= 3'd1;
      walk_left <= head.left;
      walk_last <= (head.left == COUNT_W'(1));
    end else if (issue_walk) begin
      walk_high <= (walk_source == SRC_POOL);
      walk_offset <= walk_offset + 1'b1;
      walk_left <= walk_left - 1'b1;
      walk_last <= (walk_left == COUNT_W'(2));
      if (walk_offset == 3'd7) begin
        walk_page <= walk_link;
      end
    end
  end

  // The link of a page is read ahead while its records go out, which takes
  // the link table off the page step. A walk reaches offset 7 at least six
  // cycles after it enters a page.
  assign link_parity = walk_parity;
  assign link_page = walk_page;

  always_ff @(posedge clk) begin
    if (walk_active) begin
      walk_link <= link_next;
    end
  end

  // FREED POOL PAGES
  // A page is returned once its last beat is issued, so the pool read of its
  // last pair is ahead of any later write to it.
  assign walk_free = issue_walk && walk_pool && (walk_offset == 3'd7 || walk_last);
  assign head_free = issue_head && head.free;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= walk_free || head_free;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_free) begin
      free_page <= walk_page[5:0];
    end else if (head_free) begin
      free_page <= head.page[5:0];
    end
  end

  // ADDRESS STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      bank_read <= '0;
      pool_read <= 1'b0;
    end else begin
      a_valid <= issue;
      bank_read[0] <= issue && source == SRC_BANK && !(walk_active ? walk_parity : head.parity);
      bank_read[1] <= issue && source == SRC_BANK && (walk_active ? walk_parity : head.parity);
      pool_read <= issue && source == SRC_POOL;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_source <= source;
      if (walk_active) begin
        a_last <= walk_last;
        a_port <= walk_port;
        a_parity <= walk_parity;
        read_addr <= walk_addr;
      end else begin
        a_last <= !head.walk;
        a_port <= head.port;
        a_parity <= head.parity;
        read_addr <= head.addr;
      end
    end
  end

  // DATA STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      d_source <= a_source;
      d_last <= a_last;
      d_port <= a_port;
      d_parity <= a_parity;
    end
    if (d_valid && d_source == SRC_POOL) begin
      pool_high <= pool_odd;
    end
  end

  assign {pool_odd, pool_even} = pool_rdata;

  always_comb begin
    case (d_source)
      SRC_BANK: d_beat.data = bank_rdata[d_parity];
      SRC_POOL: d_beat.data = pool_even;
      SRC_HIGH: d_beat.data = pool_high;
      default:  d_beat.data = '0;
    endcase
    d_beat.last = d_last;
    d_beat.empty = (d_source == SRC_ZERO);
    d_beat.port = d_port;
  end

  // OUTPUT FIFO AND CREDITS
  assign send = (credits != '0) && (out_count != '0 || d_valid);
  assign out_pop = send && out_count != '0;
  assign out_push = d_valid && !(send && out_count == '0);

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_fifo[out_write] <= d_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_read <= '0;
      out_write <= '0;
      out_count <= '0;
      inflight <= '0;
      credits <= 3'(REC_CREDITS);
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      rec_empty <= 1'b0;
      rec_port <= '0;
    end else begin
      if (out_pop) begin
        out_read <= out_read + 1'b1;
      end
      if (out_push) begin
        out_write <= out_write + 1'b1;
      end
      case ({out_push, out_pop})
        2'b10: out_count <= out_count + 1'b1;
        2'b01: out_count <= out_count - 1'b1;
        default: ;
      endcase
      case ({issue, send})
        2'b10: inflight <= inflight + 1'b1;
        2'b01: inflight <= inflight - 1'b1;
        default: ;
      endcase
      case ({rec_credit, send})
        2'b10: credits <= credits + 1'b1;
        2'b01: credits <= credits - 1'b1;
        default: ;
      endcase
      rec_valid <= send;
      if (out_pop) begin
        {rec_last, rec_empty, rec_port} <= {out_fifo[out_read].last, out_fifo[out_read].empty, out_fifo[out_read].port};
      end else if (send) begin
        {rec_last, rec_empty, rec_port} <= {d_beat.last, d_beat.empty, d_beat.port};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      rec_data <= out_fifo[out_read].data;
    end else if (send) begin
      rec_data <= d_beat.data;
    end
  end

  // SWATH DRAIN
  // Pulses go out in load order, so a swath that finishes ahead of the older
  // one waits for it.
  assign drained = loaded[oldest] && remaining[oldest] == '0;
  assign bank_loaded = loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      loaded <= '0;
      oldest <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (load && load_parity == p[0]) begin
          remaining[p] <= {4'(load_width) + 4'd1, 3'b000};
          loaded[p] <= 1'b1;
        end else if (d_valid && d_last && d_parity == p[0] && remaining[p] != '0) begin
          remaining[p] <= remaining[p] - 1'b1;
        end
      end
      if (drained) begin
        loaded[oldest] <= 1'b0;
        oldest <= !oldest;
      end
    end
  end

  assign busy = rq_valid || look_valid || hold_valid || walk_active || a_valid || d_valid ||
                out_count != '0 || rec_valid || free_valid || drained;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst || !checks_on) !look_valid || queue_count < 5'(RQ_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_on) queue_empty || hold_valid);
  assert property (@(posedge clk) disable iff (rst || !checks_on) inflight == out_count + {2'b00, a_valid} + {2'b00, d_valid});
  assert property (@(posedge clk) disable iff (rst || !checks_on) !out_push || out_count < 3'(OUT_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !rec_credit || credits < 3'(REC_CREDITS) || send);
  assert property (@(posedge clk) disable iff (rst || !checks_on) !bank_read[0] || loaded[0]);
  assert property (@(posedge clk) disable iff (rst || !checks_on) !bank_read[1] || loaded[1]);
  assert property (@(posedge clk) disable iff (rst || !checks_on) !load || !loaded[load_parity]);

endmodule
