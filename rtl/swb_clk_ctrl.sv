// Root clock gate enables for the partitions, the broadcast pipeline and the crossbar.
module swb_clk_ctrl
  import swb_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst,             // any stage of the core reset pipeline
  input  logic              scan_en,

  // ACTIVITY
  input  logic              fig_take,
  input  logic              accepted,
  input  logic              bcast_busy,
  input  logic [PARTS-1:0]  fig_credit_out,
  input  logic [PARTS-1:0]  part_busy,
  input  logic [PARTS-1:0]  request_credit_out,
  input  logic [PARTS-1:0]  record_busy,
  input  logic              request_busy,    // render requests outstanding

  // GATED CLOCKS
  output logic [PARTS-1:0]  part_clk,
  output logic              bcast_clk,
  output logic              xbar_clk,
  output logic              idle
);

  localparam int HOLD_CYCLES = 8;
  localparam int HOLD_W = $clog2(HOLD_CYCLES + 1);

  // GROUP ACTIVITY
  // Every term is a register output, or a handshake that a register samples
  // at the same edge, so the enable register rises before the first edge that
  // the group needs. Render requests open every partition because the target
  // partition is only known one cycle before the request reaches it.
  logic [PARTS-1:0] part_active;
  logic             bcast_active;
  logic             xbar_active;

  always_comb begin
    for (int p = 0; p < PARTS; p++)
      part_active[p] = rst | part_busy[p] | fig_credit_out[p] | request_credit_out[p] | record_busy[p] | request_busy;
  end

  // The input stage exports no valid for its inner stages. The hold of
  // HOLD_CYCLES covers them, so it must stay above the input stage depth (5).
  assign bcast_active = rst | fig_take | accepted | bcast_busy | (|fig_credit_out);
  assign xbar_active = rst | request_busy | (|record_busy);

  // HOLD COUNTERS AND ENABLE REGISTERS
  logic [PARTS-1:0][HOLD_W-1:0] part_hold;
  logic [HOLD_W-1:0]            bcast_hold;
  logic [HOLD_W-1:0]            xbar_hold;
  logic [PARTS-1:0]             part_enable;
  logic                         bcast_enable;
  logic                         xbar_enable;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (part_active[p])
        part_hold[p] <= HOLD_W'(HOLD_CYCLES);
      else if (part_hold[p] != '0)
        part_hold[p] <= part_hold[p] - 1'b1;
      part_enable[p] <= part_active[p] | (part_hold[p] != '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (bcast_active)
      bcast_hold <= HOLD_W'(HOLD_CYCLES);
    else if (bcast_hold != '0)
      bcast_hold <= bcast_hold - 1'b1;
    bcast_enable <= bcast_active | (bcast_hold != '0);
  end

  always_ff @(posedge core_clk) begin
    if (xbar_active)
      xbar_hold <= HOLD_W'(HOLD_CYCLES);
    else if (xbar_hold != '0)
      xbar_hold <= xbar_hold - 1'b1;
    xbar_enable <= xbar_active | (xbar_hold != '0);
  end

  assign idle = ~(|part_enable) & ~bcast_enable & ~xbar_enable;

  // CLOCK GATES
  for (genvar p = 0; p < PARTS; p++) begin : part_gate
    swb_icg u_icg (
      .clk         (core_clk),
      .enable      (part_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (part_clk[p])
    );
  end

  swb_icg u_bcast_icg (
    .clk         (core_clk),
    .enable      (bcast_enable),
    .test_enable (scan_en),
    .gated_clk   (bcast_clk)
  );

  swb_icg u_xbar_icg (
    .clk         (core_clk),
    .enable      (xbar_enable),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

endmodule
