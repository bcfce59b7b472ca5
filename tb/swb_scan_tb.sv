// Scan shift through every chain of a partition or top netlist.
`timescale 1ns/1ps

module swb_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 218;
`else
  localparam int CHAINS = 24;
`endif
  localparam int MAX_EDGES = 4096;
  localparam int MARGIN = 100;             // edges checked past the longest chain

  // CHAIN TABLE
  // One line a chain: index, flops from scan_in to scan_out, inversions on the way.
  int length [CHAINS];
  int inversions [CHAINS];
  bit listed [CHAINS];
  int longest = 0;
  int chains_listed = 0;
  int flops = 0;

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inversions;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL  scan_shift: no +chains=TABLE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  scan_shift: cannot open %0s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length + MARGIN >= MAX_EDGES) begin
        $display("FAIL  scan_shift: chain %0d of length %0d does not fit the bench", chain, chain_length);
        $finish;
      end
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      listed[chain] = 1'b1;
      chains_listed++;
      flops += chain_length;
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);
    if (chains_listed == 0) begin
      $display("FAIL  scan_shift: %0s lists no chain", path);
      $finish;
    end
  end

  // SHIFT MODE
  // Both clocks run at the 10 ns shift period in phase, with both resets released.
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  initial begin
    #5.0;
    forever begin
      clk = 1'b1;
      #5.0;
      clk = 1'b0;
      #5.0;
    end
  end

`ifdef SCAN_TOP
  swb_top dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .fab_clk      (clk),
    .fab_rst_n    (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .fig_tvalid   (1'b0),
    .fig_tdata    (128'd0),
    .fig_tlast    (1'b0),
    .rd_req_valid (4'd0),
    .rd_req_tile  (40'd0),
    .rd_rec_ready (4'd0),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1)
  );
`else
  swb_part dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bc_valid   (1'b0),
    .bc_fig     (83'd0),
    .bc_rows    (6'd0),
    .bc_cols    (12'd0),
    .bc_none    (1'b0),
    .bc_last    (1'b0),
    .bc_halo    (4'd0),
    .bc_band    (9'd0),
    .rq_valid   (1'b0),
    .rq_tile    (7'd0),
    .rq_port    (2'd0),
    .rec_credit (1'b0)
  );
`endif

  // PATTERN
  // Every chain gets its own xorshift sequence, so a short or a swap between
  // chains shows as well as a wrong length.
  logic [31:0] state [CHAINS];
  bit sent [CHAINS][MAX_EDGES];

  function automatic logic [31:0] step(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // CHECK
  // A bit driven before rising edge n reaches scan_out after edge n + length - 1,
  // so the output is unknown until edge length and then follows the pattern.
  int edges = 0;
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int checked = 0;
  int bad_chains = 0;
  logic expected;
  bit bad;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = step(32'h9E37_79B9 * (chain + 1));
      sent[chain][1] = state[chain][31];
      scan_in[chain] = state[chain][31];
      wrong[chain] = 0;
    end
  end

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain]) begin
        if (edges < length[chain]) begin
          bad = !$isunknown(scan_out[chain]);
        end
        else begin
          expected = sent[chain][edges - length[chain] + 1] ^ (inversions[chain] % 2);
          bad = scan_out[chain] !== expected;
          checked++;
        end
        if (bad) begin
          if (wrong[chain] == 0)
            first_wrong[chain] = edges;
          wrong[chain]++;
        end
      end
    end

    if (edges == longest + MARGIN) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (listed[chain] && wrong[chain] > 0) begin
          if (bad_chains < 10)
            $display("scan_shift: chain %0d of length %0d, %0d edges wrong, the first after edge %0d",
                     chain, length[chain], wrong[chain], first_wrong[chain]);
          bad_chains++;
        end
      end
      if (bad_chains > 0)
        $display("FAIL  scan_shift: %0d of %0d chains do not shift as traced", bad_chains, chains_listed);
      else
        $display("PASS  scan_shift: %0d chains, %0d flops, longest %0d; each output unknown until its length, then %0d bits matched over %0d edges",
                 chains_listed, flops, longest, checked, edges);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = step(state[chain]);
      sent[chain][edges + 1] = state[chain][31];
      scan_in[chain] = state[chain][31];
    end
  end

endmodule
