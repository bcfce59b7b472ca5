// Split lane: cuts each FIFO entry into tile pieces and offers one record per cycle.
module swb_part_lane
  import swb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // FIFO ENTRY
  input  logic                fe_valid,
  output logic                fe_ready,
  input  logic [BC_FIG_W-1:0] fe_fig,
  input  logic [2:0]          fe_r0,
  input  logic [2:0]          fe_r1,
  input  logic [2:0]          fe_lc0,
  input  logic [2:0]          fe_lc1,
  input  logic [5:0]          fe_start,
  input  logic [2:0]          fe_width,
  input  logic [3:0]          fe_halo,
  input  logic                fe_last,
  input  logic                fe_marker,

  // RECORD STREAM
  output logic                ap_valid,
  input  logic                ap_ready,
  output logic                ap_end,
  output logic [5:0]          ap_tile,
  output logic [2:0]          ap_width,
  output logic [REC_W-1:0]    ap_rec,

  output logic                split,
  output logic                busy
);

  localparam int DY_W = 10;               // row distance from y0, 0 to 544
  localparam int DIGITS = DY_W / 2;       // radix-4 digits of the row distance
  localparam int S3_W = S_W + 2;          // three times a slope
  localparam int FIELD_W = 7;             // record row and height

  typedef logic signed [XP_W-1:0] position_t;

  typedef struct packed {
    position_t sum;
    position_t carry;
  } carry_save_t;

  typedef enum logic [1:0] {
    MODE_PIECE,
    MODE_ROWS,
    MODE_END
  } mode_t;

  // Both ends of one edge must be clamped against the same bound, or the
  // clamped record would change the edge inside the tile window.
  function automatic logic edge_breaks(input position_t bottom, input position_t top, input position_t low, input position_t high);
    return ((bottom < low) != (top < low)) || ((bottom > high) != (top > high));
  endfunction

  function automatic logic out_of_range(input position_t x);
    return (x < position_t'(REC_X_MIN)) || (x > position_t'(REC_X_MAX));
  endfunction

  function automatic carry_save_t compress(input position_t a, input position_t b, input position_t c);
    return '{sum: a ^ b ^ c, carry: ((a & b) | (a & c) | (b & c)) <<< 1};
  endfunction

  // x at a row distance from the figure corner, less the column base, in
  // carry-save form. One radix-4 digit of the distance selects 0, 1, 2 or 3
  // times the slope, so the seven operands need no carry chain here.
  function automatic carry_save_t corner_sum(input logic signed [S_W-1:0] slope, input logic signed [S3_W-1:0] slope3,
                                          input logic [DY_W-1:0] distance, input position_t x, input position_t base);
    position_t   part [DIGITS];
    carry_save_t low_digits;
    carry_save_t high_digits;
    carry_save_t mixed;
    carry_save_t products;
    carry_save_t result;
    for (int k = 0; k < DIGITS; k++) begin
      case (distance[2*k +: 2])
        2'd0: part[k] = '0;
        2'd1: part[k] = position_t'(slope);
        2'd2: part[k] = position_t'(slope) <<< 1;
        default: part[k] = position_t'(slope3);
      endcase
      part[k] = part[k] <<< (2 * k);
    end

    low_digits = compress(part[0], part[1], part[2]);
    high_digits = compress(part[3], part[4], x);
    mixed = compress(low_digits.sum, low_digits.carry, high_digits.sum);
    products = compress(mixed.sum, mixed.carry, high_digits.carry);
    result = compress(products.sum, products.carry, ~base);

    // The carry LSB is free and completes the negation of base.
    result.carry[0] = 1'b1;
    return result;
  endfunction

  function automatic logic [REC_X_W-1:0] clamp_x(input position_t x);
    if (x < position_t'(REC_X_MIN)) begin
      return REC_X_W'(REC_X_MIN);
    end else if (x > position_t'(REC_X_MAX)) begin
      return REC_X_W'(REC_X_MAX);
    end else begin
      return x[REC_X_W-1:0];
    end
  endfunction

  logic pipe_move;  // entry to corner stages advance together

  // ENTRY STAGE
  logic                entry_valid;
  logic [BC_FIG_W-1:0] entry_fig;
  logic [2:0]          entry_row;       // tile row issued next
  logic [2:0]          entry_r1;
  logic [2:0]          entry_lc0;
  logic [2:0]          entry_lc1;
  logic [5:0]          entry_start;
  logic [2:0]          entry_width;
  logic [3:0]          entry_halo;
  logic                entry_last;
  logic                entry_marker;
  logic                entry_last_row;

  assign entry_last_row = entry_marker || (entry_row == entry_r1);
  assign fe_ready = !entry_valid || (pipe_move && entry_last_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (fe_ready) begin
      entry_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fe_ready && fe_valid) begin
      entry_fig <= fe_fig;
      entry_r1 <= fe_r1;
      entry_lc0 <= fe_lc0;
      entry_lc1 <= fe_lc1;
      entry_start <= fe_start;
      entry_width <= fe_width;
      entry_halo <= fe_halo;
      entry_last <= fe_last;
      entry_marker <= fe_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (fe_ready && fe_valid) begin
      entry_row <= fe_r0;
    end else if (pipe_move && entry_valid) begin
      entry_row <= entry_row + 1'b1;
    end
  end

  // ROW SPAN
  logic signed [Y_W-1:0] entry_y0;
  logic signed [Y_W-1:0] entry_y1;
  logic signed [S_W-1:0] entry_sl;
  logic signed [S_W-1:0] entry_sr;
  logic signed [Y_W-1:0] window_bottom;
  logic signed [Y_W-1:0] window_top;
  logic [3:0]            next_row;
  logic [DY_W-1:0]       bottom_distance;
  logic [DY_W-1:0]       top_distance;
  logic [DY_W-1:0]       figure_height;
  logic [FIELD_W-1:0]    figure_row;
  logic                  bottom_cut;
  logic                  top_cut;
  logic [DY_W-1:0]       span_bottom_next;
  logic [DY_W-1:0]       span_top_next;
  logic [FIELD_W-1:0]    span_row_next;

  assign entry_y0 = entry_fig[FIG_Y0_LSB +: Y_W];
  assign entry_y1 = entry_fig[FIG_Y1_LSB +: Y_W];
  assign entry_sl = entry_fig[FIG_SL_LSB +: S_W];
  assign entry_sr = entry_fig[FIG_SR_LSB +: S_W];
  assign next_row = {1'b0, entry_row} + 4'd1;

  // The halo is below 64, so the upper window edge is a plain concatenation.
  assign window_bottom = $signed({2'b00, entry_row, 6'd0}) - $signed({7'd0, entry_halo});
  assign window_top = $signed({1'b0, next_row, 2'b00, entry_halo});

  assign bottom_cut = window_bottom > entry_y0;
  assign top_cut = window_top < entry_y1;
  assign bottom_distance = DY_W'(window_bottom - entry_y0);
  assign top_distance = DY_W'(window_top - entry_y0);
  assign figure_height = DY_W'(entry_y1 - entry_y0);
  assign figure_row = FIELD_W'(entry_y0 - $signed({2'b00, entry_row, 6'd0}) + $signed(Y_W'(ROW_OFFSET)));

  always_comb begin
    if (bottom_cut) begin
      span_bottom_next = bottom_distance;
      span_row_next = FIELD_W'(ROW_OFFSET) - {3'b000, entry_halo};
    end else begin
      span_bottom_next = '0;
      span_row_next = figure_row;
    end

    if (top_cut) begin
      span_top_next = top_distance;
    end else begin
      span_top_next = figure_height;
    end
  end

  // SPAN STAGE
  logic                  span_valid;
  logic                  span_end;
  logic                  span_marker;
  logic [2:0]            span_r;
  logic [2:0]            span_lc0;
  logic [2:0]            span_lc1;
  logic [2:0]            span_width;
  logic [5:0]            span_first_column;
  logic signed [X_W-1:0] span_xl;
  logic signed [X_W-1:0] span_xr;
  logic signed [S_W-1:0] span_sl;
  logic signed [S_W-1:0] span_sr;
  logic signed [S3_W-1:0] span_sl3;
  logic signed [S3_W-1:0] span_sr3;
  logic                  span_pol;
  logic [DY_W-1:0]       span_bottom;
  logic [DY_W-1:0]       span_top;
  logic [FIELD_W-1:0]    span_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
    end else if (pipe_move) begin
      span_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_move && entry_valid) begin
      span_end <= entry_last && entry_last_row;
      span_marker <= entry_marker;
      span_r <= entry_row;
      span_lc0 <= entry_lc0;
      span_lc1 <= entry_lc1;
      span_width <= entry_width;
      span_first_column <= entry_start + {3'b000, entry_lc0};
      span_xl <= entry_fig[FIG_XL_LSB +: X_W];
      span_xr <= entry_fig[FIG_XR_LSB +: X_W];
      span_sl <= entry_sl;
      span_sr <= entry_sr;
      span_sl3 <= S3_W'(entry_sl) + (S3_W'(entry_sl) <<< 1);
      span_sr3 <= S3_W'(entry_sr) + (S3_W'(entry_sr) <<< 1);
      span_pol <= entry_fig[FIG_POL_BIT];
      span_bottom <= span_bottom_next;
      span_top <= span_top_next;
      span_row <= span_row_next;
    end
  end

  // PRODUCT STAGE
  logic                     product_valid;
  logic                     product_end;
  logic                     product_marker;
  logic [2:0]               product_r;
  logic [2:0]               product_lc0;
  logic [2:0]               product_lc1;
  logic [2:0]               product_width;
  logic signed [S_W-1:0]    product_sl;
  logic signed [S_W-1:0]    product_sr;
  logic                     product_pol;
  logic [FIELD_W-1:0]       product_row;
  logic [FIELD_W-1:0]       product_height;
  carry_save_t              product_lb;
  carry_save_t              product_rb;
  carry_save_t              product_lt;
  carry_save_t              product_rt;

  position_t              column_base;
  logic [FIELD_W-1:0]     span_height;

  assign column_base = $signed({8'd0, span_first_column, 9'd0});
  assign span_height = FIELD_W'(span_top - span_bottom);

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (pipe_move) begin
      product_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_move && span_valid) begin
      product_end <= span_end;
      product_marker <= span_marker;
      product_r <= span_r;
      product_lc0 <= span_lc0;
      product_lc1 <= span_lc1;
      product_width <= span_width;
      product_sl <= span_sl;
      product_sr <= span_sr;
      product_pol <= span_pol;
      product_row <= span_row;
      product_height <= span_height;
      product_lb <= corner_sum(span_sl, span_sl3, span_bottom, XP_W'(span_xl), column_base);
      product_rb <= corner_sum(span_sr, span_sr3, span_bottom, XP_W'(span_xr), column_base);
      product_lt <= corner_sum(span_sl, span_sl3, span_top, XP_W'(span_xl), column_base);
      product_rt <= corner_sum(span_sr, span_sr3, span_top, XP_W'(span_xr), column_base);
    end
  end

  // CORNER STAGE
  logic                  corner_valid;
  logic                  corner_end;
  logic                  corner_marker;
  logic [2:0]            corner_r;
  logic [2:0]            corner_lc0;
  logic [2:0]            corner_lc1;
  logic [2:0]            corner_width;
  logic signed [S_W-1:0] corner_sl;
  logic signed [S_W-1:0] corner_sr;
  logic                  corner_pol;
  logic [FIELD_W-1:0]    corner_row;
  logic [FIELD_W-1:0]    corner_height;
  position_t             corner_lb;      // tile-local x of the first column
  position_t             corner_rb;
  position_t             corner_lt;
  position_t             corner_rt;

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_valid <= 1'b0;
    end else if (pipe_move) begin
      corner_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_move && product_valid) begin
      corner_end <= product_end;
      corner_marker <= product_marker;
      corner_r <= product_r;
      corner_lc0 <= product_lc0;
      corner_lc1 <= product_lc1;
      corner_width <= product_width;
      corner_sl <= product_sl;
      corner_sr <= product_sr;
      corner_pol <= product_pol;
      corner_row <= product_row;
      corner_height <= product_height;
      corner_lb <= product_lb.sum + product_lb.carry;
      corner_rb <= product_rb.sum + product_rb.carry;
      corner_lt <= product_lt.sum + product_lt.carry;
      corner_rt <= product_rt.sum + product_rt.carry;
    end
  end

  // COLUMN STAGE
  logic                  column_valid;
  mode_t                 column_mode;
  logic                  column_end;
  logic [2:0]            column_r;
  logic [2:0]            column_lc;
  logic [2:0]            column_lc1;
  logic [2:0]            column_width;
  logic signed [S_W-1:0] column_sl;
  logic signed [S_W-1:0] column_sr;
  logic                  column_pol;
  logic [FIELD_W-1:0]    column_row;
  logic [FIELD_W-1:0]    column_height;
  position_t             column_lb;
  position_t             column_rb;
  position_t             column_lt;
  position_t             column_rt;
  logic                  column_split;   // piece goes row by row in this column

  logic skid_valid;
  logic column_step;
  logic column_last;
  logic tile_done;
  logic column_done;
  logic column_take;
  logic split_first;
  logic split_next;

  // The split test of the next column uses bounds shifted by 512, so the
  // flag comes from a register and not from behind the column subtract.
  assign split_first = edge_breaks(corner_lb, corner_lt, position_t'(REC_X_MIN), position_t'(REC_X_MAX))
                    || edge_breaks(corner_rb, corner_rt, position_t'(REC_X_MIN), position_t'(REC_X_MAX));
  assign split_next = edge_breaks(column_lb, column_lt, position_t'(REC_X_MIN + 512), position_t'(REC_X_MAX + 512))
                   || edge_breaks(column_rb, column_rt, position_t'(REC_X_MIN + 512), position_t'(REC_X_MAX + 512));

  // ROW WALK
  position_t          rows_lb;
  position_t          rows_rb;
  position_t          rows_lt;
  position_t          rows_rt;
  logic [FIELD_W-1:0] rows_row;
  logic [FIELD_W-1:0] rows_left;
  logic               rows_last;
  position_t          walk_l;
  position_t          walk_r;

  assign rows_last = rows_left == FIELD_W'(1);

  assign column_step = column_valid && !skid_valid;
  assign column_last = column_lc == column_lc1;

  always_comb begin
    case (column_mode)
      MODE_PIECE: tile_done = !column_split;
      MODE_ROWS: tile_done = rows_last;
      default: tile_done = 1'b0;
    endcase
  end

  assign column_done = column_step && ((column_mode == MODE_END) || (tile_done && column_last && !column_end));
  assign column_take = !column_valid || column_done;
  assign pipe_move = !corner_valid || column_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else if (column_take) begin
      column_valid <= corner_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (column_take) begin
      if (corner_marker) begin
        column_mode <= MODE_END;
      end else begin
        column_mode <= MODE_PIECE;
      end
    end else if (column_step) begin
      case (column_mode)
        MODE_PIECE: begin
          if (column_split) begin
            column_mode <= MODE_ROWS;
          end else if (column_last) begin
            column_mode <= MODE_END;
          end
        end
        MODE_ROWS: begin
          if (rows_last && column_last) begin
            column_mode <= MODE_END;
          end else if (rows_last) begin
            column_mode <= MODE_PIECE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (column_take && corner_valid) begin
      column_end <= corner_end;
      column_r <= corner_r;
      column_lc1 <= corner_lc1;
      column_width <= corner_width;
      column_sl <= corner_sl;
      column_sr <= corner_sr;
      column_pol <= corner_pol;
      column_row <= corner_row;
      column_height <= corner_height;
    end
  end

  // Next column
  always_ff @(posedge clk) begin
    if (column_take && corner_valid) begin
      column_lc <= corner_lc0;
      column_lb <= corner_lb;
      column_rb <= corner_rb;
      column_lt <= corner_lt;
      column_rt <= corner_rt;
      column_split <= split_first;
    end else if (column_step && tile_done && !column_last) begin
      column_lc <= column_lc + 1'b1;
      column_lb <= column_lb - position_t'(512);
      column_rb <= column_rb - position_t'(512);
      column_lt <= column_lt - position_t'(512);
      column_rt <= column_rt - position_t'(512);
      column_split <= split_next;
    end
  end

  // Row walk
  assign walk_l = (column_mode == MODE_ROWS) ? rows_lt : column_lb;
  assign walk_r = (column_mode == MODE_ROWS) ? rows_rt : column_rb;

  always_ff @(posedge clk) begin
    if (column_step && (column_mode == MODE_ROWS || (column_mode == MODE_PIECE && column_split))) begin
      rows_lb <= walk_l;
      rows_rb <= walk_r;
      rows_lt <= walk_l + XP_W'(column_sl);
      rows_rt <= walk_r + XP_W'(column_sr);
    end
  end

  always_ff @(posedge clk) begin
    if (column_step && column_mode == MODE_PIECE && column_split) begin
      rows_row <= column_row;
      rows_left <= column_height;
    end else if (column_step && column_mode == MODE_ROWS) begin
      rows_row <= rows_row + 1'b1;
      rows_left <= rows_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      split <= 1'b0;
    end else begin
      split <= column_step && column_mode == MODE_PIECE && column_split;
    end
  end

  // RECORD
  logic               item_valid;
  logic               item_end;
  logic [5:0]         item_tile;
  logic [REC_W-1:0]   item_rec;
  position_t          item_lb;
  position_t          item_rb;
  position_t          item_lt;
  position_t          item_rt;
  logic [FIELD_W-1:0] item_row;
  logic [FIELD_W-1:0] item_height;

  assign item_valid = column_step && ((column_mode != MODE_PIECE) || !column_split);
  assign item_end = column_mode == MODE_END;

  always_comb begin
    if (column_mode == MODE_ROWS) begin
      item_lb = rows_lb;
      item_rb = rows_rb;
      item_lt = rows_lt;
      item_rt = rows_rt;
      item_row = rows_row;
      item_height = FIELD_W'(1);
    end else begin
      item_lb = column_lb;
      item_rb = column_rb;
      item_lt = column_lt;
      item_rt = column_rt;
      item_row = column_row;
      item_height = column_height;
    end

    item_rec = '0;
    item_tile = '0;
    if (!item_end) begin
      item_tile = {column_r, column_lc};
      item_rec[REC_ROW_LSB +: FIELD_W] = item_row;
      item_rec[REC_HEIGHT_LSB +: FIELD_W] = item_height;
      item_rec[REC_XLB_LSB +: REC_X_W] = clamp_x(item_lb);
      item_rec[REC_XRB_LSB +: REC_X_W] = clamp_x(item_rb);
      item_rec[REC_XLT_LSB +: REC_X_W] = clamp_x(item_lt);
      item_rec[REC_XRT_LSB +: REC_X_W] = clamp_x(item_rt);
      item_rec[REC_POL_BIT] = column_pol;
      item_rec[REC_CLAMP_BIT] = out_of_range(item_lb) || out_of_range(item_rb) || out_of_range(item_lt) || out_of_range(item_rt);
    end
  end

  // OUTPUT AND SKID
  // The skid register takes the item when append stalls, so ap_ready reaches
  // only the output registers and never the lane pipeline.
  logic             out_free;
  logic             skid_end;
  logic [5:0]       skid_tile;
  logic [2:0]       skid_width;
  logic [REC_W-1:0] skid_rec;

  assign out_free = !ap_valid || ap_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ap_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        ap_valid <= skid_valid || item_valid;
      end
      if (skid_valid) begin
        skid_valid <= !ap_ready;
      end else begin
        skid_valid <= item_valid && !out_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      ap_end <= skid_end;
      ap_tile <= skid_tile;
      ap_width <= skid_width;
      ap_rec <= skid_rec;
    end else if (out_free && item_valid) begin
      ap_end <= item_end;
      ap_tile <= item_tile;
      ap_width <= column_width;
      ap_rec <= item_rec;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && !out_free && item_valid) begin
      skid_end <= item_end;
      skid_tile <= item_tile;
      skid_width <= column_width;
      skid_rec <= item_rec;
    end
  end

  assign busy = entry_valid || span_valid || product_valid || corner_valid || column_valid || ap_valid || skid_valid;

endmodule
