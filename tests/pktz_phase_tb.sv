// Checks that the divided clocks of every lane stay in phase with the top's across line and hclk resets.
module pktz_phase_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import pktz_pkg::*;

  localparam int      TOP            = LANES;  // index of the top's dividers
  localparam int      WINDOW         = 240;    // clk_line cycles checked after each release
  localparam int      POWER_ON_LIMIT = 24;     // clk_line cycles until the dividers are known
  localparam int      MAX_CASES      = 16;
  localparam int      MAX_REPORTS    = 12;
  localparam realtime LINE_PERIOD    = 0.8889;
  localparam realtime SAMPLE_DELAY   = 0.1;
  localparam realtime EDGE_TOLERANCE = 0.001;

  // CLOCKS
  logic clk_line;
  logic hclk;

  initial begin
    clk_line = 1'b0;
    forever begin
      #0.4445 clk_line = 1'b1;
      #0.4444 clk_line = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #1.3;
    forever #2.0 hclk = ~hclk;
  end

  // PORTS
  logic                   rst_line_n;
  logic                   hresetn;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic [511:0]           s_axis_tdata;
  logic [63:0]            s_axis_tkeep;
  logic                   s_axis_tlast;
  logic [5:0]             s_axis_tuser;
  logic                   s_axis_aclk;
  logic [255:0]           sym_label;
  logic [7:0]             sym_valid;
  logic [7:0]             sym_sof;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hresp;
  logic                   scan_clk;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  pktz_top dut (.*);

  // PROBE TABLE
  // Each divider's clock gate output, GCLK of its ICGx2_ASAP7_75t_R. Index
  // TOP is the top's own pair; the lanes' follow their instance numbers.
  logic [TOP:0] half_clock;
  logic [TOP:0] qtr_clock;
  logic [TOP-1:0] port_clock;   // the top's clk_qtr gate for each lane's port registers

