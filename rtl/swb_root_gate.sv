// Root clock gate with its enable register, for one unit of the top.
module swb_root_gate #(
  parameter int TERMS = 1
) (
  input  logic             core_clk,       // ungated, from the gate's own tap
  input  logic             rst,            // any stage of the core reset pipeline
  input  logic             scan_en,
  input  logic [TERMS-1:0] term,
  output logic             enable,
  output logic             gated_clk
);

  localparam int HOLD_CYCLES = 8;
  localparam int HOLD_W = $clog2(HOLD_CYCLES + 1);

  // ENABLE REGISTER
  // A term taken at edge k opens the gate for edge k + 1 and, through the
  // hold, for 8 edges after the last term falls.
  logic              active;
  logic [HOLD_W-1:0] hold;

  assign active = rst | (|term);

  always_ff @(posedge core_clk) begin
    if (active)
      hold <= HOLD_W'(HOLD_CYCLES);
    else if (hold != '0)
      hold <= hold - 1'b1;
    enable <= active | (hold != '0);
  end

  // GATE
  swb_icg u_icg (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
