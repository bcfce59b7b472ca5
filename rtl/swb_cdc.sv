// Core half of the configuration and status handshakes.
module swb_cdc (
  input  logic        core_clk,
  input  logic        rst,

  // CONFIGURATION FROM THE FABRIC SIDE
  input  logic        cfg_req,           // fab_clk level
  output logic        cfg_ack,
  input  logic        commit_rebalance,  // held while cfg_req is high
  input  logic [6:0]  commit_width,
  input  logic [3:0]  commit_halo,

  // PENDING SET TO THE INPUT STAGE
  output logic        pend_valid,
  output logic        pend_rebalance,
  output logic [6:0]  pend_width,
  output logic [3:0]  pend_halo,
  input  logic        pend_take,

  // STATUS SNAPSHOT
  input  logic        snap_req,          // fab_clk level
  output logic        snap_ack,
  input  logic [19:0] status_word,
  input  logic [31:0] count_figures,
  input  logic [15:0] count_swaths,
  input  logic [15:0] count_dropped,
  input  logic [15:0] count_dups,
  input  logic [15:0] count_ranges,
  input  logic [15:0] count_rejects,
  input  logic [31:0] last_reject_id,
  input  logic [15:0] count_row_splits,
  output logic [19:0] hold_status,
  output logic [31:0] hold_figures,
  output logic [15:0] hold_swaths,
  output logic [15:0] hold_dropped,
  output logic [15:0] hold_dups,
  output logic [15:0] hold_ranges,
  output logic [15:0] hold_rejects,
  output logic [31:0] hold_reject_id,
  output logic [15:0] hold_row_splits,

  // CORE READY
  output logic        core_ready
);

  // REQUEST SYNCHRONIZERS
  logic cfg_req_sync;
  logic cfg_req_seen;
  logic cfg_start;
  logic snap_req_sync;
  logic snap_req_seen;
  logic snap_start;

  swb_sync u_cfg_req_sync (
    .clk      (core_clk),
    .rst      (rst),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  swb_sync u_snap_req_sync (
    .clk      (core_clk),
    .rst      (rst),
    .async_in (snap_req),
    .sync_out (snap_req_sync)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_req_seen <= 1'b0;
      snap_req_seen <= 1'b0;
    end
    else begin
      cfg_req_seen <= cfg_req_sync;
      snap_req_seen <= snap_req_sync;
    end
  end

  assign cfg_start = cfg_req_sync & ~cfg_req_seen;
  assign snap_start = snap_req_sync & ~snap_req_seen;

  // CONFIGURATION HANDSHAKE
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end
    else if (cfg_start) begin
      cfg_ack <= 1'b1;
    end
    else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // A set that arrives while an older one is still pending replaces it, so the
  // next swath start applies the newest commit.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end
    else if (cfg_start) begin
      pend_valid <= 1'b1;
    end
    else if (pend_take) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_start) begin
      pend_rebalance <= commit_rebalance;
      pend_width <= commit_width;
      pend_halo <= commit_halo;
    end
  end

  // STATUS HANDSHAKE
  always_ff @(posedge core_clk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end
    else if (snap_start) begin
      snap_ack <= 1'b1;
    end
    else if (!snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  // The holding register has no reset. A core reset must not change data that
  // the fabric side may be sampling behind an acknowledge seen late.
  always_ff @(posedge core_clk) begin
    if (snap_start) begin
      hold_status <= status_word;
      hold_figures <= count_figures;
      hold_swaths <= count_swaths;
      hold_dropped <= count_dropped;
      hold_dups <= count_dups;
      hold_ranges <= count_ranges;
      hold_rejects <= count_rejects;
      hold_reject_id <= last_reject_id;
      hold_row_splits <= count_row_splits;
    end
  end

  // CORE READY
  // Raised three cycles after reset, once the partitions have left reset too.
  logic [1:0] ready_delay;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ready_delay <= '0;
      core_ready <= 1'b0;
    end
    else begin
      ready_delay <= {ready_delay[0], 1'b1};
      core_ready <= ready_delay[1];
    end
  end

endmodule
