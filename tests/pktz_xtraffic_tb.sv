// Four-state traffic check that no unwritten table entry or fill byte makes a deficit, grant, CRC or output unknown.
module pktz_xtraffic_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pktz_pkg::*;

  localparam int AHB_TIMEOUT = 600;      // hclk cycles
  localparam int READY_TIMEOUT = 400;    // clk_line cycles
  localparam int DRAIN_TIMEOUT = 60000;  // clk_line cycles
  localparam int MIN_GRANTS = 200;
  localparam int MIN_ACTIVE = 1000;      // samples of a group set holding a leaf
  localparam int KINDS = 7;
  localparam int MIN_FILL = 1000;       // unknown fill bytes seen at the lanes' inputs
  localparam logic [11:0] REG_SENT  = 12'h018;
  localparam logic [11:0] REG_FREE  = 12'h01C;
  localparam logic [11:0] REG_GROUP = 12'h040;
  localparam logic [11:0] REG_LEAF  = 12'h100;
  localparam logic [1:0] SET_ACTIVE = 2'd2;  // set states of pktz_queue
  localparam logic [1:0] SET_RETURN = 2'd3;

  // CLOCKS AND RESETS
  logic clk_line;
  logic hclk;
  logic rst_line_n;
  logic hresetn;

  initial begin
    clk_line = 1'b0;
    forever begin
      #0.444 clk_line = 1'b1;
      #0.445 clk_line = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  // PORTS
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

  assign ahb_hready = ahb_hreadyout;

  pktz_top dut (.*);

  // CHECKS
  // Sampled on the falling edge of clk_line, half a cycle after the registers change.
  // Each kind of unknown is reported at its first sample and counted after that.
  typedef enum int {OUTPUT, SET_STATE, DEFICIT, GRANT, AHB, LANE_WORD, CRC} kind_t;
  logic   check_on;
  int     unknowns;
  int     kind_count[KINDS];
  int     faults;                // failures other than unknowns
  int     line_samples;
  int     active_samples;
  int     grants;
  longint symbols;
  longint lane_words;
  longint fill_unknown;          // unknown bytes at and above dq_bytes, which the lanes clear

  function automatic void unknown(kind_t kind, string what);
    unknowns++;
    kind_count[kind]++;
    if (kind_count[kind] == 1) begin
      $error("first unknown %s at %0.3f ns", what, $realtime);
    end
  endfunction

  always @(negedge clk_line) begin
    if (check_on) begin
      line_samples++;
      if ($isunknown({s_axis_tready, s_axis_aclk, sym_valid, sym_sof, sym_label, scan_out})) begin
        unknown(OUTPUT, $sformatf("line output: tready %b aclk %b sym_valid %b sym_sof %b sym_label %h",
                          s_axis_tready, s_axis_aclk, sym_valid, sym_sof, sym_label));
      end
      for (int s = 0; s < GROUPS + 2; s++) begin
        if ($isunknown(dut.u_queue.set_state[s])) begin
          unknown(SET_STATE, $sformatf("state of set %0d: %b", s, dut.u_queue.set_state[s]));
        end
      end
      for (int s = 0; s < GROUPS; s++) begin
        if (dut.u_queue.set_state[s] == SET_ACTIVE || dut.u_queue.set_state[s] == SET_RETURN) begin
          active_samples++;
          if ($isunknown(dut.u_queue.set_deficit[s])) begin
            unknown(DEFICIT, $sformatf("deficit of set %0d serving leaf %0d: %b", s, dut.u_queue.set_leaf[s],
                              dut.u_queue.set_deficit[s]));
          end
        end
      end
      if ($isunknown(dut.u_sched.grant_valid)) begin
        unknown(GRANT, $sformatf("grant valid: %b", dut.u_sched.grant_valid));
      end
      for (int c = 0; c < 2; c++) begin
        if (dut.u_sched.grant_valid[c] === 1'b1 && $isunknown(dut.u_sched.grant_group[c])) begin
          unknown(GRANT, $sformatf("group of grant %0d: %b", c, dut.u_sched.grant_group[c]));
        end
      end
      symbols += $countones(sym_valid);
    end
  end

  // grants, at most two per clk_qtr cycle
  always @(posedge dut.clk_qtr) begin
    if (check_on) begin
      grants += $countones(dut.u_sched.grant_valid);
    end
  end

  // LANE INPUTS AND CRCS
  // The last beat of a packet carries unknown bytes beyond tkeep, and the buffer stores and reads
  // them out. A lane word's bytes below dq_bytes must be known, and every lane's CRC.
  logic [LANES-1:0][31:0] lane_crc;

  assign lane_crc[0] = dut.u_lane0.u_encap.crc;
  assign lane_crc[1] = dut.u_lane1.u_encap.crc;
  assign lane_crc[2] = dut.u_lane2.u_encap.crc;
  assign lane_crc[3] = dut.u_lane3.u_encap.crc;
  assign lane_crc[4] = dut.u_lane4.u_encap.crc;
  assign lane_crc[5] = dut.u_lane5.u_encap.crc;
  assign lane_crc[6] = dut.u_lane6.u_encap.crc;
  assign lane_crc[7] = dut.u_lane7.u_encap.crc;

  always @(negedge dut.clk_qtr) begin
    if (check_on) begin
      for (int l = 0; l < LANES; l++) begin
        if ($isunknown(lane_crc[l])) begin
          unknown(CRC, $sformatf("CRC of lane %0d: %h", l, lane_crc[l]));
        end
        if ($isunknown(dut.u_dequeue.dq_valid[l])) begin
          unknown(LANE_WORD, $sformatf("dq_valid of lane %0d", l));
        end else if (dut.u_dequeue.dq_valid[l]) begin
          lane_words++;
          if ($isunknown({dut.u_dequeue.dq_bytes[l], dut.u_dequeue.dq_first[l], dut.u_dequeue.dq_last[l]})) begin
            unknown(LANE_WORD, $sformatf("word of lane %0d: bytes %b first %b last %b", l, dut.u_dequeue.dq_bytes[l],
                                dut.u_dequeue.dq_first[l], dut.u_dequeue.dq_last[l]));
          end else begin
            for (int b = 0; b < 16; b++) begin
              if (5'(b) < dut.u_dequeue.dq_bytes[l]) begin
                if ($isunknown(dut.u_dequeue.dq_data[l][8*b +: 8])) begin
                  unknown(LANE_WORD, $sformatf("byte %0d of a %0d-byte word of lane %0d: %h", b,
                                      dut.u_dequeue.dq_bytes[l], l, dut.u_dequeue.dq_data[l]));
                end
              end else if ($isunknown(dut.u_dequeue.dq_data[l][8*b +: 8])) begin
                fill_unknown++;
              end
            end
          end
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (check_on && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown(AHB, $sformatf("AHB output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // AHB-LITE MASTER
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'd2;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    waited = 0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      faults++;
      $error("AHB %s of %h: hreadyout %b hresp %b", write ? "write" : "read", address, ahb_hreadyout, ahb_hresp);
    end else if (!write && $isunknown(rdata)) begin
      unknown(AHB, $sformatf("read data of %h: %h", address, rdata));
    end
    @(posedge hclk);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, value, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, 32'd0, value);
  endtask

  // STREAM HOST
  // tready changes only at rising edges of s_axis_aclk, so a beat driven at a falling edge
  // with tready high is taken at the next rising edge.
  int host_leaf[$];
  int host_length[$];
  int host_beat;
  int sent_packets;

  always @(negedge s_axis_aclk) begin
    int bytes;
    if (rst_line_n === 1'b1 && s_axis_tready === 1'b1 && host_leaf.size() > 0) begin
      bytes = host_length[0] - 64 * host_beat;
      s_axis_tvalid = 1'b1;
      s_axis_tlast  = (bytes <= 64);
      s_axis_tuser  = 6'(host_leaf[0]);
      s_axis_tkeep  = (bytes >= 64) ? '1 : ((64'd1 << bytes) - 64'd1);
      for (int w = 0; w < 16; w++) begin
        s_axis_tdata[32*w +: 32] = {8'(host_leaf[0]), 8'(sent_packets), 8'(host_beat), 8'(w + 1)};
      end
      for (int b = 0; b < 64; b++) begin
        if (b >= bytes) begin
          s_axis_tdata[8*b +: 8] = 8'bx;
        end
      end
      host_beat++;
      if (bytes <= 64) begin
        void'(host_leaf.pop_front());
        void'(host_length.pop_front());
        host_beat = 0;
        sent_packets++;
      end
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
    end
  end

  task automatic send(input int leaf, input int length);
    host_leaf.push_back(leaf);
    host_length.push_back(length);
  endtask

  task automatic wait_host_idle();
    while (host_leaf.size() > 0) begin
      @(negedge clk_line);
    end
    repeat (4) @(negedge clk_line);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk_line);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      faults++;
      $error("s_axis_tready not high %0d clk_line cycles after the line reset", READY_TIMEOUT);
    end
  endtask

  // CONFIGURATION
  // Groups of four, two and one lanes, leaves at quanta of 64 and 512 bytes.
  task automatic configure();
    reg_write(REG_GROUP + 12'd0,  {4'd0, 12'd64, 11'd0, MOD_16QAM, WIDTH_4, 1'b1});
    reg_write(REG_GROUP + 12'd16, {4'd0, 12'd32, 11'd0, MOD_QPSK, WIDTH_2, 1'b1});
    reg_write(REG_GROUP + 12'd24, {4'd0, 12'd48, 11'd0, MOD_8QAM, WIDTH_1, 1'b1});
    reg_write(REG_GROUP + 12'd28, {4'd0, 12'd40, 11'd0, MOD_16QAM, WIDTH_1, 1'b1});
    for (int l = 0; l < 24; l++) begin
      reg_write(REG_LEAF + 12'(4 * l), {6'd0, 10'd1023, (l % 3 == 0) ? 12'd512 : 12'd64, 1'b0, 3'(group_of(l))});
    end
  endtask

  function automatic int group_of(int leaf);
    case (leaf % 4)
      0:       return 0;
      1:       return 4;
      2:       return 6;
      default: return 7;
    endcase
  endfunction

  task automatic traffic(input int packets);
    for (int n = 0; n < packets; n++) begin
      send($urandom_range(0, 23), (n % 4 == 0) ? $urandom_range(1, 64) : $urandom_range(65, 1518));
      if (host_leaf.size() > 8) begin
        wait_host_idle();
      end
    end
  endtask

  task automatic drain();
    logic [31:0] free;
    int waited;
    wait_host_idle();
    waited = 0;
    forever begin
      reg_read(REG_FREE, free);
      if (free === 32'(CELLS) || waited > DRAIN_TIMEOUT) begin
        break;
      end
      repeat (200) @(negedge clk_line);
      waited += 200;
    end
    if (free !== 32'(CELLS)) begin
      faults++;
      $error("FREE_CELLS reads %h after %0d clk_line cycles of drain", free, waited);
    end
  endtask

  // WATCHDOG
  initial begin
    #100us;
    $error("run not finished by 100 us");
    $display("XTRAFFIC FAIL");
    $finish;
  end

  initial begin
    logic [31:0] sent;
    bit tables_unknown;
    rst_line_n    = 1'b0;
    hresetn       = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    ahb_hsel      = 1'b0;
    ahb_htrans    = 2'b00;
    ahb_haddr     = '0;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;
    scan_clk      = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    check_on      = 1'b0;
    unknowns      = 0;
    faults        = 0;
    kind_count    = '{default: 0};
    line_samples  = 0;
    active_samples = 0;
    grants        = 0;
    symbols       = 0;
    lane_words    = 0;
    fill_unknown  = 0;
    host_beat     = 0;
    sent_packets  = 0;

    // the run means nothing unless the tables start unknown
    #0.1;
    tables_unknown = $isunknown(dut.u_queue.u_sched_table.u_macro.mem[0])
                  && $isunknown(dut.u_queue.u_queue_table.u_macro.mem[63])
                  && $isunknown(dut.u_linkmem.u_store.u_macro.mem[0])
                  && $isunknown(dut.u_freelist.u_store.u_macro.mem[127])
                  && $isunknown(dut.u_cellbuf.u_bank1_slice3.u_macro.mem[255]);
    if (!tables_unknown) begin
      faults++;
      $error("the register files and buffer macros do not start unknown");
    end

    // power-up reset
    repeat (8) @(posedge hclk);
    #0.3 hresetn = 1'b1;
    repeat (24) @(posedge clk_line);
    #0.2 rst_line_n = 1'b1;
    check_on = 1'b1;
    wait_ready();
    configure();
    traffic(60);

    // line reset in mid-traffic, then the same again
    traffic(6);
    repeat (30) @(negedge clk_line);
    if (host_leaf.size() == 0 || sym_valid === 8'd0) begin
      faults++;
      $error("line reset not in mid-traffic: %0d packets waiting, sym_valid %b", host_leaf.size(), sym_valid);
    end
    #0.2 rst_line_n = 1'b0;
    host_leaf.delete();
    host_length.delete();
    host_beat = 0;
    repeat (30) @(posedge clk_line);
    #0.2 rst_line_n = 1'b1;
    wait_ready();
    configure();
    traffic(60);
    drain();
    reg_read(REG_SENT, sent);

    $display("line samples %0d, group sets serving %0d, grants %0d, symbol cycles %0d, packets after the line reset %0d",
             line_samples, active_samples, grants, symbols, sent);
    $display("lane words %0d, unknown fill bytes in them %0d", lane_words, fill_unknown);
    $display("unknown samples: outputs %0d, set states %0d, deficits %0d, grants %0d, AHB %0d, lane words %0d, CRCs %0d",
             kind_count[OUTPUT], kind_count[SET_STATE], kind_count[DEFICIT], kind_count[GRANT], kind_count[AHB],
             kind_count[LANE_WORD], kind_count[CRC]);
    if (fill_unknown < MIN_FILL) begin
      faults++;
      $error("only %0d unknown fill bytes reached the lanes, fewer than %0d", fill_unknown, MIN_FILL);
    end
    if (unknowns == 0 && faults == 0 && grants >= MIN_GRANTS && active_samples >= MIN_ACTIVE && sent > 0) begin
      $display("XTRAFFIC PASS");
    end else begin
      $error("%0d unknown samples, %0d other faults; %0d grants, %0d samples of a serving set", unknowns, faults, grants,
             active_samples);
      $display("XTRAFFIC FAIL");
    end
    $finish;
  end

endmodule
