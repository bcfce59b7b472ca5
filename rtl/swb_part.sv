// Binning partition, hardened once and placed eight times.
module swb_part
  import swb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [PART_CHAINS-1:0]  scan_in,
  output logic [PART_CHAINS-1:0]  scan_out,

  // BROADCAST
  input  logic                    bc_valid,
  input  logic [BC_FIG_W-1:0]     bc_fig,
  input  logic [5:0]              bc_rows,
  input  logic [11:0]             bc_cols,
  input  logic                    bc_none,
  input  logic                    bc_last,
  input  logic [3:0]              bc_halo,
  input  logic [BAND_W-1:0]       bc_band,
  output logic                    bc_credit,

  // REQUESTS
  input  logic                    rq_valid,
  input  logic [6:0]              rq_tile,
  input  logic [1:0]              rq_port,
  output logic                    rq_credit,

  // RECORDS
  output logic                    rec_valid,
  output logic [REC_W-1:0]        rec_data,
  output logic                    rec_last,
  output logic                    rec_empty,
  output logic [1:0]              rec_port,
  input  logic                    rec_credit,

  // STATUS
  output logic                    st_loaded,
  output logic [COUNT_W-1:0]      st_count,
  output logic                    st_drained,
  output logic                    st_dup,
  output logic                    st_drop,
  output logic                    st_split,
  output logic                    st_busy
);

  logic                           rst;

  // INPUT REGISTERS
  logic                           bc_valid_q;
  logic [BC_FIG_W-1:0]            bc_fig_q;
  logic [5:0]                     bc_rows_q;
  logic [11:0]                    bc_cols_q;
  logic                           bc_none_q;
  logic                           bc_last_q;
  logic [3:0]                     bc_halo_q;
  logic [BAND_W-1:0]              bc_band_q;
  logic                           rq_valid_q;
  logic [6:0]                     rq_tile_q;
  logic [1:0]                     rq_port_q;
  logic                           rec_credit_q;

  // FILTER TO LANE
  logic                           fe_valid;
  logic                           fe_ready;
  logic [BC_FIG_W-1:0]            fe_fig;
  logic [2:0]                     fe_r0;
  logic [2:0]                     fe_r1;
  logic [2:0]                     fe_lc0;
  logic [2:0]                     fe_lc1;
  logic [5:0]                     fe_start;
  logic [2:0]                     fe_width;
  logic [3:0]                     fe_halo;
  logic                           fe_last;
  logic                           fe_marker;

  // LANE TO APPEND
  logic                           ap_valid;
  logic                           ap_ready;
  logic                           ap_end;
  logic [5:0]                     ap_tile;
  logic [2:0]                     ap_width;
  logic [REC_W-1:0]               ap_rec;

  // STORE
  logic                           bank_req;
  logic                           bank_parity;
  logic                           bank_we;
  logic [7:0]                     bank_addr;
  logic [REC_W-1:0]               bank_wdata;
  logic                           pair_we;
  logic [7:0]                     pair_addr;
  logic [2*REC_W-1:0]             pair_wdata;
  logic                           pool_write_next;
  logic [1:0]                     bank_loaded;
  logic                           load;
  logic                           load_parity;
  logic [2:0]                     load_width;
  logic [COUNT_W-1:0]             load_records;
  logic [TILES-1:0][PAGE_W-1:0]   table_head;
  logic [TILES-1:0][COUNT_W-1:0]  table_count;
  logic                           link_parity;
  logic [PAGE_W-1:0]              link_page;
  logic [PAGE_W-1:0]              link_next;
  logic                           free_valid;
  logic [5:0]                     free_page;
  logic [1:0]                     drain_bank_read;
  logic                           drain_pool_read;
  logic [7:0]                     drain_addr;
  logic [1:0][REC_W-1:0]          bank_rdata;
  logic [2*REC_W-1:0]             pool_rdata;

  // STATUS SOURCES
  logic                           filter_credit;
  logic                           filter_busy;
  logic                           lane_split;
  logic                           lane_busy;
  logic                           append_drop;
  logic                           append_busy;
  logic                           drain_credit;
  logic                           drain_dup;
  logic                           drain_drained;
  logic                           drain_busy;

  // RESET
  always_ff @(posedge core_clk) begin
    rst <= !core_rst_n;
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_en, test_mode, scan_in};

  // BROADCAST AND REQUEST INPUTS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      bc_valid_q <= 1'b0;
      rq_valid_q <= 1'b0;
      rec_credit_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      rq_valid_q <= rq_valid;
      rec_credit_q <= rec_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bc_valid) begin
      bc_fig_q <= bc_fig;
      bc_rows_q <= bc_rows;
      bc_cols_q <= bc_cols;
      bc_none_q <= bc_none;
      bc_last_q <= bc_last;
      bc_halo_q <= bc_halo;
      bc_band_q <= bc_band;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rq_valid) begin
      rq_tile_q <= rq_tile;
      rq_port_q <= rq_port;
    end
  end

  // FILTER AND LANE
  swb_part_filter u_filter (
    .clk       (core_clk),
    .rst       (rst),
    .bc_valid  (bc_valid_q),
    .bc_fig    (bc_fig_q),
    .bc_rows   (bc_rows_q),
    .bc_cols   (bc_cols_q),
    .bc_none   (bc_none_q),
    .bc_last   (bc_last_q),
    .bc_halo   (bc_halo_q),
    .bc_band   (bc_band_q),
    .bc_credit (filter_credit),
    .fe_valid  (fe_valid),
    .fe_ready  (fe_ready),
    .fe_fig    (fe_fig),
    .fe_r0     (fe_r0),
    .fe_r1     (fe_r1),
    .fe_lc0    (fe_lc0),
    .fe_lc1    (fe_lc1),
    .fe_start  (fe_start),
    .fe_width  (fe_width),
    .fe_halo   (fe_halo),
    .fe_last   (fe_last),
    .fe_marker (fe_marker),
    .busy      (filter_busy)
  );

  swb_part_lane u_lane (
    .clk       (core_clk),
    .rst       (rst),
    .fe_valid  (fe_valid),
    .fe_ready  (fe_ready),
    .fe_fig    (fe_fig),
    .fe_r0     (fe_r0),
    .fe_r1     (fe_r1),
    .fe_lc0    (fe_lc0),
    .fe_lc1    (fe_lc1),
    .fe_start  (fe_start),
    .fe_width  (fe_width),
    .fe_halo   (fe_halo),
    .fe_last   (fe_last),
    .fe_marker (fe_marker),
    .ap_valid  (ap_valid),
    .ap_ready  (ap_ready),
    .ap_end    (ap_end),
    .ap_tile   (ap_tile),
    .ap_width  (ap_width),
    .ap_rec    (ap_rec),
    .split     (lane_split),
    .busy      (lane_busy)
  );

  // APPEND, DRAIN AND MEMORIES
  swb_part_append u_append (
    .clk             (core_clk),
    .rst             (rst),
    .ap_valid        (ap_valid),
    .ap_ready        (ap_ready),
    .ap_end          (ap_end),
    .ap_tile         (ap_tile),
    .ap_width        (ap_width),
    .ap_rec          (ap_rec),
    .bank_req        (bank_req),
    .bank_parity     (bank_parity),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .pair_we         (pair_we),
    .pair_addr       (pair_addr),
    .pair_wdata      (pair_wdata),
    .pool_write_next (pool_write_next),
    .bank_loaded     (bank_loaded),
    .load            (load),
    .load_parity     (load_parity),
    .load_width      (load_width),
    .load_records    (load_records),
    .table_head      (table_head),
    .table_count     (table_count),
    .link_parity     (link_parity),
    .link_page       (link_page),
    .link_next       (link_next),
    .free_valid      (free_valid),
    .free_page       (free_page),
    .drop            (append_drop),
    .busy            (append_busy)
  );

  // rec_* come straight from the drain's output register, so they get no
  // second port register here.
  swb_part_drain u_drain (
    .clk             (core_clk),
    .rst             (rst),
    .rq_valid        (rq_valid_q),
    .rq_tile         (rq_tile_q),
    .rq_port         (rq_port_q),
    .rq_credit       (drain_credit),
    .load            (load),
    .load_parity     (load_parity),
    .load_width      (load_width),
    .table_head      (table_head),
    .table_count     (table_count),
    .bank_loaded     (bank_loaded),
    .link_parity     (link_parity),
    .link_page       (link_page),
    .link_next       (link_next),
    .free_valid      (free_valid),
    .free_page       (free_page),
    .pool_write_next (pool_write_next),
    .bank_read       (drain_bank_read),
    .pool_read       (drain_pool_read),
    .read_addr       (drain_addr),
    .bank_rdata      (bank_rdata),
    .pool_rdata      (pool_rdata),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_last        (rec_last),
    .rec_empty       (rec_empty),
    .rec_port        (rec_port),
    .rec_credit      (rec_credit_q),
    .dup             (drain_dup),
    .drained         (drain_drained),
    .busy            (drain_busy)
  );

  swb_part_mem u_mem (
    .clk             (core_clk),
    .rst             (rst),
    .bank_loaded     (bank_loaded),
    .append_req      (bank_req),
    .append_parity   (bank_parity),
    .append_we       (bank_we),
    .append_addr     (bank_addr),
    .append_wdata    (bank_wdata),
    .pair_we         (pair_we),
    .pair_addr       (pair_addr),
    .pair_wdata      (pair_wdata),
    .drain_bank_read (drain_bank_read),
    .drain_pool_read (drain_pool_read),
    .drain_addr      (drain_addr),
    .bank_rdata      (bank_rdata),
    .pool_rdata      (pool_rdata)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      bc_credit <= 1'b0;
      rq_credit <= 1'b0;
      st_loaded <= 1'b0;
      st_count <= '0;
      st_drained <= 1'b0;
      st_dup <= 1'b0;
      st_drop <= 1'b0;
      st_split <= 1'b0;
      st_busy <= 1'b0;
    end else begin
      bc_credit <= filter_credit;
      rq_credit <= drain_credit;
      st_loaded <= load;
      if (load) begin
        st_count <= load_records;
      end
      st_drained <= drain_drained;
      st_dup <= drain_dup;
      st_drop <= append_drop;
      st_split <= lane_split;
      st_busy <= filter_busy || lane_busy || append_busy || drain_busy;
    end
  end

endmodule
