// Record banks and page pool with their single-port arbitration.
module swb_part_mem
  import swb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [1:0]              bank_loaded,       // bank held by the drain

  // APPEND
  input  logic                    append_req,
  input  logic                    append_parity,
  input  logic                    append_we,
  input  logic [7:0]              append_addr,
  input  logic [REC_W-1:0]        append_wdata,
  input  logic                    pair_we,
  input  logic [7:0]              pair_addr,
  input  logic [2*REC_W-1:0]      pair_wdata,

  // DRAIN
  input  logic [1:0]              drain_bank_read,
  input  logic                    drain_pool_read,
  input  logic [7:0]              drain_addr,

  output logic [1:0][REC_W-1:0]   bank_rdata,
  output logic [2*REC_W-1:0]      pool_rdata
);

  // Simulation only: the checks start once the reset has acted, since the
  // state before it is undefined. Synthesis removes the checks, and with
  // them this flag.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  logic [1:0] append_owner;
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][7:0] bank_addr;
  logic       pool_ce;
  logic [7:0] pool_addr;

  // BANK OWNERSHIP
  assign append_owner[0] = !append_parity && !bank_loaded[0];
  assign append_owner[1] = append_parity && !bank_loaded[1];
  assign bank_ce[0] = append_owner[0] ? append_req : drain_bank_read[0];
  assign bank_ce[1] = append_owner[1] ? append_req : drain_bank_read[1];
  assign bank_we[0] = append_owner[0] && append_we;
  assign bank_we[1] = append_owner[1] && append_we;
  assign bank_addr[0] = append_owner[0] ? append_addr : drain_addr;
  assign bank_addr[1] = append_owner[1] ? append_addr : drain_addr;

  swb_sram_256x64 u_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (append_wdata),
    .rdata (bank_rdata[0])
  );

  swb_sram_256x64 u_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (append_wdata),
    .rdata (bank_rdata[1])
  );

  // POOL, PAIR WRITE FIRST
  assign pool_ce = pair_we || drain_pool_read;
  assign pool_addr = pair_we ? pair_addr : drain_addr;

  swb_sram_256x128 u_pool (
    .clk   (clk),
    .ce    (pool_ce),
    .we    (pair_we),
    .addr  (pool_addr),
    .wdata (pair_wdata),
    .rdata (pool_rdata)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (rst || !checks_on) !append_req || append_owner[append_parity]);
  assert property (@(posedge clk) disable iff (rst || !checks_on) !(drain_bank_read[0] && append_owner[0]));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !(drain_bank_read[1] && append_owner[1]));
  assert property (@(posedge clk) disable iff (rst || !checks_on) !(pair_we && drain_pool_read));

endmodule