`ifdef PHASE_GATES
  assign half_clock[TOP] = dut.\u_clkrst.u_icg_half.u_icg .GCLK;
  assign qtr_clock[TOP]  = dut.\u_clkrst.u_icg_qtr.u_icg .GCLK;
  assign half_clock[0]   = dut.u_lane0.\u_clkrst.u_icg_half.u_icg .GCLK;
  assign qtr_clock[0]    = dut.u_lane0.\u_clkrst.u_icg_qtr.u_icg .GCLK;
  assign half_clock[1]   = dut.u_lane1.\u_clkrst.u_icg_half.u_icg .GCLK;
  assign qtr_clock[1]    = dut.u_lane1.\u_clkrst.u_icg_qtr.u_icg .GCLK;
  assign half_clock[2]   = dut.u_lane2.\u_clkrst.u_icg_half.u_icg .GCLK;
  assign qtr_clock[2]    = dut.u_lane2.\u_clkrst.u_icg_qtr.u_icg .GCLK;
  assign half_clock[3]   = dut.u_lane3.\u_clkrst.u_icg_half.u_icg .GCLK;
  assign qtr_clock[3]    = dut.u_lane3.\u_clkrst.u_icg_qtr.u_icg .GCLK;
  assign half_clock[4]   = dut.u_lane4.\u_clkrst.u_icg_half.u_icg .GCLK;
  assign qtr_clock[4]    = dut.u_lane4.\u_clkrst.u_icg_qtr.u_icg .GCLK;
  assign half_clock[5]   = dut.u_lane5.\u_clkrst.u_icg_half.u_icg .GCLK;
  assign qtr_clock[5]    = dut.u_lane5.\u_clkrst.u_icg_qtr.u_icg .GCLK;
  assign half_clock[6]   = dut.u_lane6.\u_clkrst.u_icg_half.u_icg .GCLK;
  assign qtr_clock[6]    = dut.u_lane6.\u_clkrst.u_icg_qtr.u_icg .GCLK;
  assign half_clock[7]   = dut.u_lane7.\u_clkrst.u_icg_half.u_icg .GCLK;
  assign qtr_clock[7]    = dut.u_lane7.\u_clkrst.u_icg_qtr.u_icg .GCLK;

  // The counter bits are scan flops, and the cell models made from Liberty
  // keep the inverse of the data in IQN.
  `define PHASE_LOAD(scope, value) \
    force scope.\u_clkrst.divider_count[0]$_DFF_P_ .IQN = ~value[0]; \
    force scope.\u_clkrst.divider_count[1]$_DFF_P_ .IQN = ~value[1]; \
    #0.05; \
    release scope.\u_clkrst.divider_count[0]$_DFF_P_ .IQN; \
    release scope.\u_clkrst.divider_count[1]$_DFF_P_ .IQN;
  `define PHASE_COUNT(scope) \
    ~{scope.\u_clkrst.divider_count[1]$_DFF_P_ .IQN, scope.\u_clkrst.divider_count[0]$_DFF_P_ .IQN}
  assign port_clock[0]  = dut.\u_clkrst.g_lane[0].u_icg_lane.u_icg .GCLK;
  assign port_clock[1]  = dut.\u_clkrst.g_lane[1].u_icg_lane.u_icg .GCLK;
  assign port_clock[2]  = dut.\u_clkrst.g_lane[2].u_icg_lane.u_icg .GCLK;
  assign port_clock[3]  = dut.\u_clkrst.g_lane[3].u_icg_lane.u_icg .GCLK;
  assign port_clock[4]  = dut.\u_clkrst.g_lane[4].u_icg_lane.u_icg .GCLK;
  assign port_clock[5]  = dut.\u_clkrst.g_lane[5].u_icg_lane.u_icg .GCLK;
  assign port_clock[6]  = dut.\u_clkrst.g_lane[6].u_icg_lane.u_icg .GCLK;
  assign port_clock[7]  = dut.\u_clkrst.g_lane[7].u_icg_lane.u_icg .GCLK;
`else
  assign half_clock[TOP] = dut.u_clkrst.u_icg_half.u_icg.GCLK;
  assign qtr_clock[TOP]  = dut.u_clkrst.u_icg_qtr.u_icg.GCLK;
  assign half_clock[0]   = dut.u_lane0.u_clkrst.u_icg_half.u_icg.GCLK;
  assign qtr_clock[0]    = dut.u_lane0.u_clkrst.u_icg_qtr.u_icg.GCLK;
  assign half_clock[1]   = dut.u_lane1.u_clkrst.u_icg_half.u_icg.GCLK;
  assign qtr_clock[1]    = dut.u_lane1.u_clkrst.u_icg_qtr.u_icg.GCLK;
  assign half_clock[2]   = dut.u_lane2.u_clkrst.u_icg_half.u_icg.GCLK;
  assign qtr_clock[2]    = dut.u_lane2.u_clkrst.u_icg_qtr.u_icg.GCLK;
  assign half_clock[3]   = dut.u_lane3.u_clkrst.u_icg_half.u_icg.GCLK;
  assign qtr_clock[3]    = dut.u_lane3.u_clkrst.u_icg_qtr.u_icg.GCLK;
  assign half_clock[4]   = dut.u_lane4.u_clkrst.u_icg_half.u_icg.GCLK;
  assign qtr_clock[4]    = dut.u_lane4.u_clkrst.u_icg_qtr.u_icg.GCLK;
  assign half_clock[5]   = dut.u_lane5.u_clkrst.u_icg_half.u_icg.GCLK;
  assign qtr_clock[5]    = dut.u_lane5.u_clkrst.u_icg_qtr.u_icg.GCLK;
  assign half_clock[6]   = dut.u_lane6.u_clkrst.u_icg_half.u_icg.GCLK;
  assign qtr_clock[6]    = dut.u_lane6.u_clkrst.u_icg_qtr.u_icg.GCLK;
  assign half_clock[7]   = dut.u_lane7.u_clkrst.u_icg_half.u_icg.GCLK;
  assign qtr_clock[7]    = dut.u_lane7.u_clkrst.u_icg_qtr.u_icg.GCLK;
  assign port_clock[0]  = dut.u_clkrst.g_lane[0].u_icg_lane.u_icg.GCLK;
  assign port_clock[1]  = dut.u_clkrst.g_lane[1].u_icg_lane.u_icg.GCLK;
  assign port_clock[2]  = dut.u_clkrst.g_lane[2].u_icg_lane.u_icg.GCLK;
  assign port_clock[3]  = dut.u_clkrst.g_lane[3].u_icg_lane.u_icg.GCLK;
  assign port_clock[4]  = dut.u_clkrst.g_lane[4].u_icg_lane.u_icg.GCLK;
  assign port_clock[5]  = dut.u_clkrst.g_lane[5].u_icg_lane.u_icg.GCLK;
  assign port_clock[6]  = dut.u_clkrst.g_lane[6].u_icg_lane.u_icg.GCLK;
  assign port_clock[7]  = dut.u_clkrst.g_lane[7].u_icg_lane.u_icg.GCLK;

  `define PHASE_LOAD(scope, value) \
    force scope.u_clkrst.divider_count = value; \
    #0.05; \
    release scope.u_clkrst.divider_count;
  `define PHASE_COUNT(scope) \
    scope.u_clkrst.divider_count
