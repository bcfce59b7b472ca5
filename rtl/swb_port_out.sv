// Render port output: row FIFOs, the merge in request order and the output register.
module swb_port_out
  import swb_pkg::*;
(
  input  logic                  core_clk,          // ungated, from the gate's tap
  input  logic                  rst,
  input  logic                  gate_rst,          // any stage of the core reset pipeline
  input  logic                  scan_en,
  input  logic                  port_busy,

  // ROW RESULTS
  input  logic [1:0]            result_valid,
  input  logic [1:0][REC_W-1:0] result_data,
  input  logic [1:0]            result_last,
  input  logic [1:0]            result_empty,
  output logic [1:0]            credit_return,

  // ROW-ORDER PUSH FROM THE ROUTER
  input  logic                  order_push,
  input  logic                  order_row,
  input  logic                  order_range,

  // RENDER RECORDS
  output logic                  rd_rec_valid,
  input  logic                  rd_rec_ready,
  output logic [REC_W-1:0]      rd_rec_data,
  output logic                  rd_rec_last,
  output logic                  rd_rec_empty,

  output logic                  tile_done,
  output logic                  range_err,
  output logic                  unit_enable
);

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  localparam int FIFO_PLACES = 3;
  localparam int FIFO_INDEX_W = $clog2(FIFO_PLACES);
  localparam int ORDER_PLACES = PORT_OUTSTANDING;
  localparam int ORDER_INDEX_W = $clog2(ORDER_PLACES);
  localparam int ORDER_COUNT_W = $clog2(ORDER_PLACES + 1);

  typedef struct packed {
    logic [REC_W-1:0] data;
    logic             last;
    logic             empty;
  } beat_t;

  // GATE
  // The render output valid flop stays on the ungated clock, so that
  // rd_rec_valid takes its reset at the same edge as the ungated outputs.
  logic out_valid;
  logic unit_clk;

  swb_root_gate #(
    .TERMS (2)
  ) u_gate (
    .core_clk  (core_clk),
    .rst       (gate_rst),
    .scan_en   (scan_en),
    .term      ({port_busy, out_valid}),
    .enable    (unit_enable),
    .gated_clk (unit_clk)
  );

  // ROW-ORDER QUEUE
  logic [ORDER_PLACES-1:0][1:0] order_place;        // row and range flag
  logic [ORDER_INDEX_W-1:0]     order_read;
  logic [ORDER_INDEX_W-1:0]     order_write;
  logic [ORDER_COUNT_W-1:0]     order_count;
  logic                         head_valid;
  logic                         head_row;
  logic                         head_range;
  logic                         order_pop;

  assign head_valid = order_count != '0;
  assign {head_row, head_range} = order_place[order_read];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      order_read <= '0;
      order_write <= '0;
      order_count <= '0;
    end
    else begin
      if (order_pop)
        order_read <= (order_read == ORDER_INDEX_W'(ORDER_PLACES - 1)) ? '0 : order_read + 1'b1;
      if (order_push)
        order_write <= (order_write == ORDER_INDEX_W'(ORDER_PLACES - 1)) ? '0 : order_write + 1'b1;
      order_count <= order_count + ORDER_COUNT_W'(order_push) - ORDER_COUNT_W'(order_pop);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (order_push)
      order_place[order_write] <= {order_row, order_range};
  end

  // ROW FIFOS
  // A result beat goes into its row's FIFO unless it bypasses into the output
  // register. The credits keep a place free for every beat in a row result
  // register, so the beat is written at the write place in any case, and only
  // the valid flag waits for the bypass decision.
  beat_t [1:0]      result_beat;
  beat_t [1:0]      fifo_head;
  logic [1:0]       fifo_ready;
  logic [1:0]       fifo_pop;
  logic [1:0]       bypass;

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic [FIFO_PLACES-1:0]  valid;
    logic [FIFO_INDEX_W-1:0] read;
    logic [FIFO_INDEX_W-1:0] write;
    logic                    push;

    assign result_beat[r] = '{data: result_data[r], last: result_last[r], empty: result_empty[r]};
    assign push = result_valid[r] & ~bypass[r];
    assign fifo_ready[r] = valid != '0;

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        valid <= '0;
        read <= '0;
        write <= '0;
      end
      else begin
        for (int i = 0; i < FIFO_PLACES; i++) begin
          if (push & (write == FIFO_INDEX_W'(i)))
            valid[i] <= 1'b1;
          else if (fifo_pop[r] & (read == FIFO_INDEX_W'(i)))
            valid[i] <= 1'b0;
        end
        if (fifo_pop[r])
          read <= (read == FIFO_INDEX_W'(FIFO_PLACES - 1)) ? '0 : read + 1'b1;
        if (push)
          write <= (write == FIFO_INDEX_W'(FIFO_PLACES - 1)) ? '0 : write + 1'b1;
      end
    end

    swb_port_fifo #(
      .PLACES (FIFO_PLACES),
      .WIDTH  ($bits(beat_t))
    ) u_places (
      .core_clk    (unit_clk),
      .write       (result_valid[r]),
      .write_index (write),
      .write_data  (result_beat[r]),
      .read_index  (read),
      .read_data   (fifo_head[r])
    );

    // CHECKS
    always @(posedge unit_clk) begin
      if (~rst & checks_on) begin
        a_fifo_room: assert (~result_valid[r] | ~valid[write]);
        a_fifo_pop: assert (~fifo_pop[r] | valid[read]);
      end
    end
  end

  // MERGE
  // The head of the row-order queue names the row of the oldest request, or
  // gives one empty beat for a column out of range. Its row's FIFO goes
  // first, and an empty FIFO lets the row result through.
  beat_t range_beat;
  beat_t candidate;
  logic  candidate_valid;
  logic  from_fifo;
  logic  taken;
  logic  move;

  assign range_beat = '{data: '0, last: 1'b1, empty: 1'b1};
  assign from_fifo = fifo_ready[head_row];
  assign candidate_valid = head_valid & (head_range | from_fifo | result_valid[head_row]);
  assign candidate = head_range ? range_beat : from_fifo ? fifo_head[head_row] : result_beat[head_row];

  // OUTPUT REGISTER
  // rd_rec_ready only picks between the next states for a taken and a held
  // beat.
  beat_t out_beat;
  logic  move_if_taken;
  logic  move_if_held;

  assign taken = out_valid & rd_rec_ready;
  assign move_if_taken = candidate_valid;
  assign move_if_held = candidate_valid & ~out_valid;
  assign move = taken ? move_if_taken : move_if_held;
  assign order_pop = move & candidate.last;

  for (genvar r = 0; r < 2; r++) begin : g_take
    logic row_move;

    assign row_move = move & ~head_range & (head_row == 1'(r));
    assign fifo_pop[r] = row_move & from_fifo;
    assign bypass[r] = row_move & ~from_fifo;

    always_ff @(posedge unit_clk) begin
      if (rst)
        credit_return[r] <= 1'b0;
      else
        credit_return[r] <= row_move;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= taken ? move_if_taken : out_valid | move_if_held;
  end

  always_ff @(posedge unit_clk) begin
    if (move)
      out_beat <= candidate;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      tile_done <= 1'b0;
      range_err <= 1'b0;
    end
    else begin
      tile_done <= taken & out_beat.last;
      range_err <= move & head_range;
    end
  end

  // The output register's flags are on the gated clock, which first passes
  // an edge one after the reset reaches the ungated flops, so they are
  // masked with the valid flop to be known from the second edge of a reset.
  // The valid output comes straight from its flop: the synchronized reset
  // is a die-wide net and reached this pin 1.4 ns after the edge.
  assign rd_rec_valid = out_valid;
  assign rd_rec_data = out_beat.data;
  assign rd_rec_last = out_beat.last & out_valid;
  assign rd_rec_empty = out_beat.empty & out_valid;

  // CHECKS
  always @(posedge unit_clk) begin
    if (~rst & checks_on) begin
      a_order_room: assert (~order_push | (order_count < ORDER_COUNT_W'(ORDER_PLACES)));
      a_bypass: assert ((bypass == '0) | result_valid[head_row]);
    end
  end

  always @(posedge core_clk) begin
    if (~rst & checks_on)
      a_gate_open: assert (unit_enable | ~(head_valid | out_valid));
  end

endmodule
