// Render request port register, ready flag and outstanding count of one port.
module swb_port_reg
  import swb_pkg::*;
(
  input  logic       core_clk,        // ungated
  input  logic       rst,
  input  logic       cfg_valid,

  // RENDER REQUESTS
  input  logic       rd_req_valid,
  output logic       rd_req_ready,
  input  logic [9:0] rd_req_tile,

  // TO THE ROUTER
  output logic       req_valid,
  output logic [9:0] req_tile,

  input  logic       tile_done,
  output logic       busy             // a request accepted and not yet answered
);

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  localparam int OUTSTANDING_W = $clog2(PORT_OUTSTANDING + 1);

  // PORT REGISTER
  // The request inputs arrive late in the cycle, so they reach only this
  // register and the ready flag. The rst term of the ready output only
  // matters in the cycle that rst rises.
  logic ready_flag;
  logic accept;

  // The reset term stays on the output only. Inside, the port register's
  // own reset covers a request taken while the reset rises, and the die-wide
  // reset net stays out of the request's enable (top-place-31, -634 ps).
  assign rd_req_ready = ready_flag & ~rst;
  assign accept = rd_req_valid & ready_flag;

  always_ff @(posedge core_clk) begin
    if (rst)
      req_valid <= 1'b0;
    else
      req_valid <= accept;
  end

  always_ff @(posedge core_clk) begin
    if (accept)
      req_tile <= rd_req_tile;
  end

  // OUTSTANDING AND READY
  // The count holds the requests past the port register, so a port's total
  // is the count plus req_valid.
  logic [OUTSTANDING_W-1:0] outstanding;
  logic [OUTSTANDING_W-1:0] after_done;
  logic [OUTSTANDING_W-1:0] total_before;

  assign after_done = outstanding - OUTSTANDING_W'(tile_done);
  assign total_before = after_done + OUTSTANDING_W'(req_valid);
  assign busy = (outstanding != '0) | req_valid;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      outstanding <= '0;
      ready_flag <= 1'b0;
    end
    else begin
      outstanding <= total_before;
      if (accept)
        ready_flag <= cfg_valid & (total_before < OUTSTANDING_W'(PORT_OUTSTANDING - 1));
      else
        ready_flag <= cfg_valid & (total_before < OUTSTANDING_W'(PORT_OUTSTANDING));
    end
  end

  // CHECKS
  always @(posedge core_clk) begin
    if (~rst & checks_on) begin
      a_done_outstanding: assert (~tile_done | (outstanding != '0));
      a_outstanding_limit: assert (outstanding + OUTSTANDING_W'(req_valid) <= OUTSTANDING_W'(PORT_OUTSTANDING));
    end
  end

endmodule
