// Row result register of one port and row, where the row's results enter the east strip.
module swb_row_result
  import swb_pkg::*;
(
  input  logic             core_clk,       // gated, the row's segment
  input  logic             rst,

  input  logic             pull,
  input  logic [REC_W-1:0] pull_data,
  input  logic             pull_last,
  input  logic             pull_empty,

  output logic             result_valid,
  output logic [REC_W-1:0] result_data,
  output logic             result_last,
  output logic             result_empty
);

  always_ff @(posedge core_clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= pull;
  end

  // The beat loads in every cycle, so that the late pull drives only the
  // valid flag.
  always_ff @(posedge core_clk) begin
    result_data <= pull_data;
    result_last <= pull_last;
    result_empty <= pull_empty;
  end

endmodule
