// Four-state check that every control output is known from reset on.
`timescale 1ns/1ps

module swb_reset_tb;

  localparam int RESET_CYCLES = 8;         // minimum reset length in each clock
  localparam int DEFINED_EDGE = 2;         // reset values hold from this edge with the pin low
  localparam int IDLE_CYCLES = 100;        // core cycles checked after release
  localparam real RELEASE_DELAY = 0.2;     // after the last counted fab_clk edge

  // CLOCKS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    #0.377;
    forever begin
      core_clk = 1'b1;
      #(1.111 / 2.0);
      core_clk = 1'b0;
      #(1.111 / 2.0);
    end
  end

  initial begin
    #0.913;
    forever begin
      fab_clk = 1'b1;
      #1.25;
      fab_clk = 1'b0;
      #1.25;
    end
  end

  // DESIGN
  // Every input is idle: no figure, no request, no AHB transfer, mission mode.
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [217:0] scan_out;
  logic fig_tready;
  logic [3:0] rd_req_ready;
  logic [3:0] rd_rec_valid;
  logic [255:0] rd_rec_data;
  logic [3:0] rd_rec_last;
  logic [3:0] rd_rec_empty;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;

  swb_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (218'd0),
    .scan_out      (scan_out),
    .fig_tvalid    (1'b0),
    .fig_tready    (fig_tready),
    .fig_tdata     (128'd0),
    .fig_tlast     (1'b0),
    .rd_req_valid  (4'd0),
    .rd_req_ready  (rd_req_ready),
    .rd_req_tile   (40'd0),
    .rd_rec_valid  (rd_rec_valid),
    .rd_rec_ready  (4'hF),
    .rd_rec_data   (rd_rec_data),
    .rd_rec_last   (rd_rec_last),
    .rd_rec_empty  (rd_rec_empty),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  // CONTROL OUTPUTS
  // rd_rec_data is a beat's payload and ahb_hrdata a read data phase's. Each is
  // read only with its qualifier (rd_rec_valid, ahb_hreadyout), so neither is
  // checked. rd_rec_last and rd_rec_empty qualify a beat too, but are checked.
  wire [228:0] core_outputs = {scan_out, rd_req_ready, rd_rec_valid, rd_rec_last, rd_rec_empty, fig_tready};
  wire [2:0] fab_outputs = {ahb_hreadyout, ahb_hresp, ahb_irq};

  // RESET SEQUENCE
  // Both pins are low from power-on and rise together once each has seen the
  // minimum number of edges of both clocks.
  int core_edges_in_reset = 0;
  int fab_edges_in_reset = 0;
  int core_edges_after = 0;
  bit failed = 1'b0;
  int core_samples = 0;
  int fab_samples = 0;
  real release_time = 0.0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_edges_in_reset++;
    else
      core_edges_after++;
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      fab_edges_in_reset++;
  end

  initial begin
    wait (core_edges_in_reset >= RESET_CYCLES && fab_edges_in_reset >= RESET_CYCLES);
    #RELEASE_DELAY;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    release_time = $realtime;
    wait (core_edges_after >= IDLE_CYCLES);
    @(negedge core_clk);
    if (!failed)
      $display("PASS  reset_x: %0d control output bits known from edge %0d of each reset to %0d core cycles after release (%0d core and %0d fabric samples, resets held for %0d core and %0d fabric edges, released at %0.3f ns)",
               $bits(core_outputs) + $bits(fab_outputs), DEFINED_EDGE, IDLE_CYCLES, core_samples, fab_samples,
               core_edges_in_reset, fab_edges_in_reset, release_time);
    $finish;
  end

  // CHECKS
  // Samples fall midway between rising edges, where zero-delay outputs have settled.
  always @(negedge core_clk) begin
    if (core_edges_in_reset >= DEFINED_EDGE) begin
      core_samples++;
      if ($isunknown(core_outputs) && !failed) begin
        failed = 1'b1;
        $display("FAIL  reset_x: at %0.3f ns, %0d core edges into reset and %0d after it, fig_tready %b rd_req_ready %b rd_rec_valid %b rd_rec_last %b rd_rec_empty %b scan_out %h",
                 $realtime, core_edges_in_reset, core_edges_after, fig_tready, rd_req_ready, rd_rec_valid,
                 rd_rec_last, rd_rec_empty, scan_out);
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_edges_in_reset >= DEFINED_EDGE) begin
      fab_samples++;
      if ($isunknown(fab_outputs) && !failed) begin
        failed = 1'b1;
        $display("FAIL  reset_x: at %0.3f ns, %0d fabric edges into reset, ahb_hreadyout %b ahb_hresp %b ahb_irq %b",
                 $realtime, fab_edges_in_reset, ahb_hreadyout, ahb_hresp, ahb_irq);
      end
    end
  end

  initial begin
    #10000;
    $display("FAIL  reset_x: time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule
