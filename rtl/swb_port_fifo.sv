// Places of one row FIFO at a port output.
module swb_port_fifo #(
  parameter int PLACES = 3,
  parameter int WIDTH = 66
) (
  input  logic                      core_clk,
  input  logic                      write,
  input  logic [$clog2(PLACES)-1:0] write_index,
  input  logic [WIDTH-1:0]          write_data,
  input  logic [$clog2(PLACES)-1:0] read_index,
  output logic [WIDTH-1:0]          read_data
);

  // The places are a module of their own so that synthesis gates their
  // write enables, which come from the row result registers, and not the
  // port output's other registers, whose enables take rd_rec_ready.
  logic [PLACES-1:0][WIDTH-1:0] place;

  always_ff @(posedge core_clk) begin
    if (write)
      place[write_index] <= write_data;
  end

  assign read_data = place[read_index];

endmodule
