// Bucket table, page allocation and record writes of the binning swath.
module swb_part_append
  import swb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // RECORD STREAM
  input  logic                           ap_valid,
  output logic                           ap_ready,
  input  logic                           ap_end,
  input  logic [5:0]                     ap_tile,
  input  logic [2:0]                     ap_width,
  input  logic [REC_W-1:0]               ap_rec,

  // BANK AND POOL
  output logic                           bank_req,
  output logic                           bank_parity,
  output logic                           bank_we,
  output logic [7:0]                     bank_addr,
  output logic [REC_W-1:0]               bank_wdata,
  input  logic [1:0][REC_W-1:0]          bank_rdata,
  output logic                           pair_we,
  output logic [7:0]                     pair_addr,
  output logic [2*REC_W-1:0]             pair_wdata,
  output logic                           pool_write_next,

  // DIRECTORY LOAD
  input  logic [1:0]                     bank_loaded,
  output logic                           load,
  output logic                           load_parity,
  output logic [2:0]                     load_width,
  output logic [COUNT_W-1:0]             load_records,
  output logic [TILES-1:0][PAGE_W-1:0]   table_head,
  output logic [TILES-1:0][COUNT_W-1:0]  table_count,

  // LINKS AND FREED PAGES
  input  logic                           link_parity,
  input  logic [PAGE_W-1:0]              link_page,
  output logic [PAGE_W-1:0]              link_next,
  input  logic                           free_valid,
  input  logic [5:0]                     free_page,

  output logic                           drop,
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

  // Page code: bit 6 marks a pool page with its index in 5:0. A bank page
  // carries its word page 8 to 31, so record word 64 + 8p + offset is just
  // {code[4:0], offset} and no adder sits behind the allocation.

  // BUCKET TABLE
  logic [TILES-1:0][PAGE_W-1:0]  head;
  logic [TILES-1:0][PAGE_W-1:0]  tail;
  logic [TILES-1:0][COUNT_W-1:0] count;

  // LINK TABLE
  logic [PAGE_W-1:0] link_bank [2][8:31];
  logic [PAGE_W-1:0] link_pool [POOL_PAGES];

  // PAGE SUPPLY
  logic                   binning_parity;
  logic [5:0]             bank_next;            // 32 once the bank is full
  logic                   pool_next_valid;
  logic [5:0]             pool_next;
  logic [6:0]             fresh;                // pool pages never handed out start here
  logic [5:0]             queue [POOL_PAGES];
  logic [5:0]             queue_read;
  logic [5:0]             queue_write;
  logic [6:0]             queue_count;
  logic [6:0]             pool_free;
  logic [6:0]             pool_owned;           // held by the binning swath
  logic                   room;
  logic [COUNT_W-1:0]     records;

  // UPDATE STAGE
  logic                   u_valid;
  logic                   u_end;
  logic [2:0]             u_width;
  logic [5:0]             u_tile;
  logic [REC_W-1:0]       u_rec;
  logic [PAGE_W-1:0]      u_read_tail;
  logic [COUNT_W-1:0]     u_read_count;
  logic                   u_read_need;          // count at a page boundary
  logic                   u_read_empty;
  logic                   u_same;               // same tile as the record one ahead

  // TABLE WRITE STAGE
  logic                   t_valid;
  logic [5:0]             t_tile;
  logic [PAGE_W-1:0]      t_tail;
  logic [COUNT_W-1:0]     t_count;
  logic                   t_need;
  logic                   t_empty;
  logic                   t_head;
  logic                   t_link;
  logic [PAGE_W-1:0]      t_link_page;
  logic [PAGE_W-1:0]      t_new_page;

  // WRITE STAGES
  logic                   w_valid;
  logic                   w_we;
  logic [7:0]             w_addr;
  logic [REC_W-1:0]       w_data;
  logic                   w_pair;
  logic [7:0]             w_pool_addr;
  logic                   p_valid;
  logic [REC_W-1:0]       p_rec;
  logic [7:0]             p_pool_addr;
  logic                   pair_valid;
  logic [2*REC_W-1:0]     pair_data;
  logic [7:0]             pair_pool_addr;

  logic                   take;
  logic                   ending;
  logic                   record;
  logic                   bypass;
  logic [PAGE_W-1:0]      read_tail;
  logic [COUNT_W-1:0]     read_count;
  logic [PAGE_W-1:0]      current_tail;
  logic [COUNT_W-1:0]     current_count;
  logic                   current_empty;
  logic [2:0]             offset;
  logic                   need_page;
  logic                   bank_free;
  logic                   page_ready;
  logic [PAGE_W-1:0]      new_page;
  logic                   store;
  logic                   take_bank;
  logic                   take_pool;
  logic [PAGE_W-1:0]      next_tail;
  logic [COUNT_W-1:0]     next_count;
  logic                   refill;
  logic                   fresh_left;
  logic                   queue_pop;
  logic                   queue_push;
  logic [7:0]             pages_free;

  // ACCEPT
  assign ending = u_valid && u_end;
  assign ap_ready = room && !ending && !bank_loaded[binning_parity];
  assign take = ap_valid && ap_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
    end else if (take) begin
      u_valid <= 1'b1;
    end else if (!ending || load) begin
      u_valid <= 1'b0;
    end
  end

  // BUCKET READ
  // The record in the update stage is forwarded by u_same one cycle later.
  // The one in the table write stage lands at this edge, so the read takes
  // its values instead of the table.
  assign bypass = t_valid && (ap_tile == t_tile);
  assign read_tail = bypass ? t_tail : tail[ap_tile];
  assign read_count = bypass ? t_count : count[ap_tile];

  always_ff @(posedge clk) begin
    if (take) begin
      u_end <= ap_end;
      u_width <= ap_width;
      u_tile <= ap_tile;
      u_rec <= ap_rec;
      u_read_tail <= read_tail;
      u_read_count <= read_count;
      u_read_need <= (read_count[2:0] == 3'd0);
      u_read_empty <= (read_count == '0);
      u_same <= u_valid && (ap_tile == u_tile);
    end
  end

  // UPDATE
  // Only the bucket state of the tile and the held next pages are in the
  // one-cycle loop. Table, head and link writes follow a cycle later.
  assign record = u_valid && !u_end;
  assign current_tail = u_same ? t_tail : u_read_tail;
  assign current_count = u_same ? t_count : u_read_count;
  assign current_empty = u_same ? t_empty : u_read_empty;
  assign need_page = u_same ? t_need : u_read_need;
  assign offset = current_count[2:0];
  assign bank_free = !bank_next[5];
  assign page_ready = bank_free || pool_next_valid;
  assign new_page = bank_free ? {1'b0, bank_next} : {1'b1, pool_next};
  assign drop = record && need_page && !page_ready;
  assign store = record && !drop;
  assign take_bank = store && need_page && bank_free;
  assign take_pool = store && need_page && !bank_free;
  assign next_tail = need_page ? new_page : current_tail;
  assign next_count = current_count + 1'b1;

  // TABLE WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (record) begin
      t_tile <= u_tile;
      t_tail <= store ? next_tail : current_tail;
      t_count <= store ? next_count : current_count;
      t_need <= store ? (offset == 3'd7) : need_page;
      t_empty <= current_empty && !store;
      t_head <= store && current_empty;
      t_link <= store && need_page && !current_empty;
      t_link_page <= current_tail;
      t_new_page <= new_page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      count <= '0;
    end else if (t_valid) begin
      count[t_tile] <= t_count;
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid) begin
      tail[t_tile] <= t_tail;
    end
    if (t_valid && t_head) begin
      head[t_tile] <= t_new_page;
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid && t_link) begin
      if (t_link_page[6]) begin
        link_pool[t_link_page[5:0]] <= t_new_page;
      end else begin
        link_bank[binning_parity][t_link_page[4:0]] <= t_new_page;
      end
    end
  end

  assign link_next = link_page[6] ? link_pool[link_page[5:0]] : link_bank[link_parity][link_page[4:0]];

  // BANK ACCESS
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      w_we <= !(next_tail[6] && offset[0]);
      w_pair <= next_tail[6] && offset[0];
      w_addr <= next_tail[6] ? {2'b00, u_tile} : {next_tail[4:0], offset};
      w_pool_addr <= {next_tail[5:0], offset[2:1]};
      w_data <= u_rec;
    end
  end

  assign bank_req = w_valid;
  assign bank_parity = binning_parity;
  assign bank_we = w_we;
  assign bank_addr = w_addr;
  assign bank_wdata = w_data;

  // POOL PAIR
  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      p_valid <= w_valid && w_pair;
      pair_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid && w_pair) begin
      p_rec <= w_data;
      p_pool_addr <= w_pool_addr;
    end
    if (p_valid) begin
      pair_data <= {p_rec, bank_rdata[binning_parity]};
      pair_pool_addr <= p_pool_addr;
    end
  end

  assign pair_we = pair_valid;
  assign pair_addr = pair_pool_addr;
  assign pair_wdata = pair_data;
  assign pool_write_next = p_valid;

  // SWATH END
  assign load = ending && !t_valid && !w_valid && !p_valid && !pair_valid;
  assign load_parity = binning_parity;
  assign load_width = u_width;
  assign load_records = records;
  assign table_head = head;
  assign table_count = count;

  always_ff @(posedge clk) begin
    if (rst) begin
      binning_parity <= 1'b0;
      bank_next <= 6'd8;
      pool_owned <= '0;
      records <= '0;
    end else if (load) begin
      binning_parity <= !binning_parity;
      bank_next <= 6'd8;
      pool_owned <= '0;
      records <= '0;
    end else begin
      if (take_bank) begin
        bank_next <= bank_next + 1'b1;
      end
      if (take_pool) begin
        pool_owned <= pool_owned + 1'b1;
      end
      if (w_valid) begin
        records <= records + 1'b1;
      end
    end
  end

  // POOL SUPPLY
  // Fresh pages come out before returned ones, which gives the order of a
  // free queue preloaded with every pool page. A returned page goes straight
  // to pool_next when nothing else is left, so pool_next is valid whenever
  // any pool page is free.
  assign refill = !pool_next_valid || take_pool;
  assign fresh_left = !fresh[6];
  assign queue_pop = refill && !fresh_left && queue_count != '0;
  assign queue_push = free_valid && !(refill && !fresh_left && queue_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_next_valid <= 1'b1;
      pool_next <= '0;
      fresh <= 7'd1;
    end else if (refill) begin
      if (fresh_left) begin
        pool_next_valid <= 1'b1;
        pool_next <= fresh[5:0];
        fresh <= fresh + 1'b1;
      end else if (queue_count != '0) begin
        pool_next_valid <= 1'b1;
        pool_next <= queue[queue_read];
      end else begin
        pool_next_valid <= free_valid;
        pool_next <= free_page;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= free_page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      pool_free <= 7'(POOL_PAGES);
    end else begin
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      case ({queue_push, queue_pop})
        2'b10: queue_count <= queue_count + 1'b1;
        2'b01: queue_count <= queue_count - 1'b1;
        default: ;
      endcase
      case ({free_valid, take_pool})
        2'b10: pool_free <= pool_free + 1'b1;
        2'b01: pool_free <= pool_free - 1'b1;
        default: ;
      endcase
    end
  end

  // Up to three pages can be taken between this flag's state and the update
  // of a record accepted on it, so it asks for three. When the draining swath
  // holds no pool page, none will come back and a record without a page is
  // dropped instead of held.
  assign pages_free = 8'(6'd32 - bank_next) + 8'(pool_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b1;
    end else begin
      room <= (pages_free >= 8'd3) || (pool_free + pool_owned == 7'(POOL_PAGES));
    end
  end

  assign busy = u_valid || t_valid || w_valid || p_valid || pair_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst || !checks_on) !take_bank || (bank_next >= 6'd8 && bank_next <= 6'd31));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !take_pool || pool_next_valid);
  assert property (@(posedge clk) disable iff (rst || !checks_on) pool_next_valid == (pool_free != '0));
  assert property (@(posedge clk) disable iff (rst || !checks_on) pool_free + pool_owned <= 7'(POOL_PAGES));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !queue_push || queue_count < 7'(POOL_PAGES));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !store || !bank_loaded[binning_parity]);

endmodule
