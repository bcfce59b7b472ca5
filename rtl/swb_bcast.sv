// Figure broadcast along the spine and the partition FIFO credits.
module swb_bcast
  import swb_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst,
  input  logic                              reset_pipe_busy,   // any stage of the core reset pipeline
  input  logic                              scan_en,

  // BEAT FROM THE INPUT STAGE
  input  logic                              s4_valid,          // valid of the stage ahead of the beat
  input  logic                              ib_valid,
  input  logic [BC_FIG_W-1:0]               ib_fig,
  input  logic [5:0]                        ib_rows,
  input  logic [11:0]                       ib_cols,
  input  logic                              ib_none,
  input  logic                              ib_last,
  input  logic                              ib_first,
  input  logic [3:0]                        ib_halo,
  input  logic [PARTS-1:0][BAND_W-1:0]      first_band,   // map of the next first beat's swath

  // PARTITION BROADCAST
  output logic [PARTS-1:0]                  part_bc_valid,
  output logic [PARTS-1:0][BC_FIG_W-1:0]    part_bc_fig,
  output logic [PARTS-1:0][5:0]             part_bc_rows,
  output logic [PARTS-1:0][11:0]            part_bc_cols,
  output logic [PARTS-1:0]                  part_bc_none,
  output logic [PARTS-1:0]                  part_bc_last,
  output logic [PARTS-1:0][3:0]             part_bc_halo,
  output logic [PARTS-1:0][BAND_W-1:0]      part_bc_band,

  // FIFO CREDITS
  input  logic [PARTS-1:0]                  part_bc_credit,
  input  logic                              fig_take,
  input  logic                              accepted,
  output logic                              credit_ok,
  output logic [PARTS-1:0]                  credit_out,

  // ROOT GATES
  output logic [PARTS/2-1:0]                gate_enable
);

  localparam int COLUMNS = PARTS / 2;
  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  logic [COLUMNS-1:0] column_clk;

  // SPINE STAGES
  // Stage k drives partitions k and k + COLUMNS. It keeps the bands of its own
  // column and of the columns further east, entry 2j for the north partition
  // and 2j + 1 for the south one, and loads them only with a first beat.
  for (genvar k = 0; k < COLUMNS; k++) begin : stage
    localparam int ENTRIES = 2 * (COLUMNS - k);

    logic                             valid;
    logic [BC_FIG_W-1:0]              fig;
    logic [5:0]                       rows;
    logic [11:0]                      cols;
    logic                             none;
    logic                             last;
    logic [3:0]                       halo;
    logic [ENTRIES-1:0][BAND_W-1:0]   band;

    logic                             feed_valid;
    logic [BC_FIG_W-1:0]              feed_fig;
    logic [5:0]                       feed_rows;
    logic [11:0]                      feed_cols;
    logic                             feed_none;
    logic                             feed_last;
    logic                             feed_first;
    logic [3:0]                       feed_halo;
    logic [ENTRIES-1:0][BAND_W-1:0]   feed_band;

    if (k == 0) begin : head
      assign feed_valid = ib_valid;
      assign feed_fig = ib_fig;
      assign feed_rows = ib_rows;
      assign feed_cols = ib_cols;
      assign feed_none = ib_none;
      assign feed_last = ib_last;
      assign feed_first = ib_first;
      assign feed_halo = ib_halo;
      for (genvar j = 0; j < COLUMNS; j++) begin : order
        assign feed_band[2*j] = first_band[j];
        assign feed_band[2*j+1] = first_band[j+COLUMNS];
      end
    end
    else begin : link
      assign feed_valid = stage[k-1].valid;
      assign feed_fig = stage[k-1].fig;
      assign feed_rows = stage[k-1].rows;
      assign feed_cols = stage[k-1].cols;
      assign feed_none = stage[k-1].none;
      assign feed_last = stage[k-1].last;
      assign feed_first = stage[k-1].carry.first;
      assign feed_halo = stage[k-1].halo;
      assign feed_band = stage[k-1].band[ENTRIES+1:2];
    end

    always_ff @(posedge column_clk[k]) begin
      if (rst)
        valid <= 1'b0;
      else
        valid <= feed_valid;
    end

    always_ff @(posedge column_clk[k]) begin
      if (feed_valid) begin
        fig <= feed_fig;
        rows <= feed_rows;
        cols <= feed_cols;
        none <= feed_none;
        last <= feed_last;
        halo <= feed_halo;
      end
    end

    // first-beat flag for the next stage
    if (k < COLUMNS - 1) begin : carry
      logic first;

      always_ff @(posedge column_clk[k]) begin
        if (feed_valid)
          first <= feed_first;
      end
    end

    always_ff @(posedge column_clk[k]) begin
      if (feed_valid & feed_first)
        band <= feed_band;
    end

    // PARTITION OUTPUTS
    for (genvar row = 0; row < 2; row++) begin : side
      localparam int P = k + row * COLUMNS;

      assign part_bc_valid[P] = valid;
      assign part_bc_fig[P] = fig;
      assign part_bc_rows[P] = rows;
      assign part_bc_cols[P] = cols;
      assign part_bc_none[P] = none;
      assign part_bc_last[P] = last;
      assign part_bc_halo[P] = halo;
      assign part_bc_band[P] = band[row];
    end
  end

  // ROOT GATES
  // A column's gate opens on the valid two registers upstream of its stage,
  // so that it passes the edge at which the stage takes the beat.
  swb_root_gate #(.TERMS(1)) u_gate_0 (
    .core_clk  (core_clk),
    .rst       (reset_pipe_busy),
    .scan_en   (scan_en),
    .term      (s4_valid),
    .enable    (gate_enable[0]),
    .gated_clk (column_clk[0])
  );

  swb_root_gate #(.TERMS(1)) u_gate_1 (
    .core_clk  (core_clk),
    .rst       (reset_pipe_busy),
    .scan_en   (scan_en),
    .term      (ib_valid),
    .enable    (gate_enable[1]),
    .gated_clk (column_clk[1])
  );

  swb_root_gate #(.TERMS(1)) u_gate_2 (
    .core_clk  (core_clk),
    .rst       (reset_pipe_busy),
    .scan_en   (scan_en),
    .term      (stage[0].valid),
    .enable    (gate_enable[2]),
    .gated_clk (column_clk[2])
  );

  swb_root_gate #(.TERMS(1)) u_gate_3 (
    .core_clk  (core_clk),
    .rst       (reset_pipe_busy),
    .scan_en   (scan_en),
    .term      (stage[1].valid),
    .enable    (gate_enable[3]),
    .gated_clk (column_clk[3])
  );

  // REFUNDS
  // Every accepted beat takes a credit from all partitions, but a partition
  // keeps only beats that hit its band or carry the tlast. The top knows the
  // band and the column range here, so it gives back the credit of every other
  // partition at once instead of waiting for the round trip along the spine.
  // The filters apply the same test and return credits only for FIFO reads.
  logic [PARTS-1:0][BAND_W-1:0]   ib_band;
  logic [PARTS-1:0]               refund;

  for (genvar j = 0; j < COLUMNS; j++) begin : ib_map
    assign ib_band[j] = ib_first ? first_band[j] : stage[0].band[2*j];
    assign ib_band[j+COLUMNS] = ib_first ? first_band[j+COLUMNS] : stage[0].band[2*j+1];
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      refund <= '0;
    end
    else begin
      for (int p = 0; p < PARTS; p++) begin
        logic [5:0] band_start;
        logic [5:0] band_end;
        logic       hit;
        band_start = ib_band[p][5:0];
        band_end = ib_band[p][5:0] + {3'b000, ib_band[p][8:6]};
        hit = ib_last | (~ib_none & (ib_cols[5:0] <= band_end) & (ib_cols[11:6] >= band_start));
        refund[p] <= ib_valid & ~hit;
      end
    end
  end

  // CREDIT COUNTERS
  // A beat takes its credit one cycle after the handshake (accepted), so
  // credit_ok is precomputed for both outcomes of the current cycle and the
  // late handshake only selects between them.
  logic [PARTS-1:0]               credit_return;
  logic [PARTS-1:0][CREDIT_W-1:0] credit_count;
  logic [PARTS-1:0][CREDIT_W-1:0] credit_next;
  logic                           ok_after_take;
  logic                           ok_without_take;

  always_comb begin
    ok_after_take = 1'b1;
    ok_without_take = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      credit_next[p] = credit_count[p] + CREDIT_W'(credit_return[p]) + CREDIT_W'(refund[p]) - CREDIT_W'(accepted);
      ok_without_take &= credit_next[p] != '0;
      ok_after_take &= credit_next[p] > CREDIT_W'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      credit_return <= '0;
      credit_ok <= 1'b1;
    end
    else begin
      credit_return <= part_bc_credit;
      credit_ok <= fig_take ? ok_after_take : ok_without_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      for (int p = 0; p < PARTS; p++)
        credit_count[p] <= CREDIT_W'(FIFO_DEPTH);
    end
    else if (accepted | (|credit_return) | (|refund)) begin
      credit_count <= credit_next;
    end
  end

  // CREDITS OUT
  always_comb begin
    for (int p = 0; p < PARTS; p++)
      credit_out[p] = credit_return[p] | refund[p] | (credit_count[p] != CREDIT_W'(FIFO_DEPTH));
  end

endmodule
