// AHB-Lite register slave and the fabric half of the handshakes.
module swb_regs (
  input  logic        fab_clk,
  input  logic        rst,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // CONFIGURATION TO THE CORE
  output logic        cfg_req,
  input  logic        cfg_ack,           // core_clk level
  output logic        commit_rebalance,
  output logic [6:0]  commit_width,
  output logic [3:0]  commit_halo,

  // STATUS FROM THE CORE
  output logic        snap_req,
  input  logic        snap_ack,          // core_clk level
  input  logic [19:0] hold_status,       // stable while snap_ack is high
  input  logic [31:0] hold_figures,
  input  logic [15:0] hold_swaths,
  input  logic [15:0] hold_dropped,
  input  logic [15:0] hold_dups,
  input  logic [15:0] hold_ranges,
  input  logic [15:0] hold_rejects,
  input  logic [31:0] hold_reject_id,
  input  logic [15:0] hold_row_splits,

  input  logic        core_ready         // core_clk level
);

  localparam logic [31:0] ID_VALUE = 32'h5357_4201;

  // REGISTER INDEX (byte offset / 4)
  localparam logic [4:0] IDX_ID = 5'd0;
  localparam logic [4:0] IDX_CTRL = 5'd1;
  localparam logic [4:0] IDX_WIDTH = 5'd2;
  localparam logic [4:0] IDX_HALO = 5'd3;
  localparam logic [4:0] IDX_COMMIT = 5'd4;
  localparam logic [4:0] IDX_IRQ_EN = 5'd5;
  localparam logic [4:0] IDX_ERROR = 5'd6;
  localparam logic [4:0] IDX_STATUS = 5'd8;
  localparam logic [4:0] IDX_FIGURES = 5'd9;
  localparam logic [4:0] IDX_SWATHS = 5'd10;
  localparam logic [4:0] IDX_DROPPED = 5'd11;
  localparam logic [4:0] IDX_DUPS = 5'd12;
  localparam logic [4:0] IDX_RANGES = 5'd13;
  localparam logic [4:0] IDX_REJECTS = 5'd14;
  localparam logic [4:0] IDX_REJECT_ID = 5'd15;
  localparam logic [4:0] IDX_ROW_SPLITS = 5'd16;

  // ERROR BITS
  localparam int ERR_DROP = 0;
  localparam int ERR_DUP = 1;
  localparam int ERR_RANGE = 2;
  localparam int ERR_REJECT = 3;

  // SYNCHRONIZERS
  logic cfg_ack_sync;
  logic snap_ack_sync;
  logic core_ready_sync;

  swb_sync u_cfg_ack_sync (
    .clk      (fab_clk),
    .rst      (rst),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  swb_sync u_snap_ack_sync (
    .clk      (fab_clk),
    .rst      (rst),
    .async_in (snap_ack),
    .sync_out (snap_ack_sync)
  );

  swb_sync u_core_ready_sync (
    .clk      (fab_clk),
    .rst      (rst),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  // REGISTERS
  logic       ctrl_rebalance;
  logic [6:0] width;
  logic [3:0] halo;
  logic [3:0] irq_enable;
  logic [3:0] error_bits;
  logic       commit_valid;
  logic       cfg_drop;          // waiting for the acknowledge to fall
  logic       resend_pending;
  logic       commit_busy;

  assign commit_busy = cfg_req | cfg_drop | cfg_ack_sync | resend_pending;

  // ADDRESS PHASE
  logic       address_phase;
  logic [4:0] address_index;
  logic       address_known;
  logic       address_read_only;
  logic       address_core;
  logic       address_error;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_index = ahb_haddr[6:2];

  always_comb begin
    address_known = 1'b0;
    if (ahb_haddr[11:7] == '0 && ahb_haddr[1:0] == 2'b00)
      address_known = (address_index <= IDX_ERROR) | ((address_index >= IDX_STATUS) & (address_index <= IDX_ROW_SPLITS));
  end

  assign address_read_only = (address_index == IDX_ID) | (address_index >= IDX_STATUS);
  assign address_core = address_index >= IDX_STATUS;

  // DATA PHASE
  logic       data_write;
  logic       data_read;
  logic [4:0] data_index;
  logic       error_first;
  logic       error_second;

  // The commit check in an address phase must see a WIDTH or COMMIT write
  // whose data phase runs in the same cycle.
  logic [6:0] width_ahead;
  logic       busy_ahead;
  logic       width_legal;

  assign width_ahead = (data_write && data_index == IDX_WIDTH) ? ahb_hwdata[6:0] : width;
  assign busy_ahead = commit_busy | (data_write & (data_index == IDX_COMMIT) & ahb_hwdata[0]);
  assign width_legal = (width_ahead >= 7'd8) & (width_ahead <= 7'd64);

  always_comb begin
    address_error = 1'b0;
    if (!address_known)
      address_error = 1'b1;
    else if (ahb_hsize != 3'd2)
      address_error = 1'b1;
    else if (ahb_hwrite && address_read_only)
      address_error = 1'b1;
    else if (ahb_hwrite && address_index == IDX_COMMIT && (busy_ahead || !width_legal))
      address_error = 1'b1;
    else if (!ahb_hwrite && address_core && !core_ready_sync)
      address_error = 1'b1;
  end

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end
    else begin
      data_write <= address_phase & ahb_hwrite & ~address_error;
      data_read <= address_phase & ~ahb_hwrite & ~address_error;
      error_first <= address_phase & address_error;
      error_second <= error_first;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (address_phase)
      data_index <= address_index;
  end

  assign ahb_hreadyout = rst | ~error_first;
  assign ahb_hresp = ~rst & (error_first | error_second);

  // REGISTER WRITES
  logic commit_fire;
  logic [3:0] error_clear;

  assign commit_fire = data_write & (data_index == IDX_COMMIT) & ahb_hwdata[0];
  assign error_clear = (data_write && data_index == IDX_ERROR) ? ahb_hwdata[3:0] : 4'b0000;

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      ctrl_rebalance <= 1'b1;
      width <= 7'd64;
      halo <= '0;
      irq_enable <= '0;
    end
    else if (data_write) begin
      if (data_index == IDX_CTRL)
        ctrl_rebalance <= ahb_hwdata[0];
      if (data_index == IDX_WIDTH)
        width <= ahb_hwdata[6:0];
      if (data_index == IDX_HALO)
        halo <= ahb_hwdata[3:0];
      if (data_index == IDX_IRQ_EN)
        irq_enable <= ahb_hwdata[3:0];
    end
  end

  // The committed set has no reset, so a fabric reset during a transfer never
  // changes the data that the core is sampling.
  always_ff @(posedge fab_clk) begin
    if (commit_fire) begin
      commit_rebalance <= ctrl_rebalance;
      commit_width <= width;
      commit_halo <= halo;
    end
  end

  // CONFIGURATION HANDSHAKE
  // A transfer starts on a commit, or again after the core leaves reset. One
  // that finds the core in reset is dropped, and the resend replaces it.
  logic core_ready_seen;
  logic core_ready_rise;
  logic cfg_start;

  assign core_ready_rise = core_ready_sync & ~core_ready_seen;
  assign cfg_start = commit_fire | (resend_pending & ~cfg_req & ~cfg_drop & ~cfg_ack_sync);

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      core_ready_seen <= 1'b0;
      commit_valid <= 1'b0;
      resend_pending <= 1'b0;
      cfg_req <= 1'b0;
      cfg_drop <= 1'b0;
    end
    else begin
      core_ready_seen <= core_ready_sync;

      if (commit_fire)
        commit_valid <= 1'b1;

      if (cfg_start)
        resend_pending <= 1'b0;
      else if (core_ready_rise && commit_valid)
        resend_pending <= 1'b1;

      if (cfg_start) begin
        cfg_req <= 1'b1;
      end
      else if (cfg_req && (cfg_ack_sync || !core_ready_sync)) begin
        cfg_req <= 1'b0;
        cfg_drop <= 1'b1;
      end
      else if (cfg_drop && !cfg_ack_sync) begin
        cfg_drop <= 1'b0;
      end
    end
  end

  // STATUS SNAPSHOTS
  logic        snap_take;
  logic        snap_compare;       // the previous snapshot is from the same core run
  logic [19:0] snap_status;
  logic [31:0] snap_figures;
  logic [15:0] snap_swaths;
  logic [15:0] snap_dropped;
  logic [15:0] snap_dups;
  logic [15:0] snap_ranges;
  logic [15:0] snap_rejects;
  logic [31:0] snap_reject_id;
  logic [15:0] snap_row_splits;

  assign snap_take = snap_req & snap_ack_sync;

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end
    else if (snap_take) begin
      snap_req <= 1'b0;
    end
    else if (!snap_ack_sync) begin
      snap_req <= 1'b1;
    end
  end

  // A core reset clears the counters, so the first snapshot after one, or
  // after a fabric reset, is taken without comparing.
  always_ff @(posedge fab_clk) begin
    if (rst)
      snap_compare <= 1'b0;
    else if (!core_ready_sync)
      snap_compare <= 1'b0;
    else if (snap_take)
      snap_compare <= 1'b1;
  end

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      snap_status <= '0;
      snap_figures <= '0;
      snap_swaths <= '0;
      snap_dropped <= '0;
      snap_dups <= '0;
      snap_ranges <= '0;
      snap_rejects <= '0;
      snap_reject_id <= '0;
      snap_row_splits <= '0;
    end
    else if (snap_take) begin
      snap_status <= hold_status;
      snap_figures <= hold_figures;
      snap_swaths <= hold_swaths;
      snap_dropped <= hold_dropped;
      snap_dups <= hold_dups;
      snap_ranges <= hold_ranges;
      snap_rejects <= hold_rejects;
      snap_reject_id <= hold_reject_id;
      snap_row_splits <= hold_row_splits;
    end
  end

  // ERROR AND INTERRUPT
  logic [3:0] error_set;

  always_comb begin
    error_set = '0;
    if (snap_take && snap_compare) begin
      error_set[ERR_DROP] = hold_dropped != snap_dropped;
      error_set[ERR_DUP] = hold_dups != snap_dups;
      error_set[ERR_RANGE] = hold_ranges != snap_ranges;
      error_set[ERR_REJECT] = hold_rejects != snap_rejects;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      error_bits <= '0;
      ahb_irq <= 1'b0;
    end
    else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
      ahb_irq <= |(error_bits & irq_enable);
    end
  end

  // READ DATA
  always_comb begin
    ahb_hrdata = '0;
    if (data_read) begin
      case (data_index)
        IDX_ID:         ahb_hrdata = ID_VALUE;
        IDX_CTRL:       ahb_hrdata[0] = ctrl_rebalance;
        IDX_WIDTH:      ahb_hrdata[6:0] = width;
        IDX_HALO:       ahb_hrdata[3:0] = halo;
        IDX_COMMIT:     ahb_hrdata[1:0] = {commit_valid, commit_busy};
        IDX_IRQ_EN:     ahb_hrdata[3:0] = irq_enable;
        IDX_ERROR:      ahb_hrdata[3:0] = error_bits;
        IDX_STATUS:     ahb_hrdata[19:0] = snap_status;
        IDX_FIGURES:    ahb_hrdata = snap_figures;
        IDX_SWATHS:     ahb_hrdata[15:0] = snap_swaths;
        IDX_DROPPED:    ahb_hrdata[15:0] = snap_dropped;
        IDX_DUPS:       ahb_hrdata[15:0] = snap_dups;
        IDX_RANGES:     ahb_hrdata[15:0] = snap_ranges;
        IDX_REJECTS:    ahb_hrdata[15:0] = snap_rejects;
        IDX_REJECT_ID:  ahb_hrdata = snap_reject_id;
        IDX_ROW_SPLITS: ahb_hrdata[15:0] = snap_row_splits;
        default:        ahb_hrdata = '0;
      endcase
    end
  end

endmodule
