// Partitions within one row of one port's requests, in request order.
module swb_xbar_part_queue
  import swb_pkg::*;
(
  input  logic       core_clk,       // gated, the row's segment
  input  logic       rst,

  // PUSH FROM THE ROUTER
  input  logic       push,
  input  logic [1:0] push_part,      // partition within the row

  // HEAD TO THE ROW SELECT
  input  logic       advance,
  output logic       stored,
  output logic [1:0] first
);

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  localparam int PLACES = PORT_OUTSTANDING;
  localparam int INDEX_W = $clog2(PLACES);
  localparam int QUEUE_COUNT_W = $clog2(PLACES + 1);

  logic [PLACES-1:0][1:0]   place;
  logic [INDEX_W-1:0]       read;
  logic [INDEX_W-1:0]       write;
  logic [QUEUE_COUNT_W-1:0] count;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read <= '0;
      write <= '0;
      count <= '0;
    end
    else begin
      if (advance)
        read <= (read == INDEX_W'(PLACES - 1)) ? '0 : read + 1'b1;
      if (push)
        write <= (write == INDEX_W'(PLACES - 1)) ? '0 : write + 1'b1;
      count <= count + QUEUE_COUNT_W'(push) - QUEUE_COUNT_W'(advance);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push)
      place[write] <= push_part;
  end

  assign stored = count != '0;
  assign first = place[read];

  // CHECKS
  always @(posedge core_clk) begin
    if (~rst & checks_on) begin
      a_queue_room: assert (~push | (count < QUEUE_COUNT_W'(PLACES)));
      a_advance_stored: assert (~advance | stored);
    end
  end

endmodule
