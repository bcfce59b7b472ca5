// Core status counters for the register snapshot.
module swb_status
  import swb_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst,

  // EVENTS
  input  logic              accepted,
  input  logic              swath_binned,
  input  logic              reject,
  input  logic [31:0]       reject_id,
  input  logic [PARTS-1:0]  st_drop,
  input  logic [PARTS-1:0]  st_dup,
  input  logic [PARTS-1:0]  st_split,
  input  logic [PORTS-1:0]  range_err,

  // STATE
  input  logic              cfg_valid,
  input  logic              idle,
  input  logic [2:0]        swaths_ready,
  input  logic [6:0]        applied_width,
  input  logic [3:0]        applied_halo,

  // COUNTERS
  output logic [19:0]       status_word,
  output logic [31:0]       count_figures,
  output logic [15:0]       count_swaths,
  output logic [15:0]       count_dropped,
  output logic [15:0]       count_dups,
  output logic [15:0]       count_ranges,
  output logic [15:0]       count_rejects,
  output logic [31:0]       last_reject_id,
  output logic [15:0]       count_row_splits
);

  function automatic logic [3:0] ones(logic [PARTS-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < PARTS; i++)
      total = total + 4'(bits[i]);
    return total;
  endfunction

  // EVENT REGISTERS
  // Partition events are summed one cycle ahead to keep the adders short.
  logic       accepted_q;
  logic       swath_binned_q;
  logic       reject_q;
  logic [3:0] drop_step;
  logic [3:0] dup_step;
  logic [3:0] split_step;
  logic [2:0] range_step;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      accepted_q <= 1'b0;
      swath_binned_q <= 1'b0;
      reject_q <= 1'b0;
      drop_step <= '0;
      dup_step <= '0;
      split_step <= '0;
      range_step <= '0;
    end
    else begin
      accepted_q <= accepted;
      swath_binned_q <= swath_binned;
      reject_q <= reject;
      drop_step <= ones(st_drop);
      dup_step <= ones(st_dup);
      split_step <= ones(st_split);
      range_step <= 3'(ones(PARTS'(range_err)));
    end
  end

  // COUNTERS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      count_figures <= '0;
      count_swaths <= '0;
      count_dropped <= '0;
      count_dups <= '0;
      count_ranges <= '0;
      count_rejects <= '0;
      count_row_splits <= '0;
    end
    else begin
      if (accepted_q)
        count_figures <= count_figures + 32'd1;
      if (swath_binned_q)
        count_swaths <= count_swaths + 16'd1;
      if (reject_q)
        count_rejects <= count_rejects + 16'd1;
      if (drop_step != '0)
        count_dropped <= count_dropped + 16'(drop_step);
      if (dup_step != '0)
        count_dups <= count_dups + 16'(dup_step);
      if (range_step != '0)
        count_ranges <= count_ranges + 16'(range_step);
      if (split_step != '0)
        count_row_splits <= count_row_splits + 16'(split_step);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      last_reject_id <= '0;
    else if (reject)
      last_reject_id <= reject_id;
  end

  // STATUS WORD
  always_ff @(posedge core_clk) begin
    if (rst) begin
      status_word <= '0;
    end
    else begin
      status_word <= {applied_halo, 1'b0, applied_width, 3'b000, swaths_ready, idle, cfg_valid};
    end
  end

endmodule
