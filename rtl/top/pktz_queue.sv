// Queue manager: per-leaf queue state, checkout of leaves to groups, discard queue.
module pktz_queue
  import pktz_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          clk_line,
  input  logic                          clk_half,
  input  logic                          rst_half,

  // COMMITS (clk_half)
  input  logic                          commit_valid,
  input  logic                          commit_discard,
  input  logic [LEAF_W-1:0]             commit_leaf,
  input  logic [CELL_W-1:0]             commit_first,
  input  logic [CELL_W-1:0]             commit_last,
  input  logic [6:0]                    commit_cells_m1,
  input  logic [5:0]                    commit_last_bytes_m1,

  // LINK WRITE SLOT B (clk_half)
  output logic                          lwb_valid,
  output logic [CELL_W-1:0]             lwb_cell,
  output logic [15:0]                   lwb_data,

  // CONFIGURATION (clk_qtr registers)
  input  logic [LEAVES-1:0][2:0]        leaf_group,
  input  logic [LEAVES-1:0][11:0]       leaf_quantum,
  input  logic [GROUPS-1:0]             group_enable,

  // CHECKOUT REQUESTS (clk_qtr, pktz_sched)
  input  logic [1:0]                    checkout_valid,
  input  logic [1:0][3:0]               checkout_set,
  input  logic [1:0][LEAF_W-1:0]        checkout_leaf,

  // SET AND LEAF STATE (clk_half)
  output logic [GROUPS+1:0]             set_idle,
  output logic [LEAVES-1:0]             leaf_queued,
  output logic [LEAVES-1:0]             leaf_owned,

  // PACKET WALKS (clk_half, pktz_dequeue)
  output logic [GROUPS+1:0]             packet_ready,
  output logic [GROUPS+1:0][15:0]       packet_head,
  output logic [GROUPS+1:0][LEAF_W-1:0] packet_leaf,
  input  logic [GROUPS+1:0]             packet_take,
  output logic [GROUPS+1:0]             successor_read,
  output logic [GROUPS+1:0]             depart_ready,
  input  logic                          successor_valid,
  input  logic [2:0]                    successor_group,
  input  logic [15:0]                   successor_entry,
  input  logic                          drain_successor_valid,
  input  logic                          drain_successor_flush,
  input  logic [15:0]                   drain_successor_entry,
  input  logic                          depart_valid,
  input  logic [2:0]                    depart_group,
  input  logic [6:0]                    depart_cells_m1,
  input  logic                          drain_depart_valid,
  input  logic                          drain_depart_flush,
  input  logic                          release_leaf_valid,
  input  logic [LEAF_W-1:0]             release_leaf,

  // INGRESS AND COUNTERS (clk_half)
  output logic [LEAVES-1:0][9:0]        leaf_cells,
  output logic                          cnt_accepted,
  output logic                          cnt_dropped_flush,
  output logic                          cnt_sent
);

  localparam int SETS    = GROUPS + 2;
  localparam int FLUSH   = GROUPS;
  localparam int DISCARD = GROUPS + 1;

  typedef enum logic [1:0] {
    SET_IDLE,
    SET_PENDING,
    SET_ACTIVE,
    SET_RETURN
  } set_state_t;

  // queue table word [34:0]
  typedef struct packed {
    logic [9:0]        count;
    logic [CELL_W-1:0] tail;
    logic [15:0]       head;
  } queue_entry_t;

  typedef struct packed {
    logic              valid;
    logic [LEAF_W-1:0] leaf;
    queue_entry_t      entry;
    logic [13:0]       deficit;
  } table_write_t;

  // PHASE
  logic half_toggle;
  logic line_seen;
  logic phase_one;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= ~half_toggle;
    end
  end

  always_ff @(posedge clk_line) begin
    line_seen <= half_toggle;
    phase_one <= half_toggle ^ line_seen;
  end

  // COMMIT READ STAGE
  logic              commit_r_valid;
  logic              commit_r_discard;
  logic [LEAF_W-1:0] commit_r_leaf;
  logic [15:0]       commit_r_entry;
  logic [CELL_W-1:0] commit_r_last;
  logic [7:0]        commit_r_cells;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      commit_r_valid <= 1'b0;
    end else begin
      commit_r_valid <= commit_valid;
    end
    commit_r_discard <= commit_discard;
    commit_r_leaf    <= commit_leaf;
    commit_r_entry   <= {commit_cells_m1 == 7'd0, commit_last_bytes_m1, commit_first};
    commit_r_last    <= commit_last;
    commit_r_cells   <= {1'b0, commit_cells_m1} + 8'd1;
  end

  // COMMIT APPLY STAGE
  logic              commit_s_valid;
  logic              commit_s_discard;
  logic [LEAF_W-1:0] commit_s_leaf;
  logic [15:0]       commit_s_entry;
  logic [CELL_W-1:0] commit_s_last;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      commit_s_valid <= 1'b0;
    end else begin
      commit_s_valid <= commit_r_valid;
    end
    commit_s_discard <= commit_r_discard;
    commit_s_leaf    <= commit_r_leaf;
    commit_s_entry   <= commit_r_entry;
    commit_s_last    <= commit_r_last;
  end

  // SET REGISTERS
  set_state_t         set_state      [SETS];
  logic [LEAF_W-1:0]  set_leaf       [SETS];
  logic [15:0]        set_head       [SETS];
  logic [CELL_W-1:0]  set_tail       [SETS];
  logic [SETS-1:0][9:0] set_count;
  logic signed [13:0] set_deficit    [SETS];
  logic [15:0]        set_succ       [SETS];
  logic [SETS-1:0]    set_succ_valid;
  logic [SETS-1:0]    set_walking;
  logic [GROUPS-1:0]  set_config_ok;
  logic               flush_leaf_live;      // the flushed leaf is live again
  logic [LEAVES-1:0]  leaf_deficit_written; // checked in since reset
  logic [FLUSH:0]     checkin_ahead;        // sets after the last one checked in

  // CHECKOUT ACCEPT
  // A request is taken when its set is idle and its leaf is neither owned nor
  // on its way to a set; the same request seen in the second clk_half cycle of
  // its clk_qtr cycle then finds the set pending.
  logic              accept_valid;
  logic [3:0]        accept_set;
  logic [LEAF_W-1:0] accept_leaf;

  always_comb begin
    accept_valid = 1'b0;
    accept_set   = checkout_set[0];
    accept_leaf  = checkout_leaf[0];
    for (int c = 1; c >= 0; c--) begin
      if (checkout_valid[c]
          && checkout_set[c] < 4'(DISCARD)
          && set_state[checkout_set[c]] == SET_IDLE
          && !leaf_owned[checkout_leaf[c]]) begin
        accept_valid = 1'b1;
        accept_set   = checkout_set[c];
        accept_leaf  = checkout_leaf[c];
      end
    end
  end

  // CHECKOUT PIPELINE
  // request register (read on the next clk_half edge), line capture, apply
  logic              checkout_r_valid;
  logic [3:0]        checkout_r_set;
  logic [LEAF_W-1:0] checkout_r_leaf;
  logic              checkout_m_valid;
  logic [3:0]        checkout_m_set;
  logic [LEAF_W-1:0] checkout_m_leaf;
  logic [11:0]       checkout_m_quantum;
  logic              checkout_s_valid;
  logic [3:0]        checkout_s_set;
  logic [LEAF_W-1:0] checkout_s_leaf;
  logic [11:0]       checkout_s_quantum;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      checkout_r_valid <= 1'b0;
      checkout_m_valid <= 1'b0;
      checkout_s_valid <= 1'b0;
    end else begin
      checkout_r_valid <= accept_valid;
      checkout_m_valid <= checkout_r_valid;
      checkout_s_valid <= checkout_m_valid;
    end
    checkout_r_set     <= accept_set;
    checkout_r_leaf    <= accept_leaf;
    checkout_m_set     <= checkout_r_set;
    checkout_m_leaf    <= checkout_r_leaf;
    checkout_m_quantum <= leaf_quantum[checkout_r_leaf];
    checkout_s_set     <= checkout_m_set;
    checkout_s_leaf    <= checkout_m_leaf;
    checkout_s_quantum <= checkout_m_quantum;
  end

  // TABLE WRITE HISTORY
  // Index 0 holds the writes of the previous apply cycle and drives the macros.
  table_write_t commit_write  [3];
  table_write_t checkin_write [3];

  // TABLES
  // Phase 0 ends on the middle edge: commit read and commit write.
  // Phase 1 ends on the clk_half edge: checkout read and check-in write.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] queue_read_word;
  logic [63:0] sched_read_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] queue_write_word;

  assign queue_write_word = phase_one ? {29'd0, checkin_write[0].entry} : {29'd0, commit_write[0].entry};

  pktz_rf_64x64 u_queue_table (
    .clk           (clk_line),
    .read_enable   (phase_one ? checkout_r_valid : commit_r_valid),
    .read_address  (phase_one ? checkout_r_leaf : commit_r_leaf),
    .read_data     (queue_read_word),
    .write_enable  (phase_one ? checkin_write[0].valid : commit_write[0].valid),
    .write_address (phase_one ? checkin_write[0].leaf : commit_write[0].leaf),
    .write_data    (queue_write_word),
    .write_mask    ({29'd0, {35{1'b1}}})
  );

  pktz_rf_64x64 u_sched_table (
    .clk           (clk_line),
    .read_enable   (phase_one & checkout_r_valid),
    .read_address  (checkout_r_leaf),
    .read_data     (sched_read_word),
    .write_enable  (phase_one & checkin_write[0].valid),
    .write_address (checkin_write[0].leaf),
    .write_data    ({50'd0, checkin_write[0].deficit}),
    .write_mask    ({50'd0, {14{1'b1}}})
  );

  // read captures
  queue_entry_t commit_table_s;
  queue_entry_t checkout_table_line;
  logic [13:0]  checkout_deficit_line;
  queue_entry_t checkout_table_s;
  logic [13:0]  checkout_deficit_s;

  always_ff @(posedge clk_half) begin
    commit_table_s <= queue_read_word[34:0];
  end

  always_ff @(posedge clk_line) begin
    if (!phase_one) begin
      checkout_table_line   <= queue_read_word[34:0];
      checkout_deficit_line <= sched_read_word[13:0];
    end
  end

  always_ff @(posedge clk_half) begin
    checkout_table_s   <= checkout_table_line;
    checkout_deficit_s <= checkout_deficit_line;
  end

  // FORWARDING
  // The commit read misses the writes of the two previous apply cycles; the
  // checkout read also misses the check-in write of the third. The tables are
  // never initialised: an entry counts only while its leaf is queued, and a
  // deficit only once the leaf has been checked in since the last reset.
  queue_entry_t commit_forward;
  queue_entry_t checkout_forward;
  logic [13:0]  checkout_deficit_forward;
  queue_entry_t commit_current;
  queue_entry_t checkout_current;
  logic [13:0]  checkout_deficit_current;

  assign commit_current           = leaf_queued[commit_s_leaf] ? commit_forward : '0;
  assign checkout_current         = leaf_queued[checkout_s_leaf] ? checkout_forward : '0;
  assign checkout_deficit_current = leaf_queued[checkout_s_leaf] && leaf_deficit_written[checkout_s_leaf]
                                  ? checkout_deficit_forward : 14'd0;

  always_comb begin
    commit_forward = commit_table_s;
    if (commit_write[1].valid && commit_write[1].leaf == commit_s_leaf) begin
      commit_forward = commit_write[1].entry;
    end
    if (checkin_write[1].valid && checkin_write[1].leaf == commit_s_leaf) begin
      commit_forward = checkin_write[1].entry;
    end
    if (commit_write[0].valid && commit_write[0].leaf == commit_s_leaf) begin
      commit_forward = commit_write[0].entry;
    end
    if (checkin_write[0].valid && checkin_write[0].leaf == commit_s_leaf) begin
      commit_forward = checkin_write[0].entry;
    end
  end

  always_comb begin
    checkout_forward         = checkout_table_s;
    checkout_deficit_forward = checkout_deficit_s;
    if (checkin_write[2].valid && checkin_write[2].leaf == checkout_s_leaf) begin
      checkout_forward         = checkin_write[2].entry;
      checkout_deficit_forward = checkin_write[2].deficit;
    end
    for (int h = 1; h >= 0; h--) begin
      if (commit_write[h].valid && commit_write[h].leaf == checkout_s_leaf) begin
        checkout_forward = commit_write[h].entry;
      end
      if (checkin_write[h].valid && checkin_write[h].leaf == checkout_s_leaf) begin
        checkout_forward         = checkin_write[h].entry;
        checkout_deficit_forward = checkin_write[h].deficit;
      end
    end
  end

  // CONFIGURATION PER SET
  logic [LEAVES-1:0] leaf_live;

  always_comb begin
    for (int l = 0; l < LEAVES; l++) begin
      leaf_live[l] = leaf_quantum[l] != 12'd0 && group_enable[leaf_group[l]];
    end
  end

  always_ff @(posedge clk_half) begin
    for (int g = 0; g < GROUPS; g++) begin
      set_config_ok[g] <= leaf_live[set_leaf[g]] && leaf_group[set_leaf[g]] == 3'(g);
    end
    flush_leaf_live <= leaf_live[set_leaf[FLUSH]];
  end

  // APPLY
  set_state_t         next_state      [SETS];
  logic [LEAF_W-1:0]  next_leaf       [SETS];
  logic [15:0]        next_head       [SETS];
  logic [CELL_W-1:0]  next_tail       [SETS];
  logic [SETS-1:0][9:0] next_count;
  logic signed [13:0] next_deficit    [SETS];
  logic [15:0]        next_succ       [SETS];
  logic [SETS-1:0]    next_succ_valid;
  logic [SETS-1:0]    next_walking;

  logic               commit_to_set;
  logic [3:0]         commit_target;
  queue_entry_t       commit_table_next;
  logic               link_valid;
  logic [CELL_W-1:0]  link_cell;
  logic [15:0]        link_entry;
  logic               checkin_valid;
  logic [3:0]         checkin_set;
  logic [FLUSH:0]     returning;
  logic [FLUSH:0]     returning_ahead;
  queue_entry_t       checkin_entry;
  logic signed [13:0] checkin_deficit;
  logic [3:0]         depart_set;
  logic               depart_successor;
  logic [3:0]         successor_set;
  logic [3:0]         drain_set;
  logic [3:0]         drain_successor_set;
  logic [13:0]        depart_bytes;

  assign depart_set          = {1'b0, depart_group};
  assign successor_set       = {1'b0, successor_group};
  assign drain_set           = drain_depart_flush ? 4'(FLUSH) : 4'(DISCARD);
  assign drain_successor_set = drain_successor_flush ? 4'(FLUSH) : 4'(DISCARD);

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      next_state[s]      = set_state[s];
      next_leaf[s]       = set_leaf[s];
      next_head[s]       = set_head[s];
      next_tail[s]       = set_tail[s];
      next_count[s]      = set_count[s];
      next_deficit[s]    = set_deficit[s];
      next_succ[s]       = set_succ[s];
      next_succ_valid[s] = set_succ_valid[s];
      next_walking[s]    = set_walking[s];
    end

    // check-in of one returning set, round robin, with this cycle's commit applied below
    checkin_valid = 1'b0;
    checkin_set   = 4'd0;
    for (int s = FLUSH; s >= 0; s--) begin
      returning[s] = set_state[s] == SET_RETURN;
      if (returning[s]) begin
        checkin_valid = 1'b1;
        checkin_set   = 4'(s);
      end
    end
    returning_ahead = returning & checkin_ahead;
    for (int s = FLUSH; s >= 0; s--) begin
      if (returning_ahead[s]) begin
        checkin_set = 4'(s);
      end
    end

    // checkout load
    if (checkout_s_valid) begin
      next_state[checkout_s_set]      = SET_ACTIVE;
      next_leaf[checkout_s_set]       = checkout_s_leaf;
      next_head[checkout_s_set]       = checkout_current.head;
      next_tail[checkout_s_set]       = checkout_current.tail;
      next_count[checkout_s_set]      = checkout_current.count;
      next_deficit[checkout_s_set]    = $signed(checkout_deficit_current) + $signed({2'b00, checkout_s_quantum});
      next_succ_valid[checkout_s_set] = 1'b0;
      next_walking[checkout_s_set]    = 1'b0;
    end

    // commit: to the owning set, to the discard set, or to the table
    commit_to_set = 1'b0;
    commit_target = 4'(DISCARD);
    if (commit_s_discard) begin
      commit_to_set = 1'b1;
    end else begin
      if (checkout_s_valid && checkout_s_leaf == commit_s_leaf) begin
        commit_to_set = 1'b1;
        commit_target = checkout_s_set;
      end
      for (int s = 0; s <= FLUSH; s++) begin
        if ((set_state[s] == SET_ACTIVE || set_state[s] == SET_RETURN) && set_leaf[s] == commit_s_leaf) begin
          commit_to_set = 1'b1;
          commit_target = 4'(s);
        end
      end
    end

    link_valid        = 1'b0;
    link_cell         = commit_current.tail;
    link_entry        = commit_s_entry;
    commit_table_next = commit_current;
    depart_successor  = 1'b0;
    if (commit_s_valid && commit_to_set) begin
      link_cell = next_tail[commit_target];
      if (next_count[commit_target] == 10'd0) begin
        next_head[commit_target] = commit_s_entry;
      end else begin
        link_valid = 1'b1;
      end
      if (next_count[commit_target] == 10'd1) begin
        next_succ[commit_target]       = commit_s_entry;
        next_succ_valid[commit_target] = 1'b1;
      end
      next_tail[commit_target]  = commit_s_last;
      next_count[commit_target] = next_count[commit_target] + 10'd1;
    end else if (commit_s_valid) begin
      link_cell = commit_current.tail;
      if (commit_current.count == 10'd0) begin
        commit_table_next.head = commit_s_entry;
      end else begin
        link_valid = 1'b1;
      end
      commit_table_next.tail  = commit_s_last;
      commit_table_next.count = commit_current.count + 10'd1;
    end

    if (checkin_valid) begin
      checkin_entry.head  = next_head[checkin_set];
      checkin_entry.tail  = next_tail[checkin_set];
      checkin_entry.count = next_count[checkin_set];
    end else begin
      checkin_entry = '0;
    end
    checkin_deficit = 14'sd0;
    if (checkin_entry.count != 10'd0 && set_deficit[checkin_set] < 14'sd0) begin
      checkin_deficit = set_deficit[checkin_set];
    end
    if (checkin_valid) begin
      next_state[checkin_set] = SET_IDLE;
    end

    // successors read by the walkers
    if (successor_valid && set_walking[successor_set]) begin
      next_succ[successor_set]       = successor_entry;
      next_succ_valid[successor_set] = 1'b1;
    end
    if (drain_successor_valid && set_walking[drain_successor_set]) begin
      next_succ[drain_successor_set]       = drain_successor_entry;
      next_succ_valid[drain_successor_set] = 1'b1;
    end

    // departures, after the commit of the same cycle
    depart_bytes = {depart_cells_m1, set_head[depart_set][14:9]} + 14'd1;
    if (depart_valid) begin
      depart_successor            = next_succ_valid[depart_set] || next_count[depart_set] == 10'd1;
      next_count[depart_set]      = next_count[depart_set] - 10'd1;
      next_head[depart_set]       = next_succ[depart_set];
      next_succ_valid[depart_set] = 1'b0;
      next_walking[depart_set]    = 1'b0;
      next_deficit[depart_set]    = set_deficit[depart_set] - $signed(depart_bytes);
    end
    if (drain_depart_valid) begin
      next_count[drain_set]      = next_count[drain_set] - 10'd1;
      next_head[drain_set]       = next_succ[drain_set];
      next_succ_valid[drain_set] = 1'b0;
      next_walking[drain_set]    = 1'b0;
    end

    // packet start
    for (int s = 0; s < SETS; s++) begin
      if (packet_take[s]) begin
        next_walking[s] = 1'b1;
      end
    end

    // leave the leaf at a packet boundary
    for (int s = 0; s < GROUPS; s++) begin
      if (next_state[s] == SET_ACTIVE && !next_walking[s]
          && (next_count[s] == 10'd0 || next_deficit[s] <= 14'sd0
              || !group_enable[s] || !set_config_ok[s])) begin
        next_state[s] = SET_RETURN;
      end
    end
    if (next_state[FLUSH] == SET_ACTIVE && !next_walking[FLUSH]
        && (next_count[FLUSH] == 10'd0 || flush_leaf_live)) begin
      next_state[FLUSH] = SET_RETURN;
    end

    // checkout accept
    if (accept_valid) begin
      next_state[accept_set] = SET_PENDING;
      next_leaf[accept_set]  = accept_leaf;
    end
  end

  always_ff @(posedge clk_half) begin
    for (int s = 0; s < SETS; s++) begin
      if (rst_half) begin
        set_state[s]      <= (s == DISCARD) ? SET_ACTIVE : SET_IDLE;
        set_count[s]      <= 10'd0;
        set_succ_valid[s] <= 1'b0;
        set_walking[s]    <= 1'b0;
      end else begin
        set_state[s]      <= next_state[s];
        set_count[s]      <= next_count[s];
        set_succ_valid[s] <= next_succ_valid[s];
        set_walking[s]    <= next_walking[s];
      end
      set_leaf[s]    <= next_leaf[s];
      set_head[s]    <= next_head[s];
      set_tail[s]    <= next_tail[s];
      set_deficit[s] <= next_deficit[s];
      set_succ[s]    <= next_succ[s];
    end
  end

  // table writes and their history
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      for (int h = 0; h < 3; h++) begin
        commit_write[h].valid  <= 1'b0;
        checkin_write[h].valid <= 1'b0;
      end
    end else begin
      commit_write[0].valid  <= commit_s_valid && !commit_to_set;
      checkin_write[0].valid <= checkin_valid;
      for (int h = 1; h < 3; h++) begin
        commit_write[h].valid  <= commit_write[h-1].valid;
        checkin_write[h].valid <= checkin_write[h-1].valid;
      end
    end
    commit_write[0].leaf     <= commit_s_leaf;
    commit_write[0].entry    <= commit_table_next;
    commit_write[0].deficit  <= 14'd0;
    checkin_write[0].leaf    <= set_leaf[checkin_set];
    checkin_write[0].entry   <= checkin_entry;
    checkin_write[0].deficit <= checkin_deficit;
    for (int h = 1; h < 3; h++) begin
      commit_write[h].leaf     <= commit_write[h-1].leaf;
      commit_write[h].entry    <= commit_write[h-1].entry;
      commit_write[h].deficit  <= commit_write[h-1].deficit;
      checkin_write[h].leaf    <= checkin_write[h-1].leaf;
      checkin_write[h].entry   <= checkin_write[h-1].entry;
      checkin_write[h].deficit <= checkin_write[h-1].deficit;
    end
  end

  // LINK WRITE SLOT B
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      lwb_valid <= 1'b0;
    end else begin
      lwb_valid <= commit_s_valid && link_valid;
    end
    lwb_cell <= link_cell;
    lwb_data <= link_entry;
  end

  // CHECK-IN ORDER
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      checkin_ahead <= '0;
    end else if (checkin_valid) begin
      checkin_ahead <= {(FLUSH + 1){1'b1}} << (checkin_set + 4'd1);
    end
  end

  // LEAF VECTORS
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      leaf_owned           <= '0;
      leaf_queued          <= '0;
      leaf_deficit_written <= '0;
    end else begin
      if (commit_s_valid && !commit_s_discard) begin
        leaf_queued[commit_s_leaf] <= 1'b1;
      end
      if (checkin_valid) begin
        leaf_owned[set_leaf[checkin_set]]           <= 1'b0;
        leaf_queued[set_leaf[checkin_set]]          <= checkin_entry.count != 10'd0;
        leaf_deficit_written[set_leaf[checkin_set]] <= 1'b1;
      end
      if (accept_valid) begin
        leaf_owned[accept_leaf] <= 1'b1;
      end
    end
  end

  // CELLS PER LEAF
  logic [9:0] cells_commit_old;
  logic [9:0] cells_release_old;
  logic       cells_same_leaf;

  assign cells_commit_old  = leaf_cells[commit_r_leaf];
  assign cells_release_old = leaf_cells[release_leaf];
  assign cells_same_leaf   = release_leaf_valid && release_leaf == commit_r_leaf;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      leaf_cells <= '0;
    end else begin
      if (release_leaf_valid) begin
        leaf_cells[release_leaf] <= cells_release_old - 10'd1;
      end
      if (commit_r_valid && !commit_r_discard) begin
        leaf_cells[commit_r_leaf] <= cells_commit_old + {2'b00, commit_r_cells} - {9'd0, cells_same_leaf};
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      cnt_accepted      <= 1'b0;
      cnt_sent          <= 1'b0;
      cnt_dropped_flush <= 1'b0;
    end else begin
      cnt_accepted      <= commit_r_valid && !commit_r_discard;
      cnt_sent          <= depart_valid;
      cnt_dropped_flush <= drain_depart_valid && drain_depart_flush;
    end
  end

  // OUTPUTS TO THE WALKERS AND THE SCHEDULER
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      set_idle[s]       = set_state[s] == SET_IDLE;
      packet_ready[s]   = set_state[s] == SET_ACTIVE && set_count[s] != 10'd0 && !set_walking[s];
      packet_head[s]    = set_head[s];
      packet_leaf[s]    = set_leaf[s];
      successor_read[s] = set_walking[s] && set_count[s] > 10'd1 && !set_succ_valid[s];
      depart_ready[s]   = set_succ_valid[s] || set_count[s] == 10'd1;
    end
  end

  // ASSERTIONS
  for (genvar s = 0; s < SETS; s++) begin : g_check
    assert property (@(posedge clk_half) disable iff ($realtime < CHECK_START_NS || rst_half !== 1'b0)
      !(packet_take[s]) || (packet_ready[s]));
  end

  // a departure leaving packets behind must know the next head
  assert property (@(posedge clk_half) disable iff ($realtime < CHECK_START_NS || rst_half !== 1'b0)
    !(depart_valid) || (set_walking[depart_set] && depart_successor));

  assert property (@(posedge clk_half) disable iff ($realtime < CHECK_START_NS || rst_half !== 1'b0)
    !(drain_depart_valid) || (set_walking[drain_set] && (set_succ_valid[drain_set] || set_count[drain_set] == 10'd1)));

  assert property (@(posedge clk_half) disable iff ($realtime < CHECK_START_NS || rst_half !== 1'b0)
    !(release_leaf_valid) || (leaf_cells[release_leaf] != 10'd0));

endmodule
