module pktz_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pktz_pkg::*;
  import pktz_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_STATUS   = 12'h004;
  localparam logic [11:0] REG_ACCEPTED = 12'h010;
  localparam logic [11:0] REG_DROPPED  = 12'h014;
  localparam logic [11:0] REG_SENT     = 12'h018;
  localparam logic [11:0] REG_FREE     = 12'h01C;
  localparam logic [11:0] REG_GROUP    = 12'h040;
  localparam logic [11:0] REG_LEAF     = 12'h100;
  localparam logic [31:0] ID_VALUE     = 32'h504B_545A;
  localparam logic [31:0] GROUP_FIELDS = 32'h0FFF_001F;
  localparam logic [31:0] LEAF_FIELDS  = 32'h03FF_FFF7;
  localparam int AHB_TIMEOUT = 600;       // hclk cycles
  localparam real HOST_DELAY_NS = 0.1;    // host output delay after an s_axis_aclk rising edge
  localparam real CLOCK_TOLERANCE_NS = 0.002;
  localparam real EDGE_MATCH_NS = 0.0001;
  localparam int READY_EDGE = 16;         // clk_line edge after the release at which tready rises
  localparam int PHASE_OFFSETS = 8;       // release offsets of the divider phase test
  localparam real LANE_GBPS_MIN = 35.6;   // 16QAM lane on 64-byte packets, 36 Gb/s less 1%
  localparam int DRAIN_ROUNDS = 4;        // over-length packets in the drain round
  localparam int DRAIN_SPREAD_WORDS = 600;  // idle words with a packet waiting, most less fewest
  localparam int ROUND_GROUPS = 4;        // groups whose first round after a reset is checked
  localparam int BACKGROUND_LEAF = 36;    // leaf 36+g keeps group g busy in the deficit test
  localparam int ALIGN_EDGE = 10;         // clk_line edge after the release that is the alignment edge A
  localparam int FIRST_SOF_QUARTER = 1;   // a lane's first label after a line reset: A+4i+1
  localparam int BUSY_REWRITES = 8;       // own-value writes to the busy 4-lane group
  localparam int BUSY_REENABLES = 4;      // enables cleared and at once set on it
  localparam int BUSY_INFLIGHT = 3;       // its packets committed and not yet delivered, at most
  localparam int FAIR_QUANTUM = 16;       // bytes; a 64-byte packet every fourth visit in the check-in round
  localparam int FAIR_LIMIT = 4;          // cells a leaf may hold in the check-in round
  localparam real FAIR_WARM_NS = 500.0;
  localparam real FAIR_WINDOW_NS = 3000.0;
  localparam real FAIR_SPREAD = 0.10;     // lane rate against the mean in the check-in round
  localparam real FAIR_LEAF_SHARE = 0.5;  // a leaf's packets against its group's mean, at least

  // CLOCKS AND RESETS
  logic clk_line;
  logic hclk;
  logic rst_line_n;
  logic hresetn;
  real  line_period_ns;
  real  line_high_ns;
  real  line_low_ns;

  // PORTS
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [5:0]   s_axis_tuser;
  logic         s_axis_aclk;
  logic [255:0] sym_label;
  logic [7:0]   sym_valid;
  logic [7:0]   sym_sof;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic                   scan_clk;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // single-slave bus
  assign ahb_hready = (ahb_hreadyout !== 1'b0);

  pktz_top dut (
    .clk_line      (clk_line),
    .rst_line_n    (rst_line_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_aclk   (s_axis_aclk),
    .sym_label     (sym_label),
    .sym_valid     (sym_valid),
    .sym_sof       (sym_sof),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  pktz_config     cfg;
  pktz_scoreboard sb;
  string          test_name;
  int             seed;
  real            watchdog_ns;

  longint         line_cycle;
  bit             monitor_on;
  int             reset_cycles;        // clk_line cycles since the line reset asserted
  int             reset_edges;         // s_axis_aclk rising edges since the line reset asserted
  bit             line_ready;          // s_axis_tready has risen since the last line reset
  bit             first_half_checked;
  bit             power_up;            // dividers not aligned yet
  real            release_ns;
  logic [GROUPS-1:0] rebuild_groups;

  // INGRESS CLOCK MONITOR STATE
  bit             clock_check_on;
  bit             aclk_rise_seen;
  bit             aclk_fall_seen;
  real            aclk_rise_ns;
  real            aclk_fall_ns;
  longint         aclk_rises;
  longint         aclk_stretched;      // low phases of 2.5 clk_line periods
  bit             reload_pending;      // released, and no stretched low phase seen since
  real            clock_period_ns;
  real            aclk_low_max_ns;
  longint         ready_rise;          // aclk_rises at the edge where s_axis_tready rose
  longint         aclk_rises_seen;
  int             line_since_aclk;     // clk_line edges since the last s_axis_aclk rising edge

  pktz_packet     axi_queue[$];
  pktz_packet     axi_packet;
  int             axi_beat;
  bit             beat_on_bus;         // s_axis_tvalid high with a beat not yet taken
  longint         discarded_beats;     // beats taken at the first edge of a line reset
  longint         ingress_beats;
  real            ingress_first_ns;
  real            ingress_last_ns;
  bit             ingress_measuring;

  int             release_edges;       // clk_line rising edges since the last release of rst_line_n
  logic [7:0]     lane_started;        // sym_valid seen since the last line reset
  int             first_label[8];      // cycle of each lane's first label, counted from A
  longint         aligned_labels;      // first labels checked against A
  longint         aligned_sofs;        // sym_sof checked against A
  int             sof_check_mode;      // modulation whose sym_sof phase is checked, -1 for none
  int             sof_phase[3];
  longint         sof_checked;

  bit             ahb_in_data_phase;
  logic [7:0]     symbols_at_reset;    // sym_valid just before the last line reset
  bit             beat_at_reset;       // a beat was on the bus as the last line reset asserted

  // CLOCK GENERATION
  initial begin
    int total_ps;
    if (!$value$plusargs("period_ns=%f", line_period_ns)) begin
      line_period_ns = 0.8889;
    end
    total_ps = $rtoi(line_period_ns * 1000.0 + 0.5);
    line_high_ns = (total_ps / 2) / 1000.0;
    line_low_ns = (total_ps - total_ps / 2) / 1000.0;
    clock_period_ns = total_ps / 1000.0;
    clk_line = 1'b0;
    forever begin
      #(line_low_ns);
      clk_line = 1'b1;
      #(line_high_ns);
      clk_line = 1'b0;
    end
  end

  // hclk is started off the clk_line grid and drifts against it
  initial begin
    hclk = 1'b0;
    #1.37;
    forever begin
      #2.0;
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
    end
  end

  // INGRESS CLOCK MONITOR
  // From the first reset on, every high phase of s_axis_aclk lasts at least half a clk_line
  // period and every low phase at least one and a half, and s_axis_tready changes only at
  // its rising edges. Beyond those bounds, a high phase is clk_line's high phase and a low
  // phase lasts 1.5 clk_line periods, or 2.5 once at the divider reload after a release.
  always @(s_axis_aclk) begin
    aclk_edge(s_axis_aclk);
  end

  function automatic bit near(real span, real nominal);
    return span > nominal - CLOCK_TOLERANCE_NS && span < nominal + CLOCK_TOLERANCE_NS;
  endfunction

  function automatic void aclk_edge(logic level);
    real span;
    if (level === 1'b1) begin
      if (clock_check_on && aclk_fall_seen) begin
        span = $realtime - aclk_fall_ns;
        if (span < 1.5 * line_period_ns - CLOCK_TOLERANCE_NS) begin
          fail($sformatf("s_axis_aclk low for %0.3f ns, under 1.5 clk_line periods", span));
        end else if (reload_pending && near(span, line_low_ns + 2.0 * clock_period_ns)) begin
          aclk_stretched++;
          reload_pending = 1'b0;
        end else if (!near(span, line_low_ns + clock_period_ns)) begin
          fail($sformatf("s_axis_aclk low for %0.3f ns", span));
        end
        if (span > aclk_low_max_ns) begin
          aclk_low_max_ns = span;
        end
      end
      aclk_rise_ns = $realtime;
      aclk_rise_seen = 1'b1;
      aclk_rises++;
    end else if (level === 1'b0) begin
      if (clock_check_on && aclk_rise_seen) begin
        span = $realtime - aclk_rise_ns;
        if (span < 0.5 * line_period_ns - CLOCK_TOLERANCE_NS) begin
          fail($sformatf("s_axis_aclk high for %0.3f ns, under half a clk_line period", span));
        end else if (!near(span, line_high_ns)) begin
          fail($sformatf("s_axis_aclk high for %0.3f ns, not the high phase of clk_line", span));
        end
      end
      aclk_fall_ns = $realtime;
      aclk_fall_seen = 1'b1;
    end else begin
      if (clock_check_on) begin
        fail($sformatf("s_axis_aclk is %b", level));
      end
      aclk_rise_seen = 1'b0;
      aclk_fall_seen = 1'b0;
    end
  endfunction

  always @(s_axis_tready) begin
    if (clock_check_on) begin
      if ($isunknown(s_axis_tready)) begin
        fail($sformatf("s_axis_tready is %b", s_axis_tready));
      end else if (!aclk_rise_seen || $realtime - aclk_rise_ns > EDGE_MATCH_NS) begin
        fail($sformatf("s_axis_tready changes to %b %0.3f ns after the last s_axis_aclk rising edge",
                       s_axis_tready, $realtime - aclk_rise_ns));
      end
    end
  end

  // STREAM HOST
  // Clocked by s_axis_aclk alone: at each rising edge it takes the beat on the bus if
  // s_axis_tready was high, and it drives the next beat HOST_DELAY_NS after the edge.
  always @(posedge s_axis_aclk) begin
    if (monitor_on) begin
      stream_edge();
      #(HOST_DELAY_NS);
      stream_drive();
    end
  end

  function automatic void stream_edge();
    if (rst_line_n !== 1'b1) begin
      reset_edges++;
    end
    if (!beat_on_bus || s_axis_tready !== 1'b1) begin
      return;
    end
    beat_on_bus = 1'b0;
    if (axi_packet == null) begin
      // on the bus as the line reset asserted, so part of the packet that it discards
      discarded_beats++;
      return;
    end
    take_beat();
  endfunction

  function automatic void take_beat();
    pktz_packet packet;
    int bytes;
    packet = axi_packet;
    bytes = packet.length - 64 * axi_beat;
    if (axi_beat == 0) begin
      sb.first_beat(packet);
      if (ingress_measuring && !packet.accepted) begin
        ingress_measuring = 1'b0;
      end
    end
    if (ingress_measuring) begin
      if (ingress_beats == 0) begin
        ingress_first_ns = $realtime;
      end
      ingress_beats++;
      ingress_last_ns = $realtime;
    end
    axi_beat++;
    if (bytes <= 64) begin
      sb.last_beat(packet, $realtime);
      axi_packet = null;
    end
  endfunction

  // Runs just after each rising edge of s_axis_aclk, so tready holds the value that the edge gave it.
  function automatic void stream_drive();
    logic ready;
    ready = s_axis_tready;
    if (rst_line_n !== 1'b1) begin
      if (!power_up && reset_edges > 0 && ready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b after s_axis_aclk rising edge %0d of the line reset", ready, reset_edges));
      end
      stream_idle();
      return;
    end
    if (!line_ready) begin
      if (ready === 1'b1) begin
        ready_edge();
      end else if (!power_up && ready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b after the line reset", ready));
      end
    end else if (ready !== 1'b1) begin
      fail($sformatf("s_axis_tready is %b outside reset", ready));
    end
    next_beat();
  endfunction

  // The clk_half logic leaves reset at A+4, A being clk_line edge 10 after the release, and
  // tready is high in its first cycle: it rises at edge 16.
  function automatic void ready_edge();
    real expected;
    line_ready = 1'b1;
    first_half_checked = 1'b1;
    reload_pending = 1'b0;
    ready_rise = aclk_rises;
    expected = release_ns + line_low_ns + (READY_EDGE - 1) * clock_period_ns;
    if (aclk_rise_ns < expected - CLOCK_TOLERANCE_NS || aclk_rise_ns > expected + CLOCK_TOLERANCE_NS) begin
      fail($sformatf("s_axis_tready rises %0.3f ns after the release of rst_line_n, expected at clk_line edge %0d (%0.3f ns)",
                     aclk_rise_ns - release_ns, READY_EDGE, expected - release_ns));
    end
    if (power_up) begin
      power_up = 1'b0;
      clock_check_on = 1'b1;
    end
  endfunction

  function automatic void stream_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    beat_on_bus = 1'b0;
  endfunction

  function automatic void next_beat();
    pktz_packet packet;
    int bytes;
    if (beat_on_bus) begin
      return;
    end
    if (axi_packet == null && axi_queue.size() > 0) begin
      if (axi_queue[0].gap > 0) begin
        packet = axi_queue[0];
        packet.gap--;
      end else begin
        axi_packet = axi_queue.pop_front();
        axi_beat = 0;
      end
    end
    if (axi_packet == null) begin
      stream_idle();
      return;
    end
    packet = axi_packet;
    bytes = packet.length - 64 * axi_beat;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = (bytes <= 64);
    s_axis_tuser = (axi_beat == 0) ? 6'(packet.leaf) : 6'($urandom);
    s_axis_tkeep = (bytes >= 64) ? ((bytes == 64) ? '1 : {$urandom, $urandom}) : ((64'd1 << bytes) - 64'd1);
    for (int b = 0; b < 64; b++) begin
      s_axis_tdata[8*b +: 8] = (b < bytes) ? packet.data[64 * axi_beat + b] : 8'($urandom | 1);
    end
    beat_on_bus = 1'b1;
  endfunction

  always @(posedge clk_line) begin
    release_edges++;
  end

  // LINE MONITOR
  always @(negedge clk_line) begin
    line_cycle++;
    if (aclk_rises != aclk_rises_seen) begin
      aclk_rises_seen = aclk_rises;
      line_since_aclk = 0;
    end else begin
      line_since_aclk++;
    end
    if (monitor_on) begin
      line_monitor();
    end
  end

  function automatic void line_monitor();
    if (rst_line_n !== 1'b1) begin
      reset_cycles++;
      if ((!power_up || reset_cycles > 2) && (sym_valid !== 8'd0 || sym_sof !== 8'd0)) begin
        fail($sformatf("sym_valid %b sym_sof %b %0d cycles into the line reset", sym_valid, sym_sof, reset_cycles));
      end
      if (reset_cycles >= 16 && !power_up && sym_label !== 256'd0) begin
        fail("sym_label not zero during the line reset");
      end
      return;
    end
    if (!line_ready) begin
      if (sym_valid !== 8'd0 || sym_sof !== 8'd0) begin
        fail($sformatf("sym_valid %b sym_sof %b while the lanes are still in reset", sym_valid, sym_sof));
      end
      return;
    end
    symbol_monitor();
  endfunction

  // A sym_sof is placed by clk_line edges since an s_axis_aclk rising edge an even number of
  // edges after the one at which tready rose.
  function automatic void symbol_monitor();
    int quarter;
    logic [GROUPS-1:0] ready;
    if ($isunknown({sym_valid, sym_sof})) begin
      fail($sformatf("sym_valid %b or sym_sof %b unknown", sym_valid, sym_sof));
    end
    ready = '0;
    alignment_monitor();
    for (int i = 0; i < LANES; i++) begin
      sb.decoders[i].cycle(sym_valid[i], sym_sof[i], sym_label[32*i +: 32]);
      if (sb.decoders[i].shares.size() != 0) begin
        ready[i] = 1'b1;
      end
      if (sym_sof[i] === 1'b1 && sof_check_mode >= 0) begin
        quarter = int'((2 * ((aclk_rises - ready_rise) % 2) + line_since_aclk) % 4);
        sof_checked++;
        if (sof_phase[sof_check_mode] < 0) begin
          sof_phase[sof_check_mode] = quarter;
          $display("sym_sof of modulation %0d falls %0d clk_line cycles after an even s_axis_aclk edge", sof_check_mode, quarter);
        end else if (quarter != sof_phase[sof_check_mode]) begin
          fail($sformatf("lane %0d sym_sof %0d clk_line cycles after an even s_axis_aclk edge, expected %0d",
                         i, quarter, sof_phase[sof_check_mode]));
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (rebuild_groups[g] && ready[g]) begin
        sb.collect(g);
      end
    end
  endfunction

  // ALIGNMENT MONITOR
  // Sampled at the falling edge, so the ports hold what clk_line edge A+k gave them. The lane
  // counters are 0 after A, so a lane's clk_half edges are A+2j and its clk_qtr edges A+4j. The
  // symbol registers load phase 0 labels, sym_sof among them, at the middle edges A+2j+1. After a
  // line reset a lane starts only on its format register, a clk_qtr register, and its first frame
  // header reaches the port nine clk_line cycles after that edge.
  function automatic void alignment_monitor();
    int k;
    k = release_edges - ALIGN_EDGE;
    for (int i = 0; i < LANES; i++) begin
      if (sym_sof[i] === 1'b1) begin
        aligned_sofs++;
        if (k % 2 != 1) begin
          fail($sformatf("lane %0d sym_sof in the clk_line cycle from A+%0d, expected an odd cycle", i, k));
        end
      end
      if (sym_valid[i] === 1'b1 && !lane_started[i]) begin
        lane_started[i] = 1'b1;
        first_label[i] = k;
        aligned_labels++;
        if (sym_sof[i] !== 1'b1) begin
          fail($sformatf("lane %0d first label after the line reset at A+%0d without sym_sof", i, k));
        end
        if (k % 4 != FIRST_SOF_QUARTER) begin
          fail($sformatf("lane %0d first label after the line reset at A+%0d, expected A+4i+%0d", i, k, FIRST_SOF_QUARTER));
        end
      end
    end
  endfunction

  task automatic wait_line(int cycles);
    repeat (cycles) @(negedge clk_line);
  endtask

  task automatic wait_stream_idle();
    while (axi_queue.size() != 0 || axi_packet != null) begin
      @(negedge clk_line);
    end
  endtask

  function automatic pktz_packet send(int leaf, int length, int gap = 0);
    pktz_packet packet;
    packet = sb.make_packet(leaf, length);
    packet.gap = gap;
    axi_queue.push_back(packet);
    return packet;
  endfunction

  // AHB-LITE MASTER
  task automatic ahb_address(bit write, logic [11:0] address, logic [2:0] size, bit at_once);
    int waited;
    if (!at_once) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      waited++;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB address phase at %h waits for hreadyout", address));
        return;
      end
    end
    // An address phase driven at once may start after a rising edge, so it
    // is held over the next rising edge rather than to the next falling one.
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_in_data_phase = 1'b1;
  endtask

  task automatic ahb_data(logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int waited;
    bit error_started;
    ahb_hwdata = wdata;
    waited = 0;
    error_started = 1'b0;
    rdata = 'x;
    error = 1'b1;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hreadyout !== 1'b0 || $isunknown(ahb_hresp)) begin
        fail($sformatf("AHB access at %h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hresp === 1'b1) begin
        error_started = 1'b1;
      end else if (error_started) begin
        fail($sformatf("AHB access at %h: hresp fell before the ERROR response ended", address));
      end
      @(negedge hclk);
      waited++;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB access at %h never completes", address));
        ahb_in_data_phase = 1'b0;
        return;
      end
    end
    error = (ahb_hresp === 1'b1);
    if (ahb_hresp !== 1'b0 && !error) begin
      fail($sformatf("AHB access at %h: hresp %b", address, ahb_hresp));
    end
    if (error && !error_started) begin
      fail($sformatf("AHB access at %h: ERROR response without its first cycle", address));
    end
    rdata = ahb_hrdata;
    ahb_in_data_phase = 1'b0;
    @(posedge hclk);
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                              output logic [31:0] rdata, output bit error);
    ahb_address(write, address, size, 1'b0);
    ahb_data(address, wdata, rdata, error);
    if (!write && !error && $isunknown(rdata)) begin
      fail($sformatf("read of %h returns %h", address, rdata));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, value, error);
    if (error) begin
      fail($sformatf("read of %h completes with ERROR", address));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, value, 3'd2, unused, error);
    if (error) begin
      fail($sformatf("write of %h to %h completes with ERROR", value, address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic access_error(bit write, logic [11:0] address, logic [31:0] value, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit error;
    ahb_transfer(write, address, value, size, unused, error);
    if (!error) begin
      fail($sformatf("%s of %h (size %0d) completes with OKAY, expected ERROR", write ? "write" : "read", address, size));
    end
  endtask

  // CONFIGURATION
  function automatic logic [31:0] group_value(bit enable, logic [1:0] width_code, logic [1:0] modulation, int payload);
    return {4'd0, 12'(payload), 11'd0, modulation, width_code, enable};
  endfunction

  task automatic group_enable(int group, logic [1:0] width_code, logic [1:0] modulation, int payload);
    logic [31:0] value;
    int width;
    value = group_value(1'b1, width_code, modulation, payload);
    width = width_lanes(width_code);
    if (!cfg.group_write_valid(group, value)) begin
      fail($sformatf("bench enables group %0d with an invalid format %h", group, value));
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (g >= group && g < group + width) begin
        rebuild_groups[g] = 1'b0;
      end
    end
    for (int i = 0; i < width; i++) begin
      sb.decoders[group + i].configure(modulation, payload, i, width_code);
    end
    rebuild_groups[group] = 1'b1;
    cfg.group_changing[group] = 1'b1;
    cfg.group_cfg[group] = value;
    reg_write(REG_GROUP + 12'(4 * group), value);
    cfg.group_changing[group] = 1'b0;
  endtask

  task automatic group_disable(int group);
    logic [31:0] value;
    value = cfg.group_cfg[group] & ~32'd1;
    cfg.group_changing[group] = 1'b1;
    cfg.group_cfg[group] = value;
    sb.group_disable(group);
    for (int i = 0; i < width_lanes(value[2:1]); i++) begin
      sb.decoders[group + i].enabled = 1'b0;
    end
    reg_write(REG_GROUP + 12'(4 * group), value);
    cfg.group_changing[group] = 1'b0;
  endtask

  task automatic leaf_config(int leaf, int group, int quantum, int limit);
    logic [31:0] value;
    value = {6'd0, 10'(limit), 12'(quantum), 1'b0, 3'(group)};
    cfg.leaf_changing[leaf] = 1'b1;
    cfg.leaf_cfg[leaf] = value;
    sb.leaf_write(leaf, value);
    reg_write(REG_LEAF + 12'(4 * leaf), value);
    cfg.leaf_changing[leaf] = 1'b0;
  endtask

  task automatic wait_group_idle(int group);
    logic [31:0] status;
    int width;
    int tries;
    width = width_lanes(cfg.group_cfg[group][2:1]);
    tries = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[group] && (((status >> (8 + group)) & ((1 << width) - 1)) == (1 << width) - 1)) begin
        break;
      end
      tries++;
      if (tries > 400) begin
        fail($sformatf("group %0d not idle: STATUS %h", group, status));
        break;
      end
      wait_line(40);
    end
  endtask

  task automatic disable_all();
    for (int g = 0; g < GROUPS; g++) begin
      if (cfg.group_cfg[g][0]) begin
        group_disable(g);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (rebuild_groups[g]) begin
        wait_group_idle(g);
      end
    end
  endtask

  // QUIET POINT
  // Stream stopped, buffer empty and lanes drained: the counters must match the model.
  task automatic quiet(string label, int patience = 20000);
    logic [31:0] value;
    int waited;
    wait_stream_idle();
    waited = 0;
    while (sb.outstanding() != 0) begin
      wait_line(50);
      waited += 50;
      if (waited > patience) begin
        fail($sformatf("%s: %0d committed packets still not delivered after %0d cycles", label, sb.outstanding(), waited));
        break;
      end
    end
    waited = 0;
    forever begin
      reg_read(REG_FREE, value);
      if (value == CELLS) begin
        break;
      end
      wait_line(100);
      waited += 100;
      if (waited > patience) begin
        fail($sformatf("%s: FREE_CELLS stays at %0d", label, value));
        break;
      end
    end
    wait_line(900);
    sb.settle();
    reg_read(REG_ACCEPTED, value);
    if (value < sb.accepted_min || value > sb.accepted_max) begin
      fail($sformatf("%s: PKT_ACCEPTED %0d, expected %0d to %0d", label, value, sb.accepted_min, sb.accepted_max));
    end
    reg_expect(REG_DROPPED, 32'(sb.dropped));
    reg_expect(REG_SENT, 32'(sb.delivered));
    reg_expect(REG_FREE, CELLS);
    $display("%s: accepted %0d, dropped %0d, sent %0d, %0d cells stored since reset, %0d errors",
             label, value, sb.dropped, sb.delivered, sb.cells_stored, error_count);
  endtask

  // Until every lane sends and a beat is on the bus, or limit clk_line cycles have passed; the
  // caller checks what the reset found.
  task automatic wait_mid_traffic(int limit);
    int waited = 0;
    while ((sym_valid != 8'hFF || axi_packet == null || axi_beat == 0) && waited < limit) begin
      @(negedge clk_line);
      waited++;
    end
  endtask

  // LINE RESET
  // offset_ns counts from a falling edge of clk_line, so the next rising edge is line_low_ns after it.
  task automatic line_reset_assert(real offset_ns = 0.2);
    @(negedge clk_line);
    #(offset_ns);
    symbols_at_reset = sym_valid;
    beat_at_reset = beat_on_bus;
    rst_line_n = 1'b0;
    reset_cycles = 0;
    reset_edges = 0;
    line_ready = 1'b0;
    lane_started = '0;
    sof_check_mode = -1;
    axi_queue.delete();
    axi_packet = null;
    cfg.reset();
    sb.line_reset();
    rebuild_groups = '0;
    fork
      reset_symbol_check();
    join_none
  endtask

  // A line reset that must find every lane sending and a beat on the bus.
  task automatic line_reset_in_traffic(real offset_ns, string label);
    line_reset_assert(offset_ns);
    if (symbols_at_reset != 8'hFF || !beat_at_reset) begin
      fail($sformatf("%s not in mid-traffic: sym_valid %b, beat on the bus %b", label, symbols_at_reset, beat_at_reset));
    end
  endtask

  task automatic reset_symbol_check();
    @(posedge clk_line);
    if (sym_valid !== 8'd0 || sym_sof !== 8'd0) begin
      fail($sformatf("sym_valid %b sym_sof %b at the first clk_line rising edge after rst_line_n asserts", sym_valid, sym_sof));
    end
  endtask

  function automatic void release_line();
    rst_line_n = 1'b1;
    release_edges = 0;
    release_ns = $realtime;
    reload_pending = 1'b1;
    first_half_checked = 1'b0;
  endfunction

  task automatic line_reset_release();
    @(negedge clk_line);
    release_line();
  endtask

  // Releases offset + 0.5 clk_line periods after a rising edge of s_axis_aclk.
  task automatic line_reset_release_after_edge(int offset);
    @(posedge s_axis_aclk);
    repeat (offset + 1) @(negedge clk_line);
    release_line();
  endtask

  task automatic wait_line_ready();
    int waited;
    waited = 0;
    while (!line_ready) begin
      @(negedge clk_line);
      waited++;
      if (waited > 200) begin
        fail("s_axis_tready never rises after the line reset");
        break;
      end
    end
  endtask

  // TRAFFIC
  task automatic leaves_over(int leaves, int groups[$], int quantum = 512, int limit = 1023);
    for (int l = 0; l < leaves; l++) begin
      leaf_config(l, groups[l % groups.size()], quantum, limit);
    end
  endtask

  // With room above 0, waits so that the buffer never has to refuse a packet.
  task automatic wait_room(int cells, int room);
    int queued;
    if (room == 0) begin
      return;
    end
    forever begin
      queued = 0;
      foreach (axi_queue[i]) begin
        queued += axi_queue[i].beats;
      end
      if (axi_packet != null) begin
        queued += axi_packet.beats;
      end
      if (sb.used_bound + queued + cells <= room) begin
        break;
      end
      wait_line(8);
    end
  endtask

  task automatic random_traffic(int packets, int leaves, int shortest, int longest, int max_gap, int room = 0);
    pktz_packet unused;
    int length;
    for (int n = 0; n < packets; n++) begin
      length = $urandom_range(shortest, longest);
      wait_room((length + 63) / 64, room);
      unused = send($urandom_range(0, leaves - 1), length, (max_gap > 0) ? $urandom_range(0, max_gap) : 0);
    end
  endtask

  // Four groups that together cover every lane.
  task automatic mixed_groups(int last_payload = 40);
    int groups[$];
    group_enable(0, WIDTH_4, MOD_16QAM, 64);
    group_enable(4, WIDTH_2, MOD_QPSK, 32);
    group_enable(6, WIDTH_1, MOD_8QAM, 48);
    group_enable(7, WIDTH_1, MOD_16QAM, last_payload);
    groups = '{0, 4, 6, 7};
    leaves_over(16, groups, 300, 1023);
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    int groups[$];
    longint words_start;
    longint idle_start;
    longint cells_start;
    longint cycle_start;
    longint backlog_low;
    real start_ns;
    real stop_ns;
    real write_start_ns;
    real lane_gbps;
    real read_gbps;
    real write_gbps;
    pktz_packet unused;
    for (int g = 0; g < GROUPS; g++) begin
      group_enable(g, WIDTH_1, MOD_16QAM, 120);
      groups.push_back(g);
    end
    leaves_over(LEAVES, groups);

    // 64-byte packets at the full stream rate
    ingress_beats = 0;
    ingress_measuring = 1'b1;
    for (int n = 0; n < 3600; n++) begin
      unused = send($urandom_range(0, LEAVES - 1), 64);
    end
    write_start_ns = $realtime;
    while (ingress_measuring && ingress_beats < 600) begin
      @(negedge clk_line);
    end
    words_start = sb.decoders[0].content_words;
    idle_start = sb.decoders[0].idle_words;
    cells_start = sb.cells_delivered;
    start_ns = $realtime;
    backlog_low = 1000000;
    while (axi_queue.size() > 200) begin
      wait_line(128);
      if (sb.group_backlog(0) < backlog_low) begin
        backlog_low = sb.group_backlog(0);
      end
    end
    stop_ns = $realtime;
    lane_gbps = 64.0 * (sb.decoders[0].content_words - words_start) / (stop_ns - start_ns);
    read_gbps = 512.0 * (sb.cells_delivered - cells_start) / (stop_ns - start_ns);
    if (backlog_low < 2) begin
      fail($sformatf("lane 0 ran short of packets during the measurement (backlog %0d)", backlog_low));
    end
    if (lane_gbps < LANE_GBPS_MIN) begin
      fail($sformatf("lane 0 carries %0.2f Gb/s of 16QAM, under %0.1f", lane_gbps, LANE_GBPS_MIN));
    end
    $display("lane 0: %0d content words, %0d idle words in %0.1f ns, smallest backlog %0d packets",
             sb.decoders[0].content_words - words_start, sb.decoders[0].idle_words - idle_start, stop_ns - start_ns, backlog_low);
    $display("FIGURE ingress_gbps %0.2f", 512.0 * ingress_beats / (ingress_last_ns - ingress_first_ns + 2.0 * line_period_ns));
    $display("FIGURE lane_gbps %0.2f", lane_gbps);
    $display("FIGURE buffer_read_gbps %0.2f", read_gbps);
    wait_stream_idle();
    ingress_measuring = 1'b0;
    write_gbps = 512.0 * sb.beats_stored / ($realtime - write_start_ns);
    quiet("64-byte workload", 30000);
    $display("buffer writes %0.1f Gb/s over the 64-byte run, reads %0.1f Gb/s with every lane backlogged", write_gbps, read_gbps);

    // mixed lengths
    random_traffic(260, LEAVES, 64, 1518, 0);
    wait_line(2000);
    words_start = sb.decoders[0].content_words;
    idle_start = sb.decoders[0].idle_words;
    start_ns = $realtime;
    backlog_low = 1000000;
    while (axi_queue.size() > 40) begin
      wait_line(128);
      if (sb.group_backlog(0) < backlog_low) begin
        backlog_low = sb.group_backlog(0);
      end
    end
    stop_ns = $realtime;
    $display("lane 0 with 64 to 1518 bytes: %0d content words, %0d idle words in %0.1f ns, smallest backlog %0d packets",
             sb.decoders[0].content_words - words_start, sb.decoders[0].idle_words - idle_start, stop_ns - start_ns, backlog_low);
    $display("FIGURE lane_mixed_gbps %0.2f", 64.0 * (sb.decoders[0].content_words - words_start) / (stop_ns - start_ns));
    quiet("mixed workload", 30000);
  endtask

  // TEST: RESETS
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] earlier;
    bit error;
    pktz_packet unused;
    mixed_groups();
    random_traffic(80, 16, 1, 700, 3);
    wait_line(1500);

    // line reset alone, with an AHB access in flight as it asserts
    fork
      ahb_transfer(1'b0, REG_GROUP, 32'd0, 3'd2, value, error);
      begin
        wait (ahb_in_data_phase);
        @(negedge hclk);
        line_reset_assert(0.3);
      end
    join
    if (!error && value !== group_value(1'b1, WIDTH_4, MOD_16QAM, 64) && value !== 32'd0) begin
      fail($sformatf("read in flight at the line reset returns %h", value));
    end
    access_error(1'b0, REG_ID, 32'd0);
    access_error(1'b0, REG_GROUP, 32'd0);
    access_error(1'b1, REG_LEAF + 12'd12, 32'h0001_0101);
    access_error(1'b0, REG_FREE, 32'd0);
    while (reset_cycles < 60) begin
      @(negedge clk_line);
    end
    unused = send(0, 64);

    // first AHB access and first beat right after the line reset
    line_reset_release();
    fork
      begin
        ahb_address(1'b0, REG_LEAF, 3'd2, 1'b1);
        ahb_data(REG_LEAF, 32'd0, value, error);
        if (!error && value !== 32'd0) begin
          fail($sformatf("first access after the line reset reads LEAF_CFG[0] as %h", value));
        end
        $display("first AHB access after the line reset: %s", error ? "ERROR" : "OKAY");
      end
      wait_line_ready();
    join
    if (!first_half_checked) begin
      fail("first clk_half cycle after the line reset not seen");
    end
    wait_stream_idle();
    wait_line(200);
    reg_expect(REG_DROPPED, 32'd1);
    reg_expect(REG_ACCEPTED, 32'd0);
    reg_expect(REG_SENT, 32'd0);
    reg_expect(REG_FREE, CELLS);
    reg_expect(REG_STATUS, 32'h0000_FFFF);
    for (int g = 0; g < GROUPS; g++) begin
      reg_expect(REG_GROUP + 12'(4 * g), 32'd0);
    end
    for (int l = 0; l < 16; l++) begin
      reg_expect(REG_LEAF + 12'(4 * l), 32'd0);
    end
    mixed_groups();
    random_traffic(40, 16, 1, 700, 2);
    quiet("after the line reset");

    // line reset alone in mid-traffic, just after a clk_line rising edge, with every lane
    // sending and a beat on the bus
    random_traffic(60, 16, 300, 1518, 0);
    wait_mid_traffic(4000);
    line_reset_in_traffic(line_low_ns + HOST_DELAY_NS + 0.05, "line reset");
    wait_line(40);
    line_reset_release();
    wait_line_ready();
    $display("%0d beats taken at the first s_axis_aclk rising edge of a line reset", discarded_beats);
    mixed_groups();
    random_traffic(40, 16, 1, 700, 2);
    quiet("after the line reset in mid-traffic");

    // hresetn alone during a write, then an access in the first hclk cycle after
    random_traffic(80, 16, 1, 900, 1);
    wait_line(800);
    leaf_config(40, 0, 100, 20);
    ahb_address(1'b1, REG_LEAF + 12'(4 * 40), 3'd2, 1'b0);
    ahb_hwdata = 32'h0123_0457;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b0) begin
      $display("write to LEAF_CFG[40] had completed before hresetn");
    end
    #0.7;
    hresetn = 1'b0;
    ahb_in_data_phase = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    ahb_address(1'b0, REG_LEAF + 12'd4, 3'd2, 1'b1);
    ahb_data(REG_LEAF + 12'd4, 32'd0, value, error);
    if (error || value !== cfg.leaf_cfg[1]) begin
      fail($sformatf("first read after hresetn: %s %h, expected OKAY %h", error ? "ERROR" : "OKAY", value, cfg.leaf_cfg[1]));
    end
    reg_read(REG_LEAF + 12'(4 * 40), value);
    if (value !== cfg.leaf_cfg[40] && value !== 32'h0123_0457) begin
      fail($sformatf("LEAF_CFG[40] reads %h after a write cut by hresetn", value));
    end
    earlier = value;
    reg_expect(REG_LEAF + 12'(4 * 40), earlier);

    // hresetn during a read, then a write in the first cycle after
    ahb_address(1'b0, REG_GROUP, 3'd2, 1'b0);
    @(negedge hclk);
    #1.1;
    hresetn = 1'b0;
    ahb_in_data_phase = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    cfg.leaf_cfg[41] = 32'h0002_0206;
    ahb_address(1'b1, REG_LEAF + 12'(4 * 41), 3'd2, 1'b1);
    ahb_data(REG_LEAF + 12'(4 * 41), cfg.leaf_cfg[41], value, error);
    if (error) begin
      fail("first write after hresetn completes with ERROR");
    end
    reg_expect(REG_LEAF + 12'(4 * 41), cfg.leaf_cfg[41]);
    reg_expect(REG_GROUP, cfg.group_cfg[0]);
    quiet("after hresetn");
  endtask

  // TEST: DIVIDER PHASE
  // Every lane divides clk_line itself. A lane frame in these formats lasts a multiple of four
  // clk_line cycles, so every sym_sof of every lane must fall at one phase of the top's clk_half,
  // as counted on s_axis_aclk from the rise of tready, for each modulation, and stay there across
  // line resets. The resets assert in mid-traffic and are released at PHASE_OFFSETS consecutive
  // clk_line offsets from an s_axis_aclk rising edge. The counters run on through reset, so the
  // offsets put each divider counter at each of its four values at the alignment edge, and the
  // ingress clock monitor checks s_axis_aclk across every reload. This does not cover an error
  // that shifts all nine dividers alike, a lane clk_qtr out of step where framing uses only its
  // clk_half, or skew.
  task automatic phase_traffic(logic [1:0] modulation, int payload, int groups[$]);
    for (int g = 0; g < GROUPS; g++) begin
      group_enable(g, WIDTH_1, modulation, payload);
    end
    leaves_over(8, groups);
    sof_check_mode = int'(modulation);
    random_traffic(24, 8, 1, 300, 2);
    wait_line(700);
  endtask

  // Assertion points on both sides of a clk_line rising edge, clear of the host's drive after it.
  function automatic real sweep_assert_ns(int offset);
    if (offset % 2 == 0) begin
      return 0.1 + 0.05 * offset;
    end
    return line_low_ns + HOST_DELAY_NS + 0.05 + 0.03 * offset;
  endfunction

  task automatic test_phase();
    int groups[$];
    logic [1:0] modes[3];
    int payloads[3];
    int m;
    int stretched;
    longint stretched_before;
    bit this_stretch;
    bit last_stretch;
    modes = '{MOD_16QAM, MOD_QPSK, MOD_8QAM};
    payloads = '{32, 16, 48};
    for (int g = 0; g < GROUPS; g++) begin
      groups.push_back(g);
    end

    // each modulation, the groups disabled in between
    for (m = 0; m < 3; m++) begin
      phase_traffic(modes[m], payloads[m], groups);
      quiet($sformatf("phase modulation %0d", modes[m]));
      sof_check_mode = -1;
      disable_all();
    end

    // line resets in mid-traffic, released at each offset
    stretched = 0;
    for (int offset = 0; offset < PHASE_OFFSETS; offset++) begin
      m = offset % 3;
      phase_traffic(modes[m], payloads[m], groups);
      quiet($sformatf("phase offset %0d modulation %0d", offset, modes[m]));
      random_traffic(40, 8, 64, 600, 0);
      wait_mid_traffic(2000);
      line_reset_in_traffic(sweep_assert_ns(offset), $sformatf("line reset at offset %0d", offset));
      wait_line(20 + 3 * offset);
      stretched_before = aclk_stretched;
      line_reset_release_after_edge(offset);
      wait_line_ready();
      this_stretch = aclk_stretched != stretched_before;
      $display("release %0d.5 clk_line periods after an s_axis_aclk rising edge: %0d stretched low phases",
               offset, aclk_stretched - stretched_before);
      // consecutive offsets put bit 0 of the counter at the alignment edge at 0 and 1 in turn
      if (offset > 0 && this_stretch == last_stretch) begin
        fail($sformatf("releases at offsets %0d and %0d both %s the low phase of s_axis_aclk", offset - 1, offset,
                       this_stretch ? "stretch" : "keep"));
      end
      last_stretch = this_stretch;
      stretched += this_stretch;
    end
    phase_traffic(modes[0], payloads[0], groups);
    quiet("phase after the last line reset");
    sof_check_mode = -1;
    $display("divider reload: %0d of %0d release offsets gave a stretched s_axis_aclk low phase, longest low phase %0.3f ns",
             stretched, PHASE_OFFSETS, aclk_low_max_ns);
    if (stretched != PHASE_OFFSETS / 2) begin
      fail($sformatf("%0d of %0d release offsets stretched a low phase of s_axis_aclk, expected half", stretched, PHASE_OFFSETS));
    end
    if (sof_checked < 300) begin
      fail($sformatf("only %0d sym_sof checked", sof_checked));
    end
  endtask

  // TEST: ALIGNMENT AFTER A LINE RESET
  // The alignment monitor holds every lane's first label after a line reset to A+4i+1, with
  // sym_sof, and every sym_sof to an odd cycle from A, as the top counts A. The releases put the
  // old divider count at each of its four values on the alignment edge, and a last line reset
  // asserts in mid-traffic. The lanes of one group must start in the same cycle. Payload 33 at
  // 16QAM gives frames of 66 clk_line cycles, so sym_sof visits both odd quarters.
  task automatic alignment_round(string label);
    mixed_groups(33);
    random_traffic(30, 16, 1, 700, 2);
    quiet(label);
    if (lane_started != 8'hFF) begin
      fail($sformatf("%s: lanes %b sent no label", label, ~lane_started));
    end
    for (int i = 1; i < 4; i++) begin
      if (first_label[i] != first_label[0]) begin
        fail($sformatf("%s: lane %0d starts at A+%0d, lane 0 of its group at A+%0d", label, i, first_label[i], first_label[0]));
      end
    end
    if (first_label[5] != first_label[4]) begin
      fail($sformatf("%s: lane 5 starts at A+%0d, lane 4 of its group at A+%0d", label, first_label[5], first_label[4]));
    end
    $display("%s: first labels of lanes 0 to 7 at A+%0d A+%0d A+%0d A+%0d A+%0d A+%0d A+%0d A+%0d", label,
             first_label[0], first_label[1], first_label[2], first_label[3],
             first_label[4], first_label[5], first_label[6], first_label[7]);
  endtask

  // The divider counters run on through reset, so the old count at the new alignment edge
  // is (release_edges - 1) mod 4 at the release.
  task automatic release_at_count(int count);
    do begin
      @(negedge clk_line);
    end while ((release_edges - 1) % 4 != count);
    $display("release with the old divider count %0d at the alignment edge", count);
    release_line();
  endtask

  task automatic test_alignment();
    alignment_round("alignment after power-up");
    for (int count = 0; count < 4; count++) begin
      line_reset_assert(sweep_assert_ns(count));
      wait_line(12 + 5 * count);
      release_at_count(count);
      wait_line_ready();
      alignment_round($sformatf("alignment after a release at old count %0d", count));
    end

    random_traffic(60, 16, 300, 1518, 0);
    wait_mid_traffic(4000);
    line_reset_in_traffic(line_low_ns + HOST_DELAY_NS + 0.05, "alignment line reset");
    wait_line(20);
    release_at_count(1);
    wait_line_ready();
    alignment_round("alignment after a line reset in mid-traffic");
    if (aligned_labels != 6 * LANES || aligned_sofs < 300) begin
      fail($sformatf("only %0d first labels and %0d sym_sof checked against the alignment edge", aligned_labels, aligned_sofs));
    end
    $display("alignment: %0d first labels and %0d sym_sof checked against the alignment edge", aligned_labels, aligned_sofs);
  endtask

  // TEST: GROUPS AND FORMATS
  task automatic group_round(string label, int short_leaves);
    random_traffic(60, 16, 1, 1518, 2, 400);
    for (int n = 0; n < 40; n++) begin
      void'(send(n % short_leaves, $urandom_range(1, 64), $urandom_range(0, 1)));
    end
    random_traffic(8, 16, 2000, 4000, 0, 400);
    quiet(label, 40000);
    disable_all();
  endtask

  task automatic test_groups();
    int groups[$];
    group_enable(0, WIDTH_4, MOD_16QAM, 40);
    group_enable(4, WIDTH_2, MOD_8QAM, 48);
    group_enable(6, WIDTH_1, MOD_QPSK, 20);
    group_enable(7, WIDTH_1, MOD_16QAM, 16);
    groups = '{0, 4, 6, 7};
    leaves_over(16, groups);
    group_round("groups 4x16QAM 2x8QAM 1xQPSK 1x16QAM", 4);

    group_enable(0, WIDTH_1, MOD_8QAM, 51);
    group_enable(1, WIDTH_1, MOD_QPSK, 17);
    group_enable(2, WIDTH_2, MOD_16QAM, 18);
    group_enable(4, WIDTH_4, MOD_8QAM, 30);
    groups = '{4, 0, 1, 2};
    leaves_over(16, groups);
    group_round("groups 1x8QAM 1xQPSK 2x16QAM 4x8QAM", 4);

    group_enable(0, WIDTH_4, MOD_QPSK, 16);
    group_enable(4, WIDTH_2, MOD_QPSK, 20);
    group_enable(6, WIDTH_2, MOD_8QAM, 18);
    groups = '{0, 4, 6};
    leaves_over(16, groups);
    group_round("groups 4xQPSK 2xQPSK 2x8QAM", 3);
    if (sb.uncertain_count != 0) begin
      fail($sformatf("%0d packets met a full buffer in a test that expects none", sb.uncertain_count));
    end
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d: %0d frames, %0d shares, %0d split, %0d across frames", i, sb.decoders[i].frames,
               sb.decoders[i].done_shares, sb.decoders[i].split_shares, sb.decoders[i].straddled_shares);
    end
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] fields;
    logic [11:0] unmapped[$];

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0000_FFFF);
    reg_expect(REG_ACCEPTED, 32'd0);
    reg_expect(REG_DROPPED, 32'd0);
    reg_expect(REG_SENT, 32'd0);
    reg_expect(REG_FREE, CELLS);
    for (int g = 0; g < GROUPS; g++) begin
      reg_expect(REG_GROUP + 12'(4 * g), 32'd0);
    end
    for (int l = 0; l < LEAVES; l++) begin
      reg_expect(REG_LEAF + 12'(4 * l), 32'd0);
    end

    // write and read back
    for (int g = 0; g < GROUPS; g++) begin
      fields = group_value(1'b0, 2'($urandom_range(0, 3)), 2'($urandom_range(0, 3)), $urandom_range(0, 4095));
      reg_write(REG_GROUP + 12'(4 * g), fields);
      cfg.group_cfg[g] = fields;
    end
    for (int l = 0; l < LEAVES; l++) begin
      fields = $urandom & LEAF_FIELDS;
      reg_write(REG_LEAF + 12'(4 * l), fields);
      cfg.leaf_cfg[l] = fields;
    end
    for (int g = 0; g < GROUPS; g++) begin
      reg_expect(REG_GROUP + 12'(4 * g), cfg.group_cfg[g], GROUP_FIELDS);
    end
    for (int l = 0; l < LEAVES; l++) begin
      reg_expect(REG_LEAF + 12'(4 * l), cfg.leaf_cfg[l], LEAF_FIELDS);
    end

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_ACCEPTED, 32'h55);
    reg_write(REG_DROPPED, 32'h66);
    reg_write(REG_SENT, 32'h77);
    reg_write(REG_FREE, 32'h1);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0000_FFFF);
    reg_expect(REG_ACCEPTED, 32'd0);
    reg_expect(REG_DROPPED, 32'd0);
    reg_expect(REG_SENT, 32'd0);
    reg_expect(REG_FREE, CELLS);

    // unmapped, unaligned and wrongly sized accesses
    unmapped = '{12'h008, 12'h00C, 12'h020, 12'h03C, 12'h060, 12'h0FC, 12'h200, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      access_error(1'b0, unmapped[i], 32'd0);
      access_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    access_error(1'b0, 12'h002, 32'd0);
    access_error(1'b1, REG_LEAF + 12'd1, 32'h0000_0011);
    access_error(1'b0, REG_ID, 32'd0, 3'd0);
    access_error(1'b0, REG_ID, 32'd0, 3'd1);
    access_error(1'b1, REG_LEAF, 32'h0000_0011, 3'd1);
    access_error(1'b1, REG_LEAF, 32'h0000_0011, 3'd0);
    access_error(1'b1, REG_GROUP, 32'h0010_0001, 3'd3);
    reg_expect(REG_LEAF, cfg.leaf_cfg[0], LEAF_FIELDS);
    reg_expect(REG_GROUP, cfg.group_cfg[0], GROUP_FIELDS);

    // group rules
    for (int g = 0; g < GROUPS; g++) begin
      cfg.group_cfg[g] = group_value(1'b0, WIDTH_1, MOD_16QAM, 16);
      reg_write(REG_GROUP + 12'(4 * g), cfg.group_cfg[g]);
    end
    access_error(1'b1, REG_GROUP + 12'd4, group_value(1'b1, WIDTH_2, MOD_16QAM, 32));
    access_error(1'b1, REG_GROUP + 12'd8, group_value(1'b1, WIDTH_4, MOD_16QAM, 32));
    access_error(1'b1, REG_GROUP + 12'd24, group_value(1'b1, WIDTH_4, MOD_QPSK, 32));
    access_error(1'b1, REG_GROUP + 12'd12, group_value(1'b1, WIDTH_1, MOD_16QAM, 15));
    access_error(1'b1, REG_GROUP + 12'd12, group_value(1'b1, WIDTH_1, MOD_8QAM, 32));
    access_error(1'b1, REG_GROUP + 12'd12, group_value(1'b1, WIDTH_1, MOD_8QAM, 4094));
    for (int g = 0; g < GROUPS; g++) begin
      reg_expect(REG_GROUP + 12'(4 * g), cfg.group_cfg[g], GROUP_FIELDS);
    end
    group_enable(3, WIDTH_1, MOD_8QAM, 999);
    group_enable(0, WIDTH_2, MOD_16QAM, 16);
    group_enable(4, WIDTH_4, MOD_QPSK, 400);
    access_error(1'b1, REG_GROUP + 12'd4, group_value(1'b1, WIDTH_1, MOD_16QAM, 16));
    access_error(1'b1, REG_GROUP + 12'd8, group_value(1'b1, WIDTH_2, MOD_16QAM, 16));
    access_error(1'b1, REG_GROUP + 12'd20, group_value(1'b1, WIDTH_1, MOD_16QAM, 16));
    access_error(1'b1, REG_GROUP + 12'd24, group_value(1'b1, WIDTH_2, MOD_QPSK, 16));

    // format changes while not idle
    access_error(1'b1, REG_GROUP, group_value(1'b1, WIDTH_2, MOD_QPSK, 16));
    access_error(1'b1, REG_GROUP, group_value(1'b1, WIDTH_2, MOD_16QAM, 18));
    access_error(1'b1, REG_GROUP, group_value(1'b0, WIDTH_2, MOD_16QAM, 18));
    access_error(1'b1, REG_GROUP + 12'd16, group_value(1'b1, WIDTH_4, MOD_QPSK, 4095));
    reg_expect(REG_GROUP, cfg.group_cfg[0], GROUP_FIELDS);
    reg_expect(REG_GROUP + 12'd16, cfg.group_cfg[4], GROUP_FIELDS);
    reg_write(REG_GROUP, cfg.group_cfg[0]);
    wait_line(300);
    // a disabled group that shares a lane with an enabled one is not idle either
    reg_expect(REG_STATUS, 32'h0000_0404, 32'h0000_FF1D);

    // traffic moves the counters
    for (int l = 0; l < 4; l++) begin
      leaf_config(l, (l < 2) ? 0 : 3, 256, 100);
    end
    leaf_config(4, 4, 0, 100);
    random_traffic(30, 5, 1, 400, 1);
    quiet("register traffic");

    // disable early in a frame, so the lane is still busy at the next write
    while (sb.decoders[3].word_index > 20) begin
      @(negedge clk_line);
    end
    group_disable(3);
    access_error(1'b1, REG_GROUP + 12'd12, group_value(1'b0, WIDTH_1, MOD_16QAM, 16));
    wait_group_idle(3);
    reg_expect(REG_GROUP + 12'd12, cfg.group_cfg[3], GROUP_FIELDS);
    group_enable(3, WIDTH_1, MOD_QPSK, 17);
    group_disable(4);
    wait_group_idle(4);
    group_enable(4, WIDTH_2, MOD_16QAM, 16);
    group_enable(6, WIDTH_2, MOD_16QAM, 16);
    random_traffic(20, 4, 1, 400, 1);
    quiet("register traffic after format changes");
  endtask

  // TEST: PACKET LENGTHS
  task automatic test_lengths();
    int lengths[$];
    int groups[$];
    group_enable(0, WIDTH_1, MOD_16QAM, 64);
    group_enable(1, WIDTH_1, MOD_8QAM, 24);
    group_enable(2, WIDTH_2, MOD_16QAM, 40);
    group_enable(4, WIDTH_4, MOD_QPSK, 30);
    groups = '{0, 1, 2, 4};
    leaves_over(4, groups);

    // 65 bytes to an idle single lane
    void'(send(0, 65));
    quiet("65 bytes to an idle lane");
    void'(send(1, 65));
    quiet("65 bytes to an idle 8QAM lane");

    lengths = '{1, 64, 65, 129, 1518, 8192, 2, 3, 15, 16, 17, 31, 32, 33, 48, 49, 63, 127, 128, 130, 191, 192, 193, 8191, 8129};
    foreach (lengths[i]) begin
      for (int l = 0; l < 4; l++) begin
        wait_room((lengths[i] + 63) / 64, 400);
        void'(send(l, lengths[i], (i % 3 == 0) ? 0 : 9));
      end
    end
    quiet("lengths", 60000);

    // Eleven-cell packets to the backlogged 4-lane group: each lane's share is eleven FIFO
    // entries that all arrive before its part starts, the last of them partial or empty, so
    // the part window runs to the eleventh entry.
    for (int n = 0; n < 30; n++) begin
      wait_room(11, 400);
      void'(send(3, 640 + $urandom_range(1, 15)));
    end
    quiet("eleven-cell shares", 60000);
    if (sb.uncertain_count != 0) begin
      fail($sformatf("%0d packets met a full buffer in a test that expects none", sb.uncertain_count));
    end
  endtask

  // TEST: DROPS
  task automatic test_drops();
    int groups[$];
    int offered[LEAVES];
    int leaf;
    int drops;
    for (int g = 0; g < 4; g++) begin
      group_enable(g, WIDTH_1, MOD_16QAM, 64);
    end
    group_enable(4, WIDTH_2, MOD_QPSK, 32);
    group_enable(6, WIDTH_2, MOD_8QAM, 30);
    groups = '{0, 1, 2, 3, 4, 6};
    leaves_over(20, groups);
    leaf_config(10, 0, 0, 1023);
    leaf_config(11, 4, 512, 12);

    // over-length packets
    void'(send(0, 9000));
    void'(send(0, 200));
    void'(send(1, 8193));
    void'(send(1, 300));
    quiet("over-length packets");
    if (sb.leaf_drops[0] != 1 || sb.leaf_drops[1] != 1) begin
      fail("over-length packets not dropped");
    end

    // buffer exhausted in mid-packet
    drops = sb.dropped;
    for (int n = 0; n < 12; n++) begin
      void'(send(n % 4, 8192));
    end
    void'(send(5, 100));
    quiet("buffer exhaustion", 40000);
    if (sb.dropped == drops) begin
      fail("no drop when 96 kB met a 32 kB buffer");
    end

    // a disabled leaf and an over-limit leaf among live traffic
    for (int l = 0; l < LEAVES; l++) begin
      offered[l] = sb.leaf_drops[l];
    end
    for (int n = 0; n < 320; n++) begin
      case ($urandom_range(0, 4))
        0: void'(send(10, $urandom_range(64, 400)));
        1: repeat (4) void'(send(11, 512));
        default: begin
          leaf = $urandom_range(12, 19);
          void'(send(leaf, $urandom_range(64, 400)));
        end
      endcase
    end
    quiet("disabled and over-limit leaves", 40000);
    if (sb.leaf_drops[11] == offered[11]) begin
      fail("the over-limit leaf lost no packet");
    end
    for (int l = 12; l < 20; l++) begin
      if (sb.leaf_drops[l] != offered[l]) begin
        fail($sformatf("leaf %0d lost %0d packets beside the disabled and over-limit leaves", l, sb.leaf_drops[l] - offered[l]));
      end
    end
    if (sb.cells_stored < 3 * CELLS) begin
      fail($sformatf("only %0d cells written, fewer than three uses of each", sb.cells_stored));
    end
    quiet("drops before the drain round", 40000);
    drain_round();
  endtask

  // Eight backlogged single-lane 16QAM groups ask for two grants every clk_qtr cycle. While the
  // discard path drains an over-length packet, slot B is lost in its release cycles, and slot A
  // goes round robin from a rotating start, so the loss falls on every group alike. A lane's
  // idle words count against the scheduler only while a whole packet waits behind the one it sends.
  task automatic drain_round();
    longint idle_last[LANES];
    longint starved[LANES];
    longint fewest;
    longint most;
    int drops;
    disable_all();
    for (int g = 0; g < GROUPS; g++) begin
      group_enable(g, WIDTH_1, MOD_16QAM, 120);
    end
    for (int l = 0; l < LANES; l++) begin
      leaf_config(24 + l, l, 512, 1023);
    end
    for (int n = 0; n < 48; n++) begin
      void'(send(24 + n % LANES, 1518));
    end
    drops = sb.dropped;
    for (int round = 0; round < DRAIN_ROUNDS; round++) begin
      void'(send(24 + round % LANES, 8320));
      for (int n = 0; n < 4 * LANES; n++) begin
        void'(send(24 + n % LANES, 1518));
      end
    end
    while (sb.dropped == drops) begin
      @(negedge clk_line);
    end
    for (int i = 0; i < LANES; i++) begin
      idle_last[i] = sb.decoders[i].idle_words;
      starved[i] = 0;
    end
    while (axi_queue.size() > 4 * LANES) begin
      @(negedge clk_line);
      for (int i = 0; i < LANES; i++) begin
        if (sb.group_backlog(i) >= 2) begin
          starved[i] += sb.decoders[i].idle_words - idle_last[i];
        end
        idle_last[i] = sb.decoders[i].idle_words;
      end
    end
    fewest = 1 << 30;
    most = 0;
    for (int i = 0; i < LANES; i++) begin
      $display("drain round: lane %0d sent %0d idle words with a packet waiting", i, starved[i]);
      if (starved[i] < fewest) begin
        fewest = starved[i];
      end
      if (starved[i] > most) begin
        most = starved[i];
      end
    end
    if (most - fewest > DRAIN_SPREAD_WORDS) begin
      fail($sformatf("lanes sent %0d to %0d idle words with packets waiting while the discard path drained, over %0d apart",
                     fewest, most, DRAIN_SPREAD_WORDS));
    end
    if (sb.dropped - drops < DRAIN_ROUNDS) begin
      fail($sformatf("%0d drops in the drain round, expected at least %0d", sb.dropped - drops, DRAIN_ROUNDS));
    end
    quiet("drain round", 60000);
  endtask

  // TEST: CONFIGURATION CHANGES UNDER TRAFFIC
  task automatic test_config();
    pktz_packet big;
    int waited;
    int flushed;
    int groups[$];
    group_enable(0, WIDTH_1, MOD_16QAM, 64);
    group_enable(1, WIDTH_1, MOD_16QAM, 48);
    group_enable(2, WIDTH_1, MOD_QPSK, 400);
    group_enable(4, WIDTH_4, MOD_8QAM, 60);
    leaf_config(5, 0, 512, 1023);
    leaf_config(6, 2, 512, 1023);
    leaf_config(7, 2, 512, 1023);
    leaf_config(8, 4, 512, 1023);
    leaf_config(9, 4, 512, 1023);
    leaf_config(12, 1, 512, 1023);

    // leaf remapped in mid-packet, and remapped with packets queued
    for (int n = 0; n < 8; n++) begin
      void'(send(6, 500));
    end
    big = send(5, 8192);
    for (int n = 0; n < 10; n++) begin
      void'(send(8 + n % 2, $urandom_range(64, 900)));
    end
    while (axi_packet != big || axi_beat < 20) begin
      @(negedge clk_line);
    end
    leaf_config(5, 1, 512, 1023);
    if (axi_packet != big) begin
      $display("remap of leaf 5 completed after its packet ended");
    end
    leaf_config(6, 1, 512, 1023);
    for (int n = 0; n < 6; n++) begin
      void'(send(5, $urandom_range(1, 300)));
      void'(send(6, $urandom_range(1, 300)));
    end
    quiet("leaf remaps", 40000);

    // format write to a busy group in mid-packet
    big = send(12, 8192);
    while (axi_packet != big || axi_beat < 30) begin
      @(negedge clk_line);
    end
    access_error(1'b1, REG_GROUP + 12'd4, group_value(1'b1, WIDTH_1, MOD_16QAM, 96));
    reg_expect(REG_GROUP + 12'd4, cfg.group_cfg[1]);
    quiet("format write to a busy group");

    // group disabled in mid-packet with packets queued behind
    leaf_config(6, 2, 512, 1023);
    big = send(6, 8192);
    for (int n = 0; n < 6; n++) begin
      void'(send(6 + n % 2, 700));
    end
    waited = 0;
    while (sb.decoders[2].state == BETWEEN || axi_queue.size() != 0) begin
      wait_line(4);
      waited++;
      if (waited > 20000) begin
        fail("the 8192-byte packet never started on lane 2");
        break;
      end
    end
    group_disable(2);
    access_error(1'b1, REG_GROUP + 12'd8, group_value(1'b0, WIDTH_1, MOD_16QAM, 400));
    for (int n = 0; n < 20; n++) begin
      void'(send(8 + n % 2, $urandom_range(64, 600)));
      void'(send(12, $urandom_range(64, 600)));
    end
    void'(send(6, 100));
    void'(send(7, 100));
    wait_group_idle(2);
    if (sb.is_pending(big)) begin
      fail("the packet in flight on the disabled group did not complete");
    end
    quiet("group disabled in mid-packet", 40000);
    if (sb.leaf_drops[6] + sb.leaf_drops[7] < 8) begin
      fail("queued packets of the disabled group were not flushed");
    end

    // re-enabled with a new format; quantum 0 with packets queued
    group_enable(2, WIDTH_1, MOD_QPSK, 64);
    for (int n = 0; n < 12; n++) begin
      void'(send(7, 600));
    end
    void'(send(6, 100));
    wait_stream_idle();
    wait_line(300);
    flushed = sb.leaf_drops[7];
    leaf_config(7, 2, 0, 1023);
    void'(send(7, 100));
    void'(send(6, 100));
    quiet("quantum 0 with packets queued", 40000);
    if (sb.leaf_drops[7] < flushed + 4) begin
      fail("queued packets of the leaf with quantum 0 were not flushed");
    end

    busy_rewrites(4, 8);
  endtask

  // The busy group's own GROUP_CFG value is written again, then its enable is cleared and at
  // once set, while a feeder keeps its leaf backlogged. Every write must be answered OKAY, the
  // group must read back enabled, and a packet of the group must complete between the enables.
  // A lane counts only for the group of the cell that it carries, so no other group that shares
  // the lanes may read busy meanwhile.
  task automatic busy_rewrites(int group, int leaf);
    logic [31:0] value;
    bit feeding;
    int length;
    value = cfg.group_cfg[group];
    leaf_config(leaf, group, 4095, 1023);
    feeding = 1'b1;
    fork
      while (feeding) begin
        if (sb.outstanding() + axi_queue.size() < BUSY_INFLIGHT) begin
          length = $urandom_range(1024, 2048);
          void'(send(leaf, length));
        end
        wait_line(4);
      end
      begin
        busy_sending(group, "before the rewrites");

        // own value
        for (int n = 0; n < BUSY_REWRITES; n++) begin
          wait_line($urandom_range(20, 120));
          reg_write(REG_GROUP + 12'(4 * group), value);
        end
        reg_expect(REG_GROUP + 12'(4 * group), value);

        // enable cleared, then set at once
        for (int n = 0; n < BUSY_REENABLES; n++) begin
          busy_sending(group, $sformatf("before enable %0d", n));
          group_disable(group);
          group_enable(group, value[2:1], value[4:3], int'(value[27:16]));
          reg_expect(REG_GROUP + 12'(4 * group), value);
        end
        busy_sending(group, "after the last enable");
        feeding = 1'b0;
      end
    join
    quiet($sformatf("group %0d rewritten while busy", group), 40000);
  endtask

  // Until the group's first lane completes a share.
  task automatic busy_sending(int group, string label);
    longint first;
    int waited;
    first = sb.decoders[group].done_shares;
    waited = 0;
    while (sb.decoders[group].done_shares == first) begin
      wait_line(10);
      waited += 10;
      if (waited > 4000) begin
        fail($sformatf("group %0d completed no packet in %0d clk_line cycles %s", group, waited, label));
        break;
      end
    end
  endtask

  // TEST: MEETING REQUESTS AND LATE GRANTS
  // Ports cannot see a commit and a departure of one leaf meet; the second packet's offset is
  // swept over more than the pipeline from commit to grant, so both orders and the same cycle occur.
  task automatic test_races();
    int groups[$];
    int waited;
    int backlog;
    longint idle_start[LANES];
    longint words_start[LANES];
    longint split_start[LANES];
    group_enable(0, WIDTH_1, MOD_16QAM, 64);
    leaf_config(7, 0, 512, 1023);
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = 0; offset < 32; offset++) begin
        if (variant == 1) begin
          void'(send(7, 64));
        end
        void'(send(7, 64));
        void'(send(7, (variant == 0) ? 150 : 64, offset));
        wait_stream_idle();
        waited = 0;
        while (sb.outstanding() != 0 && waited < 2000) begin
          wait_line(10);
          waited += 10;
        end
      end
    end
    quiet("commit and departure sweep");

    // single-lane group competing with wider groups for grants
    group_enable(1, WIDTH_1, MOD_16QAM, 64);
    group_enable(2, WIDTH_2, MOD_16QAM, 64);
    group_enable(4, WIDTH_4, MOD_16QAM, 64);
    groups = '{0, 1, 2, 4};
    leaves_over(16, groups);
    for (int i = 0; i < LANES; i++) begin
      idle_start[i] = sb.decoders[i].idle_words;
      words_start[i] = sb.decoders[i].content_words;
      split_start[i] = sb.decoders[i].split_shares;
    end
    random_traffic(220, 16, 512, 1518, 0);
    wait_line(3000);
    backlog = sb.group_backlog(0);
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d under competing groups: %0d content words, %0d idle words, %0d shares split", i,
               sb.decoders[i].content_words - words_start[i], sb.decoders[i].idle_words - idle_start[i],
               sb.decoders[i].split_shares - split_start[i]);
    end
    $display("group 0 backlog after 3000 cycles: %0d packets", backlog);
    quiet("late grants", 40000);

    checkin_round();
  endtask

  // CHECK-IN ORDER
  // Eight single-lane 16QAM groups and all 64 leaves, leaf l on group l mod 8, each kept
  // backlogged by 64-byte packets sent to leaves 0 to 63 in turn at the full stream rate. At
  // quantum 16 a leaf serves a packet every fourth visit, so the visits set each group's rate,
  // about a third of 36 Gb/s. Sets that return together check in round robin, so every lane must
  // carry the mean rate within FAIR_SPREAD, frame headers counted as in the lane throughput. Each
  // group searches its leaves round robin, so no leaf may send under FAIR_LEAF_SHARE of its
  // group's mean per leaf. Every leaf takes part because a fault can sit in one leaf's terms of
  // the search.
  task automatic checkin_round();
    bit feeding;
    int next_leaf;
    longint words[LANES];
    int sent[LEAVES];
    int group_sent[GROUPS];
    real start_ns;
    real span_ns;
    real rate[LANES];
    real mean;
    real low;
    real high;
    string rates;
    string counts;
    disable_all();
    for (int g = 0; g < GROUPS; g++) begin
      group_enable(g, WIDTH_1, MOD_16QAM, 64);
    end
    for (int l = 0; l < LEAVES; l++) begin
      leaf_config(l, l % GROUPS, FAIR_QUANTUM, FAIR_LIMIT);
    end
    feeding = 1'b1;
    next_leaf = 0;
    fork
      while (feeding) begin
        while (axi_queue.size() < 4) begin
          void'(send(next_leaf, 64));
          next_leaf = (next_leaf + 1) % LEAVES;
        end
        @(negedge clk_line);
      end
      begin
        #(FAIR_WARM_NS);
        @(negedge clk_line);
        start_ns = $realtime;
        for (int i = 0; i < LANES; i++) begin
          words[i] = sb.decoders[i].content_words;
        end
        for (int l = 0; l < LEAVES; l++) begin
          sent[l] = sb.leaf_sent[l];
        end
        #(FAIR_WINDOW_NS);
        @(negedge clk_line);
        span_ns = $realtime - start_ns;
        feeding = 1'b0;
      end
    join

    // lane rates
    mean = 0.0;
    rates = "";
    for (int i = 0; i < LANES; i++) begin
      rate[i] = 64.0 * (sb.decoders[i].content_words - words[i]) / span_ns;
      mean += rate[i] / LANES;
      rates = {rates, $sformatf(" %0.2f", rate[i])};
    end
    low = rate[0];
    high = rate[0];
    for (int i = 1; i < LANES; i++) begin
      low = (rate[i] < low) ? rate[i] : low;
      high = (rate[i] > high) ? rate[i] : high;
    end
    $display("check-in round, Gb/s per lane over %0.0f ns:%s; mean %0.2f", span_ns, rates, mean);
    if (low < (1.0 - FAIR_SPREAD) * mean || high > (1.0 + FAIR_SPREAD) * mean) begin
      fail($sformatf("lanes of eight equal groups carry %0.2f to %0.2f Gb/s against a mean of %0.2f, not all within %0.0f%% of it",
                     low, high, mean, 100.0 * FAIR_SPREAD));
    end

    // leaf shares
    group_sent = '{default: 0};
    for (int l = 0; l < LEAVES; l++) begin
      sent[l] = sb.leaf_sent[l] - sent[l];
      group_sent[l % GROUPS] += sent[l];
    end
    for (int g = 0; g < GROUPS; g++) begin
      counts = "";
      for (int l = g; l < LEAVES; l += GROUPS) begin
        counts = {counts, $sformatf(" %0d", sent[l])};
        if (sent[l] < FAIR_LEAF_SHARE * group_sent[g] / (LEAVES / GROUPS)) begin
          fail($sformatf("leaf %0d sent %0d of the %0d packets of group %0d in the check-in round", l, sent[l], group_sent[g], g));
        end
      end
      $display("check-in round, packets of group %0d by leaf:%s", g, counts);
    end

    // queues flushed by the disable
    wait_stream_idle();
    disable_all();
    quiet("check-in round", 40000);
  endtask

  // TEST: DEFICITS ACROSS A LINE RESET
  // Quantum 64 with 1,518-byte packets leaves every leaf checked in after its first packet with a
  // deficit of about -1,454, climbing by 64 per visit. The line reset asserts while each of these
  // carried leaves still holds a packet, so the scheduler table keeps its negative deficit. After
  // the reset, each group first serves one 1,518-byte packet of an opening leaf, while 64-byte
  // packets of two carried and two new leaves queue behind it. From a deficit of 0 every visit
  // then serves exactly one 64-byte packet, and a leaf that took an old deficit is passed over
  // for many rounds while the new leaves are served.
  function automatic void first_rounds(string label);
    for (int g = 0; g < ROUND_GROUPS; g++) begin
      sb.rounds[g].check(label);
    end
  endfunction

  task automatic test_deficit_reset();
    int carried[$];
    int leaves[$];
    int quanta[$];
    int waited;
    bit served;
    for (int g = 0; g < GROUPS; g++) begin
      group_enable(g, WIDTH_1, MOD_16QAM, 120);
    end
    for (int g = 0; g < ROUND_GROUPS; g++) begin
      carried.push_back(g + ROUND_GROUPS);
    end
    for (int g = 0; g < ROUND_GROUPS; g++) begin
      carried.push_back(g + 3 * ROUND_GROUPS);
    end
    foreach (carried[i]) begin
      leaf_config(carried[i], carried[i] % ROUND_GROUPS, 64, 1023);
    end
    for (int g = ROUND_GROUPS; g < GROUPS; g++) begin
      leaf_config(BACKGROUND_LEAF + g, g, 64, 1023);
    end

    // first round after power-up, each leaf's two packets back to back
    for (int g = 0; g < ROUND_GROUPS; g++) begin
      sb.rounds[g].start('{g + ROUND_GROUPS, g + 3 * ROUND_GROUPS}, '{64, 64});
    end
    foreach (carried[i]) begin
      void'(send(carried[i], 1518));
      void'(send(carried[i], 1518));
    end
    waited = 0;
    do begin
      wait_line(8);
      waited += 8;
      served = 1'b1;
      foreach (carried[i]) begin
        if (sb.leaf_sent[carried[i]] == 0) begin
          served = 1'b0;
        end
      end
    end while (!served && waited < 20000);
    first_rounds("first round after power-up");

    // line reset in mid-traffic, every carried leaf still holding a packet
    for (int g = ROUND_GROUPS; g < GROUPS; g++) begin
      void'(send(BACKGROUND_LEAF + g, 1518));
    end
    wait_mid_traffic(4000);
    foreach (carried[i]) begin
      if (sb.pending[carried[i]].size() == 0) begin
        $display("leaf %0d holds no packet at the line reset", carried[i]);
      end
    end
    line_reset_in_traffic(line_low_ns + HOST_DELAY_NS + 0.05, "line reset");
    wait_line(40);
    line_reset_release();
    wait_line_ready();

    // registers again: opening leaf g, carried g+4 and g+12, new g+8 and g+16
    for (int g = 0; g < GROUPS; g++) begin
      group_enable(g, WIDTH_1, MOD_16QAM, 120);
    end
    for (int g = 0; g < ROUND_GROUPS; g++) begin
      leaves.delete();
      quanta.delete();
      for (int k = 0; k < 5; k++) begin
        leaves.push_back(g + k * ROUND_GROUPS);
        quanta.push_back(64);
        leaf_config(g + k * ROUND_GROUPS, g, 64, 1023);
      end
      sb.rounds[g].start(leaves, quanta);
    end

    // The opening packet holds the group for about 300 ns, against 20 ns for the 64-byte
    // packets of its group to arrive behind it.
    for (int g = 0; g < ROUND_GROUPS; g++) begin
      void'(send(g, 1518));
      for (int n = 0; n < 3; n++) begin
        for (int k = 1; k < 5; k++) begin
          void'(send(g + k * ROUND_GROUPS, 64, (n == 0 && k == 1) ? 4 : 0));
        end
      end
    end
    quiet("after the line reset in mid-traffic", 40000);
    first_rounds("first round after the line reset");
  endtask

  // WATCHDOG
  initial begin
    #1;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("lane FIFO of %0d words", LANE_FIFO_WORDS);
    cfg = new();
    cfg.reset();
    sb = new(cfg);
    sof_check_mode = -1;
    sof_phase = '{-1, -1, -1};
    lane_started = '0;
    rebuild_groups = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_line_n = 1'b0;
    hresetn = 1'b0;
    power_up = 1'b1;
    case (test_name)
      "workload":  watchdog_ns = 40000.0;
      "phase":     watchdog_ns = 60000.0;
      "lengths":   watchdog_ns = 60000.0;
      default:     watchdog_ns = 50000.0;
    endcase

    repeat (4) @(negedge clk_line);
    monitor_on = 1'b1;
    repeat (30) @(negedge clk_line);
    @(negedge hclk);
    hresetn = 1'b1;
    line_reset_release();
    wait_line_ready();

    case (test_name)
      "workload":      test_workload();
      "resets":        test_resets();
      "phase":         test_phase();
      "groups":        test_groups();
      "registers":     test_registers();
      "lengths":       test_lengths();
      "drops":         test_drops();
      "config":        test_config();
      "races":         test_races();
      "deficit_reset": test_deficit_reset();
      "alignment":     test_alignment();
      default:         fail($sformatf("no test named %s", test_name));
    endcase
    if (!clock_check_on || aclk_rises - ready_rise < 100) begin
      fail("the ingress clock monitor did not run");
    end
    $display("s_axis_aclk: %0d rising edges, %0d stretched low phases, longest low phase %0.3f ns",
             aclk_rises, aclk_stretched, aclk_low_max_ns);
    $display("test %s done at %0.1f ns, %0d clk_line cycles", test_name, $realtime, line_cycle);
    finish_bench();
  end

endmodule
