// Band filter and input FIFO of one binning partition.
module swb_part_filter
  import swb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // BROADCAST BEAT
  input  logic                bc_valid,
  input  logic [BC_FIG_W-1:0] bc_fig,
  input  logic [5:0]          bc_rows,
  input  logic [11:0]         bc_cols,
  input  logic                bc_none,
  input  logic                bc_last,
  input  logic [3:0]          bc_halo,
  input  logic [BAND_W-1:0]   bc_band,
  output logic                bc_credit,

  // FIFO ENTRY
  output logic                fe_valid,
  input  logic                fe_ready,
  output logic [BC_FIG_W-1:0] fe_fig,
  output logic [2:0]          fe_r0,
  output logic [2:0]          fe_r1,
  output logic [2:0]          fe_lc0,
  output logic [2:0]          fe_lc1,
  output logic [5:0]          fe_start,
  output logic [2:0]          fe_width,
  output logic [3:0]          fe_halo,
  output logic                fe_last,
  output logic                fe_marker,

  output logic                busy
);

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  typedef struct packed {
    logic [BC_FIG_W-1:0] fig;
    logic [2:0]          r0;
    logic [2:0]          r1;
    logic [2:0]          lc0;
    logic [2:0]          lc1;
    logic [5:0]          start;
    logic [2:0]          width;
    logic [3:0]          halo;
    logic                last;
    logic                marker;
  } entry_t;

  localparam int PTR_W = $clog2(FIFO_DEPTH);

  // BAND TEST
  logic [5:0] first_column;
  logic [5:0] last_column;
  logic [5:0] band_start;
  logic [2:0] band_width;
  logic [5:0] band_end;
  logic       hit;
  logic       write;
  entry_t     write_entry;

  assign first_column = bc_cols[5:0];
  assign last_column = bc_cols[11:6];
  assign band_start = bc_band[5:0];
  assign band_width = bc_band[8:6];

  // A band never runs past column 63, so the end fits in six bits.
  assign band_end = band_start + {3'b000, band_width};

  assign hit = !bc_none && (first_column <= band_end) && (last_column >= band_start);
  assign write = bc_valid && (hit || bc_last);

  // LOCAL COLUMN RANGE
  logic [2:0] low_offset;
  logic [2:0] high_offset;

  assign low_offset = first_column[2:0] - band_start[2:0];
  assign high_offset = last_column[2:0] - band_start[2:0];

  always_comb begin
    write_entry.fig = bc_fig;
    write_entry.r0 = bc_rows[2:0];
    write_entry.r1 = bc_rows[5:3];
    write_entry.start = band_start;
    write_entry.width = band_width;
    write_entry.halo = bc_halo;
    write_entry.last = bc_last;
    write_entry.marker = !hit;

    if (first_column > band_start) begin
      write_entry.lc0 = low_offset;
    end else begin
      write_entry.lc0 = 3'd0;
    end

    if (last_column < band_end) begin
      write_entry.lc1 = high_offset;
    end else begin
      write_entry.lc1 = band_width;
    end
  end

  // FIFO
  entry_t         entries [FIFO_DEPTH];
  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] read_ptr;
  logic           read;
  logic           full;
  entry_t         read_entry;

  // Every beat is written to the slot past the tail, so the band test reaches
  // only the write pointer and not the enables of the whole FIFO. The top gives
  // back the credit of a beat that misses the band, so a miss may arrive while
  // the FIFO is full and must then leave the head entry alone.
  assign full = write_ptr == {~read_ptr[PTR_W], read_ptr[PTR_W-1:0]};

  always_ff @(posedge clk) begin
    if (bc_valid && !full) begin
      entries[write_ptr[PTR_W-1:0]] <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (write) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else if (read) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  assign fe_valid = write_ptr != read_ptr;
  assign read = fe_valid && fe_ready;
  assign read_entry = entries[read_ptr[PTR_W-1:0]];

  assign fe_fig = read_entry.fig;
  assign fe_r0 = read_entry.r0;
  assign fe_r1 = read_entry.r1;
  assign fe_lc0 = read_entry.lc0;
  assign fe_lc1 = read_entry.lc1;
  assign fe_start = read_entry.start;
  assign fe_width = read_entry.width;
  assign fe_halo = read_entry.halo;
  assign fe_last = read_entry.last;
  assign fe_marker = read_entry.marker;

  assign busy = fe_valid;

  // CREDIT RETURN
  // Only entries that leave the FIFO return a credit. The top refunds dropped
  // beats itself with the same band test.
  always_ff @(posedge clk) begin
    if (rst) begin
      bc_credit <= 1'b0;
    end else begin
      bc_credit <= read;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && checks_on && write) begin
      assert (!full);
    end
  end

endmodule