`endif

  // RISING EDGES
  int      half_rises [TOP+1];
  int      qtr_rises  [TOP+1];
  realtime half_time  [TOP+1];
  realtime qtr_time   [TOP+1];

  int      port_rises [TOP];
  realtime port_time  [TOP];

  for (genvar index = 0; index < TOP; index++) begin : g_port_edges
    initial begin
      port_rises[index] = 0;
    end

    always @(posedge port_clock[index]) begin
      port_rises[index]++;
      port_time[index] = $realtime;
    end
  end

  for (genvar index = 0; index <= TOP; index++) begin : g_edges
    initial begin
      half_rises[index] = 0;
      qtr_rises[index]  = 0;
    end

    always @(posedge half_clock[index]) begin
      half_rises[index]++;
      half_time[index] = $realtime;
    end

    always @(posedge qtr_clock[index]) begin
      qtr_rises[index]++;
      qtr_time[index] = $realtime;
    end
  end

  // CASE RECORDS
  string   case_name     [MAX_CASES];
  string   case_release  [MAX_CASES];
  int      case_cycles   [MAX_CASES];   // compared after the last release
  int      case_half     [MAX_CASES];   // top clk_half rises after it
  int      case_qtr      [MAX_CASES];
  int      case_errors   [MAX_CASES];
  int      cases;
  int      current;
  bit      released;
  bit      armed;
  int      reports;
  int      power_on_wait;

  function automatic string clock_name(int index, bit quarter);
    string block;
    block = index == TOP ? "top" : $sformatf("lane%0d", index);
    return $sformatf("%s %s", block, quarter ? "clk_qtr" : "clk_half");
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic void report(string text);
    case_errors[current]++;
    reports++;
    if (reports <= MAX_REPORTS) begin
      $error("case %0d at %0.4f ns: %s", current, $realtime, text);
    end
  endfunction

  // PHASE CHECK
  // Sampled just after every clk_line rising edge. Between two samples each
  // divided clock must show the same value and the same number of rising
  // edges as the top's, and its last rising edge at the top's time.
  int half_seen [TOP+1];
  int qtr_seen  [TOP+1];
  int port_seen [TOP];

  always @(posedge clk_line) begin
    #SAMPLE_DELAY;

    if (!armed && released && current == 0) begin
      if (!$isunknown({half_clock, qtr_clock})) begin
        armed = 1'b1;
        half_seen = half_rises;
        qtr_seen  = qtr_rises;
        port_seen = port_rises;
        $display("dividers known %0d clk_line cycles after the power-on release", power_on_wait);
      end else if (++power_on_wait > POWER_ON_LIMIT) begin
        report($sformatf("divided clocks still unknown %0d cycles after the power-on release: half %b qtr %b",
                         POWER_ON_LIMIT, half_clock, qtr_clock));
        armed = 1'b1;
        half_seen = half_rises;
        qtr_seen  = qtr_rises;
        port_seen = port_rises;
      end
    end else if (armed) begin
      int top_half;
      int top_qtr;

      top_half = half_rises[TOP] - half_seen[TOP];
      top_qtr  = qtr_rises[TOP] - qtr_seen[TOP];

      if ($isunknown({half_clock[TOP], qtr_clock[TOP]})) begin
        report($sformatf("top divided clocks unknown: clk_half %b clk_qtr %b", half_clock[TOP], qtr_clock[TOP]));
      end

      for (int lane = 0; lane < TOP; lane++) begin
        int lane_half;
        int lane_qtr;

        lane_half = half_rises[lane] - half_seen[lane];
        lane_qtr  = qtr_rises[lane] - qtr_seen[lane];

        if (half_clock[lane] !== half_clock[TOP] || lane_half != top_half ||
            (top_half > 0 && (half_time[lane] - half_time[TOP] > EDGE_TOLERANCE ||
                              half_time[TOP] - half_time[lane] > EDGE_TOLERANCE))) begin
          report($sformatf("%s value %b rises %0d last %0.4f ns, top value %b rises %0d last %0.4f ns",
                           clock_name(lane, 1'b0), half_clock[lane], lane_half, half_time[lane],
                           half_clock[TOP], top_half, half_time[TOP]));
        end

        if (qtr_clock[lane] !== qtr_clock[TOP] || lane_qtr != top_qtr ||
            (top_qtr > 0 && (qtr_time[lane] - qtr_time[TOP] > EDGE_TOLERANCE ||
                             qtr_time[TOP] - qtr_time[lane] > EDGE_TOLERANCE))) begin
          report($sformatf("%s value %b rises %0d last %0.4f ns, top value %b rises %0d last %0.4f ns",
                           clock_name(lane, 1'b1), qtr_clock[lane], lane_qtr, qtr_time[lane],
                           qtr_clock[TOP], top_qtr, qtr_time[TOP]));
        end
      end

      for (int lane = 0; lane < TOP; lane++) begin
        int port_qtr;

        port_qtr = port_rises[lane] - port_seen[lane];
        if (port_clock[lane] !== qtr_clock[TOP] || port_qtr != top_qtr ||
            (top_qtr > 0 && (port_time[lane] - qtr_time[TOP] > EDGE_TOLERANCE ||
                             qtr_time[TOP] - port_time[lane] > EDGE_TOLERANCE))) begin
          report($sformatf("top clk_qtr of lane%0d's ports value %b rises %0d last %0.4f ns, top value %b rises %0d last %0.4f ns",
                           lane, port_clock[lane], port_qtr, port_time[lane], qtr_clock[TOP], top_qtr, qtr_time[TOP]));
        end
      end

      if (released) begin
        case_cycles[current]++;
        case_half[current] += top_half;
        case_qtr[current]  += top_qtr;
      end

      half_seen = half_rises;
      qtr_seen  = qtr_rises;
      port_seen = port_rises;
    end
  end

  // SELFTEST
  // +skew_lane=N loads lane N's divider counter skew_steps counts ahead, once,
  // 40 cycles after the last release of case skew_case. The check must then
  // fail on that lane until the next line reset realigns it.
  int         skew_lane;
  int         skew_steps;
  int         skew_case;
  logic [1:0] skew_count;

  task automatic load_skew();
    @(posedge clk_line);
    #0.2;
    case (skew_lane)
      0: skew_count = `PHASE_COUNT(dut.u_lane0);
      1: skew_count = `PHASE_COUNT(dut.u_lane1);
      2: skew_count = `PHASE_COUNT(dut.u_lane2);
      3: skew_count = `PHASE_COUNT(dut.u_lane3);
      4: skew_count = `PHASE_COUNT(dut.u_lane4);
      5: skew_count = `PHASE_COUNT(dut.u_lane5);
      6: skew_count = `PHASE_COUNT(dut.u_lane6);
      7: skew_count = `PHASE_COUNT(dut.u_lane7);
      default: skew_count = 'x;
    endcase
    skew_count += skew_steps[1:0];
    $display("selftest: lane%0d divider counter loaded with %0d at %0.4f ns", skew_lane, skew_count, $realtime);

    case (skew_lane)
      0: begin `PHASE_LOAD(dut.u_lane0, skew_count) end
      1: begin `PHASE_LOAD(dut.u_lane1, skew_count) end
      2: begin `PHASE_LOAD(dut.u_lane2, skew_count) end
      3: begin `PHASE_LOAD(dut.u_lane3, skew_count) end
      4: begin `PHASE_LOAD(dut.u_lane4, skew_count) end
      5: begin `PHASE_LOAD(dut.u_lane5, skew_count) end
      6: begin `PHASE_LOAD(dut.u_lane6, skew_count) end
      7: begin `PHASE_LOAD(dut.u_lane7, skew_count) end
      default: $fatal(1, "skew_lane %0d is not a lane", skew_lane);
    endcase
  endtask

  // CASE SEQUENCE
  task automatic begin_case(string name);
    current = cases;
    cases++;
    case_name[current]    = name;
    case_release[current] = "";
    case_cycles[current]  = 0;
    case_half[current]    = 0;
    case_qtr[current]     = 0;
    case_errors[current]  = 0;
    released = 1'b0;
  endtask

  // Counts the clk_line cycles since the top's clk_qtr last rose, the phase
  // of the divider at the time of the call.
  function automatic int line_phase_now();
    realtime since;
    since = $realtime - qtr_time[TOP];
    return int'($floor((since + 0.01) / LINE_PERIOD)) % 4;
  endfunction

  realtime line_edge;

  always @(posedge clk_line) begin
    line_edge = $realtime;
  end

  task automatic mark_release();
    if ($isunknown(qtr_clock[TOP])) begin
      case_release[current] = $sformatf("phase ? +%0.2f ns", $realtime - line_edge);
    end else begin
      case_release[current] = $sformatf("phase %0d +%0.2f ns", line_phase_now(), $realtime - line_edge);
    end
    released = 1'b1;
  endtask

  task automatic end_case();
    bit pass;
    int cycles;

    repeat (WINDOW) @(posedge clk_line);
    #(SAMPLE_DELAY + 0.05);

    // The top's dividers must have run through the window. At power-on it
    // starts when they are known.
    cycles = case_cycles[current];
    pass = case_errors[current] == 0 && cycles >= WINDOW - (current == 0 ? POWER_ON_LIMIT : 0) &&
           case_half[current] >= cycles / 2 - 2 && case_half[current] <= cycles / 2 + 2 &&
           case_qtr[current] >= cycles / 4 - 2 && case_qtr[current] <= cycles / 4 + 2;
    if (case_errors[current] == 0 && !pass) begin
      report($sformatf("the top's dividers did not run: %0d clk_half and %0d clk_qtr rises in %0d cycles",
                       case_half[current], case_qtr[current], case_cycles[current]));
    end
    $display("case %2d  %s released at %s cycles %4d  top rises %3d/%3d  mismatches %4d  %s",
             current, padded(case_name[current], 37), padded(case_release[current], 16), case_cycles[current],
             case_half[current], case_qtr[current], case_errors[current], pass ? "pass" : "FAIL");
  endtask

  // Waits for the top's clk_qtr rising edge, then the given number of
  // clk_line cycles, then the offset after that edge.
  task automatic at_phase(int phase, realtime offset);
    @(posedge qtr_clock[TOP]);
    repeat (phase) @(posedge clk_line);
    #offset;
  endtask

  // Asserts the line reset at a divider phase and offset, holds it over
  // hold_edges rising edges of clk_line, and releases it at release_offset
  // after the last of them.
  task automatic line_reset(int phase, realtime assert_offset, int hold_edges, realtime release_offset);
    at_phase(phase, assert_offset);
    rst_line_n = 1'b0;
    repeat (hold_edges) @(posedge clk_line);
    if (hold_edges > 0) begin
      #release_offset;
    end else begin
      #(release_offset - assert_offset);
    end
    rst_line_n = 1'b1;
  endtask

  task automatic hclk_reset(realtime assert_offset, int hold_edges, realtime release_offset);
    @(posedge hclk);
    #assert_offset;
    hresetn = 1'b0;
    repeat (hold_edges) @(posedge hclk);
    #release_offset;
    hresetn = 1'b1;
  endtask

  task automatic skew_if_selected();
    if (current == skew_case && skew_lane >= 0) begin
      fork
        begin
          repeat (40) @(posedge clk_line);
          load_skew();
        end
      join_none
    end
  endtask

  // WATCHDOG
  initial begin
    #20us;
    $error("run not finished by 20 us");
    $display("PHASE FAIL");
    $finish;
  end

  initial begin
    bit all_pass;

    rst_line_n    = 1'b0;
    hresetn       = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;
    ahb_hready    = 1'b1;
    scan_clk      = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    cases         = 0;
    current       = 0;
    released      = 1'b0;
    armed         = 1'b0;
    reports       = 0;
    power_on_wait = 0;

    if (!$value$plusargs("skew_lane=%d", skew_lane)) skew_lane = -1;
    if (!$value$plusargs("skew_steps=%d", skew_steps)) skew_steps = 1;
    if (!$value$plusargs("skew_case=%d", skew_case)) skew_case = 2;

    // POWER-ON, BOTH RESETS
    // Every register starts unknown; both resets are held well past the
    // line synchronizer's depth.
    begin_case("power-on, both resets");
    fork
      begin
        repeat (20) @(posedge hclk);
        #0.7 hresetn = 1'b1;
      end
      begin
        repeat (96) @(posedge clk_line);
        #0.3 rst_line_n = 1'b1;
      end
    join
    mark_release();
    end_case();

    // LINE RESET ALONE
    begin_case("line reset alone, 20 edges");
    line_reset(0, 0.10, 20, 0.30);
    mark_release();
    skew_if_selected();
    end_case();

    begin_case("line reset alone, 4 edges");
    line_reset(1, 0.35, 4, 0.70);
    mark_release();
    skew_if_selected();
    end_case();

    begin_case("line reset alone, within a cycle");
    line_reset(2, 0.20, 0, 0.60);
    mark_release();
    skew_if_selected();
    end_case();

    begin_case("line reset alone, 35 edges");
    line_reset(3, 0.80, 35, 0.05);
    mark_release();
    skew_if_selected();
    end_case();

    begin_case("line reset alone, 9 edges");
    line_reset(2, 0.05, 9, 0.85);
    mark_release();
    skew_if_selected();
    end_case();

    // HCLK RESET ALONE
    begin_case("hclk reset alone, 5 edges");
    hclk_reset(0.3, 5, 0.3);
    mark_release();
    skew_if_selected();
    end_case();

    begin_case("hclk reset alone, 1 edge");
    hclk_reset(1.7, 1, 2.9);
    mark_release();
    skew_if_selected();
    end_case();

    begin_case("hclk reset alone, 12 edges");
    hclk_reset(3.1, 12, 0.9);
    mark_release();
    skew_if_selected();
    end_case();

    // BOTH RESETS
    begin_case("both, asserted and released at once");
    at_phase(1, 0.40);
    rst_line_n = 1'b0;
    hresetn    = 1'b0;
    repeat (24) @(posedge clk_line);
    #0.25;
    rst_line_n = 1'b1;
    hresetn    = 1'b1;
    mark_release();
    skew_if_selected();
    end_case();

    begin_case("both, hclk released first");
    at_phase(0, 0.65);
    rst_line_n = 1'b0;
    #10.0 hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1.1 hresetn = 1'b1;
    at_phase(2, 0.15);
    rst_line_n = 1'b1;
    mark_release();
    skew_if_selected();
    end_case();

    begin_case("both, line released first");
    @(posedge hclk);
    #0.5 hresetn = 1'b0;
    #3.3 rst_line_n = 1'b0;
    at_phase(3, 0.55);
    rst_line_n = 1'b1;
    #50.0 hresetn = 1'b1;
    mark_release();
    skew_if_selected();
    end_case();

    // VERDICT
    all_pass = reports == 0 && cases == 12;
    $display("%0d cases, %0d mismatches, simulated %0.1f ns", cases, reports, $realtime);
    if (all_pass) begin
      $display("PHASE PASS");
    end else begin
      $display("PHASE FAIL");
    end
    $finish;
  end

endmodule
