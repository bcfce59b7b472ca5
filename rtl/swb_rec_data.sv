// Record data places of one partition's record buffer, beside its record pins.
module swb_rec_data
  import swb_pkg::*;
(
  input  logic             core_clk,       // gated, the row's segment
  input  logic             rst,

  // PARTITION RECORDS
  input  logic             rec_valid,
  input  logic [REC_W-1:0] rec_data,
  input  logic             rec_empty,
  output logic             rec_credit,

  // HEAD TO THE ROW SELECT
  input  logic             take,
  output logic [REC_W-1:0] head_data,
  output logic             head_empty,
  output logic             filled_any      // a place filled
);

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // FILL STATE
  // This copy follows the row select's copy edge for edge: both take the
  // arrival and register the select's take. The pop is applied one cycle
  // after the take, and meanwhile the head is the place behind it.
  logic [REC_CREDITS-1:0] filled;            // place 0 is the head
  logic                   pop;
  logic [REC_CREDITS-2:0] shift;             // pop per place
  logic [REC_CREDITS-1:0] kept;
  logic [REC_CREDITS-1:0] write;
  logic [REC_CREDITS-1:0] filled_next;

  assign kept = pop ? filled >> 1 : filled;
  assign write[0] = rec_valid & ~kept[0];
  for (genvar i = 1; i < REC_CREDITS; i++) begin : g_write
    assign write[i] = rec_valid & ~kept[i] & kept[i - 1];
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
      pop <= take;
      shift <= {(REC_CREDITS - 1){take}} & filled_next[REC_CREDITS-1:1];
    end
  end

  assign rec_credit = pop;
  assign filled_any = filled[0];

  // PLACES
  logic [REC_W:0] place [REC_CREDITS];       // empty flag and data

  for (genvar i = 0; i < REC_CREDITS; i++) begin : g_place
    if (i < REC_CREDITS - 1) begin : g_shift
      always_ff @(posedge core_clk) begin
        if (write[i])
          place[i] <= {rec_empty, rec_data};
        else if (shift[i])
          place[i] <= place[i + 1];
      end
    end
    else begin : g_last
      always_ff @(posedge core_clk) begin
        if (write[i])
          place[i] <= {rec_empty, rec_data};
      end
    end
  end

  assign {head_empty, head_data} = pop ? place[1] : place[0];

  // CHECKS
  always @(posedge core_clk) begin
    if (~rst & checks_on) begin
      a_place_room: assert (~rec_valid | ~kept[REC_CREDITS - 1]);
      a_take_head: assert (~take | (pop ? filled[1] : filled[0]));
    end
  end

endmodule
