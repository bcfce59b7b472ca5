// Fill and port state of one row's record buffers and the row's four port selects.
module swb_row_sel
  import swb_pkg::*;
(
  input  logic                               core_clk,       // gated, the row's segment
  input  logic                               rst,

  // ARRIVALS FROM THE PARTITIONS
  input  logic [PARTS/2-1:0]                 rec_valid,
  input  logic [PARTS/2-1:0]                 rec_last,
  input  logic [PARTS/2-1:0][1:0]            rec_port,

  // RECORD DATA HEADS
  input  logic [PARTS/2-1:0][REC_W-1:0]      head_data,
  input  logic [PARTS/2-1:0]                 head_empty,
  output logic [PARTS/2-1:0]                 take,
  output logic [PARTS/2-1:0]                 part_filled,    // a place filled

  // PARTITION QUEUES
  input  logic [PORTS-1:0]                   queue_stored,
  input  logic [PORTS-1:0][1:0]              queue_first,
  output logic [PORTS-1:0]                   queue_advance,

  // ROW RESULTS
  output logic [PORTS-1:0]                   pull,
  output logic [PORTS-1:0][REC_W-1:0]        pull_data,
  output logic [PORTS-1:0]                   pull_last,
  output logic [PORTS-1:0]                   pull_empty,
  input  logic [PORTS-1:0]                   credit_return,
  output logic                               credits_out     // FIFO credits out
);

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  localparam int ROW_PARTS = PARTS / 2;
  localparam int FIFO_CREDITS = 3;

  logic [ROW_PARTS-1:0][PORTS-1:0] front_port;                // one-hot, zero for no record
  logic [ROW_PARTS-1:0]            front_last;
  logic [PORTS-1:0][ROW_PARTS-1:0] front_port_by_port;
  logic [PORTS-1:0][ROW_PARTS-1:0] pull_select;               // one-hot, zero for no request
  logic [ROW_PARTS-1:0][PORTS-1:0] pull_by_part;

  // FILL AND PORT STATE
  // Same fill state as the record data unit's copy. A pull is registered and
  // the head leaves one cycle later, so the ports' select and the shift never
  // share a cycle. While the pop is pending the ports see the place behind
  // the head.
  for (genvar p = 0; p < ROW_PARTS; p++) begin : g_part
    logic [PORTS-1:0]       place_port [REC_CREDITS];
    logic                   place_last [REC_CREDITS];
    logic [REC_CREDITS-1:0] filled;
    logic                   pop;
    logic [REC_CREDITS-2:0] shift;
    logic [REC_CREDITS-1:0] kept;
    logic [REC_CREDITS-1:0] write;
    logic [REC_CREDITS-1:0] filled_next;
    logic [PORTS-1:0]       arriving_port;

    for (genvar q = 0; q < PORTS; q++) begin : g_by_port
      assign pull_by_part[p][q] = pull[q] & pull_select[q][p];
      assign front_port_by_port[q][p] = front_port[p][q];
    end

    assign take[p] = pull_by_part[p] != '0;
    assign part_filled[p] = filled[0];
    assign arriving_port = PORTS'(1) << rec_port[p];

    assign kept = pop ? filled >> 1 : filled;
    assign write[0] = rec_valid[p] & ~kept[0];
    for (genvar i = 1; i < REC_CREDITS; i++) begin : g_write
      assign write[i] = rec_valid[p] & ~kept[i] & kept[i - 1];
    end
    assign filled_next = kept | write;

    always_ff @(posedge core_clk) begin
      if (rst) begin
        filled <= '0;
        pop <= 1'b0;
        shift <= '0;
      end
      else begin
        filled <= filled_next;
        pop <= take[p];
        shift <= {(REC_CREDITS - 1){take[p]}} & filled_next[REC_CREDITS-1:1];
      end
    end

    for (genvar i = 0; i < REC_CREDITS; i++) begin : g_place
      if (i < REC_CREDITS - 1) begin : g_shift
        always_ff @(posedge core_clk) begin
          if (write[i]) begin
            place_port[i] <= arriving_port;
            place_last[i] <= rec_last[p];
          end
          else if (shift[i]) begin
            place_port[i] <= place_port[i + 1];
            place_last[i] <= place_last[i + 1];
          end
        end
      end
      else begin : g_last
        always_ff @(posedge core_clk) begin
          if (write[i]) begin
            place_port[i] <= arriving_port;
            place_last[i] <= rec_last[p];
          end
        end
      end
    end

    // FRONT COPIES
    // The port and last flag of the next cycle's front are registered, with
    // the late take only selecting between the two candidates, so that the
    // select loop starts at a register with a small load.
    logic [PORTS-1:0] port_next_0;
    logic [PORTS-1:0] port_next_1;
    logic             last_next_0;
    logic             last_next_1;

    assign port_next_0 = ~filled_next[0] ? '0 : write[0] ? arriving_port : shift[0] ? place_port[1] : place_port[0];
    assign port_next_1 = ~filled_next[1] ? '0 : write[1] ? arriving_port : shift[1] ? place_port[2] : place_port[1];
    assign last_next_0 = write[0] ? rec_last[p] : shift[0] ? place_last[1] : place_last[0];
    assign last_next_1 = write[1] ? rec_last[p] : shift[1] ? place_last[2] : place_last[1];

    always_ff @(posedge core_clk) begin
      if (rst)
        front_port[p] <= '0;
      else
        front_port[p] <= take[p] ? port_next_1 : port_next_0;
    end

    always_ff @(posedge core_clk) begin
      front_last[p] <= take[p] ? last_next_1 : last_next_0;
    end

    // CHECKS
    logic [PORTS-1:0] head_port;
    logic             head_valid;
    logic             head_last;

    assign head_port = pop ? place_port[1] : place_port[0];
    assign head_valid = pop ? filled[1] : filled[0];
    assign head_last = pop ? place_last[1] : place_last[0];

    always @(posedge core_clk) begin
      if (~rst & checks_on) begin
        a_place_room: assert (~rec_valid[p] | ~kept[REC_CREDITS - 1]);
        a_pop_head: assert (~pop | filled[0]);
        a_shift: assert (shift == ({(REC_CREDITS - 1){pop}} & filled[REC_CREDITS-1:1]));
        a_one_pull: assert ((pull_by_part[p] & (pull_by_part[p] - 1'b1)) == '0);
        a_front_port: assert (front_port[p] == (head_valid ? head_port : '0));
        a_front_last: assert (~head_valid | (front_last[p] == head_last));
      end
    end
  end

  // PORT SELECTS
  // A port pulls the head record of the partition at the head of its queue
  // for this row once that record carries the port's number and the port's
  // FIFO for this row has a credit. The last record of a tile loads the next
  // queue entry.
  logic [PORTS-1:0] credit_left;

  for (genvar q = 0; q < PORTS; q++) begin : g_port
    logic [1:0]       credit_count;
    logic             match;
    logic             last_flag;
    logic             load;
    logic [REC_W-1:0] data;
    logic             empty;

    assign match = (pull_select[q] & front_port_by_port[q]) != '0;
    assign last_flag = (pull_select[q] & front_last) != '0;
    assign pull[q] = match & (credit_count != '0);
    assign load = (pull_select[q] == '0) | (pull[q] & last_flag);
    assign queue_advance[q] = load & queue_stored[q];

    always_ff @(posedge core_clk) begin
      if (rst)
        pull_select[q] <= '0;
      else if (load)
        pull_select[q] <= queue_stored[q] ? ROW_PARTS'(1) << queue_first[q] : '0;
    end

    // FIFO CREDITS
    always_ff @(posedge core_clk) begin
      if (rst)
        credit_count <= 2'(FIFO_CREDITS);
      else
        credit_count <= credit_count - 2'(pull[q]) + 2'(credit_return[q]);
    end

    assign credit_left[q] = credit_count != 2'(FIFO_CREDITS);

    // RECORD SELECT
    always_comb begin
      data = '0;
      empty = 1'b0;
      for (int p = 0; p < ROW_PARTS; p++) begin
        if (pull_select[q][p]) begin
          data |= head_data[p];
          empty |= head_empty[p];
        end
      end
    end

    assign pull_data[q] = empty ? '0 : data;
    assign pull_empty[q] = empty;
    assign pull_last[q] = last_flag;

    // CHECKS
    always @(posedge core_clk) begin
      if (~rst & checks_on) begin
        a_select_one_hot: assert ((pull_select[q] & (pull_select[q] - 1'b1)) == '0);
        a_credit_return: assert (~credit_return[q] | credit_left[q]);
      end
    end
  end

  assign credits_out = credit_left != '0;

endmodule
