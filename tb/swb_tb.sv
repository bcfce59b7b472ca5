// Self-checking testbench of the swath binner top level.
`timescale 1ns/1ps

module swb_tb;

  // REGISTER MAP
  localparam bit [11:0] ID_ADDR = 12'h000;
  localparam bit [11:0] CTRL_ADDR = 12'h004;
  localparam bit [11:0] WIDTH_ADDR = 12'h008;
  localparam bit [11:0] HALO_ADDR = 12'h00C;
  localparam bit [11:0] COMMIT_ADDR = 12'h010;
  localparam bit [11:0] IRQ_EN_ADDR = 12'h014;
  localparam bit [11:0] ERROR_ADDR = 12'h018;
  localparam bit [11:0] STATUS_ADDR = 12'h020;
  localparam bit [11:0] FIGURES_ADDR = 12'h024;
  localparam bit [11:0] SWATHS_ADDR = 12'h028;
  localparam bit [11:0] DROPPED_ADDR = 12'h02C;
  localparam bit [11:0] DUPS_ADDR = 12'h030;
  localparam bit [11:0] RANGES_ADDR = 12'h034;
  localparam bit [11:0] REJECTS_ADDR = 12'h038;
  localparam bit [11:0] REJECT_ID_ADDR = 12'h03C;
  localparam bit [11:0] ROW_SPLITS_ADDR = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h5357_4201;

  localparam int DROP_BIT = 0;
  localparam int DUP_BIT = 1;
  localparam int RANGE_BIT = 2;
  localparam int REJECT_BIT = 3;

  // REQUEST ORDERS
  localparam int SPREAD = 0;
  localparam int RASTER = 1;
  localparam int UNEVEN = 2;
  localparam int SHARED = 3;
  localparam int ROWS = 4;                 // port q alternates partitions q and q + 4

  localparam int OUTSTANDING = 13;
  localparam int STALL_CYCLES = 20000;
  localparam longint MAX_CYCLES = 64'd1500000;

  // Inputs change this long after the sampling edge, so that flops on gated
  // clocks, which see the edge a few deltas late, never take the new value.
  localparam real CORE_SKEW = 0.1;
  localparam real FAB_SKEW = 0.3;

  // CLOCKS
  real core_period = 1.111;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.377;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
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
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [swb_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [swb_pkg::SCAN_CHAINS-1:0] scan_out;

  logic fig_tvalid = 1'b0;
  logic fig_tready;
  logic [127:0] fig_tdata = '0;
  logic fig_tlast = 1'b0;

  logic [3:0] rd_req_valid = '0;
  logic [3:0] rd_req_ready;
  logic [39:0] rd_req_tile = '0;
  logic [3:0] rd_rec_valid;
  logic [3:0] rd_rec_ready = 4'hF;
  logic [255:0] rd_rec_data;
  logic [3:0] rd_rec_last;
  logic [3:0] rd_rec_empty;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;

  bit hready_block = 1'b0;                 // another slave holds the bus
  assign ahb_hready = ahb_hreadyout & ~hready_block;

  swb_top dut (.*);

  // FAILURE
  bit failed = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (%0.3f ns, core cycle %0d)", reason, $realtime, cycle);
      $finish;
    end
  endtask

  // CASE DATA
  string case_dir = "tests/cases";
  bit [127:0] fig_data[$];
  bit fig_last[$];
  int fig_swath[$];
  bit fig_reject[$];
  int fig_records[$];
  int fig_splits[$];
  int swath_first_fig[$];
  int swath_figs[$];
  int swath_width[$];
  int swath_halo[$];
  int swath_rebalance[$];
  bit swath_new_config[$];
  int swath_listed[$];
  int swath_stored[$];
  int swath_dropped[$];
  int segment_first_swath[$];
  int segment_swaths[$];
  bit [63:0] records[$];
  int tile_first[$];                       // 512 per swath, index row * 64 + column
  int tile_count[$];
  bit tile_listed[$];

  function automatic int new_segment();
    segment_first_swath.push_back(swath_width.size());
    segment_swaths.push_back(0);
    return segment_swaths.size() - 1;
  endfunction

  function automatic int new_swath(int segment, int width, int halo, int rebalance, bit new_config);
    int gs;
    gs = swath_width.size();
    swath_first_fig.push_back(fig_data.size());
    swath_figs.push_back(0);
    swath_width.push_back(width);
    swath_halo.push_back(halo);
    swath_rebalance.push_back(rebalance);
    swath_new_config.push_back(new_config);
    swath_listed.push_back(0);
    swath_stored.push_back(0);
    swath_dropped.push_back(0);
    for (int t = 0; t < 512; t++) begin
      tile_first.push_back(0);
      tile_count.push_back(0);
      tile_listed.push_back(1'b0);
    end
    segment_swaths[segment]++;
    return gs;
  endfunction

  function automatic void add_figure(int gs, bit [127:0] data, bit last);
    fig_data.push_back(data);
    fig_last.push_back(last);
    fig_swath.push_back(gs);
    fig_reject.push_back(1'b0);
    fig_records.push_back(0);
    fig_splits.push_back(0);
    swath_figs[gs]++;
  endfunction

  // Synthetic swaths carry only null or rejected figures, so every tile is empty.
  function automatic int empty_swath(int segment, int width, int halo, int rebalance);
    int gs;
    gs = new_swath(segment, width, halo, rebalance, 1'b0);
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < width; c++)
        tile_listed[gs * 512 + r * 64 + c] = 1'b1;
    swath_listed[gs] = 8 * width;
    return gs;
  endfunction

  // FIGURE ARITHMETIC
  function automatic int signed_field(bit [127:0] data, int lsb, int width);
    bit [31:0] value;
    value = 32'(data >> lsb);
    value = value << (32 - width);
    return $signed(value) >>> (32 - width);
  endfunction

  function automatic bit [127:0] make_figure(int y0, int y1, int xl, int xr, int sl, int sr, bit pol, bit [31:0] id);
    bit [127:0] data;
    data = '0;
    data[10:0] = y0[10:0];
    data[21:11] = y1[10:0];
    data[39:22] = xl[17:0];
    data[57:40] = xr[17:0];
    data[69:58] = sl[11:0];
    data[81:70] = sr[11:0];
    data[82] = pol;
    data[127:96] = id;
    return data;
  endfunction

  function automatic bit figure_rejected(bit [127:0] data);
    int y0;
    int y1;
    int xl1;
    int xr1;
    y0 = signed_field(data, 0, 11);
    y1 = signed_field(data, 11, 11);
    xl1 = signed_field(data, 22, 18) + signed_field(data, 58, 12) * (y1 - y0);
    xr1 = signed_field(data, 40, 18) + signed_field(data, 70, 12) * (y1 - y0);
    if (y0 < -16 || y0 > 528 || y1 < -16 || y1 > 528)
      return 1'b1;
    if (y1 < y0)
      return 1'b1;
    return signed_field(data, 22, 18) > signed_field(data, 40, 18) || xl1 > xr1;
  endfunction

  function automatic int clamp_side(int x);
    if (x < -2048)
      return -1;
    if (x > 2047)
      return 1;
    return 0;
  endfunction

  function automatic bit [11:0] clamp_x(int x);
    if (x < -2048)
      return 12'h800;
    if (x > 2047)
      return 12'h7FF;
    return 12'(x);
  endfunction

  function automatic bit [63:0] make_record(int r, int yb, int yt, int lb, int rb, int lt, int rt, bit pol);
    bit clamped;
    clamped = clamp_side(lb) != 0 || clamp_side(rb) != 0 || clamp_side(lt) != 0 || clamp_side(rt) != 0;
    return {clamped, pol, clamp_x(rt), clamp_x(lt), clamp_x(rb), clamp_x(lb), 7'(yt - yb), 7'(yb - 64 * r + 16)};
  endfunction

  bit [63:0] own_lists[int][$];           // lists of the bench's own swaths, by gs * 512 + row * 64 + column

  // Records and row splits of one figure, before drops. With keep_gs set,
  // the records are also added to own_lists.
  function automatic void figure_pieces(bit [127:0] data, int width, int halo, output int produced, output int splits,
                                        input int keep_gs = -1);
    int y0, y1, xl, xr, sl, sr, xl1, xr1;
    int c0, c1, r0, r1, yb, yt;
    int lb, rb, lt, rt;
    int key;
    produced = 0;
    splits = 0;
    y0 = signed_field(data, 0, 11);
    y1 = signed_field(data, 11, 11);
    xl = signed_field(data, 22, 18);
    xr = signed_field(data, 40, 18);
    sl = signed_field(data, 58, 12);
    sr = signed_field(data, 70, 12);
    if (figure_rejected(data) || y1 == y0)
      return;
    xl1 = xl + sl * (y1 - y0);
    xr1 = xr + sr * (y1 - y0);
    c0 = ((xl < xl1 ? xl : xl1) - 8 * halo) >>> 9;
    c1 = ((xr > xr1 ? xr : xr1) + 8 * halo - 1) >>> 9;
    r0 = (y0 - halo) >>> 6;
    r1 = (y1 + halo - 1) >>> 6;
    if (c0 < 0) c0 = 0;
    if (c1 > width - 1) c1 = width - 1;
    if (r0 < 0) r0 = 0;
    if (r1 > 7) r1 = 7;
    for (int r = r0; r <= r1; r++) begin
      yb = y0 > 64 * r - halo ? y0 : 64 * r - halo;
      yt = y1 < 64 * r + 64 + halo ? y1 : 64 * r + 64 + halo;
      if (yb >= yt)
        continue;
      for (int c = c0; c <= c1; c++) begin
        lb = xl + sl * (yb - y0) - 512 * c;
        rb = xr + sr * (yb - y0) - 512 * c;
        lt = xl + sl * (yt - y0) - 512 * c;
        rt = xr + sr * (yt - y0) - 512 * c;
        key = keep_gs * 512 + r * 64 + c;
        if (clamp_side(lb) != clamp_side(lt) || clamp_side(rb) != clamp_side(rt)) begin
          produced += yt - yb;
          splits++;
          if (keep_gs >= 0)
            for (int k = yb; k < yt; k++)
              own_lists[key].push_back(make_record(r, k, k + 1, xl + sl * (k - y0) - 512 * c, xr + sr * (k - y0) - 512 * c,
                                                   xl + sl * (k + 1 - y0) - 512 * c, xr + sr * (k + 1 - y0) - 512 * c, data[82]));
        end else begin
          produced++;
          if (keep_gs >= 0)
            own_lists[key].push_back(make_record(r, yb, yt, lb, rb, lt, rt, data[82]));
        end
      end
    end
  endfunction

  function automatic void finish_swath(int gs);
    int produced;
    int splits;
    int total;
    total = 0;
    for (int f = swath_first_fig[gs]; f < swath_first_fig[gs] + swath_figs[gs]; f++) begin
      fig_reject[f] = figure_rejected(fig_data[f]);
      figure_pieces(fig_data[f], swath_width[gs], swath_halo[gs], produced, splits);
      fig_records[f] = produced;
      fig_splits[f] = splits;
      total += produced;
    end
    swath_stored[gs] = 0;
    for (int t = 0; t < 512; t++)
      swath_stored[gs] += tile_count[gs * 512 + t];
    swath_dropped[gs] = total - swath_stored[gs];
  endfunction

  // OWN SWATHS
  function automatic void own_figure(int gs, bit [127:0] data, bit last);
    int produced;
    int splits;
    add_figure(gs, data, last);
    figure_pieces(data, swath_width[gs], swath_halo[gs], produced, splits, gs);
  endfunction

  function automatic void seal_swath(int gs);
    int t;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < swath_width[gs]; c++) begin
        t = gs * 512 + r * 64 + c;
        tile_listed[t] = 1'b1;
        tile_first[t] = records.size();
        tile_count[t] = own_lists.exists(t) ? own_lists[t].size() : 0;
        for (int i = 0; i < tile_count[t]; i++)
          records.push_back(own_lists[t][i]);
        own_lists.delete(t);
      end
    swath_listed[gs] = 8 * swath_width[gs];
    finish_swath(gs);
  endfunction

  // CASE FILES
  task automatic load_cases(string name, output int first_segment, output int segments);
    string path;
    string line;
    int fd;
    int line_no;
    int seg;
    int swath_in_segment;
    int width;
    int halo;
    int rebalance;
    bit new_config;
    int pending_records;
    int last_value;
    bit [127:0] data;
    bit [63:0] value;
    int s, r, c, n, gs;
    path = {case_dir, "/", name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    first_segment = segment_swaths.size();
    seg = -1;
    swath_in_segment = 0;
    width = -1;
    halo = 0;
    rebalance = 0;
    new_config = 1'b0;
    pending_records = 0;
    line_no = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      line_no++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == " ")
        continue;
      if (line[0] != "R" && pending_records != 0)
        fail($sformatf("%s:%0d: %0d records missing before this line", path, line_no, pending_records));
      if (line[0] != "C" && line[0] != "S" && seg < 0) begin
        seg = new_segment();
        swath_in_segment = 0;
      end
      case (line[0])
        "C": begin
          if ($sscanf(line, "C %d %d %d", width, halo, rebalance) != 3)
            fail($sformatf("%s:%0d: bad C line", path, line_no));
          new_config = 1'b1;
        end
        "S": begin
          seg = new_segment();
          swath_in_segment = 0;
          new_config = 1'b1;
        end
        "F": begin
          if ($sscanf(line, "F %d %h", last_value, data) != 2)
            fail($sformatf("%s:%0d: bad F line", path, line_no));
          if (width < 0)
            fail($sformatf("%s:%0d: figure before any configuration", path, line_no));
          while (segment_swaths[seg] <= swath_in_segment) begin
            void'(new_swath(seg, width, halo, rebalance, new_config));
            new_config = 1'b0;
          end
          gs = segment_first_swath[seg] + swath_in_segment;
          add_figure(gs, data, last_value != 0);
          if (last_value != 0)
            swath_in_segment++;
        end
        "E": begin
          if ($sscanf(line, "E %d %d %d %d", s, r, c, n) != 4)
            fail($sformatf("%s:%0d: bad E line", path, line_no));
          while (segment_swaths[seg] <= s) begin
            void'(new_swath(seg, width, halo, rebalance, new_config));
            new_config = 1'b0;
          end
          gs = segment_first_swath[seg] + s;
          if (r < 0 || r > 7 || c < 0 || c >= swath_width[gs] || tile_listed[gs * 512 + r * 64 + c])
            fail($sformatf("%s:%0d: bad or repeated tile", path, line_no));
          tile_listed[gs * 512 + r * 64 + c] = 1'b1;
          tile_first[gs * 512 + r * 64 + c] = records.size();
          tile_count[gs * 512 + r * 64 + c] = n;
          swath_listed[gs]++;
          pending_records = n;
        end
        "R": begin
          if ($sscanf(line, "R %h", value) != 1 || pending_records == 0)
            fail($sformatf("%s:%0d: unexpected R line", path, line_no));
          records.push_back(value);
          pending_records--;
        end
        default: fail($sformatf("%s:%0d: unknown line", path, line_no));
      endcase
    end
    $fclose(fd);
    if (pending_records != 0)
      fail($sformatf("%s: records missing at the end", path));
    segments = segment_swaths.size() - first_segment;
    for (int g = segment_first_swath[first_segment]; g < swath_width.size(); g++) begin
      if (swath_listed[g] != 8 * swath_width[g])
        fail($sformatf("%s: swath %0d lists %0d tiles, not %0d", path, g, swath_listed[g], 8 * swath_width[g]));
      if (swath_figs[g] == 0 || !fig_last[swath_first_fig[g] + swath_figs[g] - 1])
        fail($sformatf("%s: swath %0d does not end with tlast", path, g));
      finish_swath(g);
      if (swath_dropped[g] < 0)
        fail($sformatf("%s: swath %0d lists %0d more records than its figures make", path, g, -swath_dropped[g]));
    end
    if (segments == 0)
      fail($sformatf("%s: no segment", path));
  endtask

  // BENCH STATE
  int core_reset_edges = 0;
  int core_release_edges = 4;     // edges with the core reset pin high, up to 4
  int core_reset_length = 0;      // edges of the last core reset
  int fab_reset_edges = 0;
  bit core_checks_on = 1'b0;
  bit fab_checks_on = 1'b0;

  // Configuration as the bench believes the design holds it
  bit committed_valid = 1'b0;
  int committed_width = 0;
  int committed_halo = 0;
  int committed_rebalance = 0;
  bit core_cfg_known = 1'b0;
  int core_width = 0;
  int core_halo = 0;
  int core_rebalance = 0;
  bit core_cfg_valid = 1'b0;               // a beat may be taken
  int model_ctrl = 1;
  int model_width = 64;
  int model_halo = 0;
  int model_irq_en = 0;

  // Expected core counters since the last core reset
  longint exp_figures = 0;
  int exp_swaths = 0;
  int exp_dropped = 0;
  int exp_dups = 0;
  int exp_ranges = 0;
  int exp_rejects = 0;
  int exp_splits = 0;
  bit [31:0] exp_reject_id = '0;
  bit reject_seen = 1'b0;
  bit [3:0] exp_error = '0;
  bit at_swath_start = 1'b1;               // reset, or a tlast beat and no beat since
  bit applied_known = 1'b0;
  int applied_width = 0;
  int applied_halo = 0;
  bit pending_known = 1'b0;
  int pending_width = 0;
  int pending_halo = 0;
  bit swath_left_open = 1'b0;              // a tile was skipped after a duplicate

  // Figure side
  int cur_fig = -1;
  int figs_accepted = 0;
  int swaths_sent = 0;
  bit in_measure = 1'b0;
  longint in_first = 0;
  longint in_last = 0;
  longint in_beats = 0;

  // Render ports
  int req_word[4][$];
  int req_gs[4][$];
  int req_core[4][$];
  int req_first[4][$];
  int req_count[4][$];
  bit req_counted[4][$];
  longint port_accept_cycle[4][$];
  int port_next[4] = '{0, 0, 0, 0};
  int port_stop[4] = '{0, 0, 0, 0};        // the driver offers requests up to this index
  int port_accepted[4] = '{0, 0, 0, 0};
  int port_answered[4] = '{0, 0, 0, 0};
  int port_beat[4] = '{0, 0, 0, 0};
  int out_prev[4] = '{0, 0, 0, 0};
  bit held_valid[4] = '{0, 0, 0, 0};
  bit [63:0] held_data[4];
  bit held_last[4];
  bit held_empty[4];
  int cs_requests[int];
  int cs_answered[int];
  int config_edges = 0;

  bit latency_measure = 1'b0;
  int worst_latency = 0;
  int first_latency[4] = '{0, 0, 0, 0};
  longint last_take_cycle[4] = '{0, 0, 0, 0};
  bit out_measure = 1'b0;
  longint out_first[int];
  longint out_last[int];
  longint out_beats[int];

  // Cycles with rd_rec_ready high and a beat owed, counted per port, and
  // their count at the first and last beat of each port and swath
  longint ready_owed[4] = '{0, 0, 0, 0};
  longint owed_first[int];
  longint owed_last[int];

  // Longest run of cycles with requests outstanding and no transfer on any port
  longint quiet_cycles = 0;
  longint longest_quiet = 0;

  // Segment runner controls
  int run_order = SPREAD;
  bit run_backpressure = 1'b0;
  bit run_long_stall = 1'b0;
  bit run_bubbles = 1'b0;
  bit run_sparse = 1'b0;                 // a long random gap before each request
  bit run_stalls = 1'b0;                 // rd_rec_ready drops of 1 to 40 cycles on every port
  bit run_gaps = 1'b0;                   // figure gaps of one cycle and of 20 to 40 cycles
  bit run_swath_wait = 1'b0;             // each swath sent once the one before is answered
  bit run_send_figures = 1'b1;
  bit run_errors = 1'b0;
  int run_hold_swath = -1;
  bit run_abort = 1'b0;
  bit run_active = 1'b0;
  bit ports_done = 1'b0;

  function automatic string tile_name(int word);
    return $sformatf("parity %0d row %0d column %0d", word >> 9, (word >> 6) & 7, word & 63);
  endfunction

  // CORE RESET TAKES EFFECT
  function automatic void core_reset_acted();
    for (int q = 0; q < 4; q++) begin
      port_answered[q] = port_accepted[q];
      port_beat[q] = 0;
      held_valid[q] = 1'b0;
      out_prev[q] = 0;
    end
    cs_requests.delete();
    cs_answered.delete();
    config_edges = 0;
    swaths_sent = 0;
    exp_figures = 0;
    exp_swaths = 0;
    exp_dropped = 0;
    exp_dups = 0;
    exp_ranges = 0;
    exp_rejects = 0;
    exp_splits = 0;
    reject_seen = 1'b0;
    swath_left_open = 1'b0;
    at_swath_start = 1'b1;
    applied_known = 1'b0;
    pending_known = 1'b0;
  endfunction

  // A set that reaches the core at a swath start is applied at once, and one
  // that arrives in mid-swath is applied when the swath's tlast beat is taken.
  function automatic void set_delivered(int width, int halo);
    if (at_swath_start || !applied_known) begin
      applied_known = 1'b1;
      applied_width = width;
      applied_halo = halo;
      pending_known = 1'b0;
    end else begin
      pending_known = 1'b1;
      pending_width = width;
      pending_halo = halo;
    end
  endfunction

  // ACCEPTED FIGURE
  function automatic void figure_taken(int f, bit last);
    int gs;
    figs_accepted++;
    at_swath_start = last;
    if (last && pending_known) begin
      applied_width = pending_width;
      applied_halo = pending_halo;
      pending_known = 1'b0;
    end
    if (f < 0)
      return;
    gs = fig_swath[f];
    exp_figures++;
    exp_splits += fig_splits[f];
    if (fig_reject[f]) begin
      exp_rejects++;
      exp_reject_id = fig_data[f][127:96];
      reject_seen = 1'b1;
      exp_error[REJECT_BIT] = 1'b1;
    end
    if (fig_last[f]) begin
      swaths_sent++;
      exp_swaths++;
      exp_dropped += swath_dropped[gs];
      if (swath_dropped[gs] != 0)
        exp_error[DROP_BIT] = 1'b1;
    end
  endfunction

  // RECORD BEAT TAKEN
  task automatic take_beat(int q);
    int i;
    int n;
    int k;
    int key;
    bit [63:0] data;
    bit last;
    bit empty;
    i = port_answered[q];
    n = req_count[q][i];
    k = port_beat[q];
    data = rd_rec_data[q * 64 +: 64];
    last = rd_rec_last[q];
    empty = rd_rec_empty[q];
    if (k == 0)
      first_latency[q] = int'(cycle - port_accept_cycle[q][i]);
    if (k == 0 && latency_measure) begin
      if (cycle - port_accept_cycle[q][i] > worst_latency)
        worst_latency = int'(cycle - port_accept_cycle[q][i]);
    end
    last_take_cycle[q] = cycle;
    if (n == 0) begin
      if (!empty || !last || data != '0)
        fail($sformatf("port %0d, %s: expected one empty beat, got empty %0b last %0b data %h",
                       q, tile_name(req_word[q][i]), empty, last, data));
    end else begin
      if (empty)
        fail($sformatf("port %0d, %s: empty beat for a tile of %0d records", q, tile_name(req_word[q][i]), n));
      if (data != records[req_first[q][i] + k])
        fail($sformatf("port %0d, %s, record %0d of %0d: got %h, expected %h",
                       q, tile_name(req_word[q][i]), k, n, data, records[req_first[q][i] + k]));
      if (last != (k == n - 1))
        fail($sformatf("port %0d, %s: rd_rec_last %0b on record %0d of %0d", q, tile_name(req_word[q][i]), last, k, n));
    end
    if (out_measure && req_counted[q][i]) begin
      key = q * 65536 + req_gs[q][i];
      if (!out_first.exists(key)) begin
        out_first[key] = cycle;
        out_beats[key] = 0;
        owed_first[key] = ready_owed[q] - 1;
      end
      out_last[key] = cycle;
      out_beats[key]++;
      owed_last[key] = ready_owed[q];
    end
    if (last) begin
      port_answered[q]++;
      port_beat[q] = 0;
      if (req_counted[q][i])
        cs_answered[req_core[q][i]]++;
    end else begin
      port_beat[q]++;
    end
    last_progress = cycle;
  endtask

  // CORE MONITOR
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    // RESET RELEASE
    // The synchronizer releases the core reset at the second edge with the
    // pin high, and each port's ready flag is cleared at every edge of the
    // reset, so rd_req_ready stays low on both sides of the releasing edge.
    // The top's constraints take the synchronizer's output out of the
    // timing of rd_req_ready on that ground. This monitor reads the values
    // from before the edge, so the first three edges with the pin high
    // cover the cycle after the release.
    if (!core_rst_n) begin
      core_release_edges = 0;
      core_reset_length = core_reset_edges;
    end else if (core_release_edges < 4) begin
      core_release_edges++;
    end
    if (core_release_edges >= 1 && core_release_edges <= 3 && core_reset_length >= 2 && !test_mode &&
        rd_req_ready != 4'b0)
      fail($sformatf("rd_req_ready high at edge %0d after the core reset pin rose", core_release_edges));
    // The synchronizer asserts at the first edge with the pin low when the
    // pin was already low at power-on, and the outputs take their reset
    // values at the second. This monitor reads the values from before the
    // edge, so it judges them from the third edge on.
    if (core_reset_edges >= 2) begin
      core_checks_on = 1'b1;
      if (core_reset_edges >= 3 && fig_tready)
        fail("fig_tready high in core reset");
      if (core_reset_edges >= 3 && rd_req_ready != 4'b0)
        fail("rd_req_ready high in core reset");
      if (core_reset_edges >= 3 && rd_rec_valid != 4'b0)
        fail("rd_rec_valid high in core reset");
      if (core_reset_edges == 2)
        core_reset_acted();
    end else if (core_checks_on) begin
      core_monitor();
    end
    if (cycle - last_progress > STALL_CYCLES)
      fail("no transfer on any port for too long");
    if (cycle > MAX_CYCLES)
      fail("run too long");
  end

  task automatic core_monitor();
    int answered_before;
    bit moved;
    bit owed;
    moved = (fig_tvalid && fig_tready) || (rd_req_valid & rd_req_ready) != 0 || (rd_rec_valid & rd_rec_ready) != 0;
    owed = 1'b0;
    for (int q = 0; q < 4; q++)
      if (port_answered[q] < port_accepted[q]) begin
        owed = 1'b1;
        if (rd_rec_ready[q])
          ready_owed[q]++;
      end
    quiet_cycles = owed && !moved ? quiet_cycles + 1 : 0;
    if (quiet_cycles > longest_quiet)
      longest_quiet = quiet_cycles;

    // figures
    if (fig_tvalid && fig_tready) begin
      if (core_rst_n && !core_cfg_valid)
        fail("figure beat taken before a configuration was committed");
      if (in_measure) begin
        if (in_beats == 0)
          in_first = cycle;
        in_last = cycle;
        in_beats++;
      end
      figure_taken(cur_fig, fig_tlast);
      last_progress = cycle;
    end
    if (!core_rst_n)
      config_edges = 0;
    else if (config_edges > 0)
      config_edges++;
    else if (fig_tready)
      config_edges = 1;

    for (int q = 0; q < 4; q++) begin
      // requests
      answered_before = port_answered[q];
      if (config_edges >= 3 && rd_req_ready[q] != (out_prev[q] < OUTSTANDING))
        fail($sformatf("rd_req_ready[%0d] is %0b with %0d requests outstanding", q, rd_req_ready[q], out_prev[q]));
      // At the edge where the pin falls, the outputs read are still those
      // from before the reset, while the model's configuration is already
      // cleared.
      if (core_rst_n && !core_cfg_valid && rd_req_ready[q])
        fail($sformatf("rd_req_ready[%0d] high with no configuration", q));
      if (rd_req_valid[q] && rd_req_ready[q]) begin
        if (out_prev[q] >= OUTSTANDING)
          fail($sformatf("port %0d took a request with %0d outstanding", q, out_prev[q]));
        if (port_accepted[q] >= req_word[q].size() || rd_req_tile[q * 10 +: 10] != 10'(req_word[q][port_accepted[q]]))
          fail($sformatf("port %0d took a request that was not offered", q));
        port_accept_cycle[q].push_back(cycle);
        port_accepted[q]++;
        last_progress = cycle;
      end

      // records
      if (held_valid[q] && core_rst_n) begin
        if (!rd_rec_valid[q])
          fail($sformatf("rd_rec_valid[%0d] dropped before the beat was taken", q));
        else if (rd_rec_data[q * 64 +: 64] != held_data[q] || rd_rec_last[q] != held_last[q] || rd_rec_empty[q] != held_empty[q])
          fail($sformatf("port %0d beat changed while stalled", q));
      end
      if (rd_rec_valid[q]) begin
        if (port_answered[q] >= port_accepted[q])
          fail($sformatf("record beat on port %0d without a request", q));
        else if (rd_rec_ready[q])
          take_beat(q);
      end
      held_valid[q] = rd_rec_valid[q] && !rd_rec_ready[q];
      held_data[q] = rd_rec_data[q * 64 +: 64];
      held_last[q] = rd_rec_last[q];
      held_empty[q] = rd_rec_empty[q];
      // A request stays outstanding in the cycle after its last beat.
      out_prev[q] = port_accepted[q] - answered_before;
    end
  endtask

  // FABRIC MONITOR
  int ahb_phase = 0;                       // 0 no data phase, 1 first data cycle, 2 second ERROR cycle

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      fab_reset_edges++;
    else
      fab_reset_edges = 0;
    if (fab_reset_edges >= 2) begin
      fab_checks_on = 1'b1;
      ahb_phase = 0;
      // Judged from the third edge, as in the core monitor.
      if (fab_reset_edges >= 3 && (!ahb_hreadyout || ahb_hresp))
        fail("AHB slave not ready and OKAY in fabric reset");
      if (fab_reset_edges >= 3 && ahb_irq)
        fail("ahb_irq high in fabric reset");
    end else if (fab_checks_on) begin
      case (ahb_phase)
        0: if (!ahb_hreadyout || ahb_hresp)
             fail("AHB response outside a data phase");
        1: if (ahb_hreadyout && ahb_hresp)
             fail("one-cycle AHB ERROR response");
           else if (!ahb_hreadyout && !ahb_hresp)
             fail("wait state on an AHB transfer");
        default: if (!ahb_hreadyout || !ahb_hresp)
             fail("AHB ERROR response not finished in its second cycle");
      endcase
      if (ahb_phase == 1 && !ahb_hreadyout)
        ahb_phase = 2;
      else if (ahb_hsel && ahb_htrans[1] && ahb_hready)
        ahb_phase = 1;
      else
        ahb_phase = 0;
    end
  end

  // SYNC POINTS
  task automatic sync_core();
    @(posedge core_clk);
    #CORE_SKEW;
  endtask

  task automatic sync_fab();
    @(posedge fab_clk);
    #FAB_SKEW;
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
    #CORE_SKEW;
  endtask

  // AHB MASTER
  bit ahb_busy = 1'b0;

  task automatic ahb_get();
    while (ahb_busy)
      @(posedge fab_clk);
    ahb_busy = 1'b1;
    sync_fab();
  endtask

  task automatic ahb_put();
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_raw(bit write, bit [11:0] addr, bit [2:0] size, bit [31:0] wdata,
                         output bit [31:0] rdata, output bit error);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    do
      @(posedge fab_clk);
    while (!ahb_hready);
    #FAB_SKEW;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hwdata = wdata;
    @(posedge fab_clk);
    while (!ahb_hreadyout)
      @(posedge fab_clk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    last_progress = cycle;
    #FAB_SKEW;
    ahb_hwdata = $urandom;
  endtask

  task automatic ahb_access(bit write, bit [11:0] addr, bit [2:0] size, bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    ahb_get();
    ahb_raw(write, addr, size, wdata, rdata, error);
    ahb_put();
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data, output bit error);
    ahb_access(1'b0, addr, 3'd2, 32'd0, data, error);
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] data;
    bit error;
    ahb_read(addr, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%03h got ERROR", what, addr));
    else if ((data & mask) != (value & mask))
      fail($sformatf("%s: read 0x%03h gave %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // A negative width leaves the width and halo fields unchecked.
  task automatic status_expect(bit idle, int swaths, int width, int halo, string what);
    bit [31:0] value;
    bit [31:0] mask;
    value = {12'd0, 4'(halo), 8'(width), 3'd0, 3'(swaths), idle, core_cfg_valid};
    mask = width < 0 ? 32'hFFF0_00FF : 32'hFFFF_FFFF;
    read_expect(STATUS_ADDR, value, mask, what);
  endtask

  task automatic write_expect(bit [11:0] addr, bit [31:0] value, bit error_expected, string what);
    bit [31:0] data;
    bit error;
    ahb_access(1'b1, addr, 3'd2, value, data, error);
    if (error != error_expected)
      fail($sformatf("%s: write of 0x%03h got %s", what, addr, error ? "ERROR" : "OKAY"));
  endtask

  task automatic access_error(bit write, bit [11:0] addr, bit [2:0] size, string what);
    bit [31:0] data;
    bit error;
    ahb_access(write, addr, size, $urandom, data, error);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h size %0d got OKAY", what, write ? "write" : "read", addr, size));
  endtask

  task automatic check_irq(string what);
    repeat (4) @(posedge fab_clk);
    if (ahb_irq != |(exp_error & 4'(model_irq_en)))
      fail($sformatf("%s: ahb_irq %0b with ERROR %b and IRQ_EN %b", what, ahb_irq, exp_error, 4'(model_irq_en)));
  endtask

  // CONFIGURATION
  task automatic wait_commit_done();
    bit [31:0] data;
    bit error;
    for (int i = 0; i < 200; i++) begin
      ahb_read(COMMIT_ADDR, data, error);
      if (error)
        fail("COMMIT read got ERROR");
      if (data[31:2] != 0)
        fail($sformatf("COMMIT reserved bits set in %h", data));
      if (!data[0]) begin
        if (!data[1])
          fail("COMMIT.VALID clear after a commit");
        return;
      end
    end
    fail("COMMIT.BUSY never cleared");
  endtask

  task automatic configure(int width, int halo, int rebalance);
    write_expect(WIDTH_ADDR, width, 1'b0, "WIDTH");
    write_expect(HALO_ADDR, halo, 1'b0, "HALO");
    write_expect(CTRL_ADDR, rebalance, 1'b0, "CTRL");
    write_expect(COMMIT_ADDR, 32'd1, 1'b0, "COMMIT");
    model_width = width;
    model_halo = halo;
    model_ctrl = rebalance;
    committed_valid = 1'b1;
    committed_width = width;
    committed_halo = halo;
    committed_rebalance = rebalance;
    core_cfg_known = 1'b1;
    core_width = width;
    core_halo = halo;
    core_rebalance = rebalance;
    core_cfg_valid = 1'b1;
    wait_commit_done();
    set_delivered(width, halo);
  endtask

  task automatic ensure_config(int gs);
    if (core_cfg_known && core_width == swath_width[gs] && core_halo == swath_halo[gs] && core_rebalance == swath_rebalance[gs])
      return;
    configure(swath_width[gs], swath_halo[gs], swath_rebalance[gs]);
  endtask

  // RESETS
  task automatic status_probe();
    bit [31:0] data;
    bit error;
    repeat (4) @(posedge fab_clk);
    #FAB_SKEW;
    ahb_raw(1'b0, STATUS_ADDR, 3'd2, 32'd0, data, error);
    if (!error)
      fail("STATUS read in core reset got OKAY");
  endtask

  // After a fabric reset, ID reads are offered on the first three fab_clk
  // edges. The synchronizer releases on the second, so the slave ignores the
  // first two and answers the third.
  task automatic first_access(bit core, bit fab);
    bit [31:0] data;
    bit error;
    if (!fab) begin
      sync_fab();
      ahb_raw(1'b0, STATUS_ADDR, 3'd2, 32'd0, data, error);
      ahb_put();
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ID_ADDR;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    for (int edge_no = 2; edge_no <= 4; edge_no++) begin
      @(posedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != (edge_no == 4 ? ID_VALUE : 32'd0))
        fail($sformatf("ID read on fab_clk edge %0d after the fabric reset: ready %0b resp %0b data %h",
                       edge_no - 1, ahb_hreadyout, ahb_hresp, ahb_hrdata));
      if (edge_no == 3) begin
        #FAB_SKEW;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
    end
    #FAB_SKEW;
    ahb_put();
  endtask

  // Holds the reset pins low for 8 cycles of both clocks, the minimum length,
  // and returns at the release, one skew after an edge of the reset's clock.
  task automatic apply_reset(bit core, bit fab, bit have_bus);
    if (!have_bus)
      ahb_get();
    if (core) begin
      run_abort = 1'b1;
      core_rst_n = 1'b0;
      if (fab || !committed_valid)
        core_cfg_valid = 1'b0;
    end
    if (fab)
      fab_rst_n = 1'b0;
    fork
      repeat (8) @(posedge core_clk);
      repeat (8) @(posedge fab_clk);
      if (core && !fab)
        status_probe();
      if (core)
        for (int i = 0; i < 200 && run_active; i++)
          @(posedge core_clk);
    join
    if (core && run_active)
      fail("traffic did not stop at the core reset");
    if (core) begin
      fig_tvalid = 1'b0;
      rd_req_valid = '0;
      rd_rec_ready = 4'hF;
      cur_fig = -1;
      run_abort = 1'b0;
      sync_core();
    end else begin
      sync_fab();
    end
    if (fab) begin
      committed_valid = 1'b0;
      model_ctrl = 1;
      model_width = 64;
      model_halo = 0;
      model_irq_en = 0;
      exp_error = '0;
    end
    if (core && fab)
      core_cfg_known = 1'b0;
    else if (core) begin
      core_cfg_known = committed_valid;
      core_width = committed_width;
      core_halo = committed_halo;
      core_rebalance = committed_rebalance;
      if (committed_valid)
        set_delivered(committed_width, committed_halo);
    end
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    fork
      first_access(core, fab);
    join_none
  endtask

  // FIGURE DRIVER
  task automatic offer_figure(int f);
    cur_fig = f;
    fig_tdata = fig_data[f];
    fig_tlast = fig_last[f];
    fig_tvalid = 1'b1;
  endtask

  task automatic idle_figure();
    fig_tvalid = 1'b0;
    cur_fig = -1;
    fig_tdata = {$urandom, $urandom, $urandom, $urandom};
    fig_tlast = 1'($urandom);
  endtask

  task automatic send_figure(int f);
    int target;
    target = figs_accepted + 1;
    offer_figure(f);
    do begin
      sync_core();
      if (run_abort)
        return;
    end while (figs_accepted < target);
    idle_figure();
  endtask

  task automatic drive_figures(int seg, int base);
    int gs;
    int target;
    for (int s = 0; s < segment_swaths[seg]; s++) begin
      gs = segment_first_swath[seg] + s;
      if (s == 0 || swath_new_config[gs]) begin
        idle_figure();
        ensure_config(gs);
        if (!core_rst_n)
          return;
      end
      if (gs == run_hold_swath) begin
        idle_figure();
        while (cs_answered[base + s - 1] < cs_requests[base + s - 1]) begin
          sync_core();
          if (run_abort)
            return;
        end
        if (port_accepted[3] == 0)
          fail("port 3 took no request for a swath that was not ready");
        if (port_answered[3] != 0 || port_beat[3] != 0)
          fail("port 3 got records of a swath that was not ready");
      end
      if (run_swath_wait && s > 0) begin
        idle_figure();
        while (cs_answered[base + s - 1] < cs_requests[base + s - 1]) begin
          sync_core();
          if (run_abort)
            return;
        end
      end
      for (int f = swath_first_fig[gs]; f < swath_first_fig[gs] + swath_figs[gs]; f++) begin
        while (run_bubbles && $urandom_range(3) == 0) begin
          idle_figure();
          sync_core();
          if (run_abort)
            return;
        end
        if (run_gaps && $urandom_range(7) == 0) begin
          idle_figure();
          core_cycles($urandom_range(15) == 0 ? $urandom_range(20, 40) : 1);
        end
        target = figs_accepted + 1;
        offer_figure(f);
        do begin
          sync_core();
          if (run_abort) begin
            idle_figure();
            return;
          end
        end while (figs_accepted < target);
      end
    end
    idle_figure();
  endtask

  // REQUEST LISTS
  function automatic void add_request(int q, int gs, int n, int r, int c, bit dup);
    bit counted;
    counted = c < swath_width[gs];
    req_word[q].push_back(((n & 1) << 9) | (r << 6) | c);
    req_gs[q].push_back(gs);
    req_core[q].push_back(n);
    req_first[q].push_back(counted ? tile_first[gs * 512 + r * 64 + c] : 0);
    req_count[q].push_back(counted && !dup ? tile_count[gs * 512 + r * 64 + c] : 0);
    req_counted[q].push_back(counted);
  endfunction

  function automatic void insert_request(int q, int at, int gs, int n, int r, int c);
    bit counted;
    counted = c < swath_width[gs];
    req_word[q].insert(at, ((n & 1) << 9) | (r << 6) | c);
    req_gs[q].insert(at, gs);
    req_core[q].insert(at, n);
    req_first[q].insert(at, 0);
    req_count[q].insert(at, 0);
    req_counted[q].insert(at, counted);
  endfunction

  function automatic int pick_port(int order, int width, int r, int c, int k);
    int u;
    case (order)
      RASTER: return k % 4;
      UNEVEN: begin
        u = $urandom_range(9);
        return u < 1 ? 0 : (u < 3 ? 1 : (u < 6 ? 2 : 3));
      end
      SHARED: return (c >= width / 2 ? 2 : 0) + (r & 1);
      default: return (4 * c) / width;
    endcase
  endfunction

  // Every column gets one duplicate, of its fullest tile, and its emptiest
  // tile stays unrequested, so that the partition that owns the column still
  // sees 8 requests per column.
  function automatic void add_errors(int gs, int n);
    int width;
    int skip_row;
    int dup_row;
    int key;
    int at;
    int q;
    width = swath_width[gs];
    for (int c = 0; c < width; c++) begin
      skip_row = 0;
      for (int r = 1; r < 8; r++)
        if (tile_count[gs * 512 + r * 64 + c] < tile_count[gs * 512 + skip_row * 64 + c])
          skip_row = r;
      dup_row = (skip_row + 1) % 8;
      for (int r = 0; r < 8; r++)
        if (r != skip_row && tile_count[gs * 512 + r * 64 + c] > tile_count[gs * 512 + dup_row * 64 + c])
          dup_row = r;
      for (int p = 0; p < 4; p++)
        for (int i = req_word[p].size() - 1; i >= 0; i--) begin
          key = req_word[p][i];
          if (req_gs[p][i] == gs && ((key >> 6) & 7) == skip_row && (key & 63) == c) begin
            req_word[p].delete(i);
            req_gs[p].delete(i);
            req_core[p].delete(i);
            req_first[p].delete(i);
            req_count[p].delete(i);
            req_counted[p].delete(i);
          end
        end
      q = 0;
      at = 0;
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < req_word[p].size(); i++) begin
          key = req_word[p][i];
          if (req_gs[p][i] == gs && ((key >> 6) & 7) == dup_row && (key & 63) == c) begin
            q = p;
            at = i + 1;
          end
        end
      insert_request(q, at, gs, n, dup_row, c);
      exp_dups++;
    end
    exp_error[DUP_BIT] = 1'b1;

    // out of range, after the last duplicate
    if (width < 64) begin
      insert_request(q, at + 1, gs, n, 3, width);
      exp_ranges++;
      if (width < 63) begin
        insert_request(q, at + 2, gs, n, 6, 63);
        exp_ranges++;
      end
      exp_error[RANGE_BIT] = 1'b1;
    end
    swath_left_open = 1'b1;
  endfunction

  // Owner of a column under the even map of a width
  function automatic int even_owner(int width, int c);
    int start;
    start = 0;
    for (int p = 0; p < 8; p++) begin
      start += width / 8 + (p < width % 8 ? 1 : 0);
      if (c < start)
        return p;
    end
    return 7;
  endfunction

  // Tiles of partitions p and p + 4 under the even map, in turn
  function automatic void add_row_pairs(int p, int gs, int n);
    int north[$];
    int south[$];
    int width;
    width = swath_width[gs];
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < width; c++)
        if (even_owner(width, c) == p)
          north.push_back(r * 64 + c);
        else if (even_owner(width, c) == p + 4)
          south.push_back(r * 64 + c);
    for (int i = 0; i < north.size() || i < south.size(); i++) begin
      if (i < north.size())
        add_request(p, gs, n, north[i] >> 6, north[i] & 63, 1'b0);
      if (i < south.size())
        add_request(p, gs, n, south[i] >> 6, south[i] & 63, 1'b0);
    end
  endfunction

  task automatic build_requests(int seg, int base);
    int gs;
    int n;
    int width;
    int k;
    int q;
    for (int p = 0; p < 4; p++) begin
      req_word[p].delete();
      req_gs[p].delete();
      req_core[p].delete();
      req_first[p].delete();
      req_count[p].delete();
      req_counted[p].delete();
      port_accept_cycle[p].delete();
      port_next[p] = 0;
      port_stop[p] = 1 << 30;
      port_accepted[p] = 0;
      port_answered[p] = 0;
      port_beat[p] = 0;
      held_valid[p] = 1'b0;
      out_prev[p] = 0;
    end
    for (int s = 0; s < segment_swaths[seg]; s++) begin
      gs = segment_first_swath[seg] + s;
      n = base + s;
      width = swath_width[gs];
      cs_requests[n] = 8 * width;
      cs_answered[n] = 0;
      k = 0;
      if (run_order == SHARED) begin
        for (int c = 0; c < width; c++)
          for (int r = 0; r < 8; r++) begin
            q = pick_port(SHARED, width, r, c, k);
            if (q == 3 && gs + 1 == run_hold_swath)
              q = 2;
            add_request(q, gs, n, r, c, 1'b0);
          end
      end else if (run_order == ROWS) begin
        for (int p = 0; p < 4; p++)
          add_row_pairs(p, gs, n);
      end else if (run_order == SPREAD) begin
        for (int p = 0; p < 4; p++)
          for (int r = 0; r < 8; r++)
            for (int c = (p * width) / 4; c < ((p + 1) * width) / 4; c++)
              add_request(p, gs, n, r, c, 1'b0);
      end else begin
        for (int r = 0; r < 8; r++)
          for (int c = 0; c < width; c++) begin
            add_request(pick_port(run_order, width, r, c, k), gs, n, r, c, 1'b0);
            k++;
          end
      end
      if (run_errors && s == segment_swaths[seg] - 1)
        add_errors(gs, n);
    end
  endtask

  // REQUEST AND READY DRIVERS
  // Swath s + 2 waits until every tile of swath s has its last beat taken.
  function automatic bit request_allowed(int q, int i);
    int n;
    n = req_core[q][i];
    return !cs_requests.exists(n - 2) || cs_answered[n - 2] >= cs_requests[n - 2];
  endfunction

  task automatic port_driver(int q);
    int i;
    while (port_next[q] < req_word[q].size() && port_next[q] < port_stop[q]) begin
      i = port_next[q];
      // Sparse requests keep each port's queue one to three deep, so that
      // requests join it in the cycles that its head leaves.
      if (run_sparse)
        repeat ($urandom_range(15)) begin
          rd_req_valid[q] = 1'b0;
          sync_core();
          if (run_abort)
            return;
        end
      while (!request_allowed(q, i) || (run_bubbles && $urandom_range(7) == 0)) begin
        rd_req_valid[q] = 1'b0;
        rd_req_tile[q * 10 +: 10] = 10'($urandom);
        sync_core();
        if (run_abort)
          return;
      end
      rd_req_tile[q * 10 +: 10] = 10'(req_word[q][i]);
      rd_req_valid[q] = 1'b1;
      do begin
        sync_core();
        if (run_abort) begin
          rd_req_valid[q] = 1'b0;
          return;
        end
      end while (port_accepted[q] <= i);
      port_next[q]++;
    end
    rd_req_valid[q] = 1'b0;
  endtask

  // A long stall of port 0 lets every partition go idle, so their root clock
  // gates close while record credits are still out in the crossbar.
  task automatic ready_driver();
    int cycle;
    int hold[4];
    cycle = 0;
    hold = '{0, 0, 0, 0};
    while (!ports_done && !run_abort) begin
      if (run_backpressure)
        rd_rec_ready = 4'($urandom) | 4'($urandom);
      // Each port stays ready for 1 to 16 cycles, then drops for one cycle
      // in half the cases, for 2 to 8 in a third and for 10 to 40 in the rest.
      if (run_stalls)
        for (int q = 0; q < 4; q++) begin
          if (hold[q] == 0) begin
            rd_rec_ready[q] = ~rd_rec_ready[q];
            if (rd_rec_ready[q])
              hold[q] = $urandom_range(1, 16);
            else
              case ($urandom_range(5))
                0, 1, 2: hold[q] = 1;
                3, 4: hold[q] = $urandom_range(2, 8);
                default: hold[q] = $urandom_range(10, 40);
              endcase
          end
          hold[q]--;
        end
      if (run_long_stall && cycle >= 200 && cycle < 600)
        rd_rec_ready[0] = 1'b0;
      cycle++;
      sync_core();
    end
    rd_rec_ready = 4'hF;
  endtask

  task automatic wait_answers();
    bit done;
    do begin
      done = 1'b1;
      for (int q = 0; q < 4; q++)
        if (port_answered[q] < req_word[q].size())
          done = 1'b0;
      if (!done)
        sync_core();
    end while (!done && !run_abort);
  endtask

  // SEGMENT RUNNER
  // Called one skew after a core edge. Returns when every figure has been
  // taken and every request answered, or at a core reset.
  task automatic run_segment(int seg, int base);
    build_requests(seg, base);
    run_built(seg, base);
  endtask

  // The same with the request lists already built
  task automatic run_built(int seg, int base);
    run_active = 1'b1;
    ports_done = 1'b0;
    fork
      begin
        fork
          if (run_send_figures)
            drive_figures(seg, base);
          port_driver(0);
          port_driver(1);
          port_driver(2);
          port_driver(3);
        join
        wait_answers();
        ports_done = 1'b1;
      end
      ready_driver();
    join
    rd_req_valid = '0;
    run_active = 1'b0;
  endtask

  task automatic wait_swath_ready(int n);
    bit [31:0] data;
    bit error;
    for (int i = 0; i < 3000; i++) begin
      ahb_read(SWATHS_ADDR, data, error);
      if (error)
        fail("SWATHS read got ERROR");
      if (int'(data[15:0]) > n)
        return;
    end
    fail($sformatf("swath %0d never became ready", n));
  endtask

  // COUNTER CHECK
  task automatic check_counters(string where);
    bit [31:0] data;
    bit error;
    repeat (40) @(posedge fab_clk);
    read_expect(FIGURES_ADDR, 32'(exp_figures), 32'hFFFF_FFFF, {where, ", FIGURES"});
    read_expect(SWATHS_ADDR, 32'(16'(exp_swaths)), 32'hFFFF_FFFF, {where, ", SWATHS"});
    read_expect(DROPPED_ADDR, 32'(16'(exp_dropped)), 32'hFFFF_FFFF, {where, ", DROPPED"});
    read_expect(DUPS_ADDR, 32'(16'(exp_dups)), 32'hFFFF_FFFF, {where, ", DUPS"});
    read_expect(RANGES_ADDR, 32'(16'(exp_ranges)), 32'hFFFF_FFFF, {where, ", RANGES"});
    read_expect(REJECTS_ADDR, 32'(16'(exp_rejects)), 32'hFFFF_FFFF, {where, ", REJECTS"});
    read_expect(ROW_SPLITS_ADDR, 32'(16'(exp_splits)), 32'hFFFF_FFFF, {where, ", ROW_SPLITS"});
    if (reject_seen)
      read_expect(REJECT_ID_ADDR, exp_reject_id, 32'hFFFF_FFFF, {where, ", REJECT_ID"});
    ahb_read(STATUS_ADDR, data, error);
    if (error)
      fail({where, ", STATUS read got ERROR"});
    if (!data[0])
      fail({where, ", STATUS.CFG_VALID clear"});
    if (data[7:5] != 0 || data[31:20] != 0)
      fail($sformatf("%s, STATUS reserved bits set in %h", where, data));
    if (!swath_left_open && !data[1])
      fail({where, ", STATUS.IDLE clear after the traffic"});
    if (!swath_left_open && data[4:2] != 0)
      fail($sformatf("%s, STATUS shows %0d swaths ready after the drain", where, data[4:2]));
    if (applied_known && (data[15:8] != applied_width || data[19:16] != applied_halo))
      fail($sformatf("%s, STATUS applied width %0d halo %0d, expected %0d and %0d", where, data[15:8], data[19:16], applied_width, applied_halo));
    read_expect(ERROR_ADDR, exp_error, 32'hFFFF_FFFF, {where, ", ERROR"});
    check_irq({where, ", interrupt"});
    if (exp_error != 0) begin
      write_expect(ERROR_ADDR, 32'hF, 1'b0, {where, ", ERROR clear"});
      exp_error = '0;
      read_expect(ERROR_ADDR, 32'd0, 32'hFFFF_FFFF, {where, ", ERROR after clear"});
      check_irq({where, ", interrupt after clear"});
    end
  endtask

  // RUN HELPERS
  task automatic reset_all();
    apply_reset(1'b1, 1'b1, 1'b0);
    repeat (20) @(posedge fab_clk);
    sync_core();
  endtask

  task automatic run_plain(int seg);
    sync_core();
    run_segment(seg, swaths_sent);
  endtask

  task automatic set_run(int order, bit backpressure, bit bubbles);
    run_order = order;
    run_backpressure = backpressure;
    run_bubbles = bubbles;
    run_send_figures = 1'b1;
    run_errors = 1'b0;
    run_hold_swath = -1;
    run_long_stall = 1'b0;
    run_sparse = 1'b0;
    run_stalls = 1'b0;
    run_gaps = 1'b0;
    run_swath_wait = 1'b0;
  endtask

  function automatic int segment_requests(int seg);
    int total;
    total = 0;
    for (int s = 0; s < segment_swaths[seg]; s++)
      total += 8 * swath_width[segment_first_swath[seg] + s];
    return total;
  endfunction

  function automatic int answered_total();
    return port_answered[0] + port_answered[1] + port_answered[2] + port_answered[3];
  endfunction

  // segment in the background, a third answered
  task automatic start_midway(int seg);
    int goal;
    goal = segment_requests(seg) / 3 + 1;
    fork
      run_segment(seg, swaths_sent);
    join_none
    #0;
    while (run_active && answered_total() < goal)
      sync_core();
    core_cycles($urandom_range(7));
  endtask

  function automatic int empty_segment(int width, int halo, int rebalance);
    int seg;
    seg = new_segment();
    void'(empty_swath(seg, width, halo, rebalance));
    add_figure(segment_first_swath[seg], '0, 1'b1);
    finish_swath(segment_first_swath[seg]);
    return seg;
  endfunction

  // TESTS
  task automatic test_stream(bit raster);
    int first;
    int count;
    longint start_cycle;
    real in_rate;
    real out_rate;
    real port_rate;
    longint window;
    longint beats;
    int key;
    load_cases("workload", first, count);
    reset_all();
    start_cycle = cycle;
    for (int seg = first; seg < first + count; seg++) begin
      set_run(raster ? RASTER : SPREAD, 1'b0, 1'b0);
      ensure_config(segment_first_swath[seg]);
      in_measure = 1'b1;
      out_measure = 1'b1;
      run_plain(seg);
      in_measure = 1'b0;
      out_measure = 1'b0;
      check_counters($sformatf("workload segment %0d", seg - first));
    end

    // Output rate per port is its beats over the sum of its windows, one
    // window per swath from the port's first to its last beat of that swath,
    // both ends counted. Requests go out early and wait for their swath, so a
    // window never starts before the swath is loaded. The four port rates are
    // then averaged.
    out_rate = 0.0;
    for (int q = 0; q < 4; q++) begin
      window = 0;
      beats = 0;
      for (int gs = segment_first_swath[first]; gs < swath_width.size(); gs++) begin
        key = q * 65536 + gs;
        if (out_first.exists(key)) begin
          window += out_last[key] - out_first[key] + 1;
          beats += out_beats[key];
        end
      end
      port_rate = window == 0 ? 0.0 : 100.0 * beats / window;
      out_rate += port_rate / 4.0;
    end
    in_rate = in_beats == 0 ? 0.0 : 100.0 * in_beats / (in_last - in_first + 1);
    if (!raster) begin
      $display("FIGURE in_rate_pct %0.2f", in_rate);
      $display("FIGURE out_rate_pct %0.2f", out_rate);
      $display("FIGURE cycles %0d", cycle - start_cycle);
    end else begin
      $display("FIGURE raster_out_rate_pct %0.2f", out_rate);
    end
  endtask

  // Offers port q's next request after the given number of idle cycles and
  // returns one skew after the edge that takes its last beat.
  task automatic single_request(int q, int gap);
    int i;
    if (gap > 0)
      core_cycles(gap);
    i = port_next[q];
    rd_req_tile[q * 10 +: 10] = 10'(req_word[q][i]);
    rd_req_valid[q] = 1'b1;
    do
      sync_core();
    while (port_accepted[q] <= i);
    rd_req_valid[q] = 1'b0;
    while (port_answered[q] <= i)
      sync_core();
    port_next[q]++;
  endtask

  // Tile of partition p under the even map with the most records, other than skip
  function automatic int fullest_tile(int gs, int p, int skip);
    int best;
    int t;
    best = -1;
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < swath_width[gs]; c++) begin
        t = r * 64 + c;
        if (even_owner(swath_width[gs], c) == p && t != skip
            && (best < 0 || tile_count[gs * 512 + t] > tile_count[gs * 512 + best]))
          best = t;
      end
    return best;
  endfunction

  // One record in every tile of an 8-column swath, so that each partition
  // owns one column
  function automatic int one_record_segment();
    int seg;
    int gs;
    seg = new_segment();
    gs = new_swath(seg, 8, 0, 0, 1'b1);
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        own_figure(gs, make_figure(64 * r + 8, 64 * r + 24, 512 * c + 64, 512 * c + 256, 0, 0, 1'b0, 32'(400 + 8 * r + c)),
                   r == 7 && c == 7);
    seal_swath(gs);
    return seg;
  endfunction

  task automatic clear_requests();
    for (int j = 0; j < 4; j++) begin
      req_word[j].delete();
      req_gs[j].delete();
      req_core[j].delete();
      req_first[j].delete();
      req_count[j].delete();
      req_counted[j].delete();
      port_accept_cycle[j].delete();
      port_next[j] = 0;
      port_accepted[j] = 0;
      port_answered[j] = 0;
    end
  endtask

  // The port's listed requests, back to back from the current edge
  task automatic present_requests(int q);
    int i;
    while (port_next[q] < req_word[q].size()) begin
      i = port_next[q];
      rd_req_tile[q * 10 +: 10] = 10'(req_word[q][i]);
      rd_req_valid[q] = 1'b1;
      do
        sync_core();
      while (port_accepted[q] <= i);
      port_next[q]++;
    end
    rd_req_valid[q] = 1'b0;
  endtask

  // The last three requests of a swath meet. Port 0 requests every tile of
  // the one-record swath but three, one after another, and takes every beat.
  // Then the ports a, b and c present the requests for the three tiles left,
  // row 7 in the columns of partitions 1, 2 and 3, the first of each port in
  // one cycle; a port named twice presents its second request once its first
  // is accepted. No two of the three share a partition, and no request
  // shares a port with another in flight, so the first record of each comes
  // within 11 cycles. Returns the worst first-record latency of the three.
  task automatic swath_end_meeting(int seg, int port_a, int port_b, int port_c, output int worst);
    int base;
    int gs;
    int n;
    int edge_cycle;
    int earlier_worst;
    int last_port[3];
    last_port = '{port_a, port_b, port_c};
    base = swaths_sent;
    gs = segment_first_swath[seg];
    n = base;
    ensure_config(gs);
    sync_core();
    for (int f = swath_first_fig[gs]; f < swath_first_fig[gs] + swath_figs[gs]; f++)
      send_figure(f);
    wait_swath_ready(n);
    clear_requests();
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        if (!(r == 7 && c >= 1 && c <= 3))
          add_request(0, gs, n, r, c, 1'b0);
    for (int j = 0; j < 3; j++)
      add_request(last_port[j], gs, n, 7, j + 1, 1'b0);
    for (int j = 0; j < 61; j++)
      single_request(0, 0);
    core_cycles(4);
    earlier_worst = worst_latency;
    worst_latency = 0;
    latency_measure = 1'b1;
    fork
      present_requests(1);
      present_requests(2);
      present_requests(3);
    join
    wait_answers();
    core_cycles(2);
    latency_measure = 1'b0;
    worst = worst_latency;
    if (earlier_worst > worst_latency)
      worst_latency = earlier_worst;
    edge_cycle = port_accept_cycle[port_a][0];
    for (int j = 0; j < 3; j++)
      if (port_accept_cycle[last_port[j]][0] != edge_cycle)
        fail($sformatf("swath end case: port %0d's first request was not accepted at the edge of port %0d's", last_port[j], port_a));
    check_counters($sformatf("swath end, last requests on ports %0d, %0d and %0d", port_a, port_b, port_c));
  endtask

  task automatic test_latency();
    int first;
    int count;
    int base;
    int gs;
    int n;
    int q;
    int p;
    int t;
    int k;
    int wake_tile[8];
    int follow_tile[8];
    int part_latency[8];
    int wake_latency[8];
    bit taken[512];
    int seq_port[$];
    int seq_gap[$];
    int seq_part[$];
    int seq_wake[$];
    int seg_end;
    int end_latency[2];
    load_cases("latency", first, count);
    reset_all();
    set_run(RASTER, 1'b0, 1'b0);
    part_latency = '{default: 0};
    wake_latency = '{default: 0};
    for (int seg = first; seg < first + count; seg++) begin
      base = swaths_sent;
      build_requests(seg, base);
      for (int s = 0; s < segment_swaths[seg]; s++) begin
        gs = segment_first_swath[seg] + s;
        n = base + s;
        if (s == 0 || swath_new_config[gs])
          ensure_config(gs);
        sync_core();
        for (int f = swath_first_fig[gs]; f < swath_first_fig[gs] + swath_figs[gs]; f++)
          send_figure(f);
        wait_swath_ready(n);

        // Request order: for each partition after 120 idle cycles, its
        // fullest tile on port p mod 4, then at once on the same port a tile
        // of the partition in the other row; then every other tile in raster
        // order over the four ports, two cycles apart.
        for (int j = 0; j < 4; j++) begin
          req_word[j].delete();
          req_gs[j].delete();
          req_core[j].delete();
          req_first[j].delete();
          req_count[j].delete();
          req_counted[j].delete();
          port_accept_cycle[j].delete();
          port_next[j] = 0;
          port_accepted[j] = 0;
          port_answered[j] = 0;
        end
        seq_port.delete();
        seq_gap.delete();
        seq_part.delete();
        seq_wake.delete();
        taken = '{default: 1'b0};
        for (p = 0; p < 8; p++)
          wake_tile[p] = fullest_tile(gs, p, -1);
        for (p = 0; p < 8; p++) begin
          follow_tile[p] = fullest_tile(gs, (p + 4) % 8, wake_tile[(p + 4) % 8]);
          taken[follow_tile[p]] = 1'b1;
        end
        for (p = 0; p < 8; p++)
          if (taken[wake_tile[p]] || wake_tile[p] < 0 || follow_tile[p] < 0)
            fail("latency case: a partition's band has too few tiles for the wake requests");
        for (p = 0; p < 8; p++) begin
          taken[wake_tile[p]] = 1'b1;
          add_request(p % 4, gs, n, wake_tile[p] >> 6, wake_tile[p] & 63, 1'b0);
          seq_port.push_back(p % 4);
          seq_gap.push_back(120);
          seq_part.push_back(p);
          seq_wake.push_back(1);
          add_request(p % 4, gs, n, follow_tile[p] >> 6, follow_tile[p] & 63, 1'b0);
          seq_port.push_back(p % 4);
          seq_gap.push_back(0);
          seq_part.push_back((p + 4) % 8);
          seq_wake.push_back(0);
        end
        k = 0;
        for (int r = 0; r < 8; r++)
          for (int c = 0; c < swath_width[gs]; c++) begin
            t = r * 64 + c;
            if (taken[t])
              continue;
            add_request(k % 4, gs, n, r, c, 1'b0);
            seq_port.push_back(k % 4);
            seq_gap.push_back(2);
            seq_part.push_back(even_owner(swath_width[gs], c));
            seq_wake.push_back(0);
            k++;
          end
        if (seq_port.size() != 8 * swath_width[gs])
          fail("latency case: request list does not cover the swath");

        latency_measure = 1'b1;
        foreach (seq_port[j]) begin
          q = seq_port[j];
          single_request(q, seq_gap[j]);
          p = seq_part[j];
          if (first_latency[q] > part_latency[p])
            part_latency[p] = first_latency[q];
          if (seq_wake[j] != 0) begin
            wake_latency[p] = first_latency[q];
            if (req_count[q][port_next[q] - 1] == 0)
              fail($sformatf("latency case: the wake tile of partition %0d has no record", p));
          end
        end
        core_cycles(2);
        latency_measure = 1'b0;
      end
      check_counters($sformatf("latency segment %0d", seg - first));
    end

    // The last three requests of a swath on three ports, then on two
    seg_end = one_record_segment();
    swath_end_meeting(seg_end, 1, 2, 3, end_latency[0]);
    seg_end = one_record_segment();
    swath_end_meeting(seg_end, 1, 1, 3, end_latency[1]);

    for (p = 0; p < 8; p++)
      $display("FIGURE first_record_cycles_part%0d %0d", p, part_latency[p]);
    for (p = 0; p < 8; p++)
      $display("FIGURE wake_first_record_cycles_part%0d %0d", p, wake_latency[p]);
    $display("FIGURE swath_end_first_record_cycles_three_ports %0d", end_latency[0]);
    $display("FIGURE swath_end_first_record_cycles_two_ports %0d", end_latency[1]);
    $display("FIGURE first_record_cycles %0d", worst_latency);
    if (end_latency[0] > 11)
      fail($sformatf("last three requests of a swath on ports 1, 2 and 3: a first record after %0d cycles, limit 11", end_latency[0]));
    if (end_latency[1] > 11)
      fail($sformatf("last three requests of a swath on ports 1, 1 and 3: a first record after %0d cycles, limit 11", end_latency[1]));
    for (p = 0; p < 8; p++) begin
      if (part_latency[p] > 11)
        fail($sformatf("first record of a tile of partition %0d after %0d cycles, limit 11", p, part_latency[p]));
      if (wake_latency[p] > 11)
        fail($sformatf("first record after 120 idle cycles, partition %0d, after %0d cycles, limit 11", p, wake_latency[p]));
    end
    if (worst_latency > 11)
      fail($sformatf("first record after %0d cycles, limit 11", worst_latency));
  endtask

  // Beats over cycles with rd_rec_ready high and a beat owed, inside the
  // port's windows of the swaths from first to last
  function automatic real owed_rate(int q, int first, int last);
    longint cycles;
    longint beats;
    int key;
    cycles = 0;
    beats = 0;
    for (int gs = first; gs <= last; gs++) begin
      key = q * 65536 + gs;
      if (out_first.exists(key)) begin
        cycles += owed_last[key] - owed_first[key];
        beats += out_beats[key];
      end
    end
    return cycles == 0 ? 0.0 : 100.0 * beats / cycles;
  endfunction

  // Beats over all cycles of the port's windows, as out_rate_pct
  function automatic real window_rate(int q, int first, int last);
    longint cycles;
    longint beats;
    int key;
    cycles = 0;
    beats = 0;
    for (int gs = first; gs <= last; gs++) begin
      key = q * 65536 + gs;
      if (out_first.exists(key)) begin
        cycles += out_last[key] - out_first[key] + 1;
        beats += out_beats[key];
      end
    end
    return cycles == 0 ? 0.0 : 100.0 * beats / cycles;
  endfunction

  // Moves a port's request for a tile of row 0 to the head of its list.
  task automatic request_to_front(int q, int c);
    int i;
    i = 0;
    while (i < req_word[q].size() && (req_word[q][i] & 511) != c)
      i++;
    if (i == req_word[q].size()) begin
      fail($sformatf("port %0d has no request for tile (0, %0d)", q, c));
      return;
    end
    req_word[q].insert(0, req_word[q][i]);
    req_word[q].delete(i + 1);
    req_gs[q].insert(0, req_gs[q][i]);
    req_gs[q].delete(i + 1);
    req_core[q].insert(0, req_core[q][i]);
    req_core[q].delete(i + 1);
    req_first[q].insert(0, req_first[q][i]);
    req_first[q].delete(i + 1);
    req_count[q].insert(0, req_count[q][i]);
    req_count[q].delete(i + 1);
    req_counted[q].insert(0, req_counted[q][i]);
    req_counted[q].delete(i + 1);
  endtask

  // The first tile of port q's list alone after an idle period, with
  // rd_rec_ready low for the given cycles from the given edge after the one
  // that accepts its request
  task automatic stalled_tile(int q, int from, int cycles, int limit);
    longint accepted_at;
    core_cycles(120);
    rd_req_tile[q * 10 +: 10] = 10'(req_word[q][0]);
    rd_req_valid[q] = 1'b1;
    do
      sync_core();
    while (port_accepted[q] == 0);
    rd_req_valid[q] = 1'b0;
    accepted_at = port_accept_cycle[q][0];
    core_cycles(from - 1);
    rd_rec_ready[q] = 1'b0;
    core_cycles(cycles);
    rd_rec_ready[q] = 1'b1;
    while (port_answered[q] == 0)
      sync_core();
    port_next[q] = 1;
    $display("stall: %0d-record tile on port %0d held from edge %0d to %0d, last beat taken at edge %0d after the request",
             req_count[q][0], q, from, from + cycles - 1, last_take_cycle[q] - accepted_at);
    if (last_take_cycle[q] - accepted_at > limit)
      fail($sformatf("%0d beats on port %0d held by a stall took until edge %0d, not %0d",
                     req_count[q][0], q, last_take_cycle[q] - accepted_at, limit));
  endtask

  task automatic test_stall();
    int first;
    int count;
    int wfirst;
    int wcount;
    int seg;
    int gs;
    int base;
    real rate[4];
    load_cases("stall", first, count);
    load_cases("workload", wfirst, wcount);
    if (count != 2)
      fail("stall case needs two segments");
    reset_all();

    // a four-record tile with rd_rec_ready low from edge 10 to 39
    seg = first;
    gs = segment_first_swath[seg];
    base = swaths_sent;
    set_run(SPREAD, 1'b0, 1'b0);
    ensure_config(gs);
    sync_core();
    for (int f = swath_first_fig[gs]; f < swath_first_fig[gs] + swath_figs[gs]; f++)
      send_figure(f);
    wait_swath_ready(base);
    build_requests(seg, base);
    if (req_count[0][0] != 4)
      fail("stall case: the first tile of port 0 does not hold four records");
    stalled_tile(0, 10, 30, 43);

    // Twelve records of partition 3 on port 1, with rd_rec_ready low at edge
    // 14 alone. The beat held there goes through the FIFO, whose longer
    // credit loop leaves the select one cycle without a credit while the next
    // record waits behind the head. That beat in the FIFO covers the missing
    // pull, so the stall costs one cycle: beats from edge 11 to 23.
    request_to_front(1, 6);
    if (req_count[1][0] != 12)
      fail("stall case: tile (0, 6) does not hold twelve records");
    stalled_tile(1, 14, 1, 23);

    // the rest of the swath under random stalls
    set_run(SPREAD, 1'b0, 1'b0);
    run_stalls = 1'b1;
    run_send_figures = 1'b0;
    sync_core();
    run_built(seg, base);
    check_counters("stall, four-record tiles");

    // drain of pool pages while the next swath's pool pair writes run
    set_run(SPREAD, 1'b0, 1'b0);
    run_stalls = 1'b1;
    run_plain(first + 1);
    check_counters("stall, pool pages");

    // Workload over both rows. The reset gives the workload's first swath
    // the even map, since the occupancy of the swaths above would move
    // columns and put two ports on one partition.
    reset_all();
    for (seg = wfirst; seg < wfirst + wcount; seg++) begin
      set_run(ROWS, 1'b0, 1'b0);
      run_stalls = 1'b1;
      run_gaps = 1'b1;
      ensure_config(segment_first_swath[seg]);
      out_measure = 1'b1;
      run_plain(seg);
      out_measure = 1'b0;
      check_counters($sformatf("stall, workload segment %0d", seg - wfirst));
    end
    for (int q = 0; q < 4; q++) begin
      rate[q] = owed_rate(q, segment_first_swath[wfirst], swath_width.size() - 1);
      $display("stall: port %0d took beats in %0.2f%% of the cycles with rd_rec_ready high and a beat owed", q, rate[q]);
      $display("FIGURE stall_out_rate_pct_port%0d %0.2f", q, rate[q]);
    end
    for (int q = 0; q < 4; q++)
      if (rate[q] < 75.0)
        fail($sformatf("port %0d under stalls took beats in %0.2f%% of its ready cycles, below 75%%", q, rate[q]));
  endtask

  task automatic test_rows();
    int first;
    int count;
    int last_full;
    real rate;
    real empty_rate;
    load_cases("rows", first, count);
    reset_all();
    set_run(ROWS, 1'b0, 1'b0);
    ensure_config(segment_first_swath[first]);
    out_measure = 1'b1;
    for (int seg = first; seg < first + count; seg++)
      run_plain(seg);
    out_measure = 1'b0;
    check_counters("rows");

    // The last swath is the empty one.
    last_full = swath_width.size() - 2;
    for (int q = 0; q < 4; q++) begin
      rate = window_rate(q, segment_first_swath[first], last_full);
      empty_rate = window_rate(q, last_full + 1, last_full + 1);
      $display("FIGURE rows_out_rate_pct_port%0d %0.2f", q, rate);
      $display("FIGURE rows_empty_out_rate_pct_port%0d %0.2f", q, empty_rate);
      if (rate < 100.0)
        fail($sformatf("port %0d alternating rows on one- and two-record tiles reached %0.2f%%, not 100%%", q, rate));
    end
  endtask

  task automatic test_idle();
    int seg;
    seg = empty_segment(16, 4, 1);
    reset_all();
    set_run(SPREAD, 1'b0, 1'b0);
    run_plain(seg);
    check_counters("before idle");
    core_cycles(50);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    for (int i = 0; i < 2000; i++) begin
      sync_core();
      if (!fig_tready || rd_rec_valid != 0 || rd_req_ready != 4'hF || ahb_irq || !ahb_hreadyout)
        fail("ports moved while the block was idle");
      last_progress = cycle;
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    seg = empty_segment(16, 4, 1);
    run_plain(seg);
    check_counters("after idle");
  endtask

  function automatic int next_matching(int first, int count, int seg);
    int candidate;
    int gs;
    for (int i = 1; i <= count; i++) begin
      candidate = first + (seg + i - first) % count;
      gs = segment_first_swath[candidate];
      if (core_cfg_known && swath_width[gs] == core_width && swath_halo[gs] == core_halo && swath_rebalance[gs] == core_rebalance)
        return candidate;
    end
    return -1;
  endfunction

  task automatic test_resets();
    int first;
    int count;
    int seg;
    int sweep;
    int transfer_cycles;
    int alt;
    int check_seg;
    bit [31:0] data;
    bit error;
    int width[2];
    int halo[2];
    load_cases("resets", first, count);
    seg = first;

    // power-on
    reset_all();
    set_run(SPREAD, 1'b1, 1'b1);
    run_plain(seg);
    check_counters("after power-on reset");

    // core reset alone in mid-traffic, back without a commit
    seg = first + (seg + 1 - first) % count;
    start_midway(seg);
    apply_reset(1'b1, 1'b0, 1'b0);
    seg = next_matching(first, count, seg);
    if (seg < 0) begin
      fail("resets case has no segment with the committed configuration");
      return;
    end
    run_segment(seg, 0);
    check_counters("after core reset");

    // fabric reset alone in mid-traffic, the segment goes on
    seg = first + (seg + 1 - first) % count;
    start_midway(seg);
    sync_fab();
    apply_reset(1'b0, 1'b1, 1'b0);
    read_expect(CTRL_ADDR, 32'h1, 32'hFFFF_FFFF, "CTRL after fabric reset");
    read_expect(WIDTH_ADDR, 32'd64, 32'hFFFF_FFFF, "WIDTH after fabric reset");
    read_expect(HALO_ADDR, 32'd0, 32'hFFFF_FFFF, "HALO after fabric reset");
    read_expect(COMMIT_ADDR, 32'd0, 32'hFFFF_FFFF, "COMMIT after fabric reset");
    read_expect(IRQ_EN_ADDR, 32'd0, 32'hFFFF_FFFF, "IRQ_EN after fabric reset");
    while (run_active)
      sync_core();
    check_counters("after fabric reset");

    // the core keeps its configuration without a commit
    seg = next_matching(first, count, seg);
    if (seg < 0) begin
      fail("resets case has no segment with the applied configuration");
      return;
    end
    run_plain(seg);
    check_counters("second segment after fabric reset");

    // a core reset after a fabric reset finds no committed set
    apply_reset(1'b0, 1'b1, 1'b0);
    repeat (20) @(posedge fab_clk);
    apply_reset(1'b1, 1'b0, 1'b0);
    offer_figure(swath_first_fig[segment_first_swath[seg]]);
    for (int i = 0; i < 300; i++) begin
      sync_core();
      if (fig_tready || rd_req_ready != 0)
        fail("core configured itself after a fabric reset cleared the committed set");
    end
    idle_figure();
    configure(swath_width[segment_first_swath[seg]], swath_halo[segment_first_swath[seg]],
              swath_rebalance[segment_first_swath[seg]]);
    run_plain(seg);
    check_counters("after core reset with no committed set");

    // both resets in mid-traffic, configured concurrently with the first beat
    seg = first + (seg + 1 - first) % count;
    start_midway(seg);
    apply_reset(1'b1, 1'b1, 1'b0);
    seg = first + (seg + 1 - first) % count;
    core_cfg_known = 1'b1;
    core_width = swath_width[segment_first_swath[seg]];
    core_halo = swath_halo[segment_first_swath[seg]];
    core_rebalance = swath_rebalance[segment_first_swath[seg]];
    fork
      run_segment(seg, 0);
      begin
        repeat (6) @(posedge fab_clk);
        configure(core_width, core_halo, core_rebalance);
      end
    join
    check_counters("after both resets");

    // transfer length
    width[0] = core_width;
    halo[0] = core_halo;
    width[1] = core_width == 24 ? 20 : 24;
    halo[1] = core_halo == 9 ? 5 : 9;
    write_expect(WIDTH_ADDR, width[0], 1'b0, "WIDTH");
    write_expect(HALO_ADDR, halo[0], 1'b0, "HALO");
    write_expect(CTRL_ADDR, 32'd0, 1'b0, "CTRL");
    ahb_get();
    ahb_raw(1'b1, COMMIT_ADDR, 3'd2, 32'd1, data, error);
    transfer_cycles = 0;
    do begin
      ahb_raw(1'b0, COMMIT_ADDR, 3'd2, 32'd0, data, error);
      transfer_cycles += 2;
    end while (data[0] && transfer_cycles < 400);
    ahb_put();
    if (transfer_cycles >= 400)
      fail("COMMIT.BUSY never cleared");
    committed_valid = 1'b1;

    // fabric reset at each cycle offset of a configuration transfer
    alt = 1;
    for (sweep = 0; sweep <= transfer_cycles + 2 && sweep < 24; sweep++) begin
      write_expect(WIDTH_ADDR, width[alt], 1'b0, "WIDTH");
      write_expect(HALO_ADDR, halo[alt], 1'b0, "HALO");
      write_expect(CTRL_ADDR, 32'd0, 1'b0, "CTRL");
      ahb_get();
      ahb_raw(1'b1, COMMIT_ADDR, 3'd2, 32'd1, data, error);
      if (error)
        fail("COMMIT in the sweep got ERROR");
      repeat (sweep) sync_fab();
      apply_reset(1'b0, 1'b1, 1'b1);
      repeat (40) @(posedge fab_clk);
      sync_core();
      check_seg = empty_segment(8, 0, 0);
      send_figure(swath_first_fig[segment_first_swath[check_seg]]);
      repeat (40) @(posedge fab_clk);
      ahb_read(STATUS_ADDR, data, error);
      if (error)
        fail("STATUS read in the sweep got ERROR");
      if (data[15:8] == width[alt] && data[19:16] == halo[alt]) begin
        core_width = width[alt];
        core_halo = halo[alt];
      end else if (sweep == 0 && data[15:8] == width[1 - alt] && data[19:16] == halo[1 - alt]) begin
        core_width = width[1 - alt];
        core_halo = halo[1 - alt];
      end else begin
        fail($sformatf("fabric reset %0d cycles into a transfer: core applied width %0d halo %0d, committed %0d and %0d",
                       sweep, data[15:8], data[19:16], width[alt], halo[alt]));
      end
      core_rebalance = 0;
      swath_width[segment_first_swath[check_seg]] = core_width;
      swath_halo[segment_first_swath[check_seg]] = core_halo;
      applied_known = 1'b1;
      applied_width = core_width;
      applied_halo = core_halo;
      set_run(SPREAD, 1'b0, 1'b0);
      run_send_figures = 1'b0;
      sync_core();
      run_segment(check_seg, swaths_sent - 1);
      alt = core_width == width[1] ? 0 : 1;
    end
    check_counters("after the fabric reset sweep");

    // back to the case data
    seg = first + (seg + 1 - first) % count;
    set_run(SPREAD, 1'b1, 1'b1);
    core_cfg_known = 1'b0;
    run_plain(seg);
    check_counters("after the sweep");
  endtask

  task automatic check_rw(string what);
    read_expect(CTRL_ADDR, model_ctrl, 32'hFFFF_FFFF, {what, ", CTRL"});
    read_expect(WIDTH_ADDR, model_width, 32'hFFFF_FFFF, {what, ", WIDTH"});
    read_expect(HALO_ADDR, model_halo, 32'hFFFF_FFFF, {what, ", HALO"});
    read_expect(IRQ_EN_ADDR, model_irq_en, 32'hFFFF_FFFF, {what, ", IRQ_EN"});
  endtask

  task automatic write_model(bit [11:0] addr, bit [31:0] value);
    write_expect(addr, value, 1'b0, $sformatf("write 0x%03h", addr));
    case (addr)
      CTRL_ADDR: model_ctrl = value & 32'h1;
      WIDTH_ADDR: model_width = value & 32'h7F;
      HALO_ADDR: model_halo = value & 32'hF;
      IRQ_EN_ADDR: model_irq_en = value & 32'hF;
      default: ;
    endcase
  endtask

  task automatic test_regs();
    int seg;
    int gs0;
    int gs1;
    bit [11:0] status_regs[9];

    // rejected, null and reconfigured swaths
    seg = new_segment();
    gs0 = empty_swath(seg, 8, 2, 0);
    add_figure(gs0, make_figure(40, 20, 0, 100, 0, 0, 1'b0, 32'h0BAD_0001), 1'b0);
    add_figure(gs0, make_figure(100, 100, 10, 20, 0, 0, 1'b1, 32'h0000_0011), 1'b0);
    add_figure(gs0, make_figure(0, 30, 900, 100, 0, 0, 1'b0, 32'h0BAD_0002), 1'b1);
    finish_swath(gs0);
    gs1 = empty_swath(seg, 20, 5, 1);
    add_figure(gs1, make_figure(10, 10, 0, 0, 0, 0, 1'b0, 32'h0000_0021), 1'b1);
    finish_swath(gs1);

    // defaults with a beat waiting
    reset_all();
    fork
      send_figure(swath_first_fig[gs0]);
    join_none
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_rw("reset values");
    read_expect(COMMIT_ADDR, 32'd0, 32'hFFFF_FFFF, "COMMIT reset value");
    read_expect(ERROR_ADDR, 32'd0, 32'hFFFF_FFFF, "ERROR reset value");
    status_expect(1'b1, 0, -1, 0, "STATUS before configuration");
    read_expect(FIGURES_ADDR, 32'd0, 32'hFFFF_FFFF, "FIGURES reset value");
    read_expect(SWATHS_ADDR, 32'd0, 32'hFFFF, "SWATHS reset value");
    read_expect(DROPPED_ADDR, 32'd0, 32'hFFFF, "DROPPED reset value");
    read_expect(DUPS_ADDR, 32'd0, 32'hFFFF, "DUPS reset value");
    read_expect(RANGES_ADDR, 32'd0, 32'hFFFF, "RANGES reset value");
    read_expect(REJECTS_ADDR, 32'd0, 32'hFFFF, "REJECTS reset value");
    read_expect(ROW_SPLITS_ADDR, 32'd0, 32'hFFFF, "ROW_SPLITS reset value");
    if (ahb_irq)
      fail("ahb_irq high after reset");

    // read and write fields
    write_model(CTRL_ADDR, 32'hFFFF_FFFF);
    write_model(WIDTH_ADDR, 32'hFFFF_FFFF);
    write_model(HALO_ADDR, 32'hFFFF_FFFF);
    write_model(IRQ_EN_ADDR, 32'hFFFF_FFF0);
    check_rw("all ones");
    write_model(CTRL_ADDR, 32'hFFFF_FFFE);
    write_model(WIDTH_ADDR, 32'h0000_0055);
    write_model(HALO_ADDR, 32'h0000_000A);
    write_model(IRQ_EN_ADDR, 32'h0000_0005);
    check_rw("pattern");
    write_model(IRQ_EN_ADDR, 32'h0);
    write_expect(ERROR_ADDR, 32'hF, 1'b0, "ERROR clear with no bit set");
    read_expect(ERROR_ADDR, 32'd0, 32'hFFFF_FFFF, "ERROR");

    // a read in the data phase of a write sees the write
    ahb_get();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = WIDTH_ADDR;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    #FAB_SKEW;
    ahb_hwdata = 32'h2A;
    ahb_hwrite = 1'b0;
    ahb_haddr = WIDTH_ADDR;
    ahb_htrans = 2'b10;
    @(posedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp)
      fail("pipelined write got no OKAY");
    #FAB_SKEW;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    if (ahb_hrdata != 32'h2A)
      fail($sformatf("read after a pipelined write gave %h", ahb_hrdata));
    #FAB_SKEW;
    ahb_put();
    model_width = 32'h2A;

    // no transfer: IDLE, BUSY, hsel low, hready low
    ahb_get();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = CTRL_ADDR;
    ahb_hwrite = 1'b1;
    sync_fab();
    ahb_hwdata = 32'h1;
    ahb_htrans = 2'b01;
    sync_fab();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    sync_fab();
    ahb_hsel = 1'b1;
    hready_block = 1'b1;
    sync_fab();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    hready_block = 1'b0;
    sync_fab();
    ahb_put();
    check_rw("after cycles with no transfer");

    // illegal accesses
    access_error(1'b0, 12'h01C, 3'd2, "hole");
    access_error(1'b1, 12'h01C, 3'd2, "hole");
    access_error(1'b0, 12'h044, 3'd2, "past the map");
    access_error(1'b1, 12'h044, 3'd2, "past the map");
    access_error(1'b0, 12'hFFC, 3'd2, "top of the space");
    access_error(1'b1, 12'h005, 3'd2, "unaligned");
    access_error(1'b0, 12'h00A, 3'd2, "unaligned");
    access_error(1'b1, 12'h00B, 3'd2, "unaligned");
    access_error(1'b1, CTRL_ADDR, 3'd0, "byte size");
    access_error(1'b1, WIDTH_ADDR, 3'd1, "halfword size");
    access_error(1'b1, HALO_ADDR, 3'd3, "doubleword size");
    access_error(1'b0, ID_ADDR, 3'd0, "byte size");
    access_error(1'b1, ID_ADDR, 3'd2, "read-only");
    status_regs = '{STATUS_ADDR, FIGURES_ADDR, SWATHS_ADDR, DROPPED_ADDR, DUPS_ADDR, RANGES_ADDR,
                    REJECTS_ADDR, REJECT_ID_ADDR, ROW_SPLITS_ADDR};
    foreach (status_regs[i])
      access_error(1'b1, status_regs[i], 3'd2, "read-only");
    check_rw("after illegal accesses");
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");

    // refused commits
    write_model(WIDTH_ADDR, 7);
    access_error(1'b1, COMMIT_ADDR, 3'd2, "commit with width 7");
    write_model(WIDTH_ADDR, 65);
    access_error(1'b1, COMMIT_ADDR, 3'd2, "commit with width 65");
    write_model(WIDTH_ADDR, 8);
    write_expect(COMMIT_ADDR, 32'd0, 1'b0, "COMMIT write of 0");
    read_expect(COMMIT_ADDR, 32'd0, 32'hFFFF_FFFF, "COMMIT after refused commits");
    check_rw("after refused commits");
    if (fig_tready)
      fail("fig_tready high with no committed configuration");

    // commit, and a second commit while the first is in flight
    write_model(HALO_ADDR, 2);
    write_model(CTRL_ADDR, 0);
    write_expect(COMMIT_ADDR, 32'd1, 1'b0, "COMMIT");
    core_cfg_valid = 1'b1;
    access_error(1'b1, COMMIT_ADDR, 3'd2, "commit while BUSY");
    wait_commit_done();
    set_delivered(8, 2);
    committed_valid = 1'b1;
    committed_width = 8;
    committed_halo = 2;
    committed_rebalance = 0;
    core_cfg_known = 1'b1;
    core_width = 8;
    core_halo = 2;
    core_rebalance = 0;

    // a write without commit and a commit in mid-swath wait for the next swath
    sync_core();
    while (figs_accepted == 0)
      sync_core();
    send_figure(swath_first_fig[gs0] + 1);
    repeat (20) @(posedge fab_clk);
    status_expect(1'b1, 0, 8, 2, "STATUS in the first swath");
    write_model(WIDTH_ADDR, 20);
    write_model(HALO_ADDR, 5);
    write_model(CTRL_ADDR, 1);
    repeat (20) @(posedge fab_clk);
    status_expect(1'b1, 0, 8, 2, "STATUS after a write without commit");
    write_expect(COMMIT_ADDR, 32'd1, 1'b0, "COMMIT in mid-swath");
    wait_commit_done();
    set_delivered(20, 5);
    committed_width = 20;
    committed_halo = 5;
    committed_rebalance = 1;
    core_width = 20;
    core_halo = 5;
    core_rebalance = 1;
    repeat (20) @(posedge fab_clk);
    status_expect(1'b1, 0, 8, 2, "STATUS after a commit in mid-swath");
    sync_core();
    send_figure(swath_first_fig[gs0] + 2);
    repeat (40) @(posedge fab_clk);
    status_expect(1'b1, 1, 20, 5, "STATUS with one swath ready");
    sync_core();
    send_figure(swath_first_fig[gs1]);
    repeat (40) @(posedge fab_clk);
    status_expect(1'b1, 2, 20, 5, "STATUS with two swaths ready");

    // requests with a duplicate and out-of-range columns
    set_run(SPREAD, 1'b1, 1'b1);
    run_send_figures = 1'b0;
    run_errors = 1'b1;
    sync_core();
    build_requests(seg, 0);
    run_errors = 1'b0;
    run_active = 1'b1;
    ports_done = 1'b0;
    fork
      begin
        fork
          port_driver(0);
          port_driver(1);
          port_driver(2);
          port_driver(3);
        join
        wait_answers();
        ports_done = 1'b1;
      end
      ready_driver();
    join
    run_active = 1'b0;

    // interrupt follows ERROR and IRQ_EN
    repeat (40) @(posedge fab_clk);
    read_expect(ERROR_ADDR, 32'hE, 32'hFFFF_FFFF, "ERROR after the error traffic");
    check_irq("IRQ_EN 0");
    write_model(IRQ_EN_ADDR, 32'h2);
    check_irq("IRQ_EN DUP");
    write_expect(ERROR_ADDR, 32'h2, 1'b0, "ERROR clear of DUP");
    exp_error[DUP_BIT] = 1'b0;
    read_expect(ERROR_ADDR, 32'hC, 32'hFFFF_FFFF, "ERROR after DUP clear");
    check_irq("after DUP clear");
    write_model(IRQ_EN_ADDR, 32'h1);
    check_irq("IRQ_EN DROP");
    write_model(IRQ_EN_ADDR, 32'h8);
    check_irq("IRQ_EN REJECT");
    write_expect(ERROR_ADDR, 32'h0, 1'b0, "ERROR write of 0");
    read_expect(ERROR_ADDR, 32'hC, 32'hFFFF_FFFF, "ERROR after a write of 0");
    check_irq("after a write of 0");
    write_expect(ERROR_ADDR, 32'hF, 1'b0, "ERROR clear");
    exp_error = '0;
    read_expect(ERROR_ADDR, 32'h0, 32'hFFFF_FFFF, "ERROR after clear");
    check_irq("after clear");
    write_model(IRQ_EN_ADDR, 32'h0);
    check_counters("after the error traffic");

    // long core reset: status reads fail without wait, registers still work
    ahb_get();
    run_abort = 1'b1;
    core_rst_n = 1'b0;
    ahb_put();
    repeat (10) @(posedge fab_clk);
    foreach (status_regs[i])
      access_error(1'b0, status_regs[i], 3'd2, "status read in core reset");
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID in core reset");
    write_model(IRQ_EN_ADDR, 32'hF);
    check_rw("in core reset");
    sync_core();
    run_abort = 1'b0;
    core_rst_n = 1'b1;
    core_cfg_valid = 1'b1;
    core_cfg_known = 1'b1;
    set_delivered(20, 5);
    repeat (60) @(posedge fab_clk);
    status_expect(1'b1, 0, 20, 5, "STATUS after core reset");
    read_expect(ERROR_ADDR, 32'h0, 32'hFFFF_FFFF, "ERROR after core reset");
    check_irq("after core reset");
    write_model(IRQ_EN_ADDR, 32'h0);
    check_counters("after core reset");

    // the committed set came back by itself
    seg = empty_segment(20, 5, 1);
    set_run(SPREAD, 1'b0, 1'b0);
    run_plain(seg);
    check_counters("after reload");
  endtask

  // A 64-column swath that fills all 88 pages of every partition. Filler
  // figures in one tile row take the 24 bank pages and the first 32 pool pages,
  // so the tiles of four other rows start on pool pages 56 to 87 and take a
  // second record through their tail. The right end of those figures is pulled
  // in by up to three columns, so that most of them end inside a band.
  function automatic int tail_segment(bit low_rows);
    int seg;
    int gs;
    int filler_row;
    int y0;
    int r;
    seg = new_segment();
    gs = new_swath(seg, 64, 0, 0, 1'b1);
    filler_row = low_rows ? 7 : 0;
    for (int j = 0; j < 56; j++) begin
      y0 = 64 * filler_row + j % 40;
      own_figure(gs, make_figure(y0, y0 + 1 + j % 23, j, 32767, 0, 0, j[0], 32'(200 + j)), 1'b0);
    end
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 4; i++) begin
        r = low_rows ? i : 4 + i;
        own_figure(gs, make_figure(64 * r + 2 * k + 1, 64 * r + 2 * k + 21, 0, 512 * (64 - (r + k) % 4) - 1, 0, 0, k[0],
                                   32'(100 + 8 * k + r)),
                   k == 1 && i == 3);
      end
    seal_swath(gs);
    return seg;
  endfunction

  // One piece in every band whose right edge leaves the record range, so it
  // goes row by row. It waits in the corner stage behind a piece over four
  // columns, while a piece with another left slope follows it.
  function automatic int split_segment();
    int seg;
    int gs;
    int c;
    seg = new_segment();
    gs = new_swath(seg, 64, 0, 0, 1'b1);
    for (int p = 0; p < 8; p++) begin
      c = 8 * p + 1;
      own_figure(gs, make_figure(64 * p + 4, 64 * p + 12, 512 * (c - 1) + 16, 512 * (c + 2) + 100, 0, 0, 1'b0, 32'(310 + p)), 1'b0);
      own_figure(gs, make_figure(64 * p, 64 * p + 64, 512 * c, 512 * c + 2000, 0, 4, p[0], 32'(300 + p)), 1'b0);
      own_figure(gs, make_figure(64 * p + 20, 64 * p + 40, 512 * (c + 5) + 40, 512 * (c + 5) + 200, 3, 3, 1'b1, 32'(320 + p)), p == 7);
    end
    seal_swath(gs);
    return seg;
  endfunction

  // Three 8-column swaths with 80 records in every tile. Each swath needs 56
  // pool pages per partition, so the next one waits for pages that the drain
  // hands back.
  function automatic int pool_segment();
    int seg;
    int gs;
    int xl;
    seg = new_segment();
    for (int s = 0; s < 3; s++) begin
      gs = new_swath(seg, 8, 0, 0, s == 0);
      for (int f = 0; f < 80; f++)
        for (int h = 0; h < 2; h++)
          for (int c = 0; c < 8; c++) begin
            xl = 512 * c + 2 * ((f + 7 * s) % 40);
            own_figure(gs, make_figure(256 * h, 256 * h + 256, xl, xl + 16 + f, 1, 1, 1'((f + s) & 1), 32'(s * 4096 + f * 16 + h * 8 + c)),
                       f == 79 && h == 1 && c == 7);
          end
      seal_swath(gs);
    end
    return seg;
  endfunction

  // Partition 7 holds 320 records of the first 8-column swath, so the one
  // record of the third waits for that bank's drain with the third's end
  // marker right behind it. The fourth swath, 16 columns wide, reaches the
  // partition meanwhile with a band of two columns, and the fifth needs the
  // bank of the third.
  function automatic int width_change_segment();
    int seg;
    int gs;
    seg = new_segment();
    gs = new_swath(seg, 8, 0, 0, 1'b1);
    for (int k = 0; k < 40; k++)
      own_figure(gs, make_figure(0, 512, 512 * 7 + 8 * k, 512 * 7 + 8 * k + 40, 0, 0, k[0], 32'(400 + k)), k == 39);
    seal_swath(gs);
    gs = new_swath(seg, 8, 0, 0, 1'b0);
    own_figure(gs, make_figure(70, 90, 100, 300, 0, 0, 1'b0, 32'd450), 1'b1);
    seal_swath(gs);
    gs = new_swath(seg, 8, 0, 0, 1'b0);
    own_figure(gs, make_figure(200, 220, 512 * 7 + 100, 512 * 7 + 300, 0, 0, 1'b1, 32'd451), 1'b1);
    seal_swath(gs);
    gs = new_swath(seg, 16, 0, 0, 1'b1);
    for (int c = 0; c < 16; c++)
      own_figure(gs, make_figure(64 * (c % 8) + 10, 64 * (c % 8) + 30, 512 * c + 60, 512 * c + 200, 0, 0, c[0], 32'(460 + c)), c == 15);
    seal_swath(gs);
    gs = new_swath(seg, 16, 0, 0, 1'b0);
    own_figure(gs, make_figure(300, 320, 512 * 15 + 60, 512 * 15 + 200, 0, 0, 1'b0, 32'd480), 1'b1);
    seal_swath(gs);
    return seg;
  endfunction

  task automatic test_capacity();
    int first;
    int count;
    int seg;
    load_cases("capacity", first, count);
    if (count != 4)
      fail("capacity case needs four segments");
    for (int seg = first; seg < first + count; seg++) begin
      reset_all();
      write_model(IRQ_EN_ADDR, 32'h1);
      set_run(SPREAD, seg > first, 1'b0);

      // The fourth segment's first swath sits at the move threshold, and a
      // column moved on its occupancy would drop records of the second.
      run_swath_wait = seg == first + 3;
      run_plain(seg);
      if (seg == first + 1 && exp_dropped == 0)
        fail("capacity segment 2 drops no record");
      check_counters($sformatf("capacity segment %0d", seg - first + 1));
    end

    // every page taken, late tails in both halves of the table
    for (int low_rows = 0; low_rows < 2; low_rows++) begin
      seg = tail_segment(low_rows);
      reset_all();
      set_run(SPREAD, 1'b0, 1'b0);
      run_plain(seg);
      check_counters($sformatf("late tails, low rows %0d", low_rows));
    end

    seg = split_segment();
    set_run(SPREAD, 1'b0, 1'b0);
    run_plain(seg);
    check_counters("row splits in every band");

    // pool pages handed back and taken again
    seg = pool_segment();
    reset_all();
    set_run(SPREAD, 1'b0, 1'b0);
    run_plain(seg);
    check_counters("pool reuse");

    // a new width behind a swath that waits for its bank
    seg = width_change_segment();
    reset_all();
    set_run(SPREAD, 1'b0, 1'b0);
    run_plain(seg);
    check_counters("new width behind a waiting swath");
  endtask

  // Every swath of the segment is binned alone, and port 3 offers the
  // swath's last request only after the given number of cycles with no
  // traffic.
  task automatic run_late_last(int seg, int gap);
    int base;
    int n;
    int gs;
    base = swaths_sent;
    set_run(SPREAD, 1'b0, 1'b0);
    build_requests(seg, base);
    for (int s = 0; s < segment_swaths[seg]; s++) begin
      gs = segment_first_swath[seg] + s;
      n = base + s;
      if (s == 0)
        ensure_config(gs);
      sync_core();
      for (int f = swath_first_fig[gs]; f < swath_first_fig[gs] + swath_figs[gs]; f++)
        send_figure(f);
      for (int q = 0; q < 4; q++) begin
        port_stop[q] = port_next[q];
        while (port_stop[q] < req_word[q].size() && req_core[q][port_stop[q]] == n)
          port_stop[q]++;
      end
      port_stop[3]--;
      fork
        port_driver(0);
        port_driver(1);
        port_driver(2);
        port_driver(3);
      join
      for (int q = 0; q < 4; q++)
        while (port_answered[q] < port_stop[q])
          sync_core();
      core_cycles(gap);
      port_stop[3]++;
      port_driver(3);
      while (port_answered[3] < port_stop[3])
        sync_core();
    end
  endtask

  task automatic test_boundary();
    int first;
    int count;
    int wake_first;
    int wake_count;
    load_cases("boundary", first, count);
    load_cases("wake", wake_first, wake_count);
    if (wake_count != 4)
      fail("wake case needs four segments");
    reset_all();
    for (int seg = first; seg < first + count; seg++) begin
      set_run(UNEVEN, 1'b1, 1'b1);
      run_sparse = 1'b1;
      run_plain(seg);
      check_counters($sformatf("boundary segment %0d", seg - first));
    end

    // Twelve requests a port wait for a swath that partition 7 bins long
    // after the others have loaded it and drained the one before.
    set_run(SPREAD, 1'b0, 1'b0);
    longest_quiet = 0;
    run_plain(wake_first);
    $display("boundary: requests outstanding with no transfer for %0d cycles", longest_quiet);
    if (longest_quiet < 30)
      fail($sformatf("late partition case: the ports waited only %0d cycles", longest_quiet));
    check_counters("late partition");

    // the last request of each of six swaths after an idle period
    run_late_last(wake_first + 1, 20);
    check_counters("late last requests");

    // a width committed while idle, with beats at once
    core_cycles(120);
    set_run(SPREAD, 1'b0, 1'b0);
    run_plain(wake_first + 2);
    check_counters("width committed while idle");

    // a width committed while idle, with beats 120 idle cycles later
    core_cycles(120);
    ensure_config(segment_first_swath[wake_first + 3]);
    core_cycles(120);
    set_run(SPREAD, 1'b0, 1'b0);
    run_plain(wake_first + 3);
    check_counters("width committed while idle, beats later");
  endtask

  task automatic test_errors();
    int first;
    int count;
    load_cases("errors", first, count);
    reset_all();
    for (int seg = first; seg < first + count; seg++) begin
      set_run(seg % 2 == 0 ? SPREAD : UNEVEN, 1'b1, 1'b1);
      run_errors = 1'b1;
      run_plain(seg);
      run_errors = 1'b0;
      check_counters($sformatf("errors segment %0d", seg - first));

      // fabric reset with counters set
      apply_reset(1'b0, 1'b1, 1'b0);
      repeat (60) @(posedge fab_clk);
      read_expect(ERROR_ADDR, 32'd0, 32'hFFFF_FFFF, "ERROR after a fabric reset");
      read_expect(DUPS_ADDR, 32'(16'(exp_dups)), 32'hFFFF_FFFF, "DUPS after a fabric reset");
      core_cfg_known = 1'b0;
      ensure_config(segment_first_swath[seg]);

      // core reset clears the counters
      apply_reset(1'b1, 1'b0, 1'b0);
      repeat (60) @(posedge fab_clk);
      read_expect(ERROR_ADDR, 32'd0, 32'hFFFF_FFFF, "ERROR after a core reset");
      read_expect(DUPS_ADDR, 32'd0, 32'hFFFF_FFFF, "DUPS after a core reset");
    end
  endtask

  task automatic test_protocol();
    int first;
    int count;
    bit held;
    load_cases("protocol", first, count);
    reset_all();
    held = 1'b0;
    for (int seg = first; seg < first + count; seg++) begin
      set_run(SHARED, 1'b1, 1'b1);
      run_long_stall = seg == first;
      if (segment_swaths[seg] >= 2 && !held) begin
        run_hold_swath = segment_first_swath[seg] + 1;
        held = 1'b1;
      end
      run_plain(seg);
      check_counters($sformatf("protocol segment %0d", seg - first));
    end
    if (!held)
      fail("protocol case has no segment of two swaths for the blocked port");
  endtask

  // MAIN
  string test = "";
  bit test_chosen = 1'b0;
  bit test_over = 1'b0;

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!(test inside {"workload", "raster", "latency", "idle", "resets", "regs", "capacity", "boundary", "errors",
                       "protocol", "stall", "rows"}))
      fail({"unknown test ", test});
    test_chosen = 1'b1;
    wait (test_over);
    core_cycles(20);
    if (rd_rec_valid != 0)
      fail("record beat left after the run");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // Each test runs from a block of its own. Verilator inlines every task
  // call, and one block for all tests made a simulation function too large
  // to compile in reasonable time.
  initial begin
    wait (test_chosen);
    if (test == "workload" || test == "raster") begin
      test_stream(test == "raster");
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "latency") begin
      test_latency();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "idle") begin
      test_idle();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "resets") begin
      test_resets();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "regs") begin
      test_regs();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "capacity") begin
      test_capacity();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "boundary") begin
      test_boundary();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "errors") begin
      test_errors();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "protocol") begin
      test_protocol();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "stall") begin
      test_stall();
      test_over = 1'b1;
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "rows") begin
      test_rows();
      test_over = 1'b1;
    end
  end

endmodule
