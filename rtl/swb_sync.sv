// Two-flop synchronizer for a level signal.
module swb_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic async_in,
  output logic sync_out
);

  logic sync_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stage <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end
    else begin
      sync_stage <= async_in;
      sync_out <= sync_stage;
    end
  end

endmodule
