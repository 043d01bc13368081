// Dequeue: link walks, buffer reads, cell releases, discard draining, staging and lane ports.
module pktz_dequeue
  import pktz_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          clk_half,
  input  logic                          clk_qtr,
  input  logic [LANES-1:0]              clk_qtr_lane,   // clk_qtr of each lane's port registers
  input  logic                          rst_half,
  input  logic                          rst_qtr,

  // CONFIGURATION (clk_qtr registers)
  input  logic [GROUPS-1:0][1:0]        group_width,

  // GRANTS (clk_qtr, pktz_sched)
  input  logic [1:0]                    grant_valid,
  input  logic [1:0][2:0]               grant_group,
  output logic [GROUPS-1:0]             cell_ready,
  output logic [GROUPS-1:0]             group_flight,
  output logic                          drain_wait,
  output logic [LANES-1:0]              credit_return,
  output logic [LANES-1:0]              lane_idle,

  // PACKET WALKS (clk_half, pktz_queue)
  input  logic [GROUPS+1:0]             packet_ready,
  input  logic [GROUPS+1:0][15:0]       packet_head,
  input  logic [GROUPS+1:0][LEAF_W-1:0] packet_leaf,
  output logic [GROUPS+1:0]             packet_take,
  input  logic [GROUPS+1:0]             successor_read,
  input  logic [GROUPS+1:0]             depart_ready,
  output logic                          successor_valid,
  output logic [2:0]                    successor_group,
  output logic [15:0]                   successor_entry,
  output logic                          drain_successor_valid,
  output logic                          drain_successor_flush,
  output logic [15:0]                   drain_successor_entry,
  output logic                          depart_valid,
  output logic [2:0]                    depart_group,
  output logic [6:0]                    depart_cells_m1,
  output logic                          drain_depart_valid,
  output logic                          drain_depart_flush,
  output logic                          release_leaf_valid,
  output logic [LEAF_W-1:0]             release_leaf,

  // LINK READS (clk_half, pktz_linkmem)
  output logic                          send_read_valid,
  output logic [CELL_W-1:0]             send_read_cell,
  input  logic [15:0]                   send_read_data,
  output logic                          drain_read_valid,
  output logic [CELL_W-1:0]             drain_read_cell,
  input  logic [15:0]                   drain_read_data,

  // CELL BUFFER READ (clk_half)
  output logic                          rd_valid,
  output logic [CELL_W-1:0]             rd_cell,
  input  logic [511:0]                  rd_data,

  // CELL RELEASE (clk_half, pktz_freelist)
  output logic                          rel_valid,
  output logic [CELL_W-1:0]             rel_cell,

  // LANES (clk_qtr)
  input  logic [LANES-1:0]              cap_credit,
  input  logic [LANES-1:0]              cap_idle,
  output logic [LANES-1:0]              dq_valid,
  output logic [LANES-1:0][127:0]       dq_data,
  output logic [LANES-1:0][4:0]         dq_bytes,
  output logic [LANES-1:0]              dq_first,
  output logic [LANES-1:0]              dq_last
);

  localparam int FLUSH   = GROUPS;
  localparam int DISCARD = GROUPS + 1;

  typedef struct packed {
    logic              valid;
    logic [2:0]        group;
    logic [CELL_W-1:0] number;
    logic              first;
    logic              last;
    logic [5:0]        last_bytes_m1;
    logic [6:0]        cells_m1;
    logic [LEAF_W-1:0] leaf;
  } dispatch_t;

  // LANE INPUT REGISTERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_capacity
    always_ff @(posedge clk_qtr_lane[lane]) begin
      if (rst_qtr) begin
        credit_return[lane] <= 1'b0;
        lane_idle[lane]     <= 1'b0;
      end else begin
        credit_return[lane] <= cap_credit[lane];
        lane_idle[lane]     <= cap_idle[lane];
      end
    end
  end

  // CLK_QTR PHASE
  // first_half is high in the clk_half cycle that starts on a clk_qtr edge.
  logic qtr_toggle;
  logic half_seen;
  logic first_half;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      qtr_toggle <= 1'b0;
    end else begin
      qtr_toggle <= ~qtr_toggle;
    end
  end

  always_ff @(posedge clk_half) begin
    half_seen <= qtr_toggle;
  end

  assign first_half = qtr_toggle ^ half_seen;

  // SEND WALKERS
  logic [GROUPS-1:0]                   walk_active;
  logic [GROUPS-1:0][LEAF_W-1:0]       walk_leaf;
  logic [GROUPS-1:0]                   walk_one_cell;
  logic [GROUPS-1:0][5:0]              walk_last_bytes_m1;
  logic [GROUPS-1:0][6:0]              walk_cells_m1;
  logic [GROUPS-1:0]                   walk_cells_known;
  logic [GROUPS-1:0][6:0]              walk_index;
  logic [GROUPS-1:0][1:0]              walk_known;
  logic [GROUPS-1:0][2:0][CELL_W-1:0]  walk_cell;
  logic [GROUPS-1:0]                   walk_pending;
  logic [GROUPS-1:0]                   walk_successor_done;

  logic [GROUPS-1:0]                   walk_last;

  // A front cell is ready once its link read has left: that read is the cell's
  // own link, or the successor for a last cell, and its data arrives before the
  // earliest release or departure of a grant on the next clk_qtr edge.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      walk_last[g]      = walk_one_cell[g] || (walk_cells_known[g] && walk_index[g] == walk_cells_m1[g]);
      cell_ready[g]     = walk_active[g] && walk_known[g] != 2'd0
                          && (walk_pending[g] || (walk_last[g] ? depart_ready[g] : walk_known[g] >= 2'd2));
    end
  end

  // send read request and result registers
  logic              request_successor;
  logic              request_first;
  logic [2:0]        request_group;
  logic              result_valid;
  logic              result_successor;
  logic              result_first;
  logic [2:0]        result_group;

  // grant slots of this clk_half cycle
  logic [1:0]        granted_now;
  assign granted_now = first_half ? grant_valid : 2'b00;

  logic [GROUPS-1:0]                   next_active;
  logic [GROUPS-1:0][LEAF_W-1:0]       next_leaf;
  logic [GROUPS-1:0]                   next_one_cell;
  logic [GROUPS-1:0][5:0]              next_last_bytes_m1;
  logic [GROUPS-1:0][6:0]              next_cells_m1;
  logic [GROUPS-1:0]                   next_cells_known;
  logic [GROUPS-1:0][6:0]              next_index;
  logic [GROUPS-1:0][1:0]              next_known;
  logic [GROUPS-1:0][2:0][CELL_W-1:0]  next_cell;
  logic [GROUPS-1:0]                   next_pending;
  logic [GROUPS-1:0]                   next_successor_done;
  logic [GROUPS-1:0]                   want_read;
  logic [GROUPS-1:0]                   want_successor;
  dispatch_t [1:0]                        granted;
  logic [2:0]                          read_start;
  logic                                pick_valid;
  logic [2:0]                          pick_group;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      granted[c].valid         = granted_now[c];
      granted[c].group         = grant_group[c];
      granted[c].number          = walk_cell[grant_group[c]][0];
      granted[c].first         = walk_index[grant_group[c]] == 7'd0;
      granted[c].last          = walk_last[grant_group[c]];
      granted[c].last_bytes_m1 = walk_last_bytes_m1[grant_group[c]];
      granted[c].cells_m1      = walk_one_cell[grant_group[c]] ? 7'd0 : walk_cells_m1[grant_group[c]];
      granted[c].leaf          = walk_leaf[grant_group[c]];
    end

    for (int g = 0; g < GROUPS; g++) begin
      next_active[g]         = walk_active[g];
      next_leaf[g]           = walk_leaf[g];
      next_one_cell[g]       = walk_one_cell[g];
      next_last_bytes_m1[g]  = walk_last_bytes_m1[g];
      next_cells_m1[g]       = walk_cells_m1[g];
      next_cells_known[g]    = walk_cells_known[g];
      next_index[g]          = walk_index[g];
      next_known[g]          = walk_known[g];
      next_cell[g]           = walk_cell[g];
      next_pending[g]        = walk_pending[g];
      next_successor_done[g] = walk_successor_done[g];

      // packet start
      if (packet_take[g]) begin
        next_active[g]         = 1'b1;
        next_leaf[g]           = packet_leaf[g];
        next_one_cell[g]       = packet_head[g][15];
        next_last_bytes_m1[g]  = packet_head[g][14:9];
        next_cells_m1[g]       = 7'd0;
        next_cells_known[g]    = packet_head[g][15];
        next_index[g]          = 7'd0;
        next_known[g]          = 2'd1;
        next_cell[g][0]        = packet_head[g][CELL_W-1:0];
        next_successor_done[g] = 1'b0;
      end

      // link read result, appended behind the known cells
      if (result_valid && result_group == 3'(g)) begin
        next_pending[g] = 1'b0;
        if (result_successor) begin
          next_successor_done[g] = 1'b1;
        end else begin
          next_cell[g][walk_known[g]] = send_read_data[CELL_W-1:0];
          next_known[g]               = walk_known[g] + 2'd1;
          if (result_first) begin
            next_cells_m1[g]    = send_read_data[15:9];
            next_cells_known[g] = 1'b1;
          end
        end
      end

      // grant of the front cell
      for (int c = 0; c < 2; c++) begin
        if (granted_now[c] && grant_group[c] == 3'(g)) begin
          next_cell[g][0] = next_cell[g][1];
          next_cell[g][1] = next_cell[g][2];
          next_known[g]   = next_known[g] - 2'd1;
          next_index[g]   = walk_index[g] + 7'd1;
          if (walk_last[g]) begin
            next_active[g] = 1'b0;
          end
        end
      end

      // next link read: the newest known cell, or the last cell's successor
      want_read[g]      = 1'b0;
      want_successor[g] = 1'b0;
      if (next_active[g] && !next_pending[g] && next_known[g] != 2'd0) begin
        if (next_one_cell[g]
            || (next_cells_known[g] && next_index[g] + 7'(next_known[g]) - 7'd1 == next_cells_m1[g])) begin
          want_successor[g] = successor_read[g] && !next_successor_done[g];
          want_read[g]      = want_successor[g];
        end else begin
          want_read[g] = next_known[g] != 2'd3;
        end
      end
    end

    // one send read per clk_half cycle, round robin
    pick_valid = 1'b0;
    pick_group = read_start;
    for (int k = GROUPS - 1; k >= 0; k--) begin
      if (want_read[3'(read_start + 3'(k))]) begin
        pick_valid = 1'b1;
        pick_group = read_start + 3'(k);
      end
    end
    if (pick_valid) begin
      next_pending[pick_group] = 1'b1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      walk_active     <= '0;
      walk_pending    <= '0;
      send_read_valid <= 1'b0;
      result_valid    <= 1'b0;
      read_start      <= 3'd0;
    end else begin
      walk_active     <= next_active;
      walk_pending    <= next_pending;
      send_read_valid <= pick_valid;
      result_valid    <= send_read_valid;
      if (pick_valid) begin
        read_start <= pick_group + 3'd1;
      end
    end
    walk_leaf           <= next_leaf;
    walk_one_cell       <= next_one_cell;
    walk_last_bytes_m1  <= next_last_bytes_m1;
    walk_cells_m1       <= next_cells_m1;
    walk_cells_known    <= next_cells_known;
    walk_index          <= next_index;
    walk_known          <= next_known;
    walk_cell           <= next_cell;
    walk_successor_done <= next_successor_done;
    send_read_cell      <= next_cell[pick_group][next_known[pick_group] - 2'd1];
    request_group       <= pick_group;
    request_successor   <= want_successor[pick_group];
    request_first       <= next_index[pick_group] + 7'(next_known[pick_group]) == 7'd1;
    result_group        <= request_group;
    result_successor    <= request_successor;
    result_first        <= request_first;
  end

  assign successor_valid = result_valid && result_successor;
  assign successor_group = result_group;
  assign successor_entry = send_read_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_take
    assign packet_take[g] = packet_ready[g] && !walk_active[g];
  end

  // DISPATCH PIPELINE
  // Both grants of a clk_qtr cycle advance their walkers in its first clk_half
  // cycle; slot A reads the buffer in that cycle and slot B in the second.
  dispatch_t dispatch;
  dispatch_t dispatch_second;
  dispatch_t stage_read;
  // verilator lint_off UNUSEDSIGNAL
  dispatch_t stage_data;
  // verilator lint_on UNUSEDSIGNAL

  assign dispatch = first_half ? granted[0] : dispatch_second;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      dispatch_second.valid <= 1'b0;
      stage_read.valid   <= 1'b0;
      stage_data.valid   <= 1'b0;
    end else begin
      dispatch_second.valid <= granted[1].valid;
      stage_read.valid   <= dispatch.valid;
      stage_data.valid   <= stage_read.valid;
    end
    dispatch_second.group         <= granted[1].group;
    dispatch_second.number        <= granted[1].number;
    dispatch_second.first         <= granted[1].first;
    dispatch_second.last          <= granted[1].last;
    dispatch_second.last_bytes_m1 <= granted[1].last_bytes_m1;
    dispatch_second.cells_m1      <= granted[1].cells_m1;
    dispatch_second.leaf          <= granted[1].leaf;
    stage_read.group           <= dispatch.group;
    stage_read.number          <= dispatch.number;
    stage_read.first           <= dispatch.first;
    stage_read.last            <= dispatch.last;
    stage_read.last_bytes_m1   <= dispatch.last_bytes_m1;
    stage_read.cells_m1        <= dispatch.cells_m1;
    stage_read.leaf            <= dispatch.leaf;
    stage_data.group           <= stage_read.group;
    stage_data.number          <= stage_read.number;
    stage_data.first           <= stage_read.first;
    stage_data.last            <= stage_read.last;
    stage_data.last_bytes_m1   <= stage_read.last_bytes_m1;
    stage_data.cells_m1        <= stage_read.cells_m1;
    stage_data.leaf            <= stage_read.leaf;
  end

  assign rd_valid = dispatch.valid;
  assign rd_cell  = dispatch.number;

  assign depart_valid    = stage_read.valid && stage_read.last;
  assign depart_group    = stage_read.group;
  assign depart_cells_m1 = stage_read.cells_m1;

  // DRAIN WALKER
  // Walks the discard queue, then any leaf being flushed, and releases each
  // cell without reading the buffer. The link read of a cell leaves in the
  // cycle in which the cell's number returns, so the walk takes two clk_half
  // cycles a cell. A read made for a cell that turns out to be the packet's
  // last, or while the release register is full, is not used.
  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_CELL,
    DRAIN_READ,
    DRAIN_WAIT,
    DRAIN_DATA,
    DRAIN_HOLD,
    DRAIN_DEPART
  } drain_state_t;

  drain_state_t      drain_state;
  logic              drain_flush;
  logic [LEAF_W-1:0] drain_leaf;
  logic [CELL_W-1:0] drain_cell;
  logic [CELL_W-1:0] drain_next;
  logic              drain_one_cell;
  logic [6:0]        drain_cells_m1;
  logic              drain_cells_known;
  logic [6:0]        drain_index;
  logic              drain_successor;
  logic              drain_successor_done;
  logic [3:0]        drain_set;
  logic              drain_last;
  logic              release_free;
  logic [6:0]        data_cells_m1;
  logic              data_more;       // the cell read is not the packet's last
  logic              hold_room;
  logic              hold_push;

  // release register
  logic              hold_valid;
  logic [CELL_W-1:0] hold_cell;
  logic              hold_flush;
  logic [LEAF_W-1:0] hold_leaf;

  assign drain_set     = drain_flush ? 4'(FLUSH) : 4'(DISCARD);
  assign drain_last    = drain_one_cell || (drain_cells_known && drain_index == drain_cells_m1);
  assign release_free  = !stage_data.valid;
  assign drain_wait    = hold_valid;
  assign data_cells_m1 = drain_index == 7'd0 ? drain_read_data[15:9] : drain_cells_m1;
  assign data_more     = drain_index + 7'd1 != data_cells_m1;
  assign hold_room     = !hold_valid || release_free;

  assign hold_push = (drain_state == DRAIN_DATA && !drain_successor && hold_room)
                     || (drain_state == DRAIN_HOLD && hold_room)
                     || drain_state == DRAIN_DEPART;

  assign packet_take[DISCARD] = drain_state == DRAIN_IDLE && packet_ready[DISCARD];
  assign packet_take[FLUSH]   = drain_state == DRAIN_IDLE && packet_ready[FLUSH] && !packet_ready[DISCARD];

  assign drain_read_valid      = drain_state == DRAIN_READ || (drain_state == DRAIN_DATA && !drain_successor);
  assign drain_read_cell       = drain_state == DRAIN_DATA ? drain_read_data[CELL_W-1:0] : drain_cell;
  assign drain_successor_valid = drain_state == DRAIN_DATA && drain_successor;
  assign drain_successor_flush = drain_flush;
  assign drain_successor_entry = drain_read_data;
  assign drain_depart_valid    = drain_state == DRAIN_DEPART;
  assign drain_depart_flush    = drain_flush;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      drain_state <= DRAIN_IDLE;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (packet_take[DISCARD] || packet_take[FLUSH]) begin
            drain_state <= DRAIN_CELL;
          end
        end
        DRAIN_CELL: begin
          if (!drain_last) begin
            drain_state <= DRAIN_READ;
          end else if (successor_read[drain_set] && !drain_successor_done) begin
            drain_state <= DRAIN_READ;
          end else if (depart_ready[drain_set] && !successor_read[drain_set] && hold_room) begin
            drain_state <= DRAIN_DEPART;
          end
        end
        DRAIN_READ: begin
          drain_state <= DRAIN_WAIT;
        end
        DRAIN_WAIT: begin
          drain_state <= DRAIN_DATA;
        end
        DRAIN_DATA: begin
          if (drain_successor) begin
            drain_state <= DRAIN_CELL;
          end else if (!hold_room) begin
            drain_state <= DRAIN_HOLD;
          end else if (data_more) begin
            drain_state <= DRAIN_WAIT;
          end else begin
            drain_state <= DRAIN_CELL;
          end
        end
        DRAIN_HOLD: begin
          if (hold_room) begin
            drain_state <= DRAIN_CELL;
          end
        end
        DRAIN_DEPART: begin
          drain_state <= DRAIN_IDLE;
        end
        default: begin
          drain_state <= DRAIN_IDLE;
        end
      endcase
    end

    case (drain_state)
      DRAIN_IDLE: begin
        drain_flush          <= !packet_ready[DISCARD];
        drain_leaf           <= packet_ready[DISCARD] ? packet_leaf[DISCARD] : packet_leaf[FLUSH];
        drain_cell           <= packet_ready[DISCARD] ? packet_head[DISCARD][CELL_W-1:0] : packet_head[FLUSH][CELL_W-1:0];
        drain_one_cell       <= packet_ready[DISCARD] ? packet_head[DISCARD][15] : packet_head[FLUSH][15];
        drain_cells_known    <= 1'b0;
        drain_index          <= 7'd0;
        drain_successor_done <= 1'b0;
      end
      DRAIN_CELL: begin
        drain_successor <= drain_last;
      end
      DRAIN_DATA: begin
        if (drain_successor) begin
          drain_successor_done <= 1'b1;
        end else begin
          if (drain_index == 7'd0) begin
            drain_cells_m1    <= drain_read_data[15:9];
            drain_cells_known <= 1'b1;
          end
          if (hold_room) begin
            drain_cell  <= drain_read_data[CELL_W-1:0];
            drain_index <= drain_index + 7'd1;
          end else begin
            drain_next <= drain_read_data[CELL_W-1:0];
          end
        end
      end
      DRAIN_HOLD: begin
        if (hold_room) begin
          drain_cell  <= drain_next;
          drain_index <= drain_index + 7'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // RELEASE REGISTER
  // Holds one walked cell until a cycle with no send release.
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      hold_valid <= 1'b0;
    end else if (hold_push) begin
      hold_valid <= 1'b1;
    end else if (release_free) begin
      hold_valid <= 1'b0;
    end
    if (hold_push) begin
      hold_cell  <= drain_cell;
      hold_flush <= drain_flush;
      hold_leaf  <= drain_leaf;
    end
  end

  // CELL RELEASE
  // Sent cells are released in the cycle their buffer data arrives, after the
  // buffer read and after their link entry was read; the drain walker takes
  // the cycles left free.
  always_comb begin
    rel_valid          = 1'b0;
    rel_cell           = stage_data.number;
    release_leaf_valid = 1'b0;
    release_leaf       = stage_data.leaf;
    if (stage_data.valid) begin
      rel_valid          = 1'b1;
      release_leaf_valid = 1'b1;
    end else if (hold_valid) begin
      rel_valid          = 1'b1;
      rel_cell           = hold_cell;
      release_leaf_valid = hold_flush;
      release_leaf       = hold_leaf;
    end
  end

  // STAGING AND LANE PORTS
  // A lane at position p of a group of N lanes takes words p, p+N, ... of the
  // cell. Data of the first clk_half cycle loads staging on the middle edge;
  // data of the second goes straight to the port register with the rest staged.
  logic [LANES-1:0][3:0][127:0] stage_word;
  logic [LANES-1:0][3:0][4:0]   stage_bytes;
  logic [LANES-1:0][3:0]        stage_first;
  logic [LANES-1:0][3:0]        stage_last;
  logic [LANES-1:0][2:0]        stage_count;
  logic [LANES-1:0][1:0]        stage_next;
  logic [LANES-1:0][2:0]        stage_group;    // group of the staged cell
  logic [LANES-1:0][2:0]        port_group;     // group of the port register's word

  logic [LANES-1:0]             lane_load;
  logic [LANES-1:0]             lane_bypass;
  logic [LANES-1:0][2:0]        lane_share;
  logic [LANES-1:0][3:0][127:0] load_word;
  logic [LANES-1:0][3:0][4:0]   load_bytes;
  logic [LANES-1:0][3:0]        load_first;
  logic [LANES-1:0][3:0]        load_last;

  // bytes of word w: 16, or what is left of the last cell beyond 16w
  function automatic logic [4:0] word_bytes(input logic last, input logic [5:0] last_bytes_m1, input logic [1:0] word);
    logic [6:0] total;
    logic [6:0] offset;
    total  = {1'b0, last_bytes_m1} + 7'd1;
    offset = {1'b0, word, 4'd0};
    if (!last || total >= offset + 7'd16) begin
      return 5'd16;
    end else if (total <= offset) begin
      return 5'd0;
    end else begin
      return {1'b0, total[3:0]};
    end
  endfunction

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [1:0] width;
      logic [1:0] position;
      logic [1:0] word;
      logic [2:0] base;
      width     = group_width[stage_data.group];
      base      = stage_data.group;
      position  = 2'd0;
      lane_load[i] = 1'b0;
      case (width)
        WIDTH_1: begin
          lane_share[i] = 3'd4;
          lane_load[i]  = 3'(i) == base;
        end
        WIDTH_2: begin
          lane_share[i] = 3'd2;
          position      = {1'b0, 1'(i)};
          lane_load[i]  = 3'(i) >> 1 == base >> 1 && base[0] == 1'b0;
        end
        default: begin
          lane_share[i] = 3'd1;
          position      = 2'(i);
          lane_load[i]  = 3'(i) >> 2 == base >> 2 && base[1:0] == 2'd0;
        end
      endcase
      lane_load[i]   = lane_load[i] && stage_data.valid;
      lane_bypass[i] = lane_load[i] && !first_half;
      for (int j = 0; j < 4; j++) begin
        case (width)
          WIDTH_1: word = 2'(j);
          WIDTH_2: word = position + 2'(2 * j);
          default: word = position;
        endcase
        load_word[i][j]  = rd_data[128 * word +: 128];
        load_bytes[i][j] = word_bytes(stage_data.last, stage_data.last_bytes_m1, word);
        load_first[i][j] = stage_data.first && j == 0;
        load_last[i][j]  = stage_data.last && 3'(j) == lane_share[i] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst_half) begin
        stage_count[i] <= 3'd0;
        stage_next[i]  <= 2'd0;
      end else if (lane_load[i]) begin
        stage_count[i] <= lane_bypass[i] ? lane_share[i] - 3'd1 : lane_share[i];
        stage_next[i]  <= lane_bypass[i] ? 2'd1 : 2'd0;
      end else if (!first_half && stage_count[i] != 3'd0) begin
        stage_count[i] <= stage_count[i] - 3'd1;
        stage_next[i]  <= stage_next[i] + 2'd1;
      end
      if (lane_load[i]) begin
        stage_word[i]  <= load_word[i];
        stage_bytes[i] <= load_bytes[i];
        stage_first[i] <= load_first[i];
        stage_last[i]  <= load_last[i];
        stage_group[i] <= stage_data.group;
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_port
    always_ff @(posedge clk_qtr_lane[i]) begin
      if (rst_qtr) begin
        dq_valid[i] <= 1'b0;
      end else begin
        dq_valid[i] <= stage_count[i] != 3'd0 || lane_bypass[i];
      end
      if (stage_count[i] != 3'd0) begin
        dq_data[i]    <= stage_word[i][stage_next[i]];
        dq_bytes[i]   <= stage_bytes[i][stage_next[i]];
        dq_first[i]   <= stage_first[i][stage_next[i]];
        dq_last[i]    <= stage_last[i][stage_next[i]];
        port_group[i] <= stage_group[i];
      end else begin
        dq_data[i]    <= load_word[i][0];
        dq_bytes[i]   <= load_bytes[i][0];
        dq_first[i]   <= load_first[i][0];
        dq_last[i]    <= load_last[i][0];
        port_group[i] <= stage_data.group;
      end
    end
  end

  // GROUP IN FLIGHT
  // A lane's staged and port words count for the group of their cell alone.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_flight[g] = walk_active[g]
                        || (dispatch_second.valid && dispatch_second.group == 3'(g))
                        || (stage_read.valid && stage_read.group == 3'(g))
                        || (stage_data.valid && stage_data.group == 3'(g));
      for (int i = 0; i < LANES; i++) begin
        if (stage_count[i] != 3'd0 && stage_group[i] == 3'(g)) begin
          group_flight[g] = 1'b1;
        end
        if (dq_valid[i] && port_group[i] == 3'(g)) begin
          group_flight[g] = 1'b1;
        end
      end
    end
  end

  // ASSERTIONS
  // staging is never loaded while it holds unsent words
  for (genvar i = 0; i < LANES; i++) begin : g_stage
    assert property (@(posedge clk_half) disable iff ($realtime < CHECK_START_NS || rst_half !== 1'b0)
      !(lane_load[i] && first_half) || (stage_count[i] == 3'd0));
    assert property (@(posedge clk_half) disable iff ($realtime < CHECK_START_NS || rst_half !== 1'b0)
      !(lane_bypass[i]) || (stage_count[i] == 3'd0));
  end

  // a walked cell never replaces one still waiting for its release
  assert property (@(posedge clk_half) disable iff ($realtime < CHECK_START_NS || rst_half !== 1'b0)
    !(hold_push) || (hold_room));

  // grants only to a group with a cell ready
  for (genvar c = 0; c < 2; c++) begin : g_grant
    assert property (@(posedge clk_half) disable iff ($realtime < CHECK_START_NS || rst_half !== 1'b0)
      !(granted_now[c]) || (cell_ready[grant_group[c]]));
  end

  // fixed latency: the base lane of a granted group sends its first word two clk_qtr cycles later
  logic [LANES-1:0] expect_one;
  logic [LANES-1:0] expect_two;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      expect_one <= '0;
      expect_two <= '0;
    end else begin
      expect_one <= '0;
      for (int c = 0; c < 2; c++) begin
        if (grant_valid[c]) begin
          expect_one[grant_group[c]] <= 1'b1;
        end
      end
      expect_two <= expect_one;
    end
  end

  assert property (@(posedge clk_qtr) disable iff ($realtime < CHECK_START_NS || rst_qtr !== 1'b0)
    (expect_two & ~dq_valid) == '0);

  // no cell released twice: a released cell must have entered a walk since its last release
  logic [CELLS-1:0] cell_walked;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      cell_walked <= '0;
    end else begin
      for (int g = 0; g < GROUPS + 2; g++) begin
        if (packet_take[g]) begin
          cell_walked[packet_head[g][CELL_W-1:0]] <= 1'b1;
        end
      end
      if (result_valid && !result_successor) begin
        cell_walked[send_read_data[CELL_W-1:0]] <= 1'b1;
      end
      if (drain_state == DRAIN_DATA && !drain_successor) begin
        cell_walked[drain_read_data[CELL_W-1:0]] <= 1'b1;
      end
      if (rel_valid) begin
        cell_walked[rel_cell] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk_half) disable iff ($realtime < CHECK_START_NS || rst_half !== 1'b0)
    !(rel_valid) || (cell_walked[rel_cell]));

endmodule
