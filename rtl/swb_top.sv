// Swath binner top level.
module swb_top
  import swb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    fab_clk,
  input  logic                    fab_rst_n,

  // TEST
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // FIGURE STREAM
  input  logic                    fig_tvalid,
  output logic                    fig_tready,
  input  logic [127:0]            fig_tdata,
  input  logic                    fig_tlast,

  // RENDER PORTS
  input  logic [PORTS-1:0]        rd_req_valid,
  output logic [PORTS-1:0]        rd_req_ready,
  input  logic [PORTS*10-1:0]     rd_req_tile,
  output logic [PORTS-1:0]        rd_rec_valid,
  input  logic [PORTS-1:0]        rd_rec_ready,
  output logic [PORTS*REC_W-1:0]  rd_rec_data,
  output logic [PORTS-1:0]        rd_rec_last,
  output logic [PORTS-1:0]        rd_rec_empty,

  // AHB-LITE
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic                    ahb_irq
);

  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_FAB_CHAINS;

  // RESETS
  logic core_rst_n_sync;
  logic fab_rst_n_sync;
  logic rst;
  logic fab_rst;

  swb_rst_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  swb_rst_sync u_fab_rst_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (fab_rst_n_sync)
  );

  assign rst = ~core_rst_n_sync;
  assign fab_rst = ~fab_rst_n_sync;

  // Two stages carry the core reset along the spine to the partitions.
  logic part_rst_n_early;
  logic part_rst_n;
  logic reset_pipe_busy;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      part_rst_n_early <= 1'b0;
      part_rst_n <= 1'b0;
    end
    else begin
      part_rst_n_early <= 1'b1;
      part_rst_n <= part_rst_n_early;
    end
  end

  assign reset_pipe_busy = rst | ~part_rst_n_early | ~part_rst_n;

  // PARTITION SIGNALS
  logic [PARTS-1:0]                 part_clk;
  logic [PARTS-1:0]                 part_enable;
  logic [PARTS-1:0]                 bc_valid;
  logic [PARTS-1:0][BC_FIG_W-1:0]   bc_fig;
  logic [PARTS-1:0][5:0]            bc_rows;
  logic [PARTS-1:0][11:0]           bc_cols;
  logic [PARTS-1:0]                 bc_none;
  logic [PARTS-1:0]                 bc_last;
  logic [PARTS-1:0][3:0]            bc_halo;
  logic [PARTS-1:0][BAND_W-1:0]     bc_band;
  logic [PARTS-1:0]                 bc_credit;
  logic [PARTS-1:0]                 rq_valid;
  logic [PARTS-1:0][6:0]            rq_tile;
  logic [PARTS-1:0][1:0]            rq_port;
  logic [PARTS-1:0]                 rq_credit;
  logic [PARTS-1:0]                 rec_valid;
  logic [PARTS-1:0][REC_W-1:0]      rec_data;
  logic [PARTS-1:0]                 rec_last;
  logic [PARTS-1:0]                 rec_empty;
  logic [PARTS-1:0][1:0]            rec_port;
  logic [PARTS-1:0]                 rec_credit;
  logic [PARTS-1:0]                 st_loaded;
  logic [PARTS-1:0][COUNT_W-1:0]    st_count;
  logic [PARTS-1:0]                 st_drained;   // not used at the top
  logic [PARTS-1:0]                 st_dup;
  logic [PARTS-1:0]                 st_drop;
  logic [PARTS-1:0]                 st_split;
  logic [PARTS-1:0]                 st_busy;

  // PARTITION STATUS REGISTERS
  // The band unit registers st_loaded and st_count itself.
  logic [PARTS-1:0] st_dup_q;
  logic [PARTS-1:0] st_drop_q;
  logic [PARTS-1:0] st_split_q;
  logic [PARTS-1:0] st_busy_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      st_dup_q <= '0;
      st_drop_q <= '0;
      st_split_q <= '0;
      st_busy_q <= '0;
    end
    else begin
      st_dup_q <= st_dup;
      st_drop_q <= st_drop;
      st_split_q <= st_split;
      st_busy_q <= st_busy;
    end
  end

  // CONFIGURATION AND STATUS
  logic        cfg_req;
  logic        cfg_ack;
  logic        commit_rebalance;
  logic [6:0]  commit_width;
  logic [3:0]  commit_halo;
  logic        snap_req;
  logic        snap_ack;
  logic        core_ready;
  logic [19:0] hold_status;
  logic [31:0] hold_figures;
  logic [15:0] hold_swaths;
  logic [15:0] hold_dropped;
  logic [15:0] hold_dups;
  logic [15:0] hold_ranges;
  logic [15:0] hold_rejects;
  logic [31:0] hold_reject_id;
  logic [15:0] hold_row_splits;

  swb_regs u_regs (
    .fab_clk          (fab_clk),
    .rst              (fab_rst),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .commit_rebalance (commit_rebalance),
    .commit_width     (commit_width),
    .commit_halo      (commit_halo),
    .snap_req         (snap_req),
    .snap_ack         (snap_ack),
    .hold_status      (hold_status),
    .hold_figures     (hold_figures),
    .hold_swaths      (hold_swaths),
    .hold_dropped     (hold_dropped),
    .hold_dups        (hold_dups),
    .hold_ranges      (hold_ranges),
    .hold_rejects     (hold_rejects),
    .hold_reject_id   (hold_reject_id),
    .hold_row_splits  (hold_row_splits),
    .core_ready       (core_ready)
  );

  logic        pend_valid;
  logic        pend_rebalance;
  logic [6:0]  pend_width;
  logic [3:0]  pend_halo;
  logic        pend_take;
  logic [19:0] status_word;
  logic [31:0] count_figures;
  logic [15:0] count_swaths;
  logic [15:0] count_dropped;
  logic [15:0] count_dups;
  logic [15:0] count_ranges;
  logic [15:0] count_rejects;
  logic [31:0] last_reject_id;
  logic [15:0] count_row_splits;

  swb_cdc u_cdc (
    .core_clk         (core_clk),
    .rst              (rst),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .commit_rebalance (commit_rebalance),
    .commit_width     (commit_width),
    .commit_halo      (commit_halo),
    .pend_valid       (pend_valid),
    .pend_rebalance   (pend_rebalance),
    .pend_width       (pend_width),
    .pend_halo        (pend_halo),
    .pend_take        (pend_take),
    .snap_req         (snap_req),
    .snap_ack         (snap_ack),
    .status_word      (status_word),
    .count_figures    (count_figures),
    .count_swaths     (count_swaths),
    .count_dropped    (count_dropped),
    .count_dups       (count_dups),
    .count_ranges     (count_ranges),
    .count_rejects    (count_rejects),
    .last_reject_id   (last_reject_id),
    .count_row_splits (count_row_splits),
    .hold_status      (hold_status),
    .hold_figures     (hold_figures),
    .hold_swaths      (hold_swaths),
    .hold_dropped     (hold_dropped),
    .hold_dups        (hold_dups),
    .hold_ranges      (hold_ranges),
    .hold_rejects     (hold_rejects),
    .hold_reject_id   (hold_reject_id),
    .hold_row_splits  (hold_row_splits),
    .core_ready       (core_ready)
  );

  // INPUT STAGE
  logic                            credit_ok;
  logic                            map_full;
  logic                            fig_take;
  logic                            fig_take_first;
  logic                            accepted;
  logic                            cfg_valid;
  logic [6:0]                      applied_width;
  logic [3:0]                      applied_halo;
  logic                            applied_rebalance;
  logic                            ib_valid;
  logic [BC_FIG_W-1:0]             ib_fig;
  logic [5:0]                      ib_rows;
  logic [11:0]                     ib_cols;
  logic                            ib_none;
  logic                            ib_last;
  logic                            ib_first;
  logic [3:0]                      ib_halo;
  logic [6:0]                      ib_width;      // not used at the top
  logic                            reject;
  logic [31:0]                     reject_id;
  logic                            s4_valid;
  logic                            input_enable;

  swb_fig_in u_fig_in (
    .core_clk          (core_clk),
    .rst               (rst),
    .reset_pipe_busy   (reset_pipe_busy),
    .scan_en           (scan_en),
    .fig_tvalid        (fig_tvalid),
    .fig_tready        (fig_tready),
    .fig_tdata         (fig_tdata),
    .fig_tlast         (fig_tlast),
    .credit_ok         (credit_ok),
    .map_full          (map_full),
    .fig_take          (fig_take),
    .fig_take_first    (fig_take_first),
    .accepted          (accepted),
    .pend_valid        (pend_valid),
    .pend_width        (pend_width),
    .pend_halo         (pend_halo),
    .pend_rebalance    (pend_rebalance),
    .pend_take         (pend_take),
    .cfg_valid         (cfg_valid),
    .applied_width     (applied_width),
    .applied_halo      (applied_halo),
    .applied_rebalance (applied_rebalance),
    .ib_valid          (ib_valid),
    .ib_fig            (ib_fig),
    .ib_rows           (ib_rows),
    .ib_cols           (ib_cols),
    .ib_none           (ib_none),
    .ib_last           (ib_last),
    .ib_first          (ib_first),
    .ib_halo           (ib_halo),
    .ib_width          (ib_width),
    .s4_valid          (s4_valid),
    .gate_enable       (input_enable),
    .reject            (reject),
    .reject_id         (reject_id)
  );

  // BAND MAP
  logic [PARTS-1:0][BAND_W-1:0]  first_band;
  logic                          swath_binned;
  logic [2:0]                    swaths_ready;
  logic [1:0]                    req_ready;
  logic [1:0][PARTS-1:0][5:0]    req_starts;
  logic [1:0][6:0]               req_width;
  logic [1:0]                    req_done;
  logic                          band_requests_busy;   // driven in the clock control section
  logic                          band_enable;

  swb_band u_band (
    .core_clk          (core_clk),
    .rst               (rst),
    .reset_pipe_busy   (reset_pipe_busy),
    .scan_en           (scan_en),
    .fig_take_first    (fig_take_first),
    .ib_valid          (ib_valid),
    .ib_first          (ib_first),
    .applied_width     (applied_width),
    .applied_rebalance (applied_rebalance),
    .map_full          (map_full),
    .first_band        (first_band),
    .st_loaded         (st_loaded),
    .st_count          (st_count),
    .swath_binned      (swath_binned),
    .swaths_ready      (swaths_ready),
    .req_ready         (req_ready),
    .req_starts        (req_starts),
    .req_width         (req_width),
    .req_done          (req_done),
    .requests_busy     (band_requests_busy),
    .input_enable      (input_enable),
    .pend_take         (pend_take),
    .part_enable       (part_enable),
    .gate_enable       (band_enable)
  );

  // BROADCAST PIPELINE
  logic [PARTS-1:0] fig_credit_out;
  logic [3:0]       bcast_enable;

  swb_bcast u_bcast (
    .core_clk        (core_clk),
    .rst             (rst),
    .reset_pipe_busy (reset_pipe_busy),
    .scan_en         (scan_en),
    .s4_valid        (s4_valid),
    .ib_valid        (ib_valid),
    .ib_fig          (ib_fig),
    .ib_rows         (ib_rows),
    .ib_cols         (ib_cols),
    .ib_none         (ib_none),
    .ib_last         (ib_last),
    .ib_first        (ib_first),
    .ib_halo         (ib_halo),
    .first_band      (first_band),
    .part_bc_valid   (bc_valid),
    .part_bc_fig     (bc_fig),
    .part_bc_rows    (bc_rows),
    .part_bc_cols    (bc_cols),
    .part_bc_none    (bc_none),
    .part_bc_last    (bc_last),
    .part_bc_halo    (bc_halo),
    .part_bc_band    (bc_band),
    .part_bc_credit  (bc_credit),
    .fig_take        (fig_take),
    .accepted        (accepted),
    .credit_ok       (credit_ok),
    .credit_out      (fig_credit_out),
    .gate_enable     (bcast_enable)
  );

  // REQUEST ROUTING
  logic [PORTS-1:0]       req_valid;
  logic [PORTS-1:0][9:0]  req_tile;
  logic [1:0][PORTS-1:0]  part_push;
  logic [PORTS-1:0][1:0]  part_index;
  logic [PORTS-1:0]       order_push;
  logic [PORTS-1:0]       order_row;
  logic [PORTS-1:0]       order_range;
  logic                   requests_busy;
  logic                   wake;
  logic                   route_enable;
  logic                   xbar_enable;

  swb_req_route u_req_route (
    .core_clk      (core_clk),
    .rst           (rst),
    .gate_rst      (reset_pipe_busy),
    .scan_en       (scan_en),
    .requests_busy (requests_busy),
    .req_valid     (req_valid),
    .req_tile      (req_tile),
    .req_ready     (req_ready),
    .req_starts    (req_starts),
    .req_width     (req_width),
    .req_done      (req_done),
    .rq_valid      (rq_valid),
    .rq_tile       (rq_tile),
    .rq_port       (rq_port),
    .rq_credit     (rq_credit),
    .part_push     (part_push),
    .part_index    (part_index),
    .order_push    (order_push),
    .order_row     (order_row),
    .order_range   (order_range),
    .route_enable  (route_enable)
  );

  // RECORD CROSSBAR
  logic [PORTS-1:0] range_err;

  swb_xbar u_xbar (
    .core_clk      (core_clk),
    .rst           (rst),
    .gate_rst      (reset_pipe_busy),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .wake          (wake),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_tile   (rd_req_tile),
    .req_valid     (req_valid),
    .req_tile      (req_tile),
    .requests_busy (requests_busy),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_empty     (rec_empty),
    .rec_port      (rec_port),
    .rec_credit    (rec_credit),
    .part_push     (part_push),
    .part_index    (part_index),
    .order_push    (order_push),
    .order_row     (order_row),
    .order_range   (order_range),
    .range_err     (range_err),
    .rd_rec_valid  (rd_rec_valid),
    .rd_rec_ready  (rd_rec_ready),
    .rd_rec_data   (rd_rec_data),
    .rd_rec_last   (rd_rec_last),
    .rd_rec_empty  (rd_rec_empty),
    .xbar_enable   (xbar_enable)
  );

  // STATUS COUNTERS
  logic idle;

  swb_status u_status (
    .core_clk         (core_clk),
    .rst              (rst),
    .accepted         (accepted),
    .swath_binned     (swath_binned),
    .reject           (reject),
    .reject_id        (reject_id),
    .st_drop          (st_drop_q),
    .st_dup           (st_dup_q),
    .st_split         (st_split_q),
    .range_err        (range_err),
    .cfg_valid        (cfg_valid),
    .idle             (idle),
    .swaths_ready     (swaths_ready),
    .applied_width    (applied_width),
    .applied_halo     (applied_halo),
    .status_word      (status_word),
    .count_figures    (count_figures),
    .count_swaths     (count_swaths),
    .count_dropped    (count_dropped),
    .count_dups       (count_dups),
    .count_ranges     (count_ranges),
    .count_rejects    (count_rejects),
    .last_reject_id   (last_reject_id),
    .count_row_splits (count_row_splits)
  );

  // ROOT CLOCK GATES
  assign band_requests_busy = requests_busy;

  swb_clk_ctrl u_clk_ctrl (
    .core_clk       (core_clk),
    .rst            (reset_pipe_busy),
    .scan_en        (scan_en),
    .requests_busy  (requests_busy),
    .part_busy      (st_busy_q),
    .fig_credit_out (fig_credit_out),
    .input_enable   (input_enable),
    .bcast_enable   (bcast_enable),
    .band_enable    (band_enable),
    .route_enable   (route_enable),
    .xbar_enable    (xbar_enable),
    .wake           (wake),
    .part_enable    (part_enable),
    .part_clk       (part_clk),
    .idle           (idle)
  );

  // PARTITIONS
  swb_part u_part_0 (
    .core_clk   (part_clk[0]),
    .core_rst_n (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[0 * PART_CHAINS +: PART_CHAINS]),
    .bc_valid   (bc_valid[0]),
    .bc_fig     (bc_fig[0]),
    .bc_rows    (bc_rows[0]),
    .bc_cols    (bc_cols[0]),
    .bc_none    (bc_none[0]),
    .bc_last    (bc_last[0]),
    .bc_halo    (bc_halo[0]),
    .bc_band    (bc_band[0]),
    .bc_credit  (bc_credit[0]),
    .rq_valid   (rq_valid[0]),
    .rq_tile    (rq_tile[0]),
    .rq_port    (rq_port[0]),
    .rq_credit  (rq_credit[0]),
    .rec_valid  (rec_valid[0]),
    .rec_data   (rec_data[0]),
    .rec_last   (rec_last[0]),
    .rec_empty  (rec_empty[0]),
    .rec_port   (rec_port[0]),
    .rec_credit (rec_credit[0]),
    .st_loaded  (st_loaded[0]),
    .st_count   (st_count[0]),
    .st_drained (st_drained[0]),
    .st_dup     (st_dup[0]),
    .st_drop    (st_drop[0]),
    .st_split   (st_split[0]),
    .st_busy    (st_busy[0])
  );

  swb_part u_part_1 (
    .core_clk   (part_clk[1]),
    .core_rst_n (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[1 * PART_CHAINS +: PART_CHAINS]),
    .bc_valid   (bc_valid[1]),
    .bc_fig     (bc_fig[1]),
    .bc_rows    (bc_rows[1]),
    .bc_cols    (bc_cols[1]),
    .bc_none    (bc_none[1]),
    .bc_last    (bc_last[1]),
    .bc_halo    (bc_halo[1]),
    .bc_band    (bc_band[1]),
    .bc_credit  (bc_credit[1]),
    .rq_valid   (rq_valid[1]),
    .rq_tile    (rq_tile[1]),
    .rq_port    (rq_port[1]),
    .rq_credit  (rq_credit[1]),
    .rec_valid  (rec_valid[1]),
    .rec_data   (rec_data[1]),
    .rec_last   (rec_last[1]),
    .rec_empty  (rec_empty[1]),
    .rec_port   (rec_port[1]),
    .rec_credit (rec_credit[1]),
    .st_loaded  (st_loaded[1]),
    .st_count   (st_count[1]),
    .st_drained (st_drained[1]),
    .st_dup     (st_dup[1]),
    .st_drop    (st_drop[1]),
    .st_split   (st_split[1]),
    .st_busy    (st_busy[1])
  );

  swb_part u_part_2 (
    .core_clk   (part_clk[2]),
    .core_rst_n (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[2 * PART_CHAINS +: PART_CHAINS]),
    .bc_valid   (bc_valid[2]),
    .bc_fig     (bc_fig[2]),
    .bc_rows    (bc_rows[2]),
    .bc_cols    (bc_cols[2]),
    .bc_none    (bc_none[2]),
    .bc_last    (bc_last[2]),
    .bc_halo    (bc_halo[2]),
    .bc_band    (bc_band[2]),
    .bc_credit  (bc_credit[2]),
    .rq_valid   (rq_valid[2]),
    .rq_tile    (rq_tile[2]),
    .rq_port    (rq_port[2]),
    .rq_credit  (rq_credit[2]),
    .rec_valid  (rec_valid[2]),
    .rec_data   (rec_data[2]),
    .rec_last   (rec_last[2]),
    .rec_empty  (rec_empty[2]),
    .rec_port   (rec_port[2]),
    .rec_credit (rec_credit[2]),
    .st_loaded  (st_loaded[2]),
    .st_count   (st_count[2]),
    .st_drained (st_drained[2]),
    .st_dup     (st_dup[2]),
    .st_drop    (st_drop[2]),
    .st_split   (st_split[2]),
    .st_busy    (st_busy[2])
  );

  swb_part u_part_3 (
    .core_clk   (part_clk[3]),
    .core_rst_n (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[3 * PART_CHAINS +: PART_CHAINS]),
    .bc_valid   (bc_valid[3]),
    .bc_fig     (bc_fig[3]),
    .bc_rows    (bc_rows[3]),
    .bc_cols    (bc_cols[3]),
    .bc_none    (bc_none[3]),
    .bc_last    (bc_last[3]),
    .bc_halo    (bc_halo[3]),
    .bc_band    (bc_band[3]),
    .bc_credit  (bc_credit[3]),
    .rq_valid   (rq_valid[3]),
    .rq_tile    (rq_tile[3]),
    .rq_port    (rq_port[3]),
    .rq_credit  (rq_credit[3]),
    .rec_valid  (rec_valid[3]),
    .rec_data   (rec_data[3]),
    .rec_last   (rec_last[3]),
    .rec_empty  (rec_empty[3]),
    .rec_port   (rec_port[3]),
    .rec_credit (rec_credit[3]),
    .st_loaded  (st_loaded[3]),
    .st_count   (st_count[3]),
    .st_drained (st_drained[3]),
    .st_dup     (st_dup[3]),
    .st_drop    (st_drop[3]),
    .st_split   (st_split[3]),
    .st_busy    (st_busy[3])
  );

  swb_part u_part_4 (
    .core_clk   (part_clk[4]),
    .core_rst_n (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[4 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[4 * PART_CHAINS +: PART_CHAINS]),
    .bc_valid   (bc_valid[4]),
    .bc_fig     (bc_fig[4]),
    .bc_rows    (bc_rows[4]),
    .bc_cols    (bc_cols[4]),
    .bc_none    (bc_none[4]),
    .bc_last    (bc_last[4]),
    .bc_halo    (bc_halo[4]),
    .bc_band    (bc_band[4]),
    .bc_credit  (bc_credit[4]),
    .rq_valid   (rq_valid[4]),
    .rq_tile    (rq_tile[4]),
    .rq_port    (rq_port[4]),
    .rq_credit  (rq_credit[4]),
    .rec_valid  (rec_valid[4]),
    .rec_data   (rec_data[4]),
    .rec_last   (rec_last[4]),
    .rec_empty  (rec_empty[4]),
    .rec_port   (rec_port[4]),
    .rec_credit (rec_credit[4]),
    .st_loaded  (st_loaded[4]),
    .st_count   (st_count[4]),
    .st_drained (st_drained[4]),
    .st_dup     (st_dup[4]),
    .st_drop    (st_drop[4]),
    .st_split   (st_split[4]),
    .st_busy    (st_busy[4])
  );

  swb_part u_part_5 (
    .core_clk   (part_clk[5]),
    .core_rst_n (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[5 * PART_CHAINS +: PART_CHAINS]),
    .bc_valid   (bc_valid[5]),
    .bc_fig     (bc_fig[5]),
    .bc_rows    (bc_rows[5]),
    .bc_cols    (bc_cols[5]),
    .bc_none    (bc_none[5]),
    .bc_last    (bc_last[5]),
    .bc_halo    (bc_halo[5]),
    .bc_band    (bc_band[5]),
    .bc_credit  (bc_credit[5]),
    .rq_valid   (rq_valid[5]),
    .rq_tile    (rq_tile[5]),
    .rq_port    (rq_port[5]),
    .rq_credit  (rq_credit[5]),
    .rec_valid  (rec_valid[5]),
    .rec_data   (rec_data[5]),
    .rec_last   (rec_last[5]),
    .rec_empty  (rec_empty[5]),
    .rec_port   (rec_port[5]),
    .rec_credit (rec_credit[5]),
    .st_loaded  (st_loaded[5]),
    .st_count   (st_count[5]),
    .st_drained (st_drained[5]),
    .st_dup     (st_dup[5]),
    .st_drop    (st_drop[5]),
    .st_split   (st_split[5]),
    .st_busy    (st_busy[5])
  );

  swb_part u_part_6 (
    .core_clk   (part_clk[6]),
    .core_rst_n (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[6 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[6 * PART_CHAINS +: PART_CHAINS]),
    .bc_valid   (bc_valid[6]),
    .bc_fig     (bc_fig[6]),
    .bc_rows    (bc_rows[6]),
    .bc_cols    (bc_cols[6]),
    .bc_none    (bc_none[6]),
    .bc_last    (bc_last[6]),
    .bc_halo    (bc_halo[6]),
    .bc_band    (bc_band[6]),
    .bc_credit  (bc_credit[6]),
    .rq_valid   (rq_valid[6]),
    .rq_tile    (rq_tile[6]),
    .rq_port    (rq_port[6]),
    .rq_credit  (rq_credit[6]),
    .rec_valid  (rec_valid[6]),
    .rec_data   (rec_data[6]),
    .rec_last   (rec_last[6]),
    .rec_empty  (rec_empty[6]),
    .rec_port   (rec_port[6]),
    .rec_credit (rec_credit[6]),
    .st_loaded  (st_loaded[6]),
    .st_count   (st_count[6]),
    .st_drained (st_drained[6]),
    .st_dup     (st_dup[6]),
    .st_drop    (st_drop[6]),
    .st_split   (st_split[6]),
    .st_busy    (st_busy[6])
  );

  swb_part u_part_7 (
    .core_clk   (part_clk[7]),
    .core_rst_n (part_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[7 * PART_CHAINS +: PART_CHAINS]),
    .bc_valid   (bc_valid[7]),
    .bc_fig     (bc_fig[7]),
    .bc_rows    (bc_rows[7]),
    .bc_cols    (bc_cols[7]),
    .bc_none    (bc_none[7]),
    .bc_last    (bc_last[7]),
    .bc_halo    (bc_halo[7]),
    .bc_band    (bc_band[7]),
    .bc_credit  (bc_credit[7]),
    .rq_valid   (rq_valid[7]),
    .rq_tile    (rq_tile[7]),
    .rq_port    (rq_port[7]),
    .rq_credit  (rq_credit[7]),
    .rec_valid  (rec_valid[7]),
    .rec_data   (rec_data[7]),
    .rec_last   (rec_last[7]),
    .rec_empty  (rec_empty[7]),
    .rec_port   (rec_port[7]),
    .rec_credit (rec_credit[7]),
    .st_loaded  (st_loaded[7]),
    .st_count   (st_count[7]),
    .st_drained (st_drained[7]),
    .st_dup     (st_dup[7]),
    .st_drop    (st_drop[7]),
    .st_split   (st_split[7]),
    .st_busy    (st_busy[7])
  );

  // Chains of the top's own logic are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
