// Registers: AHB-Lite slave on hclk, configuration and counters in the line clocks.
module pktz_regs
  import pktz_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                        hclk_root,
  input  logic                        hresetn,
  input  logic                        rst_hclk,
  input  logic                        line_in_reset_hclk,
  input  logic                        clk_qtr,
  input  logic                        rst_qtr,
  input  logic                        clk_half,
  input  logic                        rst_half,

  // AHB-LITE
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // CONFIGURATION (clk_qtr)
  output logic [LEAVES-1:0][2:0]      leaf_group,
  output logic [LEAVES-1:0][11:0]     leaf_quantum,
  output logic [LEAVES-1:0][9:0]      leaf_limit,
  output logic [GROUPS-1:0]           group_enable,
  output logic [GROUPS-1:0][1:0]      group_width,

  // LANE FORMAT (clk_qtr)
  output logic [LANES-1:0]            cfg_enable,
  output logic [LANES-1:0][1:0]       cfg_mod,
  output logic [LANES-1:0][1:0]       cfg_width,
  output logic [LANES-1:0][1:0]       cfg_position,
  output logic [LANES-1:0][11:0]      cfg_payload_words,

  // STATUS
  input  logic [GROUPS-1:0]           group_busy,
  input  logic [LANES-1:0]            lane_idle,
  input  logic [9:0]                  free_count,

  // COUNTER EVENTS (clk_half)
  input  logic                        cnt_accepted,
  input  logic                        cnt_dropped,
  input  logic                        cnt_dropped_flush,
  input  logic                        cnt_sent
);

  // GROUP FORMATS
  logic [GROUPS-1:0][1:0]  group_mod;
  logic [GROUPS-1:0][11:0] group_payload;

  // ADDRESS MAP (word addresses)
  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_STATUS   = 10'h001;
  localparam logic [9:0] ADDR_ACCEPTED = 10'h004;
  localparam logic [9:0] ADDR_DROPPED  = 10'h005;
  localparam logic [9:0] ADDR_SENT     = 10'h006;
  localparam logic [9:0] ADDR_FREE     = 10'h007;
  localparam logic [31:0] ID_VALUE     = 32'h504B_545A;

  // Lanes covered by a group of the given width code.
  function automatic logic [LANES-1:0] group_lanes(input int group, input logic [1:0] width);
    logic [LANES-1:0] lanes;
    lanes = '0;
    unique case (width)
      WIDTH_2: lanes = LANES'(8'b0000_0011) << group;
      WIDTH_4: lanes = LANES'(8'b0000_1111) << group;
      default: lanes = LANES'(8'b0000_0001) << group;
    endcase
    return lanes;
  endfunction

  // HCLK SIDE

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_REQUEST,
    HOST_ERROR
  } host_state_t;

  host_state_t host_state;
  logic        host_request;
  logic [9:0]  host_address;      // command, stable while host_request is high
  logic        host_write;
  logic [27:0] host_wdata;
  logic [9:0]  access_address;    // address phase of the transfer in flight
  logic        access_write;
  logic        ack_hclk;
  logic        linked_hclk;
  logic        line_ack;
  logic        line_linked;
  logic [31:0] line_rdata;
  logic        line_error;

  pktz_sync u_sync_ack (
    .clk      (hclk_root),
    .rst      (1'b0),
    .data_in  (line_ack),
    .data_out (ack_hclk)
  );

  pktz_sync u_sync_linked (
    .clk      (hclk_root),
    .rst      (1'b0),
    .data_in  (line_linked),
    .data_out (linked_hclk)
  );

  // ACCESS CHECK
  logic       capture;
  logic [9:0] word;
  logic       mapped;
  logic       access_bad;

  assign capture    = ahb_hsel & ahb_htrans[1] & ahb_hready & hresetn;
  assign word       = ahb_haddr[11:2];
  assign mapped     = (word == ADDR_ID) | (word == ADDR_STATUS) |
                      (word[9:2] == 8'h01) | (word[9:3] == 7'h02) |
                      (word[9:6] == 4'h1);
  assign access_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~mapped;

  // LINK STATE AFTER HRESETN
  // A request cut off by hresetn may still be executed by the line side, and
  // its acknowledge may rise after rst_hclk has fallen. The line side drops
  // line_linked while it sees rst_hclk, so no request starts until it has been
  // seen low and then high again.
  logic linked_seen_low;
  logic host_linked;

  always_ff @(posedge hclk_root) begin
    if (rst_hclk) begin
      linked_seen_low <= 1'b0;
    end else if (!linked_hclk) begin
      linked_seen_low <= 1'b1;
    end
  end

  assign host_linked = linked_seen_low & linked_hclk;

  // LINE RESET DURING A REQUEST
  // A line reset may undo an access that the line side has already made and
  // answered, so a reset seen while the request is up turns the answer into
  // ERROR. The first value seen after the request rises was sampled before it
  // and is left out: a reset that only it shows began before the request, and
  // the line side then rejects the request or executes it after that reset.
  logic request_last;
  logic line_reset_seen;

  always_ff @(posedge hclk_root) begin
    request_last <= host_request;
    if (!request_last) begin
      line_reset_seen <= 1'b0;
    end else if (line_in_reset_hclk) begin
      line_reset_seen <= 1'b1;
    end
  end

  // TRANSFER
  // hresetn itself holds the slave idle and takes no transfer while it is
  // low, so that no power-up state survives it and a transfer at the first
  // edge after the release is still taken. That transfer waits with the
  // request low until rst_hclk falls. rst_hclk alone abandons a request in
  // flight, because the line side drops its end of the handshake. The
  // command registers change only as the request rises, when the line side
  // is known to be idle. Once raised, a request is always answered by the
  // line side, which rejects it during and after a line reset.
  logic host_restart;
  logic host_failed;

  assign host_restart = ~hresetn | (rst_hclk & (host_state == HOST_REQUEST));
  assign host_failed  = line_error | line_reset_seen | line_in_reset_hclk;

  always_ff @(posedge hclk_root) begin
    if (host_restart || host_state == HOST_IDLE) begin
      host_request <= 1'b0;
      ahb_hresp    <= 1'b0;
      if (capture) begin
        access_address <= word;
        access_write   <= ahb_hwrite;
        ahb_hreadyout  <= 1'b0;
        if (access_bad) begin
          host_state <= HOST_ERROR;
          ahb_hresp  <= 1'b1;
        end else begin
          host_state <= HOST_WAIT;
        end
      end else begin
        host_state    <= HOST_IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      unique case (host_state)
        HOST_WAIT: begin
          if (rst_hclk) begin
            host_state <= HOST_WAIT;
          end else if (line_in_reset_hclk) begin
            host_state <= HOST_ERROR;
            ahb_hresp  <= 1'b1;
          end else if (host_linked && !ack_hclk) begin
            host_state   <= HOST_REQUEST;
            host_request <= 1'b1;
            host_address <= access_address;
            host_write   <= access_write;
            host_wdata   <= ahb_hwdata[27:0];
          end
        end
        HOST_REQUEST: begin
          if (ack_hclk) begin
            host_request <= 1'b0;
            if (host_failed) begin
              host_state <= HOST_ERROR;
              ahb_hresp  <= 1'b1;
            end else begin
              host_state    <= HOST_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end
        default: begin
          host_state    <= HOST_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk_root) begin
    if (rst_hclk) begin
      ahb_hrdata <= 32'd0;
    end else if (host_state == HOST_REQUEST && ack_hclk) begin
      ahb_hrdata <= line_rdata;
    end
  end

  // LINE SIDE (clk_qtr)

  // The handshake runs through a line reset. A request that the line side
  // sees before it has seen the request low after its own reset (line_fresh)
  // is rejected with ERROR and has no effect, and so is one that executes as
  // rst_qtr clears the configuration. After hresetn, line_linked stays
  // low until the request has been seen low, and requests are ignored.
  logic        request_qtr;
  logic        host_reset_qtr;
  logic        host_reset_last;
  logic        line_fresh;
  logic        line_start;
  logic        line_execute;
  logic        command_reject;
  logic [9:0]  command_address;
  logic        command_write;
  logic [27:0] command_wdata;

  pktz_sync u_sync_request (
    .clk      (clk_qtr),
    .rst      (1'b0),
    .data_in  (host_request),
    .data_out (request_qtr)
  );

  pktz_sync u_sync_host_reset (
    .clk      (clk_qtr),
    .rst      (1'b0),
    .data_in  (rst_hclk),
    .data_out (host_reset_qtr)
  );

  assign line_start = line_linked & request_qtr & ~line_ack & ~line_execute;

  always_ff @(posedge clk_qtr) begin
    host_reset_last <= host_reset_qtr;
  end

  always_ff @(posedge clk_qtr) begin
    if (host_reset_qtr) begin
      line_linked  <= 1'b0;
      line_execute <= 1'b0;
      line_ack     <= 1'b0;
    end else begin
      if (!request_qtr && !host_reset_last) begin
        line_linked <= 1'b1;
      end
      line_execute <= line_start;
      if (line_execute) begin
        line_ack <= 1'b1;
      end else if (!request_qtr) begin
        line_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      line_fresh <= 1'b0;
    end else if (!request_qtr) begin
      line_fresh <= 1'b1;
    end
  end

  // Address, direction and data are stable while the request is high.
  always_ff @(posedge clk_qtr) begin
    if (line_start) begin
      command_reject  <= ~line_fresh | rst_qtr;
      command_address <= host_address;
      command_write   <= host_write;
      command_wdata   <= host_wdata;
    end
  end

  // COUNTERS (clk_half)
  logic [31:0] pkt_accepted;
  logic [31:0] pkt_dropped;
  logic [31:0] pkt_sent;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      pkt_accepted <= 32'd0;
      pkt_dropped  <= 32'd0;
      pkt_sent     <= 32'd0;
    end else begin
      pkt_accepted <= pkt_accepted + {31'd0, cnt_accepted};
      pkt_dropped  <= pkt_dropped + {31'd0, cnt_dropped} + {31'd0, cnt_dropped_flush};
      pkt_sent     <= pkt_sent + {31'd0, cnt_sent};
    end
  end

  // GROUP STATE
  logic [LANES-1:0]       lane_owned;
  logic [LANES-1:0][2:0]  lane_owner;
  logic [GROUPS-1:0]      group_idle;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_idle[g] = ~group_enable[g] & ~group_busy[g] &
                      ((group_lanes(g, group_width[g]) & ~lane_idle) == '0);
    end
  end

  // GROUP WRITE CHECK
  // A lane is taken by another group when that group is enabled or busy and
  // covers it, or when the lane is still active under another group's format.
  logic [2:0]       write_group;
  logic             new_enable;
  logic [1:0]       new_width;
  logic [1:0]       new_mod;
  logic [11:0]      new_payload;
  logic [LANES-1:0] new_lanes;
  logic [LANES-1:0] lanes_taken;
  logic             format_change;
  logic             base_valid;
  logic             payload_valid;
  logic             mod_valid;
  logic             group_error;

  assign write_group = command_address[2:0];
  assign new_enable  = command_wdata[0];
  assign new_width   = command_wdata[2:1];
  assign new_mod     = command_wdata[4:3];
  assign new_payload = command_wdata[27:16];
  assign new_lanes   = group_lanes(int'(write_group), new_width);

  always_comb begin
    lanes_taken = '0;
    for (int h = 0; h < GROUPS; h++) begin
      if (3'(h) != write_group && (group_enable[h] || group_busy[h])) begin
        lanes_taken = lanes_taken | group_lanes(h, group_width[h]);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (!lane_idle[i] && lane_owned[i] && lane_owner[i] != write_group) begin
        lanes_taken[i] = 1'b1;
      end
    end
  end

  always_comb begin
    unique case (new_width)
      WIDTH_1: base_valid = 1'b1;
      WIDTH_2: base_valid = (write_group[0] == 1'b0);
      WIDTH_4: base_valid = (write_group[1:0] == 2'd0);
      default: base_valid = 1'b0;
    endcase
  end

  // Multiple of 3: base-4 digits sum to a multiple of 3.
  logic [4:0] digit_sum;
  logic       payload_third;

  always_comb begin
    digit_sum = 5'd0;
    for (int d = 0; d < 6; d++) begin
      digit_sum = digit_sum + {3'd0, new_payload[2*d +: 2]};
    end
  end

  assign payload_third = (digit_sum == 5'd0) | (digit_sum == 5'd3) | (digit_sum == 5'd6) |
                         (digit_sum == 5'd9) | (digit_sum == 5'd12) | (digit_sum == 5'd15) |
                         (digit_sum == 5'd18);
  assign payload_valid = (new_payload >= 12'(MIN_PAYLOAD_WORDS));
  assign mod_valid     = (new_mod == MOD_QPSK) | (new_mod == MOD_16QAM) |
                         ((new_mod == MOD_8QAM) & payload_third);
  assign format_change = (new_width != group_width[write_group]) |
                         (new_mod != group_mod[write_group]) |
                         (new_payload != group_payload[write_group]);
  assign group_error   = (format_change & ~group_idle[write_group]) |
                         (new_enable & ~(base_valid & payload_valid & mod_valid)) |
                         (new_enable & ((new_lanes & lanes_taken) != '0));

  // DECODE
  logic is_group;
  logic is_leaf;
  logic write_group_cfg;
  logic write_leaf_cfg;

  assign is_group        = (command_address[9:3] == 7'h02);
  assign is_leaf         = (command_address[9:6] == 4'h1);
  assign write_group_cfg = line_execute & ~command_reject & command_write & is_group & ~group_error;
  assign write_leaf_cfg  = line_execute & ~command_reject & command_write & is_leaf;

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_leaf) begin
      read_value[2:0]   = leaf_group[command_address[5:0]];
      read_value[15:4]  = leaf_quantum[command_address[5:0]];
      read_value[25:16] = leaf_limit[command_address[5:0]];
    end else if (is_group) begin
      read_value[0]     = group_enable[command_address[2:0]];
      read_value[2:1]   = group_width[command_address[2:0]];
      read_value[4:3]   = group_mod[command_address[2:0]];
      read_value[27:16] = group_payload[command_address[2:0]];
    end else begin
      unique case (command_address)
        ADDR_ID:       read_value = ID_VALUE;
        ADDR_STATUS:   read_value = {16'd0, lane_idle, group_idle};
        ADDR_ACCEPTED: read_value = pkt_accepted;
        ADDR_DROPPED:  read_value = pkt_dropped;
        ADDR_SENT:     read_value = pkt_sent;
        ADDR_FREE:     read_value = {22'd0, free_count};
        default:       read_value = 32'd0;
      endcase
    end
  end

  logic command_lost;

  assign command_lost = command_reject | rst_qtr;

  always_ff @(posedge clk_qtr) begin
    if (line_execute) begin
      line_rdata <= command_lost ? 32'd0 : read_value;
      line_error <= command_lost | (command_write & is_group & group_error);
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      leaf_group    <= '0;
      leaf_quantum  <= '0;
      leaf_limit    <= '0;
      group_enable  <= '0;
      group_width   <= '0;
      group_mod     <= '0;
      group_payload <= '0;
    end else begin
      if (write_leaf_cfg) begin
        leaf_group[command_address[5:0]]   <= command_wdata[2:0];
        leaf_quantum[command_address[5:0]] <= command_wdata[15:4];
        leaf_limit[command_address[5:0]]   <= command_wdata[25:16];
      end
      if (write_group_cfg) begin
        group_enable[write_group]  <= new_enable;
        group_width[write_group]   <= new_width;
        group_mod[write_group]     <= new_mod;
        group_payload[write_group] <= new_payload;
      end
    end
  end

  // LANE FORMAT
  // Each lane takes the format of the enabled group that covers it. With no
  // such group the lane keeps its last format, which it needs to drain to the
  // end of its frame, and stays enabled while its last group is busy and its
  // width still covers the lane: a disabled group stays busy until its packet
  // in flight is granted, so its lanes see the enable fall only after the
  // last transfer, and a group narrowed since then no longer holds the lanes
  // that it gave up.
  logic [LANES-1:0]      lane_covered;
  logic [LANES-1:0][2:0] lane_cover;
  logic [LANES-1:0]      owner_lanes;
  logic [LANES-1:0]      lane_held;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_covered[i] = 1'b1;
      if (group_enable[i] && group_width[i] == WIDTH_1) begin
        lane_cover[i] = 3'(i);
      end else if (group_enable[i & ~1] && group_width[i & ~1] == WIDTH_2) begin
        lane_cover[i] = 3'(i & ~1);
      end else if (group_enable[i & ~3] && group_width[i & ~3] == WIDTH_4) begin
        lane_cover[i] = 3'(i & ~3);
      end else begin
        lane_covered[i] = 1'b0;
        lane_cover[i]   = 3'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      owner_lanes  = group_lanes(int'(lane_owner[i]), group_width[lane_owner[i]]);
      lane_held[i] = lane_owned[i] & group_busy[lane_owner[i]] & owner_lanes[i];
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      cfg_enable        <= '0;
      cfg_mod           <= '0;
      cfg_width         <= '0;
      cfg_position      <= '0;
      cfg_payload_words <= '0;
      lane_owned        <= '0;
      lane_owner        <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        cfg_enable[i] <= lane_covered[i] | lane_held[i];
      end
      for (int i = 0; i < LANES; i++) begin
        if (lane_covered[i]) begin
          cfg_mod[i]           <= group_mod[lane_cover[i]];
          cfg_width[i]         <= group_width[lane_cover[i]];
          cfg_position[i]      <= 2'(3'(i) - lane_cover[i]);
          cfg_payload_words[i] <= group_payload[lane_cover[i]];
          lane_owned[i]        <= 1'b1;
          lane_owner[i]        <= lane_cover[i];
        end
      end
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  command_stable : assert property (
    @(posedge hclk_root) disable iff ($realtime < CHECK_START_NS || rst_hclk !== 1'b0)
    host_request |=> $stable(host_address) && $stable(host_write) && $stable(host_wdata)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    lane_format_static : assert property (
      @(posedge clk_qtr) disable iff ($realtime < CHECK_START_NS || rst_qtr !== 1'b0)
      !lane_idle[i] |=>
        $stable(cfg_mod[i]) && $stable(cfg_width[i]) && $stable(cfg_position[i]) &&
        $stable(cfg_payload_words[i])
    );
  end
`endif

endmodule
