// Reset synchronizer with asynchronous assertion and a test bypass.
module swb_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic release_stage;
  logic release_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 1'b0;
      release_out <= 1'b0;
    end
    else begin
      release_stage <= 1'b1;
      release_out <= release_stage;
    end
  end

  // Scan needs the reset under pin control, so test_mode bypasses both flops.
  assign rst_n_sync = test_mode ? rst_n : release_out;

endmodule
