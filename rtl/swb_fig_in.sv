// Figure stream slave, limit check and tile range pipeline.
module swb_fig_in
  import swb_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst,
  input  logic                reset_pipe_busy,   // any stage of the core reset pipeline
  input  logic                scan_en,

  // FIGURE STREAM
  input  logic                fig_tvalid,
  output logic                fig_tready,
  input  logic [127:0]        fig_tdata,
  input  logic                fig_tlast,

  // FLOW CONTROL
  input  logic                credit_ok,
  input  logic                map_full,
  output logic                fig_take,          // handshake in this cycle
  output logic                fig_take_first,    // handshake of a swath's first beat
  output logic                accepted,          // one cycle after the handshake

  // CONFIGURATION
  input  logic                pend_valid,
  input  logic [6:0]          pend_width,
  input  logic [3:0]          pend_halo,
  input  logic                pend_rebalance,
  output logic                pend_take,
  output logic                cfg_valid,
  output logic [6:0]          applied_width,
  output logic [3:0]          applied_halo,
  output logic                applied_rebalance,

  // BEAT TO THE BROADCAST
  output logic                ib_valid,
  output logic [BC_FIG_W-1:0] ib_fig,
  output logic [5:0]          ib_rows,
  output logic [11:0]         ib_cols,
  output logic                ib_none,
  output logic                ib_last,
  output logic                ib_first,
  output logic [3:0]          ib_halo,
  output logic [6:0]          ib_width,
  output logic                s4_valid,          // valid of the stage ahead of the beat

  // ROOT GATE
  output logic                gate_enable,

  // REJECTED FIGURES
  output logic                reject,
  output logic [31:0]         reject_id
);

  localparam logic signed [Y_W-1:0] Y_LOW = Y_W'(Y_MIN);
  localparam logic signed [Y_W-1:0] Y_HIGH = Y_W'(Y_MAX);

  // COLUMN CLIP
  function automatic logic [5:0] clip_column(logic signed [13:0] column, logic [5:0] last_column);
    if (column[13])
      return '0;
    if (column > $signed({8'd0, last_column}))
      return last_column;
    return column[5:0];
  endfunction

  // SWATH START AND CONFIGURATION
  logic       at_start;     // last accepted beat carried fig_tlast, or reset
  logic       apply_hold;
  logic [6:0] clamped_width;

  always_comb begin
    clamped_width = pend_width;
    if (pend_width < 7'd8)
      clamped_width = 7'd8;
    else if (pend_width > 7'd64)
      clamped_width = 7'd64;
  end

  assign pend_take = at_start & pend_valid & ~rst;

  // Hold the input for one cycle after an apply, so that units which watch the
  // applied set (the band map) have raised their own stall before a first beat.
  assign fig_tready = ~rst & cfg_valid & credit_ok & ~(at_start & (pend_valid | apply_hold | map_full));

  assign fig_take = fig_tvalid & fig_tready;
  assign fig_take_first = fig_take & at_start;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      at_start <= 1'b1;
      apply_hold <= 1'b0;
      cfg_valid <= 1'b0;
    end
    else begin
      apply_hold <= pend_take;
      if (pend_take)
        cfg_valid <= 1'b1;
      if (fig_take)
        at_start <= fig_tlast;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      applied_width <= 7'd64;
      applied_halo <= '0;
      applied_rebalance <= 1'b1;
    end
    else if (pend_take) begin
      applied_width <= clamped_width;
      applied_halo <= pend_halo;
      applied_rebalance <= pend_rebalance;
    end
  end

  // INPUT REGISTER
  logic                in_valid;
  logic [BC_FIG_W-1:0] in_fig;
  logic [31:0]         in_id;
  logic                in_last;
  logic                in_first;
  logic [6:0]          in_width;
  logic [3:0]          in_halo;

  always_ff @(posedge core_clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= fig_take;
  end

  always_ff @(posedge core_clk) begin
    if (fig_take) begin
      in_fig <= fig_tdata[BC_FIG_W-1:0];
      in_id <= fig_tdata[FIG_ID_LSB +: 32];
      in_last <= fig_tlast;
      in_first <= at_start;
      in_width <= applied_width;
      in_halo <= applied_halo;
    end
  end

  assign accepted = in_valid;

  // STAGE 1: Y CHECKS AND HALO OFFSETS
  logic signed [Y_W-1:0] in_y0;
  logic signed [Y_W-1:0] in_y1;
  logic signed [X_W-1:0] in_xl;
  logic signed [X_W-1:0] in_xr;
  logic [9:0]            in_dy;
  logic signed [7:0]     in_halo_x;  // halo in 1/8 pixel
  logic signed [11:0]    in_bottom;
  logic signed [11:0]    in_top;

  assign in_y0 = $signed(in_fig[FIG_Y0_LSB +: Y_W]);
  assign in_y1 = $signed(in_fig[FIG_Y1_LSB +: Y_W]);
  assign in_xl = $signed(in_fig[FIG_XL_LSB +: X_W]);
  assign in_xr = $signed(in_fig[FIG_XR_LSB +: X_W]);
  assign in_dy = in_y1[9:0] - in_y0[9:0];
  assign in_halo_x = $signed({1'b0, in_halo, 3'b000});
  assign in_bottom = 12'(in_y0) - $signed({8'd0, in_halo});
  assign in_top = 12'(in_y1) + $signed({8'd0, in_halo}) - 12'sd1;

  logic                s1_valid;
  logic [BC_FIG_W-1:0] s1_fig;
  logic [31:0]         s1_id;
  logic                s1_last;
  logic                s1_first;
  logic [6:0]          s1_width;
  logic [3:0]          s1_halo;
  logic [9:0]          s1_span;       // y1 - y0, fits for every legal figure
  logic                s1_bad;
  logic                s1_null;
  logic signed [18:0]  s1_left_edge;  // xl - 8H
  logic signed [18:0]  s1_right_edge; // xr + 8H - 1
  logic signed [5:0]   s1_row_low;
  logic signed [5:0]   s1_row_high;

  always_ff @(posedge core_clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= in_valid;
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      s1_fig <= in_fig;
      s1_id <= in_id;
      s1_last <= in_last;
      s1_first <= in_first;
      s1_width <= in_width;
      s1_halo <= in_halo;
      s1_span <= in_dy;
      s1_bad <= (in_y0 < Y_LOW) | (in_y0 > Y_HIGH) | (in_y1 < Y_LOW) | (in_y1 > Y_HIGH) | (in_y1 < in_y0) | (in_xl > in_xr);
      s1_null <= in_y1 == in_y0;
      s1_left_edge <= 19'(in_xl) - 19'(in_halo_x);
      s1_right_edge <= 19'(in_xr) + 19'(in_halo_x) - 19'sd1;
      s1_row_low <= 6'(in_bottom >>> 6);
      s1_row_high <= 6'(in_top >>> 6);
    end
  end

  // ROOT GATE
  // The input register and stage 1 stay on core_clk, because they take a beat
  // at the edge that accepts it and at the next one, before the gate can open.
  // So do the swath start flag and the applied configuration, which no term
  // of this gate covers. Stage 2 onwards runs on the gated clock.
  logic s2_valid;
  logic s3_valid;
  logic gated_clk;

  swb_root_gate #(.TERMS(5)) u_gate (
    .core_clk  (core_clk),
    .rst       (reset_pipe_busy),
    .scan_en   (scan_en),
    .term      ({in_valid, s1_valid, s2_valid, s3_valid, s4_valid}),
    .enable    (gate_enable),
    .gated_clk (gated_clk)
  );

  // STAGE 2: PARTIAL PRODUCTS, COLUMNS AND ROWS AT Y0
  logic signed [S_W-1:0] s1_sl;
  logic signed [S_W-1:0] s1_sr;
  logic signed [5:0]     s1_span_low;
  logic signed [5:0]     s1_span_high;
  logic [5:0]            s1_last_column;

  assign s1_sl = $signed(s1_fig[FIG_SL_LSB +: S_W]);
  assign s1_sr = $signed(s1_fig[FIG_SR_LSB +: S_W]);
  assign s1_span_low = $signed({1'b0, s1_span[4:0]});
  assign s1_span_high = $signed({1'b0, s1_span[9:5]});
  assign s1_last_column = 6'(s1_width - 7'd1);

  logic [BC_FIG_W-1:0] s2_fig;
  logic [31:0]         s2_id;
  logic                s2_last;
  logic                s2_first;
  logic [6:0]          s2_width;
  logic [3:0]          s2_halo;
  logic                s2_bad;
  logic                s2_null;
  logic signed [18:0]  s2_left_edge;
  logic signed [18:0]  s2_right_edge;
  logic signed [17:0]  s2_left_low;
  logic signed [17:0]  s2_left_high;
  logic signed [17:0]  s2_right_low;
  logic signed [17:0]  s2_right_high;
  logic [5:0]          s2_col_low;
  logic                s2_col_low_over;
  logic [5:0]          s2_col_high;
  logic                s2_col_high_under;
  logic [2:0]          s2_row_low;
  logic [2:0]          s2_row_high;
  logic                s2_row_empty;

  always_ff @(posedge gated_clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (s1_valid) begin
      s2_fig <= s1_fig;
      s2_id <= s1_id;
      s2_last <= s1_last;
      s2_first <= s1_first;
      s2_width <= s1_width;
      s2_halo <= s1_halo;
      s2_bad <= s1_bad;
      s2_null <= s1_null;
      s2_left_edge <= s1_left_edge;
      s2_right_edge <= s1_right_edge;
      s2_left_low <= s1_sl * s1_span_low;
      s2_left_high <= s1_sl * s1_span_high;
      s2_right_low <= s1_sr * s1_span_low;
      s2_right_high <= s1_sr * s1_span_high;
      s2_col_low <= clip_column(14'($signed(s1_left_edge[18:9])), s1_last_column);
      s2_col_low_over <= 14'($signed(s1_left_edge[18:9])) > $signed({8'd0, s1_last_column});
      s2_col_high <= clip_column(14'($signed(s1_right_edge[18:9])), s1_last_column);
      s2_col_high_under <= s1_right_edge[18];
      s2_row_low <= s1_row_low[5] ? 3'd0 : (s1_row_low > 6'sd7 ? 3'd7 : s1_row_low[2:0]);
      s2_row_high <= s1_row_high[5] ? 3'd0 : (s1_row_high > 6'sd7 ? 3'd7 : s1_row_high[2:0]);
      s2_row_empty <= s1_row_high[5] | (s1_row_low > 6'sd7);
    end
  end

  // STAGE 3: X AT Y1
  logic signed [XP_W-1:0] s2_left_sum;
  logic signed [XP_W-1:0] s2_right_sum;
  logic signed [XP_W-1:0] s2_left_reach;
  logic signed [XP_W-1:0] s2_right_reach;

  assign s2_left_sum = XP_W'(s2_left_low) + (XP_W'(s2_left_high) <<< 5);
  assign s2_right_sum = XP_W'(s2_right_low) + (XP_W'(s2_right_high) <<< 5);
  assign s2_left_reach = XP_W'(s2_left_edge) + s2_left_sum;
  assign s2_right_reach = XP_W'(s2_right_edge) + s2_right_sum;

  logic [BC_FIG_W-1:0]    s3_fig;
  logic [31:0]            s3_id;
  logic                   s3_last;
  logic                   s3_first;
  logic [6:0]             s3_width;
  logic [3:0]             s3_halo;
  logic                   s3_bad;
  logic                   s3_null;
  logic signed [XP_W-1:0] s3_xl1;
  logic signed [XP_W-1:0] s3_xr1;
  logic signed [13:0]     s3_col_low_top;    // column of xl1 - 8H
  logic signed [13:0]     s3_col_high_top;   // column of xr1 + 8H - 1
  logic [5:0]             s3_col_low;
  logic                   s3_col_low_over;
  logic [5:0]             s3_col_high;
  logic                   s3_col_high_under;
  logic [2:0]             s3_row_low;
  logic [2:0]             s3_row_high;
  logic                   s3_row_empty;

  always_ff @(posedge gated_clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (s2_valid) begin
      s3_fig <= s2_fig;
      s3_id <= s2_id;
      s3_last <= s2_last;
      s3_first <= s2_first;
      s3_width <= s2_width;
      s3_halo <= s2_halo;
      s3_bad <= s2_bad;
      s3_null <= s2_null;
      s3_xl1 <= XP_W'($signed(s2_fig[FIG_XL_LSB +: X_W])) + s2_left_sum;
      s3_xr1 <= XP_W'($signed(s2_fig[FIG_XR_LSB +: X_W])) + s2_right_sum;
      s3_col_low_top <= 14'(s2_left_reach >>> 9);
      s3_col_high_top <= 14'(s2_right_reach >>> 9);
      s3_col_low <= s2_col_low;
      s3_col_low_over <= s2_col_low_over;
      s3_col_high <= s2_col_high;
      s3_col_high_under <= s2_col_high_under;
      s3_row_low <= s2_row_low;
      s3_row_high <= s2_row_high;
      s3_row_empty <= s2_row_empty;
    end
  end

  // STAGE 4: X LIMIT AND COLUMNS AT Y1
  logic [5:0] s3_last_column;

  assign s3_last_column = 6'(s3_width - 7'd1);

  logic [BC_FIG_W-1:0] s4_fig;
  logic [31:0]         s4_id;
  logic                s4_last;
  logic                s4_first;
  logic [6:0]          s4_width;
  logic [3:0]          s4_halo;
  logic                s4_bad;
  logic                s4_null;
  logic [5:0]          s4_col_low;
  logic                s4_col_low_over;
  logic [5:0]          s4_col_high;
  logic                s4_col_high_under;
  logic [5:0]          s4_col_low_top;
  logic                s4_col_low_top_over;
  logic [5:0]          s4_col_high_top;
  logic                s4_col_high_top_under;
  logic [2:0]          s4_row_low;
  logic [2:0]          s4_row_high;
  logic                s4_row_empty;

  always_ff @(posedge gated_clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (s3_valid) begin
      s4_fig <= s3_fig;
      s4_id <= s3_id;
      s4_last <= s3_last;
      s4_first <= s3_first;
      s4_width <= s3_width;
      s4_halo <= s3_halo;
      s4_bad <= s3_bad | (s3_xl1 > s3_xr1);
      s4_null <= s3_null;
      s4_col_low <= s3_col_low;
      s4_col_low_over <= s3_col_low_over;
      s4_col_high <= s3_col_high;
      s4_col_high_under <= s3_col_high_under;
      s4_col_low_top <= clip_column(s3_col_low_top, s3_last_column);
      s4_col_low_top_over <= s3_col_low_top > $signed({8'd0, s3_last_column});
      s4_col_high_top <= clip_column(s3_col_high_top, s3_last_column);
      s4_col_high_top_under <= s3_col_high_top[13];
      s4_row_low <= s3_row_low;
      s4_row_high <= s3_row_high;
      s4_row_empty <= s3_row_empty;
    end
  end

  // STAGE 5: COLUMN RANGE AND OUTPUT BEAT
  logic [5:0] s4_col_first;
  logic [5:0] s4_col_final;
  logic       s4_col_empty;
  logic       s4_none;

  // Clipping commutes with min and max, so the ends are clipped before they
  // are combined and the empty cases are kept as flags.
  assign s4_col_first = (s4_col_low_top < s4_col_low) ? s4_col_low_top : s4_col_low;
  assign s4_col_final = (s4_col_high_top > s4_col_high) ? s4_col_high_top : s4_col_high;
  assign s4_col_empty = (s4_col_low_over & s4_col_low_top_over) | (s4_col_high_under & s4_col_high_top_under) | (s4_col_first > s4_col_final);
  assign s4_none = s4_bad | s4_null | s4_row_empty | s4_col_empty;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ib_valid <= 1'b0;
      reject <= 1'b0;
    end
    else begin
      ib_valid <= s4_valid;
      reject <= s4_valid & s4_bad;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s4_valid) begin
      ib_fig <= s4_fig;
      ib_rows <= {s4_row_high, s4_row_low};
      ib_cols <= {s4_col_final, s4_col_first};
      ib_none <= s4_none;
      ib_last <= s4_last;
      ib_first <= s4_first;
      ib_halo <= s4_halo;
      ib_width <= s4_width;
      reject_id <= s4_id;
    end
  end

endmodule
