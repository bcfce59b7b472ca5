// Band map queue and occupancy rebalance.
module swb_band
  import swb_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst,
  input  logic                              reset_pipe_busy,   // any stage of the core reset pipeline
  input  logic                              scan_en,

  // SWATH ALLOCATION
  input  logic                              fig_take_first,
  input  logic                              ib_valid,
  input  logic                              ib_first,
  input  logic [6:0]                        applied_width,
  input  logic                              applied_rebalance,
  output logic                              map_full,
  output logic [PARTS-1:0][BAND_W-1:0]      first_band,

  // PARTITION STATUS
  input  logic [PARTS-1:0]                  st_loaded,
  input  logic [PARTS-1:0][COUNT_W-1:0]     st_count,
  output logic                              swath_binned,
  output logic [2:0]                        swaths_ready,

  // REQUEST SIDE, PER PARITY
  output logic [1:0]                        req_ready,
  output logic [1:0][PARTS-1:0][5:0]        req_starts,
  output logic [1:0][6:0]                   req_width,
  input  logic [1:0]                        req_done,

  // ROOT GATE
  input  logic                              requests_busy,
  input  logic                              input_enable,
  input  logic                              pend_take,
  input  logic [PARTS-1:0]                  part_enable,
  output logic                              gate_enable
);

  localparam int SLOTS = MAP_SLOTS;
  localparam int SLOT_W = $clog2(MAP_SLOTS);
  localparam int PART_W = $clog2(PARTS);

  // SLOT STATE
  logic [SLOTS-1:0][PARTS-1:0][BAND_W-1:0] slot_band;
  logic [SLOTS-1:0][6:0]                   slot_width;
  logic [SLOTS-1:0]                        slot_busy;
  logic [SLOTS-1:0][PARTS-1:0]             slot_loaded;
  logic [SLOTS-1:0]                        slot_ready;    // busy and loaded by all partitions
  logic [SLOT_W-1:0]                       alloc_slot;    // slot of the next first beat
  logic [SLOT_W-1:0]                       fill_slot;     // slot of the next ib_first
  logic [1:0]                              request_upper; // parity p uses slot p or p + 2
  logic [PARTS-1:0][SLOT_W-1:0]            load_slot;

  // MAPS
  logic [PARTS-1:0][BAND_W-1:0] current_band;   // map of the last allocated swath
  logic [6:0]                   current_width;
  logic                         current_valid;
  logic [PARTS-1:0][BAND_W-1:0] next_band;
  logic [6:0]                   next_width;

  // ROOT GATE
  // The allocation (slot pointer, slot busy flags, map full flag, current map
  // and slot maps) stays on core_clk, since it takes a first beat at the edge
  // that accepts it. Everything else runs on the gated clock. The gate opens
  // on the apply of a configuration, not on the pending set, which can wait a
  // whole swath while the block is otherwise idle.
  logic width_pending;
  logic gated_clk;

  swb_root_gate #(.TERMS(4)) u_gate (
    .core_clk  (core_clk),
    .rst       (reset_pipe_busy),
    .scan_en   (scan_en),
    .term      ({requests_busy, input_enable, pend_take | width_pending, |part_enable}),
    .enable    (gate_enable),
    .gated_clk (gated_clk)
  );

  // REGISTERED PARTITION STATUS
  logic [PARTS-1:0]              loaded;
  logic [PARTS-1:0][COUNT_W-1:0] loaded_count;

  always_ff @(posedge gated_clk) begin
    if (rst)
      loaded <= '0;
    else
      loaded <= st_loaded;
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (st_loaded[p])
        loaded_count[p] <= st_count[p];
    end
  end

  // SLOT FREE AND LOAD
  logic [SLOTS-1:0]            slot_free;
  logic [SLOTS-1:0]            busy_kept;
  logic [SLOTS-1:0]            busy_next;
  logic [SLOTS-1:0][PARTS-1:0] loaded_next;
  logic [SLOTS-1:0]            ready_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = req_done[s%2] & (request_upper[s%2] == 1'(s / 2));
      busy_kept[s] = slot_busy[s] & ~slot_free[s];
      busy_next[s] = busy_kept[s] | (fig_take_first & (alloc_slot == SLOT_W'(s)));
      for (int p = 0; p < PARTS; p++)
        loaded_next[s][p] = ~slot_free[s] & (slot_loaded[s][p] | (loaded[p] & (load_slot[p] == SLOT_W'(s))));
      ready_next[s] = busy_next[s] & (&loaded_next[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      slot_busy <= '0;
      alloc_slot <= '0;
    end
    else begin
      slot_busy <= busy_next;
      if (fig_take_first)
        alloc_slot <= alloc_slot + SLOT_W'(1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_loaded <= '0;
      slot_ready <= '0;
      fill_slot <= '0;
      request_upper <= '0;
      load_slot <= '0;
      swath_binned <= 1'b0;
    end
    else begin
      slot_loaded <= loaded_next;
      slot_ready <= ready_next;
      swath_binned <= |(ready_next & ~slot_ready);
      if (ib_valid & ib_first)
        fill_slot <= fill_slot + SLOT_W'(1);
      request_upper <= request_upper ^ req_done;
      for (int p = 0; p < PARTS; p++) begin
        if (loaded[p])
          load_slot[p] <= load_slot[p] + SLOT_W'(1);
      end
    end
  end

  // A slot can only be taken once its previous swath has been freed, so the
  // late fig_take_first selects between the two candidate slots at the end.
  logic map_full_if_take;
  logic map_full_if_idle;

  assign map_full_if_take = busy_kept[alloc_slot + SLOT_W'(1)];
  assign map_full_if_idle = busy_kept[alloc_slot];
  assign width_pending = next_width != applied_width;

  always_ff @(posedge core_clk) begin
    if (rst)
      map_full <= 1'b1;
    else
      map_full <= width_pending | (fig_take_first ? map_full_if_take : map_full_if_idle);
  end

  // SLOT WRITE
  // The map is written into its slot one edge after the first beat is
  // accepted, so that the accepting handshake, which arrives from the west
  // strip late in the cycle, drives a few flops here instead of every slot's
  // enable. The slot is read first when that beat leaves the input stage,
  // several edges later.
  logic                         write_valid;
  logic [SLOT_W-1:0]            write_slot;
  logic [PARTS-1:0][BAND_W-1:0] write_band;
  logic [6:0]                   write_width;

  always_ff @(posedge core_clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= fig_take_first;
    write_slot <= alloc_slot;
    write_band <= next_band;
    write_width <= next_width;
  end

  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      slot_band[write_slot] <= write_band;
      slot_width[write_slot] <= write_width;
    end
  end

  assign first_band = slot_band[fill_slot];

  // REQUEST SIDE
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      req_ready[parity] = slot_ready[{request_upper[parity], 1'(parity)}];
      req_width[parity] = slot_width[{request_upper[parity], 1'(parity)}];
      for (int p = 0; p < PARTS; p++)
        req_starts[parity][p] = slot_band[{request_upper[parity], 1'(parity)}][p][5:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      swaths_ready <= '0;
    else
      swaths_ready <= 3'(slot_ready[0]) + 3'(slot_ready[1]) + 3'(slot_ready[2]) + 3'(slot_ready[3]);
  end

  // OCCUPANCY
  // Partition p can run at most one swath ahead of the oldest swath that is
  // not loaded everywhere, so one count per parity is enough.
  logic [1:0][PARTS-1:0][COUNT_W-1:0] parity_count;
  logic [PARTS-1:0][COUNT_W-1:0]      occupancy;
  logic                               binned_parity;

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (loaded[p])
        parity_count[load_slot[p][0]][p] <= loaded_count[p];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (ready_next[s] & ~slot_ready[s])
        binned_parity <= 1'(s % 2);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      occupancy <= '0;
    else if (swath_binned)
      occupancy <= parity_count[binned_parity];
  end

  // MOST AND LEAST OCCUPIED
  // ties keep the lower partition
  logic [3:0][COUNT_W-1:0] most_value_1;
  logic [3:0][PART_W-1:0]  most_index_1;
  logic [3:0][COUNT_W-1:0] least_value_1;
  logic [3:0][PART_W-1:0]  least_index_1;
  logic [1:0][COUNT_W-1:0] most_value_2;
  logic [1:0][PART_W-1:0]  most_index_2;
  logic [1:0][COUNT_W-1:0] least_value_2;
  logic [1:0][PART_W-1:0]  least_index_2;
  logic [COUNT_W-1:0]      most_value;
  logic [PART_W-1:0]       most_index;
  logic [COUNT_W-1:0]      least_value;
  logic [PART_W-1:0]       least_index;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (occupancy[2*i+1] > occupancy[2*i]) begin
        most_value_1[i] <= occupancy[2*i+1];
        most_index_1[i] <= PART_W'(2*i+1);
      end
      else begin
        most_value_1[i] <= occupancy[2*i];
        most_index_1[i] <= PART_W'(2*i);
      end
      if (occupancy[2*i+1] < occupancy[2*i]) begin
        least_value_1[i] <= occupancy[2*i+1];
        least_index_1[i] <= PART_W'(2*i+1);
      end
      else begin
        least_value_1[i] <= occupancy[2*i];
        least_index_1[i] <= PART_W'(2*i);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (most_value_1[2*i+1] > most_value_1[2*i]) begin
        most_value_2[i] <= most_value_1[2*i+1];
        most_index_2[i] <= most_index_1[2*i+1];
      end
      else begin
        most_value_2[i] <= most_value_1[2*i];
        most_index_2[i] <= most_index_1[2*i];
      end
      if (least_value_1[2*i+1] < least_value_1[2*i]) begin
        least_value_2[i] <= least_value_1[2*i+1];
        least_index_2[i] <= least_index_1[2*i+1];
      end
      else begin
        least_value_2[i] <= least_value_1[2*i];
        least_index_2[i] <= least_index_1[2*i];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (most_value_2[1] > most_value_2[0]) begin
      most_value <= most_value_2[1];
      most_index <= most_index_2[1];
    end
    else begin
      most_value <= most_value_2[0];
      most_index <= most_index_2[0];
    end
    if (least_value_2[1] < least_value_2[0]) begin
      least_value <= least_value_2[1];
      least_index <= least_index_2[1];
    end
    else begin
      least_value <= least_value_2[0];
      least_index <= least_index_2[0];
    end
  end

  // MOVE CHECK
  logic              move_ok;
  logic [PART_W-1:0] move_from;
  logic [PART_W-1:0] move_to;
  logic              allocated;   // the current map changed since move_ok was formed

  always_ff @(posedge gated_clk) begin
    if (rst)
      move_ok <= 1'b0;
    else
      move_ok <= applied_rebalance & current_valid & ({1'b0, most_value} > {least_value, 1'b0}) & (current_band[most_index][BAND_W-1:6] != 3'd0) & (current_band[least_index][BAND_W-1:6] != 3'd7);
  end

  // A first beat can change the current map while the gate is shut, and
  // move_ok then still describes the old map. The flag stays set until the
  // first gated edge that passes without a first beat, so no move is applied
  // to a map that move_ok has not seen.
  always_ff @(posedge core_clk) begin
    if (rst)
      allocated <= 1'b0;
    else
      allocated <= fig_take_first | (allocated & ~gate_enable);
  end

  always_ff @(posedge gated_clk) begin
    move_from <= most_index;
    move_to <= least_index;
  end

  // EVEN MAP
  logic [PARTS-1:0][5:0]        even_product;
  logic [PARTS-1:0][2:0]        even_extra;
  logic [PARTS-1:0][2:0]        even_last;
  logic [6:0]                   even_source;
  logic [PARTS-1:0][BAND_W-1:0] even_band;
  logic [6:0]                   even_width;

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      even_product[p] <= 6'(p) * 6'(applied_width[6:3]);
      even_extra[p] <= (3'(p) < applied_width[2:0]) ? 3'(p) : applied_width[2:0];
      even_last[p] <= 3'(applied_width[6:3] - 4'd1) + ((3'(p) < applied_width[2:0]) ? 3'd1 : 3'd0);
    end
    even_source <= applied_width;
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < PARTS; p++)
      even_band[p] <= {even_last[p], even_product[p] + 6'(even_extra[p])};
    even_width <= even_source;
  end

  // MOVED MAP
  // Bands between the donor and the receiver shift by one column towards the donor.
  logic [PARTS-1:0][BAND_W-1:0] moved_band;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      moved_band[p] = current_band[p];
      if (PART_W'(p) == move_from)
        moved_band[p][BAND_W-1:6] = current_band[p][BAND_W-1:6] - 3'd1;
      if (PART_W'(p) == move_to)
        moved_band[p][BAND_W-1:6] = current_band[p][BAND_W-1:6] + 3'd1;
      if ((move_from < PART_W'(p)) & (PART_W'(p) <= move_to))
        moved_band[p][5:0] = current_band[p][5:0] - 6'd1;
      if ((move_to < PART_W'(p)) & (PART_W'(p) <= move_from))
        moved_band[p][5:0] = current_band[p][5:0] + 6'd1;
    end
  end

  // NEXT MAP
  // The next map is computed continuously and may be a few cycles behind the
  // occupancy. It only ever switches to a map of the applied width, so a
  // first beat that map_full lets through always finds a map of its width.
  logic width_change;

  assign width_change = ~current_valid | (current_width != applied_width);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      next_width <= '0;
    end
    else if (width_change) begin
      if (even_width == applied_width) begin
        next_band <= even_band;
        next_width <= even_width;
      end
    end
    else if (move_ok & ~allocated) begin
      next_band <= moved_band;
      next_width <= current_width;
    end
    else begin
      next_band <= current_band;
      next_width <= current_width;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      current_valid <= 1'b0;
    else if (fig_take_first)
      current_valid <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (fig_take_first) begin
      current_band <= next_band;
      current_width <= next_width;
    end
  end

endmodule
