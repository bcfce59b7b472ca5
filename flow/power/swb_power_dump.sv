// Activity dump of the design for one time window of a bench run.
module swb_power_dump (
  input logic       core_clk,
  input logic       fig_tvalid,
  input logic       fig_tready,
  input logic [3:0] rd_rec_valid,
  input logic [3:0] rd_rec_ready
);

  string vcd_file;
  real from_ns;
  real to_ns;

  // WINDOW DUMP
  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $fatal(1, "POWER FAIL no window given");
      end
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, swb_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER dumped %0.3f to %0.3f ns", from_ns, to_ns);
      $finish;
    end
  end

  // LOADED WINDOW
  // From the edge that takes the first figure beat to the edge that takes
  // the last record beat.
  real first_beat_ns = -1.0;
  real last_record_ns = -1.0;

  always @(posedge core_clk) begin
    if (fig_tvalid && fig_tready && first_beat_ns < 0.0)
      first_beat_ns = $realtime;
    if ((rd_rec_valid & rd_rec_ready) != '0)
      last_record_ns = $realtime;
  end

  final
    $display("POWER loaded_ns %0.3f %0.3f", first_beat_ns, last_record_ns);

endmodule

bind swb_tb swb_power_dump u_power_dump (.*);
