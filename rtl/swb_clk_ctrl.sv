// Wake register and the partitions' root clock gates.
module swb_clk_ctrl
  import swb_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst,             // any stage of the core reset pipeline
  input  logic              scan_en,

  // ACTIVITY
  input  logic              requests_busy,   // a port register valid or a request outstanding
  input  logic [PARTS-1:0]  part_busy,
  input  logic [PARTS-1:0]  fig_credit_out,

  // ENABLES OF THE OTHER ROOT GATES
  input  logic              input_enable,
  input  logic [3:0]        bcast_enable,
  input  logic              band_enable,
  input  logic              route_enable,
  input  logic              xbar_enable,

  // WAKE AND GATED CLOCKS
  output logic              wake,
  output logic [PARTS-1:0]  part_enable,
  output logic [PARTS-1:0]  part_clk,
  output logic              idle
);

  // WAKE
  always_ff @(posedge core_clk) begin
    if (rst)
      wake <= 1'b0;
    else
      wake <= requests_busy;
  end

  // PARTITION GATES
  // Record and request credits are owed only to outstanding requests, so the
  // wake covers them.
  swb_root_gate #(.TERMS(3)) u_part_gate_0 (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .term      ({wake, part_busy[0], fig_credit_out[0]}),
    .enable    (part_enable[0]),
    .gated_clk (part_clk[0])
  );

  swb_root_gate #(.TERMS(3)) u_part_gate_1 (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .term      ({wake, part_busy[1], fig_credit_out[1]}),
    .enable    (part_enable[1]),
    .gated_clk (part_clk[1])
  );

  swb_root_gate #(.TERMS(3)) u_part_gate_2 (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .term      ({wake, part_busy[2], fig_credit_out[2]}),
    .enable    (part_enable[2]),
    .gated_clk (part_clk[2])
  );

  swb_root_gate #(.TERMS(3)) u_part_gate_3 (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .term      ({wake, part_busy[3], fig_credit_out[3]}),
    .enable    (part_enable[3]),
    .gated_clk (part_clk[3])
  );

  swb_root_gate #(.TERMS(3)) u_part_gate_4 (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .term      ({wake, part_busy[4], fig_credit_out[4]}),
    .enable    (part_enable[4]),
    .gated_clk (part_clk[4])
  );

  swb_root_gate #(.TERMS(3)) u_part_gate_5 (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .term      ({wake, part_busy[5], fig_credit_out[5]}),
    .enable    (part_enable[5]),
    .gated_clk (part_clk[5])
  );

  swb_root_gate #(.TERMS(3)) u_part_gate_6 (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .term      ({wake, part_busy[6], fig_credit_out[6]}),
    .enable    (part_enable[6]),
    .gated_clk (part_clk[6])
  );

  swb_root_gate #(.TERMS(3)) u_part_gate_7 (
    .core_clk  (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .term      ({wake, part_busy[7], fig_credit_out[7]}),
    .enable    (part_enable[7]),
    .gated_clk (part_clk[7])
  );

  // IDLE
  assign idle = ~(|part_enable) & ~input_enable & ~(|bcast_enable) & ~band_enable & ~route_enable
    & ~xbar_enable;

endmodule
