// Packetizer top: cell buffer, leaf queues, scheduler and eight lanes.
module pktz_top
  import pktz_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_line,
  input  logic         rst_line_n,
  input  logic         hclk,
  input  logic         hresetn,

  // INGRESS
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [5:0]   s_axis_tuser,
  output logic         s_axis_aclk,

  // SYMBOLS
  output logic [255:0] sym_label,
  output logic [7:0]   sym_valid,
  output logic [7:0]   sym_sof,

  // REGISTERS
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // TEST
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);
  // CLOCKS AND RESETS
  logic clk_line_root;
  logic clk_half;
  logic clk_qtr;
  logic [LANES-1:0] clk_qtr_lane;
  logic hclk_root;
  logic line_phase;
  logic line_in_reset;
  logic lane_rst;
  logic rst_line;
  logic rst_half;
  logic rst_qtr;
  logic rst_hclk;
  logic line_in_reset_hclk;

  pktz_clkrst u_clkrst (
    .clk_line           (clk_line),
    .rst_line_n         (rst_line_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .clk_line_root      (clk_line_root),
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .clk_qtr_lane       (clk_qtr_lane),
    .hclk_root          (hclk_root),
    .line_phase         (line_phase),
    .line_in_reset      (line_in_reset),
    .lane_rst           (lane_rst),
    .rst_line           (rst_line),
    .rst_half           (rst_half),
    .rst_qtr            (rst_qtr),
    .rst_hclk           (rst_hclk),
    .line_in_reset_hclk (line_in_reset_hclk)
  );

  // FORWARDED CLOCK
  // The host clocks the AXI4-Stream from this copy of clk_half. The layout
  // takes it from the branch that clocks the ingress port registers.
  assign s_axis_aclk = clk_half;

  // CONFIGURATION
  logic [LEAVES-1:0][2:0]  leaf_group;
  logic [LEAVES-1:0][11:0] leaf_quantum;
  logic [LEAVES-1:0][9:0]  leaf_limit;
  logic [GROUPS-1:0]       group_enable;
  logic [GROUPS-1:0][1:0]  group_width;
  logic [LANES-1:0]        cfg_enable;
  logic [LANES-1:0][1:0]   cfg_mod;
  logic [LANES-1:0][1:0]   cfg_width;
  logic [LANES-1:0][1:0]   cfg_position;
  logic [LANES-1:0][11:0]  cfg_payload_words;

  // INGRESS TO ENQUEUE
  logic              beat_valid;
  logic [511:0]      beat_data;
  logic              beat_first;
  logic              beat_last;
  logic [LEAF_W-1:0] beat_leaf;
  logic [5:0]        beat_bytes_m1;
  logic              beat_abort;
  logic              cnt_dropped;

  // FREE LIST
  logic              free_valid;
  logic [CELL_W-1:0] free_cell;
  logic              free_pop;
  logic              rel_valid;
  logic [CELL_W-1:0] rel_cell;
  logic [9:0]        free_count;

  // CELL BUFFER
  logic              wr_valid;
  logic [CELL_W-1:0] wr_cell;
  logic [511:0]      wr_data;
  logic              rd_valid;
  logic [CELL_W-1:0] rd_cell;
  logic [511:0]      rd_data;

  // LINK WRITES
  logic              lwa_valid;
  logic [CELL_W-1:0] lwa_cell;
  logic [15:0]       lwa_data;
  logic              lwb_valid;
  logic [CELL_W-1:0] lwb_cell;
  logic [15:0]       lwb_data;

  // COMMIT
  logic              commit_valid;
  logic              commit_discard;
  logic [LEAF_W-1:0] commit_leaf;
  logic [CELL_W-1:0] commit_first;
  logic [CELL_W-1:0] commit_last;
  logic [6:0]        commit_cells_m1;
  logic [5:0]        commit_last_bytes_m1;

  // QUEUE STATE
  logic [LEAVES-1:0][9:0] leaf_cells;
  logic                   cnt_accepted;
  logic                   cnt_dropped_flush;
  logic                   cnt_sent;
  logic [GROUPS+1:0]      set_idle;
  logic [LEAVES-1:0]      leaf_queued;
  logic [LEAVES-1:0]      leaf_owned;

  // CHECKOUT AND GRANTS
  logic [1:0]              checkout_valid;
  logic [1:0][3:0]         checkout_set;
  logic [1:0][LEAF_W-1:0]  checkout_leaf;
  logic [1:0]              grant_valid;
  logic [1:0][2:0]         grant_group;
  logic [GROUPS-1:0]       group_busy;
  logic [GROUPS-1:0]       cell_ready;
  logic [GROUPS-1:0]       group_flight;
  logic                    drain_wait;
  logic [LANES-1:0]        credit_return;
  logic [LANES-1:0]        lane_idle;

  // PACKET WALKS
  logic [GROUPS+1:0]             packet_ready;
  logic [GROUPS+1:0][15:0]       packet_head;
  logic [GROUPS+1:0][LEAF_W-1:0] packet_leaf;
  logic [GROUPS+1:0]             packet_take;
  logic [GROUPS+1:0]             successor_read;
  logic [GROUPS+1:0]             depart_ready;
  logic                          successor_valid;
  logic [2:0]                    successor_group;
  logic [15:0]                   successor_entry;
  logic                          drain_successor_valid;
  logic                          drain_successor_flush;
  logic [15:0]                   drain_successor_entry;
  logic                          depart_valid;
  logic [2:0]                    depart_group;
  logic [6:0]                    depart_cells_m1;
  logic                          drain_depart_valid;
  logic                          drain_depart_flush;
  logic                          release_leaf_valid;
  logic [LEAF_W-1:0]             release_leaf;

  // LINK READS
  logic              send_read_valid;
  logic [CELL_W-1:0] send_read_cell;
  logic [15:0]       send_read_data;
  logic              drain_read_valid;
  logic [CELL_W-1:0] drain_read_cell;
  logic [15:0]       drain_read_data;

  // LANE PORTS
  logic [LANES-1:0]        cap_credit;
  logic [LANES-1:0]        cap_idle;
  logic [LANES-1:0]        dq_valid;
  logic [LANES-1:0][127:0] dq_data;
  logic [LANES-1:0][4:0]   dq_bytes;
  logic [LANES-1:0]        dq_first;
  logic [LANES-1:0]        dq_last;

  // INGRESS
  pktz_ingress u_ingress (
    .clk_half      (clk_half),
    .rst_half      (rst_half),
    .line_in_reset (line_in_reset),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .leaf_group    (leaf_group),
    .leaf_quantum  (leaf_quantum),
    .leaf_limit    (leaf_limit),
    .group_enable  (group_enable),
    .leaf_cells    (leaf_cells),
    .free_valid    (free_valid),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_leaf     (beat_leaf),
    .beat_bytes_m1 (beat_bytes_m1),
    .beat_abort    (beat_abort),
    .cnt_dropped   (cnt_dropped)
  );

  // ENQUEUE
  pktz_enqueue u_enqueue (
    .clk_half             (clk_half),
    .rst_half             (rst_half),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_leaf            (beat_leaf),
    .beat_bytes_m1        (beat_bytes_m1),
    .beat_abort           (beat_abort),
    .free_valid           (free_valid),
    .free_cell            (free_cell),
    .free_pop             (free_pop),
    .wr_valid             (wr_valid),
    .wr_cell              (wr_cell),
    .wr_data              (wr_data),
    .lwa_valid            (lwa_valid),
    .lwa_cell             (lwa_cell),
    .lwa_data             (lwa_data),
    .commit_valid         (commit_valid),
    .commit_discard       (commit_discard),
    .commit_leaf          (commit_leaf),
    .commit_first         (commit_first),
    .commit_last          (commit_last),
    .commit_cells_m1      (commit_cells_m1),
    .commit_last_bytes_m1 (commit_last_bytes_m1)
  );

  // CELL BUFFER
  pktz_cellbuf u_cellbuf (
    .clk_line_root (clk_line_root),
    .clk_half      (clk_half),
    .rst_line      (rst_line),
    .line_phase    (line_phase),
    .wr_valid      (wr_valid),
    .wr_cell       (wr_cell),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_cell       (rd_cell),
    .rd_data       (rd_data)
  );

  // FREE LIST
  pktz_freelist u_freelist (
    .clk_half      (clk_half),
    .rst_half      (rst_half),
    .clk_line_root (clk_line_root),
    .line_phase    (line_phase),
    .free_valid    (free_valid),
    .free_cell     (free_cell),
    .free_pop      (free_pop),
    .rel_valid     (rel_valid),
    .rel_cell      (rel_cell),
    .free_count    (free_count)
  );

  // LINK TABLE
  pktz_linkmem u_linkmem (
    .clk_line         (clk_line_root),
    .clk_half         (clk_half),
    .rst_half         (rst_half),
    .lwa_valid        (lwa_valid),
    .lwa_cell         (lwa_cell),
    .lwa_data         (lwa_data),
    .lwb_valid        (lwb_valid),
    .lwb_cell         (lwb_cell),
    .lwb_data         (lwb_data),
    .send_read_valid  (send_read_valid),
    .send_read_cell   (send_read_cell),
    .send_read_data   (send_read_data),
    .drain_read_valid (drain_read_valid),
    .drain_read_cell  (drain_read_cell),
    .drain_read_data  (drain_read_data)
  );

  // QUEUE MANAGER
  pktz_queue u_queue (
    .clk_line             (clk_line_root),
    .clk_half             (clk_half),
    .rst_half             (rst_half),
    .commit_valid         (commit_valid),
    .commit_discard       (commit_discard),
    .commit_leaf          (commit_leaf),
    .commit_first         (commit_first),
    .commit_last          (commit_last),
    .commit_cells_m1      (commit_cells_m1),
    .commit_last_bytes_m1 (commit_last_bytes_m1),
    .lwb_valid            (lwb_valid),
    .lwb_cell             (lwb_cell),
    .lwb_data             (lwb_data),
    .leaf_group           (leaf_group),
    .leaf_quantum         (leaf_quantum),
    .group_enable         (group_enable),
    .checkout_valid       (checkout_valid),
    .checkout_set         (checkout_set),
    .checkout_leaf        (checkout_leaf),
    .set_idle             (set_idle),
    .leaf_queued          (leaf_queued),
    .leaf_owned           (leaf_owned),
    .packet_ready         (packet_ready),
    .packet_head          (packet_head),
    .packet_leaf          (packet_leaf),
    .packet_take          (packet_take),
    .successor_read       (successor_read),
    .depart_ready         (depart_ready),
    .successor_valid      (successor_valid),
    .successor_group       (successor_group),
    .successor_entry       (successor_entry),
    .drain_successor_valid (drain_successor_valid),
    .drain_successor_flush (drain_successor_flush),
    .drain_successor_entry (drain_successor_entry),
    .depart_valid         (depart_valid),
    .depart_group         (depart_group),
    .depart_cells_m1      (depart_cells_m1),
    .drain_depart_valid   (drain_depart_valid),
    .drain_depart_flush   (drain_depart_flush),
    .release_leaf_valid   (release_leaf_valid),
    .release_leaf         (release_leaf),
    .leaf_cells           (leaf_cells),
    .cnt_accepted         (cnt_accepted),
    .cnt_dropped_flush    (cnt_dropped_flush),
    .cnt_sent             (cnt_sent)
  );

  // SCHEDULER
  pktz_sched u_sched (
    .clk_qtr        (clk_qtr),
    .rst_qtr        (rst_qtr),
    .leaf_group     (leaf_group),
    .leaf_quantum   (leaf_quantum),
    .group_enable   (group_enable),
    .group_width    (group_width),
    .set_idle       (set_idle),
    .leaf_queued    (leaf_queued),
    .leaf_owned     (leaf_owned),
    .checkout_valid (checkout_valid),
    .checkout_set   (checkout_set),
    .checkout_leaf  (checkout_leaf),
    .cell_ready     (cell_ready),
    .group_flight   (group_flight),
    .drain_wait     (drain_wait),
    .credit_return  (credit_return),
    .grant_valid    (grant_valid),
    .grant_group    (grant_group),
    .group_busy     (group_busy)
  );

  // DEQUEUE
  pktz_dequeue u_dequeue (
    .clk_half           (clk_half),
    .clk_qtr            (clk_qtr),
    .clk_qtr_lane       (clk_qtr_lane),
    .rst_half           (rst_half),
    .rst_qtr            (rst_qtr),
    .group_width        (group_width),
    .grant_valid        (grant_valid),
    .grant_group        (grant_group),
    .cell_ready         (cell_ready),
    .group_flight       (group_flight),
    .drain_wait         (drain_wait),
    .credit_return      (credit_return),
    .lane_idle          (lane_idle),
    .packet_ready       (packet_ready),
    .packet_head        (packet_head),
    .packet_leaf        (packet_leaf),
    .packet_take        (packet_take),
    .successor_read     (successor_read),
    .depart_ready       (depart_ready),
    .successor_valid    (successor_valid),
    .successor_group       (successor_group),
    .successor_entry       (successor_entry),
    .drain_successor_valid (drain_successor_valid),
    .drain_successor_flush (drain_successor_flush),
    .drain_successor_entry (drain_successor_entry),
    .depart_valid       (depart_valid),
    .depart_group       (depart_group),
    .depart_cells_m1    (depart_cells_m1),
    .drain_depart_valid (drain_depart_valid),
    .drain_depart_flush (drain_depart_flush),
    .release_leaf_valid (release_leaf_valid),
    .release_leaf       (release_leaf),
    .send_read_valid    (send_read_valid),
    .send_read_cell     (send_read_cell),
    .send_read_data     (send_read_data),
    .drain_read_valid   (drain_read_valid),
    .drain_read_cell    (drain_read_cell),
    .drain_read_data    (drain_read_data),
    .rd_valid           (rd_valid),
    .rd_cell            (rd_cell),
    .rd_data            (rd_data),
    .rel_valid          (rel_valid),
    .rel_cell           (rel_cell),
    .cap_credit         (cap_credit),
    .cap_idle           (cap_idle),
    .dq_valid           (dq_valid),
    .dq_data            (dq_data),
    .dq_bytes           (dq_bytes),
    .dq_first           (dq_first),
    .dq_last            (dq_last)
  );

  // REGISTERS
  pktz_regs u_regs (
    .hclk_root          (hclk_root),
    .hresetn            (hresetn),
    .rst_hclk           (rst_hclk),
    .line_in_reset_hclk (line_in_reset_hclk),
    .clk_qtr            (clk_qtr),
    .rst_qtr            (rst_qtr),
    .clk_half           (clk_half),
    .rst_half           (rst_half),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .leaf_group         (leaf_group),
    .leaf_quantum       (leaf_quantum),
    .leaf_limit         (leaf_limit),
    .group_enable       (group_enable),
    .group_width        (group_width),
    .cfg_enable         (cfg_enable),
    .cfg_mod            (cfg_mod),
    .cfg_width          (cfg_width),
    .cfg_position       (cfg_position),
    .cfg_payload_words  (cfg_payload_words),
    .group_busy         (group_busy),
    .lane_idle          (lane_idle),
    .free_count         (free_count),
    .cnt_accepted       (cnt_accepted),
    .cnt_dropped        (cnt_dropped),
    .cnt_dropped_flush  (cnt_dropped_flush),
    .cnt_sent           (cnt_sent)
  );

  // LANES
  pktz_lane u_lane0 (
    .clk_line          (clk_line_root),
    .lane_rst          (lane_rst),
    .dq_valid          (dq_valid[0]),
    .dq_data           (dq_data[0]),
    .dq_bytes          (dq_bytes[0]),
    .dq_first          (dq_first[0]),
    .dq_last           (dq_last[0]),
    .cap_credit        (cap_credit[0]),
    .cap_idle          (cap_idle[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_mod           (cfg_mod[0]),
    .cfg_width         (cfg_width[0]),
    .cfg_position      (cfg_position[0]),
    .cfg_payload_words (cfg_payload_words[0]),
    .sym_label         (sym_label[31:0]),
    .sym_valid         (sym_valid[0]),
    .sym_sof           (sym_sof[0]),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[10:8]),
    .scan_out          (scan_out[10:8])
  );

  pktz_lane u_lane1 (
    .clk_line          (clk_line_root),
    .lane_rst          (lane_rst),
    .dq_valid          (dq_valid[1]),
    .dq_data           (dq_data[1]),
    .dq_bytes          (dq_bytes[1]),
    .dq_first          (dq_first[1]),
    .dq_last           (dq_last[1]),
    .cap_credit        (cap_credit[1]),
    .cap_idle          (cap_idle[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_mod           (cfg_mod[1]),
    .cfg_width         (cfg_width[1]),
    .cfg_position      (cfg_position[1]),
    .cfg_payload_words (cfg_payload_words[1]),
    .sym_label         (sym_label[63:32]),
    .sym_valid         (sym_valid[1]),
    .sym_sof           (sym_sof[1]),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[13:11]),
    .scan_out          (scan_out[13:11])
  );

  pktz_lane u_lane2 (
    .clk_line          (clk_line_root),
    .lane_rst          (lane_rst),
    .dq_valid          (dq_valid[2]),
    .dq_data           (dq_data[2]),
    .dq_bytes          (dq_bytes[2]),
    .dq_first          (dq_first[2]),
    .dq_last           (dq_last[2]),
    .cap_credit        (cap_credit[2]),
    .cap_idle          (cap_idle[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_mod           (cfg_mod[2]),
    .cfg_width         (cfg_width[2]),
    .cfg_position      (cfg_position[2]),
    .cfg_payload_words (cfg_payload_words[2]),
    .sym_label         (sym_label[95:64]),
    .sym_valid         (sym_valid[2]),
    .sym_sof           (sym_sof[2]),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[16:14]),
    .scan_out          (scan_out[16:14])
  );

  pktz_lane u_lane3 (
    .clk_line          (clk_line_root),
    .lane_rst          (lane_rst),
    .dq_valid          (dq_valid[3]),
    .dq_data           (dq_data[3]),
    .dq_bytes          (dq_bytes[3]),
    .dq_first          (dq_first[3]),
    .dq_last           (dq_last[3]),
    .cap_credit        (cap_credit[3]),
    .cap_idle          (cap_idle[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_mod           (cfg_mod[3]),
    .cfg_width         (cfg_width[3]),
    .cfg_position      (cfg_position[3]),
    .cfg_payload_words (cfg_payload_words[3]),
    .sym_label         (sym_label[127:96]),
    .sym_valid         (sym_valid[3]),
    .sym_sof           (sym_sof[3]),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[19:17]),
    .scan_out          (scan_out[19:17])
  );

  pktz_lane u_lane4 (
    .clk_line          (clk_line_root),
    .lane_rst          (lane_rst),
    .dq_valid          (dq_valid[4]),
    .dq_data           (dq_data[4]),
    .dq_bytes          (dq_bytes[4]),
    .dq_first          (dq_first[4]),
    .dq_last           (dq_last[4]),
    .cap_credit        (cap_credit[4]),
    .cap_idle          (cap_idle[4]),
    .cfg_enable        (cfg_enable[4]),
    .cfg_mod           (cfg_mod[4]),
    .cfg_width         (cfg_width[4]),
    .cfg_position      (cfg_position[4]),
    .cfg_payload_words (cfg_payload_words[4]),
    .sym_label         (sym_label[159:128]),
    .sym_valid         (sym_valid[4]),
    .sym_sof           (sym_sof[4]),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[22:20]),
    .scan_out          (scan_out[22:20])
  );

  pktz_lane u_lane5 (
    .clk_line          (clk_line_root),
    .lane_rst          (lane_rst),
    .dq_valid          (dq_valid[5]),
    .dq_data           (dq_data[5]),
    .dq_bytes          (dq_bytes[5]),
    .dq_first          (dq_first[5]),
    .dq_last           (dq_last[5]),
    .cap_credit        (cap_credit[5]),
    .cap_idle          (cap_idle[5]),
    .cfg_enable        (cfg_enable[5]),
    .cfg_mod           (cfg_mod[5]),
    .cfg_width         (cfg_width[5]),
    .cfg_position      (cfg_position[5]),
    .cfg_payload_words (cfg_payload_words[5]),
    .sym_label         (sym_label[191:160]),
    .sym_valid         (sym_valid[5]),
    .sym_sof           (sym_sof[5]),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[25:23]),
    .scan_out          (scan_out[25:23])
  );

  pktz_lane u_lane6 (
    .clk_line          (clk_line_root),
    .lane_rst          (lane_rst),
    .dq_valid          (dq_valid[6]),
    .dq_data           (dq_data[6]),
    .dq_bytes          (dq_bytes[6]),
    .dq_first          (dq_first[6]),
    .dq_last           (dq_last[6]),
    .cap_credit        (cap_credit[6]),
    .cap_idle          (cap_idle[6]),
    .cfg_enable        (cfg_enable[6]),
    .cfg_mod           (cfg_mod[6]),
    .cfg_width         (cfg_width[6]),
    .cfg_position      (cfg_position[6]),
    .cfg_payload_words (cfg_payload_words[6]),
    .sym_label         (sym_label[223:192]),
    .sym_valid         (sym_valid[6]),
    .sym_sof           (sym_sof[6]),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[28:26]),
    .scan_out          (scan_out[28:26])
  );

  pktz_lane u_lane7 (
    .clk_line          (clk_line_root),
    .lane_rst          (lane_rst),
    .dq_valid          (dq_valid[7]),
    .dq_data           (dq_data[7]),
    .dq_bytes          (dq_bytes[7]),
    .dq_first          (dq_first[7]),
    .dq_last           (dq_last[7]),
    .cap_credit        (cap_credit[7]),
    .cap_idle          (cap_idle[7]),
    .cfg_enable        (cfg_enable[7]),
    .cfg_mod           (cfg_mod[7]),
    .cfg_width         (cfg_width[7]),
    .cfg_position      (cfg_position[7]),
    .cfg_payload_words (cfg_payload_words[7]),
    .sym_label         (sym_label[255:224]),
    .sym_valid         (sym_valid[7]),
    .sym_sof           (sym_sof[7]),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:29]),
    .scan_out          (scan_out[31:29])
  );

  // SCAN
  // The top's chains are stitched after placement.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
