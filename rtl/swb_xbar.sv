// Record path by row: record data, row selects, partition queues, row results and port outputs.
module swb_xbar
  import swb_pkg::*;
(
  input  logic                          core_clk,        // ungated
  input  logic                          rst,
  input  logic                          gate_rst,        // any stage of the core reset pipeline
  input  logic                          scan_en,
  input  logic                          cfg_valid,
  input  logic                          wake,

  // RENDER REQUESTS
  input  logic [PORTS-1:0]              rd_req_valid,
  output logic [PORTS-1:0]              rd_req_ready,
  input  logic [PORTS-1:0][9:0]         rd_req_tile,
  output logic [PORTS-1:0]              req_valid,
  output logic [PORTS-1:0][9:0]         req_tile,
  output logic                          requests_busy,

  // PARTITION RECORDS
  input  logic [PARTS-1:0]              rec_valid,
  input  logic [PARTS-1:0][REC_W-1:0]   rec_data,
  input  logic [PARTS-1:0]              rec_last,
  input  logic [PARTS-1:0]              rec_empty,
  input  logic [PARTS-1:0][1:0]         rec_port,
  output logic [PARTS-1:0]              rec_credit,

  // QUEUE PUSHES FROM THE ROUTER
  input  logic [1:0][PORTS-1:0]         part_push,
  input  logic [PORTS-1:0][1:0]         part_index,
  input  logic [PORTS-1:0]              order_push,
  input  logic [PORTS-1:0]              order_row,
  input  logic [PORTS-1:0]              order_range,
  output logic [PORTS-1:0]              range_err,

  // RENDER RECORDS
  output logic [PORTS-1:0]              rd_rec_valid,
  input  logic [PORTS-1:0]              rd_rec_ready,
  output logic [PORTS-1:0][REC_W-1:0]   rd_rec_data,
  output logic [PORTS-1:0]              rd_rec_last,
  output logic [PORTS-1:0]              rd_rec_empty,
  output logic                          xbar_enable       // any gate of the record path open
);

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // PORT REGISTERS
  logic [PORTS-1:0] port_busy;
  logic [PORTS-1:0] tile_done;

  swb_port_reg u_port_reg_0 (
    .core_clk     (core_clk),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .rd_req_valid (rd_req_valid[0]),
    .rd_req_ready (rd_req_ready[0]),
    .rd_req_tile  (rd_req_tile[0]),
    .req_valid    (req_valid[0]),
    .req_tile     (req_tile[0]),
    .tile_done    (tile_done[0]),
    .busy         (port_busy[0])
  );

  swb_port_reg u_port_reg_1 (
    .core_clk     (core_clk),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .rd_req_valid (rd_req_valid[1]),
    .rd_req_ready (rd_req_ready[1]),
    .rd_req_tile  (rd_req_tile[1]),
    .req_valid    (req_valid[1]),
    .req_tile     (req_tile[1]),
    .tile_done    (tile_done[1]),
    .busy         (port_busy[1])
  );

  swb_port_reg u_port_reg_2 (
    .core_clk     (core_clk),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .rd_req_valid (rd_req_valid[2]),
    .rd_req_ready (rd_req_ready[2]),
    .rd_req_tile  (rd_req_tile[2]),
    .req_valid    (req_valid[2]),
    .req_tile     (req_tile[2]),
    .tile_done    (tile_done[2]),
    .busy         (port_busy[2])
  );

  swb_port_reg u_port_reg_3 (
    .core_clk     (core_clk),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .rd_req_valid (rd_req_valid[3]),
    .rd_req_ready (rd_req_ready[3]),
    .rd_req_tile  (rd_req_tile[3]),
    .req_valid    (req_valid[3]),
    .req_tile     (req_tile[3]),
    .tile_done    (tile_done[3]),
    .busy         (port_busy[3])
  );

  assign requests_busy = port_busy != '0;

  // ROW SIGNALS
  // Index [r][q] is row r and port q; the row's partitions are 4r to 4r + 3.
  logic [1:0]                        col3_clk;
  logic [1:0]                        gap3_clk;
  logic [1:0]                        col4_clk;
  logic [1:0]                        strip_clk;
  logic [1:0][3:0]                   gate_enable;        // col3, gap3, col4, strip
  logic [PARTS-1:0]                  rec_busy;           // places filled
  logic [PORTS-1:0]                  port_enable;

  assign xbar_enable = (|gate_enable) | (|port_enable);
  logic [PARTS-1:0]                  take;
  logic [PARTS-1:0][REC_W-1:0]       head_data;
  logic [PARTS-1:0]                  head_empty;
  logic [1:0][3:0]                   select_filled;
  logic [1:0]                        credits_out;
  logic [1:0][PORTS-1:0]             queue_stored;
  logic [1:0][PORTS-1:0][1:0]        queue_first;
  logic [1:0][PORTS-1:0]             queue_advance;
  logic [1:0][PORTS-1:0]             pull;
  logic [1:0][PORTS-1:0][REC_W-1:0]  pull_data;
  logic [1:0][PORTS-1:0]             pull_last;
  logic [1:0][PORTS-1:0]             pull_empty;
  logic [1:0][PORTS-1:0]             result_valid;
  logic [1:0][PORTS-1:0][REC_W-1:0]  result_data;
  logic [1:0][PORTS-1:0]             result_last;
  logic [1:0][PORTS-1:0]             result_empty;
  logic [PORTS-1:0][1:0]             credit_return;
  logic [1:0][PORTS-1:0]             credit_return_by_row;

  // NORTH ROW GATES
  // The strip segment takes requests busy directly, and the outer segments the
  // wake. Every segment also stays open while it holds a record or a beat.
  swb_root_gate #(
    .TERMS (3)
  ) u_gate_0_col3 (
    .core_clk  (core_clk),
    .rst       (gate_rst),
    .scan_en   (scan_en),
    .term      ({wake, rec_busy[1], rec_busy[0]}),
    .enable    (gate_enable[0][0]),
    .gated_clk (col3_clk[0])
  );

  swb_root_gate #(
    .TERMS (2)
  ) u_gate_0_gap3 (
    .core_clk  (core_clk),
    .rst       (gate_rst),
    .scan_en   (scan_en),
    .term      ({wake, rec_busy[2]}),
    .enable    (gate_enable[0][1]),
    .gated_clk (gap3_clk[0])
  );

  swb_root_gate #(
    .TERMS (4)
  ) u_gate_0_col4 (
    .core_clk  (core_clk),
    .rst       (gate_rst),
    .scan_en   (scan_en),
    .term      ({wake, rec_busy[3], select_filled[0] != '0, credits_out[0]}),
    .enable    (gate_enable[0][2]),
    .gated_clk (col4_clk[0])
  );

  swb_root_gate #(
    .TERMS (2)
  ) u_gate_0_strip (
    .core_clk  (core_clk),
    .rst       (gate_rst),
    .scan_en   (scan_en),
    .term      ({requests_busy, result_valid[0] != '0}),
    .enable    (gate_enable[0][3]),
    .gated_clk (strip_clk[0])
  );

  // NORTH ROW RECORD DATA
  swb_rec_data u_rec_data_0 (
    .core_clk   (col3_clk[0]),
    .rst        (rst),
    .rec_valid  (rec_valid[0]),
    .rec_data   (rec_data[0]),
    .rec_empty  (rec_empty[0]),
    .rec_credit (rec_credit[0]),
    .take       (take[0]),
    .head_data  (head_data[0]),
    .head_empty (head_empty[0]),
    .filled_any (rec_busy[0])
  );

  swb_rec_data u_rec_data_1 (
    .core_clk   (col3_clk[0]),
    .rst        (rst),
    .rec_valid  (rec_valid[1]),
    .rec_data   (rec_data[1]),
    .rec_empty  (rec_empty[1]),
    .rec_credit (rec_credit[1]),
    .take       (take[1]),
    .head_data  (head_data[1]),
    .head_empty (head_empty[1]),
    .filled_any (rec_busy[1])
  );

  swb_rec_data u_rec_data_2 (
    .core_clk   (gap3_clk[0]),
    .rst        (rst),
    .rec_valid  (rec_valid[2]),
    .rec_data   (rec_data[2]),
    .rec_empty  (rec_empty[2]),
    .rec_credit (rec_credit[2]),
    .take       (take[2]),
    .head_data  (head_data[2]),
    .head_empty (head_empty[2]),
    .filled_any (rec_busy[2])
  );

  swb_rec_data u_rec_data_3 (
    .core_clk   (col4_clk[0]),
    .rst        (rst),
    .rec_valid  (rec_valid[3]),
    .rec_data   (rec_data[3]),
    .rec_empty  (rec_empty[3]),
    .rec_credit (rec_credit[3]),
    .take       (take[3]),
    .head_data  (head_data[3]),
    .head_empty (head_empty[3]),
    .filled_any (rec_busy[3])
  );

  // NORTH ROW PARTITION QUEUES
  swb_xbar_part_queue u_part_queue_0_0 (
    .core_clk  (gap3_clk[0]),
    .rst       (rst),
    .push      (part_push[0][0]),
    .push_part (part_index[0]),
    .advance   (queue_advance[0][0]),
    .stored    (queue_stored[0][0]),
    .first     (queue_first[0][0])
  );

  swb_xbar_part_queue u_part_queue_0_1 (
    .core_clk  (gap3_clk[0]),
    .rst       (rst),
    .push      (part_push[0][1]),
    .push_part (part_index[1]),
    .advance   (queue_advance[0][1]),
    .stored    (queue_stored[0][1]),
    .first     (queue_first[0][1])
  );

  swb_xbar_part_queue u_part_queue_0_2 (
    .core_clk  (gap3_clk[0]),
    .rst       (rst),
    .push      (part_push[0][2]),
    .push_part (part_index[2]),
    .advance   (queue_advance[0][2]),
    .stored    (queue_stored[0][2]),
    .first     (queue_first[0][2])
  );

  swb_xbar_part_queue u_part_queue_0_3 (
    .core_clk  (gap3_clk[0]),
    .rst       (rst),
    .push      (part_push[0][3]),
    .push_part (part_index[3]),
    .advance   (queue_advance[0][3]),
    .stored    (queue_stored[0][3]),
    .first     (queue_first[0][3])
  );

  // NORTH ROW SELECT
  swb_row_sel u_row_sel_0 (
    .core_clk      (col4_clk[0]),
    .rst           (rst),
    .rec_valid     (rec_valid[3:0]),
    .rec_last      (rec_last[3:0]),
    .rec_port      (rec_port[3:0]),
    .head_data     (head_data[3:0]),
    .head_empty    (head_empty[3:0]),
    .take          (take[3:0]),
    .part_filled   (select_filled[0]),
    .queue_stored  (queue_stored[0]),
    .queue_first   (queue_first[0]),
    .queue_advance (queue_advance[0]),
    .pull          (pull[0]),
    .pull_data     (pull_data[0]),
    .pull_last     (pull_last[0]),
    .pull_empty    (pull_empty[0]),
    .credit_return (credit_return_by_row[0]),
    .credits_out   (credits_out[0])
  );

  // NORTH ROW RESULTS
  swb_row_result u_row_result_0_0 (
    .core_clk     (strip_clk[0]),
    .rst          (rst),
    .pull         (pull[0][0]),
    .pull_data    (pull_data[0][0]),
    .pull_last    (pull_last[0][0]),
    .pull_empty   (pull_empty[0][0]),
    .result_valid (result_valid[0][0]),
    .result_data  (result_data[0][0]),
    .result_last  (result_last[0][0]),
    .result_empty (result_empty[0][0])
  );

  swb_row_result u_row_result_0_1 (
    .core_clk     (strip_clk[0]),
    .rst          (rst),
    .pull         (pull[0][1]),
    .pull_data    (pull_data[0][1]),
    .pull_last    (pull_last[0][1]),
    .pull_empty   (pull_empty[0][1]),
    .result_valid (result_valid[0][1]),
    .result_data  (result_data[0][1]),
    .result_last  (result_last[0][1]),
    .result_empty (result_empty[0][1])
  );

  swb_row_result u_row_result_0_2 (
    .core_clk     (strip_clk[0]),
    .rst          (rst),
    .pull         (pull[0][2]),
    .pull_data    (pull_data[0][2]),
    .pull_last    (pull_last[0][2]),
    .pull_empty   (pull_empty[0][2]),
    .result_valid (result_valid[0][2]),
    .result_data  (result_data[0][2]),
    .result_last  (result_last[0][2]),
    .result_empty (result_empty[0][2])
  );

  swb_row_result u_row_result_0_3 (
    .core_clk     (strip_clk[0]),
    .rst          (rst),
    .pull         (pull[0][3]),
    .pull_data    (pull_data[0][3]),
    .pull_last    (pull_last[0][3]),
    .pull_empty   (pull_empty[0][3]),
    .result_valid (result_valid[0][3]),
    .result_data  (result_data[0][3]),
    .result_last  (result_last[0][3]),
    .result_empty (result_empty[0][3])
  );

  // SOUTH ROW GATES
  swb_root_gate #(
    .TERMS (3)
  ) u_gate_1_col3 (
    .core_clk  (core_clk),
    .rst       (gate_rst),
    .scan_en   (scan_en),
    .term      ({wake, rec_busy[5], rec_busy[4]}),
    .enable    (gate_enable[1][0]),
    .gated_clk (col3_clk[1])
  );

  swb_root_gate #(
    .TERMS (2)
  ) u_gate_1_gap3 (
    .core_clk  (core_clk),
    .rst       (gate_rst),
    .scan_en   (scan_en),
    .term      ({wake, rec_busy[6]}),
    .enable    (gate_enable[1][1]),
    .gated_clk (gap3_clk[1])
  );

  swb_root_gate #(
    .TERMS (4)
  ) u_gate_1_col4 (
    .core_clk  (core_clk),
    .rst       (gate_rst),
    .scan_en   (scan_en),
    .term      ({wake, rec_busy[7], select_filled[1] != '0, credits_out[1]}),
    .enable    (gate_enable[1][2]),
    .gated_clk (col4_clk[1])
  );

  swb_root_gate #(
    .TERMS (2)
  ) u_gate_1_strip (
    .core_clk  (core_clk),
    .rst       (gate_rst),
    .scan_en   (scan_en),
    .term      ({requests_busy, result_valid[1] != '0}),
    .enable    (gate_enable[1][3]),
    .gated_clk (strip_clk[1])
  );

  // SOUTH ROW RECORD DATA
  swb_rec_data u_rec_data_4 (
    .core_clk   (col3_clk[1]),
    .rst        (rst),
    .rec_valid  (rec_valid[4]),
    .rec_data   (rec_data[4]),
    .rec_empty  (rec_empty[4]),
    .rec_credit (rec_credit[4]),
    .take       (take[4]),
    .head_data  (head_data[4]),
    .head_empty (head_empty[4]),
    .filled_any (rec_busy[4])
  );

  swb_rec_data u_rec_data_5 (
    .core_clk   (col3_clk[1]),
    .rst        (rst),
    .rec_valid  (rec_valid[5]),
    .rec_data   (rec_data[5]),
    .rec_empty  (rec_empty[5]),
    .rec_credit (rec_credit[5]),
    .take       (take[5]),
    .head_data  (head_data[5]),
    .head_empty (head_empty[5]),
    .filled_any (rec_busy[5])
  );

  swb_rec_data u_rec_data_6 (
    .core_clk   (gap3_clk[1]),
    .rst        (rst),
    .rec_valid  (rec_valid[6]),
    .rec_data   (rec_data[6]),
    .rec_empty  (rec_empty[6]),
    .rec_credit (rec_credit[6]),
    .take       (take[6]),
    .head_data  (head_data[6]),
    .head_empty (head_empty[6]),
    .filled_any (rec_busy[6])
  );

  swb_rec_data u_rec_data_7 (
    .core_clk   (col4_clk[1]),
    .rst        (rst),
    .rec_valid  (rec_valid[7]),
    .rec_data   (rec_data[7]),
    .rec_empty  (rec_empty[7]),
    .rec_credit (rec_credit[7]),
    .take       (take[7]),
    .head_data  (head_data[7]),
    .head_empty (head_empty[7]),
    .filled_any (rec_busy[7])
  );

  // SOUTH ROW PARTITION QUEUES
  swb_xbar_part_queue u_part_queue_1_0 (
    .core_clk  (gap3_clk[1]),
    .rst       (rst),
    .push      (part_push[1][0]),
    .push_part (part_index[0]),
    .advance   (queue_advance[1][0]),
    .stored    (queue_stored[1][0]),
    .first     (queue_first[1][0])
  );

  swb_xbar_part_queue u_part_queue_1_1 (
    .core_clk  (gap3_clk[1]),
    .rst       (rst),
    .push      (part_push[1][1]),
    .push_part (part_index[1]),
    .advance   (queue_advance[1][1]),
    .stored    (queue_stored[1][1]),
    .first     (queue_first[1][1])
  );

  swb_xbar_part_queue u_part_queue_1_2 (
    .core_clk  (gap3_clk[1]),
    .rst       (rst),
    .push      (part_push[1][2]),
    .push_part (part_index[2]),
    .advance   (queue_advance[1][2]),
    .stored    (queue_stored[1][2]),
    .first     (queue_first[1][2])
  );

  swb_xbar_part_queue u_part_queue_1_3 (
    .core_clk  (gap3_clk[1]),
    .rst       (rst),
    .push      (part_push[1][3]),
    .push_part (part_index[3]),
    .advance   (queue_advance[1][3]),
    .stored    (queue_stored[1][3]),
    .first     (queue_first[1][3])
  );

  // SOUTH ROW SELECT
  swb_row_sel u_row_sel_1 (
    .core_clk      (col4_clk[1]),
    .rst           (rst),
    .rec_valid     (rec_valid[7:4]),
    .rec_last      (rec_last[7:4]),
    .rec_port      (rec_port[7:4]),
    .head_data     (head_data[7:4]),
    .head_empty    (head_empty[7:4]),
    .take          (take[7:4]),
    .part_filled   (select_filled[1]),
    .queue_stored  (queue_stored[1]),
    .queue_first   (queue_first[1]),
    .queue_advance (queue_advance[1]),
    .pull          (pull[1]),
    .pull_data     (pull_data[1]),
    .pull_last     (pull_last[1]),
    .pull_empty    (pull_empty[1]),
    .credit_return (credit_return_by_row[1]),
    .credits_out   (credits_out[1])
  );

  // SOUTH ROW RESULTS
  swb_row_result u_row_result_1_0 (
    .core_clk     (strip_clk[1]),
    .rst          (rst),
    .pull         (pull[1][0]),
    .pull_data    (pull_data[1][0]),
    .pull_last    (pull_last[1][0]),
    .pull_empty   (pull_empty[1][0]),
    .result_valid (result_valid[1][0]),
    .result_data  (result_data[1][0]),
    .result_last  (result_last[1][0]),
    .result_empty (result_empty[1][0])
  );

  swb_row_result u_row_result_1_1 (
    .core_clk     (strip_clk[1]),
    .rst          (rst),
    .pull         (pull[1][1]),
    .pull_data    (pull_data[1][1]),
    .pull_last    (pull_last[1][1]),
    .pull_empty   (pull_empty[1][1]),
    .result_valid (result_valid[1][1]),
    .result_data  (result_data[1][1]),
    .result_last  (result_last[1][1]),
    .result_empty (result_empty[1][1])
  );

  swb_row_result u_row_result_1_2 (
    .core_clk     (strip_clk[1]),
    .rst          (rst),
    .pull         (pull[1][2]),
    .pull_data    (pull_data[1][2]),
    .pull_last    (pull_last[1][2]),
    .pull_empty   (pull_empty[1][2]),
    .result_valid (result_valid[1][2]),
    .result_data  (result_data[1][2]),
    .result_last  (result_last[1][2]),
    .result_empty (result_empty[1][2])
  );

  swb_row_result u_row_result_1_3 (
    .core_clk     (strip_clk[1]),
    .rst          (rst),
    .pull         (pull[1][3]),
    .pull_data    (pull_data[1][3]),
    .pull_last    (pull_last[1][3]),
    .pull_empty   (pull_empty[1][3]),
    .result_valid (result_valid[1][3]),
    .result_data  (result_data[1][3]),
    .result_last  (result_last[1][3]),
    .result_empty (result_empty[1][3])
  );

  // PORT OUTPUTS
  swb_port_out u_port_out_0 (
    .core_clk      (core_clk),
    .rst           (rst),
    .gate_rst      (gate_rst),
    .scan_en       (scan_en),
    .port_busy     (port_busy[0]),
    .result_valid  ({result_valid[1][0], result_valid[0][0]}),
    .result_data   ({result_data[1][0], result_data[0][0]}),
    .result_last   ({result_last[1][0], result_last[0][0]}),
    .result_empty  ({result_empty[1][0], result_empty[0][0]}),
    .credit_return (credit_return[0]),
    .order_push    (order_push[0]),
    .order_row     (order_row[0]),
    .order_range   (order_range[0]),
    .rd_rec_valid  (rd_rec_valid[0]),
    .rd_rec_ready  (rd_rec_ready[0]),
    .rd_rec_data   (rd_rec_data[0]),
    .rd_rec_last   (rd_rec_last[0]),
    .rd_rec_empty  (rd_rec_empty[0]),
    .tile_done     (tile_done[0]),
    .range_err     (range_err[0]),
    .unit_enable   (port_enable[0])
  );

  swb_port_out u_port_out_1 (
    .core_clk      (core_clk),
    .rst           (rst),
    .gate_rst      (gate_rst),
    .scan_en       (scan_en),
    .port_busy     (port_busy[1]),
    .result_valid  ({result_valid[1][1], result_valid[0][1]}),
    .result_data   ({result_data[1][1], result_data[0][1]}),
    .result_last   ({result_last[1][1], result_last[0][1]}),
    .result_empty  ({result_empty[1][1], result_empty[0][1]}),
    .credit_return (credit_return[1]),
    .order_push    (order_push[1]),
    .order_row     (order_row[1]),
    .order_range   (order_range[1]),
    .rd_rec_valid  (rd_rec_valid[1]),
    .rd_rec_ready  (rd_rec_ready[1]),
    .rd_rec_data   (rd_rec_data[1]),
    .rd_rec_last   (rd_rec_last[1]),
    .rd_rec_empty  (rd_rec_empty[1]),
    .tile_done     (tile_done[1]),
    .range_err     (range_err[1]),
    .unit_enable   (port_enable[1])
  );

  swb_port_out u_port_out_2 (
    .core_clk      (core_clk),
    .rst           (rst),
    .gate_rst      (gate_rst),
    .scan_en       (scan_en),
    .port_busy     (port_busy[2]),
    .result_valid  ({result_valid[1][2], result_valid[0][2]}),
    .result_data   ({result_data[1][2], result_data[0][2]}),
    .result_last   ({result_last[1][2], result_last[0][2]}),
    .result_empty  ({result_empty[1][2], result_empty[0][2]}),
    .credit_return (credit_return[2]),
    .order_push    (order_push[2]),
    .order_row     (order_row[2]),
    .order_range   (order_range[2]),
    .rd_rec_valid  (rd_rec_valid[2]),
    .rd_rec_ready  (rd_rec_ready[2]),
    .rd_rec_data   (rd_rec_data[2]),
    .rd_rec_last   (rd_rec_last[2]),
    .rd_rec_empty  (rd_rec_empty[2]),
    .tile_done     (tile_done[2]),
    .range_err     (range_err[2]),
    .unit_enable   (port_enable[2])
  );

  swb_port_out u_port_out_3 (
    .core_clk      (core_clk),
    .rst           (rst),
    .gate_rst      (gate_rst),
    .scan_en       (scan_en),
    .port_busy     (port_busy[3]),
    .result_valid  ({result_valid[1][3], result_valid[0][3]}),
    .result_data   ({result_data[1][3], result_data[0][3]}),
    .result_last   ({result_last[1][3], result_last[0][3]}),
    .result_empty  ({result_empty[1][3], result_empty[0][3]}),
    .credit_return (credit_return[3]),
    .order_push    (order_push[3]),
    .order_row     (order_row[3]),
    .order_range   (order_range[3]),
    .rd_rec_valid  (rd_rec_valid[3]),
    .rd_rec_ready  (rd_rec_ready[3]),
    .rd_rec_data   (rd_rec_data[3]),
    .rd_rec_last   (rd_rec_last[3]),
    .rd_rec_empty  (rd_rec_empty[3]),
    .tile_done     (tile_done[3]),
    .range_err     (range_err[3]),
    .unit_enable   (port_enable[3])
  );

  always_comb begin
    for (int r = 0; r < 2; r++)
      for (int q = 0; q < PORTS; q++)
        credit_return_by_row[r][q] = credit_return[q][r];
  end

  // CHECKS
  // The record data units and the row selects keep two copies of each
  // buffer's fill state, which must agree at every edge. A segment's gate
  // must pass every edge at which its registers take an arrival, a push, a
  // pull or a credit, and every edge while it holds a record.
  localparam logic [1:0] RECORD_SEGMENT [4] = '{2'd0, 2'd0, 2'd1, 2'd2};

  always @(posedge core_clk) begin
    if (~rst & checks_on) begin
      a_fill_copies: assert (rec_busy == {select_filled[1], select_filled[0]});
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 4; k++) begin
          a_record_open: assert (~(rec_valid[4 * r + k] | rec_busy[4 * r + k]) | gate_enable[r][RECORD_SEGMENT[k]]);
          a_select_open: assert (~rec_valid[4 * r + k] | gate_enable[r][2]);
        end
        a_push_open: assert ((part_push[r] == '0) | gate_enable[r][1]);
        a_credit_open: assert ((credit_return_by_row[r] == '0) | gate_enable[r][2]);
        a_pull_open: assert ((pull[r] == '0) | gate_enable[r][3]);
      end
    end
  end

endmodule
