// Testbench of pktz_top at its ports for resets against AHB accesses, group changes, check-in order, overload and lane throughput.
module pktz_ports_tb;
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
  localparam logic [31:0] LEAF_FIELDS  = 32'h03FF_FFF7;

  localparam int AHB_TIMEOUT = 300;        // hclk cycles
  localparam real HOST_DELAY_NS = 0.1;     // host output delay after an s_axis_aclk rising edge
  localparam int READY_TIMEOUT = 200;      // clk_line cycles from a release to s_axis_tready
  localparam int QTR_AFTER_READY = 12;     // clk_line cycles from s_axis_tready to clk_qtr logic out of reset
  localparam real LANE_GBPS_TARGET = 35.6;
  localparam real LANE_GBPS_TARGET_10 = 35.11;  // the listed figure at 10 FIFO words
  localparam real FAIR_SPREAD = 0.10;      // lane rate against the mean in the check-in case
  localparam real SYNC_WINDOW_NS = 12.0;   // three hclk cycles, see the line reset tests

  // CLOCKS AND RESETS
  logic clk_line;
  logic hclk;
  logic rst_line_n;
  logic hresetn;
  real  line_period_ns;
  real  hclk_offset_ns;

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

  // one slave on the bus, unless a case drives hready itself
  bit hready_forced;
  assign ahb_hready = hready_forced | (ahb_hreadyout === 1'b1);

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

  // RUN STATE
  string test_name;
  int    seed;
  real   timeout_ns;
  int    checks_failed;
  int    checks_passed;

  // CLOCK GENERATION
  initial begin
    int total_ps;
    if (!$value$plusargs("period_ns=%f", line_period_ns)) begin
      line_period_ns = 0.8889;
    end
    total_ps = $rtoi(line_period_ns * 1000.0 + 0.5);
    clk_line = 1'b0;
    forever begin
      #((total_ps - total_ps / 2) / 1000.0);
      clk_line = 1'b1;
      #((total_ps / 2) / 1000.0);
      clk_line = 1'b0;
    end
  end

  // The hclk phase against clk_line is drawn from the seed unless given.
  initial begin
    int run_seed;
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    if (!$value$plusargs("hclk_offset_ns=%f", hclk_offset_ns)) begin
      hclk_offset_ns = 0.05 + ((run_seed * 733) % 3900) / 1000.0;
    end
    hclk = 1'b0;
    #(hclk_offset_ns);
    forever begin
      #2.0;
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
    end
  end

  // CHECKS
  function automatic void check(bit passed, string name, string figures);
    if (passed) begin
      checks_passed++;
      $display("RESULT %s PASS: %s", name, figures);
    end else begin
      checks_failed++;
      $display("RESULT %s FAIL: %s", name, figures);
    end
  endfunction

  function automatic void rule(string name, string text);
    $display("CHECK %s: %s", name, text);
  endfunction

  function automatic string answer(bit done, bit error);
    if (!done) begin
      return "unanswered";
    end
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  function automatic real lane_target();
    return (LANE_FIFO_WORDS <= 10) ? LANE_GBPS_TARGET_10 : LANE_GBPS_TARGET;
  endfunction

  // STREAM HOST
  // Clocked by s_axis_aclk alone. Packets come from the queue, or from the source when it is
  // empty.
  typedef enum int {SOURCE_NONE, SOURCE_ROTATE} source_t;

  source_t source_kind;
  int      source_leaves[$];
  int      source_next;
  int      source_shortest;
  int      source_longest;
  int      source_last_min;      // with a last cell of at least this many bytes, when above 0
  int      source_duty;          // percent of s_axis_aclk cycles with a beat on the bus
  int      gap_left;
  int      queue_leaf[$];
  int      queue_length[$];
  bit      beat_on_bus;
  bit      packet_open;
  int      packet_leaf;
  int      packet_length;
  int      packet_beat;
  longint  beats_taken;

  always @(posedge s_axis_aclk) begin
    if (rst_line_n !== 1'b1) begin
      beat_on_bus = 1'b0;
      packet_open = 1'b0;
    end else if (beat_on_bus && s_axis_tready === 1'b1) begin
      beat_on_bus = 1'b0;
      beats_taken++;
      packet_beat++;
      if (64 * packet_beat >= packet_length) begin
        packet_open = 1'b0;
        gap_left = packet_beat * (100 - source_duty) / source_duty;
      end
    end
    #(HOST_DELAY_NS);
    stream_drive();
  end

  function automatic void source_packet(output int leaf, output int length);
    int cells;
    leaf = source_leaves[source_next];
    source_next = (source_next + 1) % source_leaves.size();
    if (source_last_min > 0) begin
      cells = $urandom_range((source_shortest + 63) / 64, (source_longest + 63) / 64);
      length = 64 * (cells - 1) + $urandom_range(source_last_min, 64);
    end else begin
      length = $urandom_range(source_shortest, source_longest);
    end
  endfunction

  function automatic void stream_drive();
    int bytes;
    if (rst_line_n !== 1'b1) begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      return;
    end
    if (!beat_on_bus && !packet_open && gap_left > 0) begin
      gap_left--;
    end else if (!beat_on_bus && !packet_open) begin
      if (queue_leaf.size() > 0) begin
        packet_leaf = queue_leaf.pop_front();
        packet_length = queue_length.pop_front();
        packet_open = 1'b1;
      end else if (source_kind == SOURCE_ROTATE) begin
        source_packet(packet_leaf, packet_length);
        packet_open = 1'b1;
      end
      if (packet_open) begin
        packet_beat = 0;
      end
    end
    if (!packet_open) begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      return;
    end
    if (!beat_on_bus) begin
      bytes = packet_length - 64 * packet_beat;
      s_axis_tvalid = 1'b1;
      s_axis_tlast = (bytes <= 64);
      s_axis_tuser = (packet_beat == 0) ? 6'(packet_leaf) : 6'($urandom);
      s_axis_tkeep = (bytes >= 64) ? '1 : ((64'd1 << bytes) - 64'd1);
      s_axis_tdata = {16{$urandom | 32'h0101_0101}};
      beat_on_bus = 1'b1;
    end
  endfunction

  function automatic void send(int leaf, int length);
    queue_leaf.push_back(leaf);
    queue_length.push_back(length);
  endfunction

  task automatic wait_stream_idle();
    while (queue_leaf.size() != 0 || packet_open) begin
      @(negedge clk_line);
    end
  endtask

  function automatic void source_stop();
    source_kind = SOURCE_NONE;
  endfunction

  // LANE MONITOR
  // Every lane's words are decoded, and a lane that no enabled group covers may be watched for
  // any label.
  pktz_lane_decoder decoders[LANES];
  bit               decoding;
  bit               watch_lane[LANES];
  longint           watch_hits[LANES];
  real              watch_first_ns[LANES];
  longint           line_cycle;

  always @(negedge clk_line) begin
    line_cycle++;
    for (int i = 0; i < LANES; i++) begin
      if (watch_lane[i] && sym_valid[i] !== 1'b0) begin
        if (watch_hits[i] == 0) begin
          watch_first_ns[i] = $realtime;
        end
        watch_hits[i]++;
      end
      if (decoding) begin
        decoders[i].cycle(sym_valid[i], sym_sof[i], sym_label[32*i +: 32]);
        if (decoders[i].shares.size() > 32) begin
          decoders[i].shares.delete();
        end
      end
    end
  end

  task automatic wait_line(int cycles);
    repeat (cycles) @(negedge clk_line);
  endtask

  // AHB-LITE MASTER
  // The address phase is driven after a falling edge of hclk and taken at the first rising edge
  // with hready high. Responses are sampled at falling edges, where the registered outputs are
  // settled.
  bit     master_busy;
  event   address_taken;
  real    answer_ns;                 // hclk edge that ended the last transfer
  longint ahb_timeouts;

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit done, input bit at_once = 1'b0);
    int waited;
    bit error_cycle;
    master_busy = 1'b1;
    if (!at_once) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    done = 1'b0;
    error = 1'b1;
    rdata = '0;
    waited = 0;
    if (at_once) begin
      // hreadyout changes only at hclk edges, so its value now holds at the next one
      while (ahb_hready !== 1'b1) begin
        @(negedge hclk);
        waited++;
        if (waited > AHB_TIMEOUT) begin
          ahb_timeouts++;
          fail($sformatf("AHB address phase at %h never sees hready", address));
          ahb_idle();
          return;
        end
      end
      @(posedge hclk);
    end else begin
      while (ahb_hready !== 1'b1) begin
        @(negedge hclk);
        waited++;
        if (waited > AHB_TIMEOUT) begin
          ahb_timeouts++;
          fail($sformatf("AHB address phase at %h never sees hready", address));
          ahb_idle();
          return;
        end
      end
      @(posedge hclk);
    end
    -> address_taken;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    error_cycle = 1'b0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1) begin
        error_cycle = 1'b1;
      end
      @(negedge hclk);
      waited++;
      if (waited > AHB_TIMEOUT) begin
        ahb_timeouts++;
        fail($sformatf("AHB %s at %h not answered in %0d hclk cycles", write ? "write" : "read", address, AHB_TIMEOUT));
        ahb_idle();
        return;
      end
    end
    error = (ahb_hresp === 1'b1);
    if (error && !error_cycle) begin
      fail($sformatf("AHB access at %h: ERROR response without its first cycle", address));
    end
    rdata = ahb_hrdata;
    done = 1'b1;
    @(posedge hclk);
    answer_ns = $realtime;
    ahb_idle();
  endtask

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    master_busy = 1'b0;
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    bit done;
    ahb_access(1'b0, address, 32'd0, value, error, done);
    if (done && error) begin
      fail($sformatf("read of %h completes with ERROR", address));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, output bit error);
    logic [31:0] unused;
    bit done;
    ahb_access(1'b1, address, value, unused, error, done);
    error = error | !done;
  endtask

  task automatic reg_write_okay(logic [11:0] address, logic [31:0] value);
    bit error;
    reg_write(address, value, error);
    if (error) begin
      fail($sformatf("write of %h to %h completes with ERROR", value, address));
    end
  endtask

  // AHB RESET MONITOR
  // From the first hclk rising edge of hresetn on, the slave must show hreadyout high and hresp
  // low at every falling edge while hresetn is low.
  int     hreset_edges;
  longint hreset_samples;
  longint hreset_bad;
  string  hreset_first_bad;

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      hreset_edges++;
    end else begin
      hreset_edges = 0;
    end
  end

  always @(negedge hclk) begin
    if (hresetn === 1'b0 && hreset_edges >= 1) begin
      hreset_samples++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        if (hreset_bad == 0) begin
          hreset_first_bad = $sformatf("hreadyout %b hresp %b at %0.1f ns", ahb_hreadyout, ahb_hresp, $realtime);
        end
        hreset_bad++;
      end
    end
  end

  // IDLE BUS MONITOR
  // With no transfer for two hclk cycles the slave shows hreadyout high and hresp low.
  bit     idle_watch;
  int     quiet_edges;
  longint idle_samples;
  longint idle_bad;
  string  idle_first_bad;

  always @(posedge hclk) begin
    if (master_busy || ahb_hsel === 1'b1) begin
      quiet_edges = 0;
    end else begin
      quiet_edges++;
    end
  end

  always @(negedge hclk) begin
    if (idle_watch && hresetn === 1'b1 && quiet_edges >= 2 && !master_busy) begin
      idle_samples++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        if (idle_bad == 0) begin
          idle_first_bad = $sformatf("hreadyout %b hresp %b at %0.1f ns", ahb_hreadyout, ahb_hresp, $realtime);
        end
        idle_bad++;
      end
    end
  end

  // CONFIGURATION
  function automatic logic [31:0] group_value(bit enable, logic [1:0] width_code, logic [1:0] modulation, int payload);
    return {4'd0, 12'(payload), 11'd0, modulation, width_code, enable};
  endfunction

  function automatic logic [31:0] leaf_value(int group, int quantum, int limit);
    return {6'd0, 10'(limit), 12'(quantum), 1'b0, 3'(group)};
  endfunction

  function automatic void decoders_enable(int group, logic [31:0] value);
    for (int i = 0; i < width_lanes(value[2:1]); i++) begin
      decoders[group + i].configure(value[4:3], int'(value[27:16]), i, value[2:1]);
    end
  endfunction

  function automatic void decoders_disable(int group, logic [31:0] value);
    for (int i = 0; i < width_lanes(value[2:1]); i++) begin
      decoders[group + i].enabled = 1'b0;
    end
  endfunction

  task automatic group_enable(int group, logic [1:0] width_code, logic [1:0] modulation, int payload);
    logic [31:0] value;
    value = group_value(1'b1, width_code, modulation, payload);
    decoders_enable(group, value);
    reg_write_okay(REG_GROUP + 12'(4 * group), value);
  endtask

  task automatic leaf_config(int leaf, int group, int quantum, int limit);
    reg_write_okay(REG_LEAF + 12'(4 * leaf), leaf_value(group, quantum, limit));
  endtask

  // Until STATUS shows the group and the lanes idle; returns the polls, or -1 after too many.
  task automatic wait_idle(int group, int lanes, output int polls);
    logic [31:0] status;
    logic [7:0]  lane_mask;
    lane_mask = 8'(((1 << lanes) - 1) << group);
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      polls++;
      if (status[group] && (status[15:8] & lane_mask) == lane_mask) begin
        return;
      end
      if (polls > 500) begin
        fail($sformatf("group %0d and its lanes not idle: STATUS %h", group, status));
        polls = -1;
        return;
      end
      wait_line(40);
    end
  endtask

  // Until FREE_CELLS shows every cell free.
  task automatic wait_free(output int polls);
    logic [31:0] free;
    polls = 0;
    forever begin
      reg_read(REG_FREE, free);
      polls++;
      if (free == CELLS) begin
        return;
      end
      if (polls > 500) begin
        fail($sformatf("FREE_CELLS stays at %0d", free));
        return;
      end
      wait_line(40);
    end
  endtask

  // RESETS
  task automatic power_up_both();
    rst_line_n = 1'b0;
    hresetn = 1'b0;
    wait_line(40);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_line);
    rst_line_n = 1'b1;
    wait_line_ready();
  endtask

  task automatic wait_line_ready();
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk_line);
      waited++;
      if (waited > READY_TIMEOUT) begin
        fail("s_axis_tready never rises after the line reset");
        return;
      end
    end
    wait_line(QTR_AFTER_READY);
  endtask

  // TEST: AHB POWER-UP
  // Both resets low for 40 clk_line cycles with every flop at random, rst_line_n released, and
  // hresetn 30 cycles later. A read of ID is on the bus as hresetn rises, so it is taken at the
  // first hclk edge after it, then a write is read back, and no other register may have been
  // written. With +ahb_first hresetn is released first, the read must end with ERROR because
  // the line logic is still in reset, and ID is read again once rst_line_n has been released.
  task automatic test_power_up();
    logic [31:0] value;
    logic [31:0] written;
    bit error;
    bit done;
    bit ahb_first;
    bit first_right;
    string first_text;
    int nonzero;
    string found;
    ahb_first = $test$plusargs("ahb_first");
    rule("power_up_reset", "hreadyout high and hresp low at every hclk edge while hresetn is low");
    if (ahb_first) begin
      rule("power_up_first", "a read of ID taken at the first hclk edge after hresetn rises, with rst_line_n low, ends with ERROR, and ID reads 504b545a once the line logic is out of reset");
    end else begin
      rule("power_up_first", "a read of ID taken at the first hclk edge after hresetn rises completes OKAY with 504b545a");
    end
    rule("power_up_idle", "hreadyout high and hresp low on an idle bus after hresetn");
    rule("power_up_write", "a LEAF_CFG write reads back, and no register was written without a transfer");
    ahb_hwdata = $urandom & LEAF_FIELDS | 32'h0001_0011;
    #0.01;
    rst_line_n = 1'b0;
    hresetn = 1'b0;
    wait_line(2);
    watch_lane = '{default: 1'b1};
    wait_line(38);
    @(negedge clk_line);
    if (ahb_first) begin
      hresetn = 1'b1;
      idle_watch = 1'b1;
      fork
        ahb_access(1'b0, REG_ID, 32'd0, value, error, done, 1'b1);
        begin
          wait_line(30);
          rst_line_n = 1'b1;
        end
      join
      first_text = answer(done, error);
      first_right = done && error;
      if (first_right) begin
        wait_line_ready();
        reg_read(REG_ID, value);
      end
    end else begin
      rst_line_n = 1'b1;
      wait_line(30);
      hresetn = 1'b1;
      idle_watch = 1'b1;
      ahb_access(1'b0, REG_ID, 32'd0, value, error, done, 1'b1);
      first_text = answer(done, error);
      first_right = done && !error;
    end
    check(hreset_bad == 0 && hreset_samples > 0, "power_up_reset",
          $sformatf("%0d of %0d samples wrong%s", hreset_bad, hreset_samples, hreset_bad > 0 ? {", first ", hreset_first_bad} : ""));
    check(first_right && value === ID_VALUE, "power_up_first",
          done ? $sformatf("first read %s, ID reads %h", first_text, value) : "no answer, bus hung");
    if (!done) begin
      return;
    end
    written = 32'h0155_0A33;
    reg_write(REG_LEAF + 12'(4 * 5), written, error);
    reg_read(REG_LEAF + 12'(4 * 5), value);
    found = "";
    nonzero = 0;
    for (int g = 0; g < GROUPS; g++) begin
      reg_read(REG_GROUP + 12'(4 * g), value);
      if (value != 0) begin
        nonzero++;
        found = {found, $sformatf(" GROUP_CFG[%0d]=%h", g, value)};
      end
    end
    for (int l = 0; l < LEAVES; l++) begin
      reg_read(REG_LEAF + 12'(4 * l), value);
      if (l == 5 ? value !== written : value != 0) begin
        nonzero++;
        found = {found, $sformatf(" LEAF_CFG[%0d]=%h", l, value)};
      end
    end
    wait_line(40);
    check(idle_bad == 0 && idle_samples > 0, "power_up_idle",
          $sformatf("%0d of %0d idle samples wrong%s", idle_bad, idle_samples, idle_bad > 0 ? {", first ", idle_first_bad} : ""));
    check(!error && nonzero == 0 && ahb_timeouts == 0, "power_up_write",
          $sformatf("write %s, %0d registers wrong:%s", answer(1'b1, error), nonzero, found));
    check(watch_hits.sum() == 0, "power_up_symbols", $sformatf("%0d labels with sym_valid high and no group enabled", watch_hits.sum()));
  endtask

  // TEST: HRESETN ALONE
  // Traffic runs on a configured group. hresetn is asserted, and two hclk edges later a master
  // outside the reset drives a write to an unused LEAF_CFG with hready high, holding the data.
  // hresetn is released four hclk cycles later and the register read back.
  task automatic test_hreset_alone();
    logic [31:0] value;
    logic [31:0] written;
    int taken;
    int slow;
    int leaf;
    int low_max;
    int low_cycles;
    rule("hreset_alone", "no transfer is taken while hresetn is low: a LEAF_CFG write presented then reads back 0");
    rule("hreset_alone_ready", "hreadyout high and hresp low at every hclk edge while hresetn is low");
    traffic_setup_single();
    taken = 0;
    slow = 0;
    low_max = 0;
    for (int n = 0; n < 10; n++) begin
      leaf = 40 + n;
      written = leaf_value(3, 64 + n, 10 + n);
      wait_line($urandom_range(20, 200));
      @(negedge hclk);
      #($urandom_range(100, 1900) / 1000.0);
      hresetn = 1'b0;
      @(posedge hclk);
      @(posedge hclk);
      #0.5;
      hready_forced = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = REG_LEAF + 12'(4 * leaf);
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(posedge hclk);
      #0.5;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      hready_forced = 1'b0;
      ahb_hwdata = written;
      low_cycles = 0;
      repeat (4) begin
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b1) begin
          low_cycles++;
        end
      end
      hresetn = 1'b1;
      while (ahb_hreadyout !== 1'b1 && low_cycles < AHB_TIMEOUT) begin
        @(negedge hclk);
        low_cycles++;
      end
      if (low_cycles > low_max) begin
        low_max = low_cycles;
      end
      if (low_cycles > 0) begin
        slow++;
      end
      reg_read(REG_LEAF + 12'(4 * leaf), value);
      if (value === written) begin
        taken++;
      end else if (value !== 32'd0) begin
        fail($sformatf("LEAF_CFG[%0d] reads %h after a write presented during hresetn", leaf, value));
      end
    end
    check(taken == 0, "hreset_alone", $sformatf("%0d of 10 writes presented during hresetn took effect", taken));
    check(hreset_bad == 0 && slow == 0, "hreset_alone_ready",
          $sformatf("%0d of %0d samples wrong; hreadyout low in %0d of 10 cases, longest %0d hclk cycles%s", hreset_bad,
                    hreset_samples, slow, low_max, hreset_bad > 0 ? {", first ", hreset_first_bad} : ""));
    hreset_first_access("hreset_alone_after");
  endtask

  // TEST: FIRST HCLK CYCLE AFTER HRESETN
  // hresetn pulses during traffic at random phases, and a transfer is on the bus as it rises, so
  // that the first hclk edge after the release takes it. Writes and reads alternate.
  task automatic test_hreset_first();
    traffic_setup_single();
    hreset_first_access("hreset_first");
  endtask

  task automatic hreset_first_access(string name);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] unused;
    bit error;
    bit done;
    int wrong;
    int leaf;
    rule(name, "a transfer taken at the first hclk edge after hresetn rises is answered normally: writes OKAY and in effect, reads OKAY with the value");
    wrong = 0;
    for (int n = 0; n < 12; n++) begin
      leaf = 50 + n;
      written = leaf_value(3, 100 + n, 20 + n);
      wait_line($urandom_range(20, 120));
      @(negedge hclk);
      #($urandom_range(100, 1900) / 1000.0);
      hresetn = 1'b0;
      repeat ($urandom_range(2, 5)) @(posedge hclk);
      #($urandom_range(100, 3900) / 1000.0);
      hresetn = 1'b1;
      if (n % 2 == 0) begin
        ahb_access(1'b1, REG_LEAF + 12'(4 * leaf), written, unused, error, done, 1'b1);
        reg_read(REG_LEAF + 12'(4 * leaf), value);
        if (!done || error || value !== written) begin
          wrong++;
          fail($sformatf("%s: write in the first hclk cycle after hresetn %s, LEAF_CFG[%0d] reads %h, expected %h", name,
                         answer(done, error), leaf, value, written));
        end
      end else begin
        ahb_access(1'b0, REG_ID, 32'd0, value, error, done, 1'b1);
        if (!done || error || value !== ID_VALUE) begin
          wrong++;
          fail($sformatf("%s: read of ID in the first hclk cycle after hresetn %s with %h", name,
                         answer(done, error), value));
        end
      end
    end
    check(wrong == 0, name, $sformatf("%0d of 12 accesses wrong", wrong));
  endtask

  // Group 3, one lane, with a leaf kept busy.
  task automatic traffic_setup_single();
    decoding = 1'b1;
    group_enable(3, WIDTH_1, MOD_16QAM, 64);
    leaf_config(3, 3, 512, 200);
    source_leaves = '{3};
    source_shortest = 64;
    source_longest = 1500;
    source_last_min = 0;
    source_next = 0;
    source_kind = SOURCE_ROTATE;
    wait_line(300);
  endtask

  // TEST: WRITE AGAINST A LINE RESET
  // For d = 0 to 47, rst_line_n asserts d clk_line cycles after the address phase of a write,
  // at a random point of the cycle, and is released 2 to 12 cycles later. The register is read
  // once the line logic is out of reset. A write answered before the reset asserted did not
  // overlap it and is not judged. Nor is one answered less than +window_ns (default three hclk
  // cycles) after the reset asserted: the hclk side learns of the reset through a synchronizer,
  // so an answer already on its way in that time cannot be held back by any logic.
  real reset_ns;
  real reset_window_ns;

  task automatic line_reset_pulse(int d);
    @(address_taken);
    repeat (d) @(posedge clk_line);
    #($urandom_range(0, 880) / 1000.0);
    rst_line_n = 1'b0;
    reset_ns = $realtime;
    repeat ($urandom_range(2, 12)) @(posedge clk_line);
    @(negedge clk_line);
    rst_line_n = 1'b1;
  endtask

  task automatic test_line_reset_write();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] unused;
    bit error;
    bit done;
    int leaf;
    int rounds;
    int lost;
    int errors;
    int okays;
    int earlier;
    int late;
    real write_answer_ns;
    string lost_at;
    rule("line_reset_write", "a write overlapped by a line reset ends with ERROR and no effect, or OKAY and in effect after the reset");
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 2;
    end
    lost = 0;
    errors = 0;
    okays = 0;
    earlier = 0;
    late = 0;
    lost_at = "";
    for (int r = 0; r < rounds; r++) begin
      for (int d = 0; d < 48; d++) begin
        leaf = $urandom_range(0, 63);
        written = ($urandom & LEAF_FIELDS) | 32'h0001_0010;
        fork
          ahb_access(1'b1, REG_LEAF + 12'(4 * leaf), written, unused, error, done);
          line_reset_pulse(d);
        join
        write_answer_ns = answer_ns;
        wait_line_ready();
        reg_read(REG_LEAF + 12'(4 * leaf), value);
        if (!done) begin
          lost++;
          lost_at = {lost_at, $sformatf(" %0d (unanswered)", d)};
        end else if (write_answer_ns <= reset_ns) begin
          earlier++;
        end else if (error ? value !== 32'd0 : value !== written) begin
          if (write_answer_ns - reset_ns < reset_window_ns) begin
            late++;
          end else begin
            lost++;
            lost_at = {lost_at, $sformatf(" %0d", d)};
            fail($sformatf("write at d = %0d: %s %0.1f ns after rst_line_n fell, then LEAF_CFG[%0d] reads %h, written %h", d,
                           answer(1'b1, error), write_answer_ns - reset_ns, leaf, value, written));
          end
        end else if (error) begin
          errors++;
        end else begin
          okays++;
        end
      end
    end
    check(lost == 0, "line_reset_write",
          $sformatf("%0d writes: %0d answered before the reset, %0d within %0.1f ns of it, %0d ERROR, %0d OKAY in effect, %0d lost or wrong%s",
                    48 * rounds, earlier, late, reset_window_ns, errors, okays, lost, lost > 0 ? {", at d =", lost_at} : ""));
    line_reset_first();
  endtask

  // A write is on the bus k clk_line cycles after rst_line_n is released, for k = 0 to 23, so
  // that accesses fall in the first hclk cycle after the release and around the end of the line
  // logic's own reset.
  task automatic line_reset_first();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] unused;
    bit error;
    bit done;
    int wrong;
    int errors;
    int leaf;
    int first_okay;
    rule("line_reset_first", "a write taken in the first hclk cycles after rst_line_n rises ends with ERROR and no effect, or OKAY and in effect");
    wrong = 0;
    errors = 0;
    first_okay = -1;
    for (int n = 0; n < 24; n++) begin
      leaf = $urandom_range(0, 63);
      written = ($urandom & LEAF_FIELDS) | 32'h0001_0010;
      wait_line($urandom_range(5, 40));
      #($urandom_range(0, 880) / 1000.0);
      rst_line_n = 1'b0;
      repeat ($urandom_range(2, 12)) @(posedge clk_line);
      @(negedge clk_line);
      rst_line_n = 1'b1;
      wait_line(n);
      #($urandom_range(0, 880) / 1000.0);
      ahb_access(1'b1, REG_LEAF + 12'(4 * leaf), written, unused, error, done, 1'b1);
      wait_line_ready();
      reg_read(REG_LEAF + 12'(4 * leaf), value);
      errors += error;
      if (done && !error && first_okay < 0) begin
        first_okay = n;
      end
      if (!done || (error ? value !== 32'd0 : value !== written)) begin
        wrong++;
        fail($sformatf("write at the first hclk edge after the release: %s, LEAF_CFG[%0d] reads %h, written %h",
                       answer(done, error), leaf, value, written));
      end
    end
    check(wrong == 0, "line_reset_first", $sformatf("%0d of 24 writes wrong, %0d answered ERROR, the first OKAY %0d clk_line cycles after the release",
                                                    wrong, errors, first_okay));
  endtask

  // TEST: COUNTER READ AGAINST A LINE RESET
  // Six packets to a disabled leaf are dropped and counted, then a read of PKT_DROPPED is
  // overlapped by a line reset as above. Nothing is sent after the reset, so an OKAY read
  // answered after the reset asserted must return 0.
  task automatic test_line_reset_read();
    logic [31:0] value;
    logic [31:0] count;
    bit error;
    bit done;
    int rounds;
    int stale;
    int errors;
    int okays;
    int earlier;
    int miscounted;
    int late;
    string stale_at;
    rule("line_reset_read", "a PKT_DROPPED read overlapped by a line reset ends with ERROR, or OKAY with the count after the reset (0)");
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 1;
    end
    stale = 0;
    errors = 0;
    okays = 0;
    earlier = 0;
    miscounted = 0;
    late = 0;
    stale_at = "";
    for (int r = 0; r < rounds; r++) begin
      for (int d = 0; d < 48; d++) begin
        for (int n = 0; n < 6; n++) begin
          send(0, $urandom_range(1, 64));
        end
        wait_stream_idle();
        wait_line(60);
        reg_read(REG_DROPPED, count);
        if (count != 6) begin
          miscounted++;
        end
        fork
          ahb_access(1'b0, REG_DROPPED, 32'd0, value, error, done);
          line_reset_pulse(d);
        join
        wait_line_ready();
        if (done && answer_ns <= reset_ns) begin
          earlier++;
        end else if (done && !error && value !== 32'd0 && answer_ns - reset_ns < reset_window_ns) begin
          late++;
        end else if (!done || (!error && value !== 32'd0)) begin
          stale++;
          stale_at = {stale_at, $sformatf(" %0d", d)};
          fail($sformatf("read of PKT_DROPPED at d = %0d: %s with %0d, %0.1f ns after rst_line_n fell", d,
                         answer(done, error), value, answer_ns - reset_ns));
        end else if (error) begin
          errors++;
        end else begin
          okays++;
        end
      end
    end
    check(stale == 0 && miscounted == 0, "line_reset_read",
          $sformatf("%0d reads: %0d answered before the reset, %0d within %0.1f ns of it, %0d ERROR, %0d OKAY with 0, %0d stale%s; %0d counts before the reset not 6",
                    48 * rounds, earlier, late, reset_window_ns, errors, okays, stale, stale > 0 ? {" at d =", stale_at} : "", miscounted));
  endtask

  // TEST: NARROWED GROUP
  // A group carries packets at its first width, is disabled and drained, and is enabled again
  // narrower. The lanes that it no longer covers must stay idle while it carries packets again.
  // Meanwhile a single-lane group is enabled on the first of them.
  task automatic test_narrowed(int group, logic [1:0] wide, logic [1:0] narrow);
    string name;
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    int polls;
    int first_free;
    int last_lane;
    int status_busy;
    logic [31:0] sent_before;
    logic [31:0] sent_after;
    logic [31:0] dropped;
    string hits;
    name = $sformatf("narrowed_%0d_%0dto%0d", group, width_lanes(wide), width_lanes(narrow));
    rule(name, "lanes that no enabled group covers keep sym_valid low and report idle in STATUS");
    rule({name, "_enable"}, "an enable of a single-lane group on a lane that no enabled group covers is answered OKAY");
    rule({name, "_traffic"}, "the narrowed group carries the packets sent to it");
    first_free = group + width_lanes(narrow);
    last_lane = group + width_lanes(wide) - 1;
    decoding = 1'b1;
    group_enable(group, wide, MOD_16QAM, 64);
    leaf_config(8, group, 512, 1023);
    for (int n = 0; n < 10; n++) begin
      send(8, $urandom_range(600, 1500));
    end
    wait_stream_idle();
    wait_line(400);
    value = group_value(1'b0, wide, MOD_16QAM, 64);
    decoders_disable(group, value);
    reg_write_okay(REG_GROUP + 12'(4 * group), value);
    wait_idle(group, width_lanes(wide), polls);
    $display("group %0d idle after %0d polls", group, polls);

    wait_free(polls);

    // enabled again, narrower
    for (int i = first_free; i <= last_lane; i++) begin
      watch_lane[i] = 1'b1;
    end
    reg_read(REG_SENT, sent_before);
    group_enable(group, narrow, MOD_16QAM, 64);
    for (int n = 0; n < 12; n++) begin
      send(8, $urandom_range(600, 1500));
    end
    wait_line(300);
    status_busy = 0;
    for (int k = 0; k < 6; k++) begin
      reg_read(REG_STATUS, status);
      for (int i = first_free; i <= last_lane; i++) begin
        if (!status[8 + i]) begin
          status_busy++;
        end
      end
      wait_line(100);
    end
    watch_lane[first_free] = 1'b0;
    value = group_value(1'b1, WIDTH_1, MOD_16QAM, 48);
    decoders_enable(first_free, value);
    reg_write(REG_GROUP + 12'(4 * first_free), value, error);
    if (error) begin
      decoders_disable(first_free, value);
    end
    wait_stream_idle();
    wait_line(2000);
    hits = "";
    for (int i = first_free; i <= last_lane; i++) begin
      hits = {hits, $sformatf(" lane %0d %0d%s", i, watch_hits[i],
                              watch_hits[i] > 0 ? $sformatf(" (from %0.1f ns)", watch_first_ns[i]) : "")};
    end
    check(watch_hits.sum() == 0 && status_busy == 0, name,
          $sformatf("cycles with sym_valid high:%s; %0d STATUS samples of those lanes busy", hits, status_busy));
    check(!error, {name, "_enable"}, $sformatf("GROUP_CFG[%0d] enable %s", first_free, answer(1'b1, error)));
    for (int k = 0; k < 200; k++) begin
      reg_read(REG_SENT, sent_after);
      if (sent_after - sent_before >= 12) begin
        break;
      end
      wait_line(100);
    end
    reg_read(REG_DROPPED, dropped);
    check(sent_after - sent_before == 12, {name, "_traffic"},
          $sformatf("PKT_SENT rose by %0d for 12 packets sent to the narrowed group, PKT_DROPPED %0d", sent_after - sent_before, dropped));
  endtask

  // TEST: REWRITES OF A BUSY GROUP
  // A 2- or 4-lane group with a backlogged leaf is written again with its own value while its
  // packets are granted (A), and written with the enable cleared and at once with it set (B).
  // A single-lane group on the other lanes gets the same writes as a control. The cell limits
  // keep both leaves together under the buffer, so that no packet is cut short and every lane
  // stays busy.
  task automatic test_busy(int group, logic [1:0] width_code);
    string name;
    logic [31:0] value;
    logic [31:0] readback;
    int control;
    int refused;
    int refused_control;
    int reenable_refused;
    int reenable_control;
    int disabled_after;
    int polls;
    int stalled;
    int attempts;
    int stuck_at;
    bit flowing;
    int rewrites;
    bit error;
    name = $sformatf("busy_%0d_%0dlane", group, width_lanes(width_code));
    rule({name, "_rewrite"}, "a GROUP_CFG write of the group's own value while it is busy is answered OKAY");
    rule({name, "_reenable"}, "the enable cleared and at once set again, format unchanged, is answered OKAY, and the group stays enabled and carries its packets");
    rule({name, "_control"}, "the same writes to a single-lane group are answered OKAY");
    control = (group == 0) ? 4 : 0;
    decoding = 1'b1;
    group_enable(group, width_code, MOD_16QAM, 64);
    group_enable(control, WIDTH_1, MOD_16QAM, 64);
    leaf_config(8, group, 4095, 200);
    leaf_config(9, control, 4095, 64);
    source_leaves = '{8, 9, 8};
    source_shortest = 2048;
    source_longest = 4096;
    source_last_min = 0;
    source_next = 0;
    source_kind = SOURCE_ROTATE;
    wait_line(1500);

    // A: rewrites of the own value
    value = group_value(1'b1, width_code, MOD_16QAM, 64);
    refused = 0;
    refused_control = 0;
    if (!$value$plusargs("rewrites=%d", rewrites)) begin
      rewrites = 20;
    end
    for (int n = 0; n < rewrites; n++) begin
      wait_line($urandom_range(40, 200));
      reg_write(REG_GROUP + 12'(4 * group), value, error);
      refused += error;
      reg_write(REG_GROUP + 12'(4 * control), group_value(1'b1, WIDTH_1, MOD_16QAM, 64), error);
      refused_control += error;
    end
    check(refused == 0, {name, "_rewrite"}, $sformatf("%0d of %0d rewrites answered ERROR", refused, rewrites));

    // B: enable cleared, then set at once
    reenable_refused = 0;
    reenable_control = 0;
    disabled_after = 0;
    stalled = 0;
    attempts = 0;
    stuck_at = -1;
    for (int n = 0; n < 8; n++) begin
      wait_line($urandom_range(200, 600));
      wait_sending(group, flowing, stalled);
      if (!flowing) begin
        stuck_at = n;
        break;
      end
      attempts++;
      reenable(group, value, error, readback);
      reenable_refused += error;
      if (readback !== value) begin
        disabled_after++;
        recover(group, value);
      end
      reenable(control, group_value(1'b1, WIDTH_1, MOD_16QAM, 64), error, readback);
      reenable_control += error;
      if (readback !== group_value(1'b1, WIDTH_1, MOD_16QAM, 64)) begin
        recover(control, group_value(1'b1, WIDTH_1, MOD_16QAM, 64));
      end
    end
    check(reenable_refused == 0 && disabled_after == 0 && stuck_at < 0, {name, "_reenable"},
          $sformatf("%0d of %0d enables answered ERROR, group left disabled %0d times%s", reenable_refused, attempts, disabled_after,
                    stuck_at < 0 ? "" : $sformatf("; no packet of the group completed for 4,000 clk_line cycles before attempt %0d", stuck_at)));
    check(refused_control == 0 && reenable_control == 0, {name, "_control"},
          $sformatf("group %0d: %0d of %0d rewrites and %0d of 8 enables answered ERROR", control, refused_control, rewrites, reenable_control));
    source_stop();
  endtask

  // After a refused enable the stream stops until the group is idle and its leaf's queue has
  // been flushed back to the free list, then the group is enabled again.
  task automatic recover(int group, logic [31:0] value);
    int polls;
    source_stop();
    wait_line(200);
    wait_idle(group, width_lanes(value[2:1]), polls);
    wait_free(polls);
    decoders_enable(group, value);
    reg_write_okay(REG_GROUP + 12'(4 * group), value);
    source_kind = SOURCE_ROTATE;
  endtask

  // Until the group's first lane completes a share, so that its packets are being granted;
  // flowing is left low after 4,000 clk_line cycles without one.
  task automatic wait_sending(int group, output bit flowing, inout int waits);
    longint first;
    first = decoders[group].done_shares;
    flowing = 1'b1;
    for (int k = 0; k < 40; k++) begin
      wait_line(100);
      if (decoders[group].done_shares != first) begin
        return;
      end
      waits++;
    end
    flowing = 1'b0;
  endtask

  task automatic reenable(int group, logic [31:0] value, output bit error, output logic [31:0] readback);
    bit cleared_error;
    decoders_disable(group, value);
    reg_write(REG_GROUP + 12'(4 * group), value & ~32'd1, cleared_error);
    if (cleared_error) begin
      fail($sformatf("GROUP_CFG[%0d] write clearing the enable answered ERROR", group));
    end
    reg_write(REG_GROUP + 12'(4 * group), value, error);
    reg_read(REG_GROUP + 12'(4 * group), readback);
    if (readback === value) begin
      decoders_enable(group, value);
    end
  endtask

  // LANE RATES
  // Every line word that is not an idle word counts, frame headers included.
  longint window_words[LANES];
  longint window_idle[LANES];
  longint window_shares[LANES];
  real    window_ns;
  real    window_start_ns;

  task automatic measure(real warm_ns, real span_ns);
    #(warm_ns);
    @(negedge clk_line);
    window_open();
    #(span_ns);
    @(negedge clk_line);
    window_close();
  endtask

  function automatic void window_open();
    window_start_ns = $realtime;
    for (int i = 0; i < LANES; i++) begin
      window_words[i] = decoders[i].content_words;
      window_idle[i] = decoders[i].idle_words;
      window_shares[i] = decoders[i].done_shares;
    end
  endfunction

  function automatic void window_close();
    window_ns = $realtime - window_start_ns;
    for (int i = 0; i < LANES; i++) begin
      window_words[i] = decoders[i].content_words - window_words[i];
      window_idle[i] = decoders[i].idle_words - window_idle[i];
      window_shares[i] = decoders[i].done_shares - window_shares[i];
    end
  endfunction

  function automatic real lane_gbps(int lane);
    return 64.0 * window_words[lane] / window_ns;
  endfunction

  function automatic string lane_table(int lanes);
    string text;
    text = "";
    for (int i = 0; i < lanes; i++) begin
      $display("FIGURE lane%0d_gbps %0.2f", i, lane_gbps(i));
      text = {text, $sformatf(" %0.2f", lane_gbps(i))};
    end
    return text;
  endfunction

  // TEST: CHECK-IN ORDER
  // Eight single-lane groups, leaf 8+g on group g with quantum q and cell limit 24, and 64-byte
  // packets to leaves 8 to 15 in turn at the full stream rate, so that the visits set the rate.
  task automatic test_fairness();
    int quantum;
    real mean;
    real low;
    int lowest;
    if (!$value$plusargs("quantum=%d", quantum)) begin
      quantum = 1;
    end
    rule("fairness", $sformatf("eight equal groups get equal rates: every lane within %0.0f%% of the mean (quantum %0d)",
                               100.0 * FAIR_SPREAD, quantum));
    decoding = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      group_enable(g, WIDTH_1, MOD_16QAM, 64);
    end
    for (int g = 0; g < GROUPS; g++) begin
      leaf_config(8 + g, g, quantum, 24);
    end
    source_leaves = '{8, 9, 10, 11, 12, 13, 14, 15};
    source_shortest = 64;
    source_longest = 64;
    source_last_min = 0;
    source_next = 0;
    source_kind = SOURCE_ROTATE;
    measure(2000.0, 10000.0);
    mean = 0.0;
    for (int i = 0; i < LANES; i++) begin
      mean += lane_gbps(i) / LANES;
    end
    low = lane_gbps(0);
    lowest = 0;
    for (int i = 1; i < LANES; i++) begin
      if (lane_gbps(i) < low) begin
        low = lane_gbps(i);
        lowest = i;
      end
    end
    $display("FIGURE mean_gbps %0.2f", mean);
    check(low >= (1.0 - FAIR_SPREAD) * mean && lane_spread_ok(mean), "fairness",
          $sformatf("Gb/s per lane%s; mean %0.2f, lane %0d at %0.0f%% of it; packets per lane%s", lane_table(LANES), mean,
                    lowest, 100.0 * low / mean, share_table()));
    source_stop();
  endtask

  function automatic bit lane_spread_ok(real mean);
    for (int i = 0; i < LANES; i++) begin
      if (lane_gbps(i) > (1.0 + FAIR_SPREAD) * mean) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string share_table();
    string text;
    text = "";
    for (int i = 0; i < LANES; i++) begin
      text = {text, $sformatf(" %0d", window_shares[i])};
    end
    return text;
  endfunction

  // TEST: SUSTAINED OVERLOAD
  // One single-lane group with one leaf, quantum 4,095 and cell limit 1,023 (or +limit), gets
  // back-to-back packets at the full stream rate (or +duty percent of it). After the buffer has
  // filled, the lane must still carry its rate.
  task automatic test_overload();
    int shortest;
    int longest;
    int limit;
    int payload;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] sent;
    logic [31:0] free;
    if (!$value$plusargs("shortest=%d", shortest)) begin
      shortest = 8192;
    end
    if (!$value$plusargs("duty=%d", source_duty)) begin
      source_duty = 100;
    end
    if (!$value$plusargs("longest=%d", longest)) begin
      longest = 8192;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 1023;
    end
    payload = $urandom_range(32, 128);
    rule("overload", $sformatf("a backlogged 16QAM lane under overload carries at least %0.2f Gb/s (packets of %0d to %0d bytes at %0d%% of the stream rate, cell limit %0d, payload %0d)",
                               lane_target(), shortest, longest, source_duty, limit, payload));
    decoding = 1'b1;
    group_enable(0, WIDTH_1, MOD_16QAM, payload);
    leaf_config(0, 0, 4095, limit);
    source_leaves = '{0};
    source_shortest = shortest;
    source_longest = longest;
    source_last_min = 0;
    source_next = 0;
    source_kind = SOURCE_ROTATE;
    measure(10000.0, 8000.0);
    reg_read(REG_ACCEPTED, accepted);
    reg_read(REG_DROPPED, dropped);
    reg_read(REG_SENT, sent);
    reg_read(REG_FREE, free);
    $display("FIGURE pkt_accepted %0d", accepted);
    $display("FIGURE pkt_dropped %0d", dropped);
    $display("FIGURE pkt_sent %0d", sent);
    $display("FIGURE free_cells %0d", free);
    check(lane_gbps(0) >= lane_target() && dropped > 0, "overload",
          $sformatf("lane 0 %0.2f Gb/s from 10 to 18 us, %0d idle words; PKT_ACCEPTED %0d, PKT_SENT %0d, PKT_DROPPED %0d, FREE_CELLS %0d",
                    lane_gbps(0), window_idle[0], accepted, sent, dropped, free));
    void'(lane_table(1));
    source_stop();
  endtask

  // TEST: LANE THROUGHPUT
  // All eight lanes backlogged at 16QAM with packets at the full stream rate. The cell limits
  // keep the leaves' sum under the buffer, so that every leaf stays backlogged and no packet
  // finds the buffer full. The payload is drawn from +payload_min to +payload_max, once for
  // both groups or for each group in the visits case, and +limit sets the cell limit. The
  // window opens +warm clk_line cycles after the stream starts and spans +span cycles.
  int throughput_warm;       // clk_line cycles from the stream start to the window
  int throughput_span;       // clk_line cycles in the window

  function automatic void throughput_window();
    if (!$value$plusargs("warm=%d", throughput_warm)) begin
      throughput_warm = 4000;
    end
    // 8,999 cycles end on the first falling edge after 8 us
    if (!$value$plusargs("span=%d", throughput_span)) begin
      throughput_span = 8999;
    end
  endfunction

  task automatic test_throughput(string kind);
    int payload_min;
    int payload_max;
    int payloads[GROUPS];
    string payload_text;
    int limit;
    int held;
    real low;
    logic [31:0] free_start;
    logic [31:0] free_stop;
    if (!$value$plusargs("payload_min=%d", payload_min)) begin
      payload_min = (kind == "visits") ? 120 : 16;
    end
    if (!$value$plusargs("payload_max=%d", payload_max)) begin
      payload_max = (kind == "visits") ? 120 : 100;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = (kind == "visits") ? 7 : 240;
    end
    decoding = 1'b1;
    if (kind == "visits") begin
      payload_text = "";
      for (int g = 0; g < GROUPS; g++) begin
        payloads[g] = $urandom_range(payload_min, payload_max);
        payload_text = {payload_text, $sformatf(" %0d", payloads[g])};
        group_enable(g, WIDTH_1, MOD_16QAM, payloads[g]);
      end
      for (int l = 0; l < LEAVES; l++) begin
        leaf_config(l, l % GROUPS, 64, limit);
        source_leaves.push_back(l);
      end
      held = LEAVES * limit;
      source_shortest = 64;
      source_longest = 64;
      source_last_min = 0;
    end else begin
      payloads[0] = $urandom_range(payload_min, payload_max);
      payload_text = $sformatf(" %0d", payloads[0]);
      group_enable(0, WIDTH_4, MOD_16QAM, payloads[0]);
      group_enable(4, WIDTH_4, MOD_16QAM, payloads[0]);
      leaf_config(0, 0, 4095, limit);
      leaf_config(1, 4, 4095, limit);
      held = 2 * limit;
      source_leaves = '{0, 1};
      if (kind == "long") begin
        source_shortest = 15 * 64 + 1;
        source_longest = 24 * 64;
        source_last_min = 56;
      end else begin
        source_shortest = 1;
        source_longest = 4 * 64;
        source_last_min = 56;
      end
    end
    rule({"throughput_", kind}, $sformatf("every lane carries at least %0.2f Gb/s at %0d FIFO words (payload%s, cell limit %0d, %0d clk_line cycles after the first %0d)",
                                          lane_target(), LANE_FIFO_WORDS, payload_text, limit, throughput_span, throughput_warm));
    if (held >= CELLS) begin
      fail($sformatf("cell limit %0d lets the leaves hold %0d cells, not under the buffer's %0d", limit, held, CELLS));
    end
    source_next = 0;
    source_kind = SOURCE_ROTATE;
    wait_line(throughput_warm);
    reg_read(REG_FREE, free_start);
    @(negedge clk_line);
    window_open();
    wait_line(throughput_span);
    window_close();
    reg_read(REG_FREE, free_stop);
    low = lane_gbps(0);
    for (int i = 1; i < LANES; i++) begin
      if (lane_gbps(i) < low) begin
        low = lane_gbps(i);
      end
    end
    $display("FIGURE lowest_gbps %0.2f", low);
    $display("FIGURE free_cells %0d %0d", free_start, free_stop);
    // A lane that meets its target passes whatever the backlog. Under it, the free cells say
    // whether the leaves were backlogged, so that a starved source is told from a slow design.
    check(low >= lane_target(), {"throughput_", kind},
          $sformatf("Gb/s per lane%s, lowest %0.2f; idle words%s; FREE_CELLS %0d and %0d (backlogged at %0d or less)",
                    lane_table(LANES), low, idle_table(), free_start, free_stop, CELLS - held + 48));
    source_stop();
  endtask

  function automatic string idle_table();
    string text;
    text = "";
    for (int i = 0; i < LANES; i++) begin
      text = {text, $sformatf(" %0.1f%%", 100.0 * window_idle[i] / (window_idle[i] + window_words[i] + 1))};
    end
    return text;
  endfunction

  // WATCHDOG
  initial begin
    #1;
    wait (timeout_ns > 0.0);
    #(timeout_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, timeout_ns));
    finish_run();
  end

  function automatic void finish_run();
    $display("%0d checks passed, %0d failed, %0d errors", checks_passed, checks_failed, error_count);
    if (checks_failed == 0 && error_count == 0 && checks_passed > 0) begin
      $display("PORTS PASS");
    end else begin
      $display("PORTS FAIL: %0d checks failed, %0d errors", checks_failed, error_count);
    end
    $finish;
  endfunction

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "power_up";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("window_ns=%f", reset_window_ns)) begin
      reset_window_ns = SYNC_WINDOW_NS;
    end
    throughput_window();
    // the clock block sets the period at time 0, in no fixed order with this one
    wait (line_period_ns > 0.0);
    $display("lane FIFO of %0d words", LANE_FIFO_WORDS);
    $display("test %s, seed %0d, hclk offset %0.3f ns", test_name, seed, hclk_offset_ns);
    for (int i = 0; i < LANES; i++) begin
      decoders[i] = new(i);
    end
    source_kind = SOURCE_NONE;
    source_duty = 100;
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
    rst_line_n = test_name == "power_up";
    hresetn = test_name == "power_up";
    case (test_name)
      "overload":                   timeout_ns = 40000.0;
      "fairness":                   timeout_ns = 30000.0;
      "throughput_long", "throughput_short", "throughput_visits": timeout_ns = 30000.0 + line_period_ns * (throughput_warm + throughput_span);
      default:                      timeout_ns = 60000.0;
    endcase
    if (test_name != "power_up") begin
      power_up_both();
    end

    case (test_name)
      "power_up":          test_power_up();
      "hreset_alone":      test_hreset_alone();
      "hreset_first":      test_hreset_first();
      "line_reset_write":  test_line_reset_write();
      "line_reset_read":   test_line_reset_read();
      "narrowed_4_4to2":   test_narrowed(4, WIDTH_4, WIDTH_2);
      "narrowed_4_4to1":   test_narrowed(4, WIDTH_4, WIDTH_1);
      "narrowed_0_2to1":   test_narrowed(0, WIDTH_2, WIDTH_1);
      "busy_4":            test_busy(4, WIDTH_4);
      "busy_2":            test_busy(0, WIDTH_2);
      "fairness":          test_fairness();
      "overload":          test_overload();
      "throughput_long":   test_throughput("long");
      "throughput_short":  test_throughput("short");
      "throughput_visits": test_throughput("visits");
      default:             fail($sformatf("no test named %s", test_name));
    endcase
    $display("test %s done at %0.1f ns", test_name, $realtime);
    finish_run();
  end

endmodule
