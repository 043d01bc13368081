package pktz_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import pktz_pkg::*;

  // ERROR REPORTING
  int error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // CRC-32 OF IEEE 802.3
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word);
    for (int i = 0; i < 8; i++) begin
      crc = crc32_byte(crc, word[8*i +: 8]);
    end
    return crc;
  endfunction

  // FORMAT CODES
  function automatic int label_bits(logic [1:0] modulation);
    case (modulation)
      MOD_QPSK: return 4;
      MOD_8QAM: return 6;
      default:  return 8;
    endcase
  endfunction

  function automatic int width_lanes(logic [1:0] width_code);
    case (width_code)
      WIDTH_1: return 1;
      WIDTH_2: return 2;
      default: return 4;
    endcase
  endfunction

  // FRAME SCRAMBLER
  // Payload word j of a frame is XORed with scrambler word j-1.
  class pktz_scrambler;
    static bit stream[$];
    static logic [63:0] words[$];

    static function logic [63:0] word(int index);
      while (words.size() <= index) begin
        extend();
      end
      return words[index];
    endfunction

    static function void extend();
      logic [63:0] value;
      int k;
      for (int t = 0; t < 64; t++) begin
        k = stream.size();
        if (k < 31) begin
          stream.push_back(1'b1);
        end else begin
          stream.push_back(stream[k-31] ^ stream[k-28]);
        end
        value[t] = stream[k];
      end
      words.push_back(value);
    endfunction
  endclass

  // PACKET CONTENT
  // Every byte is nonzero, so a zero byte inside a part shows an idle word taken for data.
  function automatic logic [7:0] content_byte(int leaf, int number, int index);
    int unsigned mix;
    if (index == 0) begin
      return 8'h40 | 8'(leaf);
    end
    if (index == 1) begin
      return 8'h80 | 8'(number & 127);
    end
    if (index == 2) begin
      return 8'h80 | 8'((number >> 7) & 127);
    end
    mix = (32'(leaf) * 32'h9E37_79B1) ^ (32'(number) * 32'h85EB_CA77) ^ (32'(index) * 32'hC2B2_AE3D);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 13);
    return 8'(1 + mix % 255);
  endfunction

  class pktz_bytes;
    logic [7:0] data[$];
  endclass

  class pktz_packet;
    int leaf;
    int number;
    int length;
    int beats;
    int gap;                    // idle clk_half cycles before the first beat
    logic [7:0] data[$];
    bit accepted;               // committed for certain
    bit uncertain;              // may have been dropped at ingress
    bit flushable;              // may be flushed from its queue
    logic [GROUPS-1:0] groups;  // groups that may carry it
    real committed_ns;

    function new(int leaf, int number, int length);
      this.leaf = leaf;
      this.number = number;
      this.length = length;
      beats = (length + 63) / 64;
      for (int i = 0; i < length; i++) begin
        data.push_back(content_byte(leaf, number, i));
      end
    endfunction

    function int cells();
      return (beats > MAX_CELLS) ? MAX_CELLS : beats;
    endfunction

    function string name();
      return $sformatf("leaf %0d seq %0d (%0d bytes)", leaf, number, length);
    endfunction
  endclass

  // PACKET SHARES
  function automatic int share_length(int length, int width, int position);
    int words;
    int total;
    words = (length + 15) / 16;
    total = 0;
    for (int w = position; w < words; w += width) begin
      total += (w == words - 1) ? length - 16 * w : 16;
    end
    return total;
  endfunction

  function automatic void split_shares(pktz_packet packet, int width, ref pktz_bytes shares[4]);
    int words;
    words = (packet.length + 15) / 16;
    for (int i = 0; i < 4; i++) begin
      shares[i] = new();
    end
    for (int w = 0; w < words; w++) begin
      for (int b = 16 * w; b < 16 * w + 16 && b < packet.length; b++) begin
        shares[w % width].data.push_back(packet.data[b]);
      end
    end
  endfunction

  // LANE ENCODER
  // Builds one lane's line stream from its shares, as the line format allows a transmitter to.
  class pktz_lane_encoder;
    int bits_per_label;
    int payload_words;
    int position;
    logic [1:0] width_code;
    logic [63:0] content[$];    // payload words before scrambling
    bit boundary[$];            // part header or idle word

    function new(logic [1:0] modulation, int payload_words, int position, logic [1:0] width_code);
      bits_per_label = label_bits(modulation);
      this.payload_words = payload_words;
      this.position = position;
      this.width_code = width_code;
    endfunction

    function void add_idle(int count);
      for (int i = 0; i < count; i++) begin
        content.push_back(64'd0);
        boundary.push_back(1'b1);
      end
    endfunction

    // Cuts the share into parts of at most part_words data words, with idle gaps between parts.
    function void add_share(pktz_bytes share, int part_words, int gap_words);
      logic [31:0] crc;
      logic [63:0] word;
      int words;
      int first_word;
      int count;
      int bytes;
      crc = '1;
      words = (share.data.size() + 7) / 8;
      if (words == 0) begin
        content.push_back(64'h7);
        boundary.push_back(1'b1);
      end
      first_word = 0;
      while (first_word < words) begin
        count = words - first_word;
        if (part_words > 0 && count > part_words) begin
          count = part_words;
        end
        bytes = (first_word + count == words) ? share.data.size() - 8 * first_word : 8 * count;
        word = 64'd1;
        word[1] = (first_word == 0);
        word[2] = (first_word + count == words);
        word[31:16] = 16'(bytes);
        content.push_back(word);
        boundary.push_back(1'b1);
        for (int w = first_word; w < first_word + count; w++) begin
          word = '0;
          for (int b = 0; b < 8; b++) begin
            if (8 * w + b < share.data.size()) begin
              word[8*b +: 8] = share.data[8 * w + b];
            end
          end
          crc = crc32_word(crc, word);
          content.push_back(word);
          boundary.push_back(1'b0);
        end
        first_word += count;
        if (first_word < words) begin
          add_idle(gap_words);
        end
      end
      content.push_back({32'd0, (words == 0) ? 32'd0 : ~crc});
      boundary.push_back(1'b0);
    endfunction

    // Frames, scrambles and packs the content; each entry is {sof, label}.
    function void labels(ref logic [32:0] cycles[$]);
      logic [63:0] frame_words[$];
      logic [63:0] header;
      int frames;
      int pointer;
      int index;
      logic [127:0] bits;
      int bit_count;
      logic [32:0] cycle;
      bit sof;
      while (content.size() % (payload_words - 1) != 0) begin
        add_idle(1);
      end
      frames = content.size() / (payload_words - 1);
      for (int f = 0; f < frames; f++) begin
        pointer = 0;
        for (int j = 1; j < payload_words; j++) begin
          if (pointer == 0 && boundary[f * (payload_words - 1) + j - 1]) begin
            pointer = j;
          end
        end
        header = '0;
        header[15:0] = FRAME_SYNC;
        header[27:16] = 12'(pointer);
        header[29:28] = 2'(position);
        header[31:30] = width_code;
        header[47:32] = 16'(f);
        frame_words.push_back(header);
        for (int j = 1; j < payload_words; j++) begin
          index = f * (payload_words - 1) + j - 1;
          frame_words.push_back(content[index] ^ pktz_scrambler::word(j - 1));
        end
      end
      bits = '0;
      bit_count = 0;
      index = 0;
      sof = 1'b0;
      while (index < frame_words.size() || bit_count > 0) begin
        if (bit_count < 4 * bits_per_label) begin
          if (index % payload_words == 0 && bit_count == 0) begin
            sof = 1'b1;
          end
          bits = bits | ({64'd0, frame_words[index]} << bit_count);
          bit_count += 64;
          index++;
          continue;
        end
        cycle = '0;
        cycle[32] = sof;
        for (int k = 0; k < 4; k++) begin
          for (int b = 0; b < bits_per_label; b++) begin
            cycle[8*k + b] = bits[k * bits_per_label + b];
          end
        end
        cycles.push_back(cycle);
        bits = bits >> (4 * bits_per_label);
        bit_count -= 4 * bits_per_label;
        sof = 1'b0;
      end
    endfunction
  endclass

  // LANE DECODER
  // Rebuilds the shares of one lane from its labels and checks the line format.
  typedef enum int {BETWEEN, SHARE_OPEN, PART_DATA, CRC_NEXT} parse_state_t;

  class pktz_lane_decoder;
    int lane;
    int bits_per_label;
    int payload_words;
    int position;
    logic [1:0] width_code;
    bit enabled;                // the lane may start frames

    bit running;
    bit lost;
    logic [127:0] bit_buffer;
    int bit_count;
    int word_index;
    int frame_count;
    int pointer;
    bit pointer_found;

    parse_state_t state;
    int part_bytes_left;
    bit part_last;
    pktz_bytes share;
    logic [31:0] crc;
    pktz_bytes shares[$];

    longint content_words;      // every word but idle fill
    longint idle_words;
    longint frames;
    longint split_shares;
    longint straddled_shares;
    longint done_shares;
    int share_parts;
    longint share_start_frame;

    function new(int lane);
      this.lane = lane;
      reset();
    endfunction

    function void reset();
      enabled = 1'b0;
      running = 1'b0;
      lost = 1'b0;
      bit_buffer = '0;
      bit_count = 0;
      state = BETWEEN;
      shares.delete();
    endfunction

    function void configure(logic [1:0] modulation, int payload_words, int position, logic [1:0] width_code);
      bits_per_label = label_bits(modulation);
      this.payload_words = payload_words;
      this.position = position;
      this.width_code = width_code;
      enabled = 1'b1;
    endfunction

    function void report(string message);
      fail($sformatf("lane %0d frame %0d word %0d: %s", lane, frame_count, word_index, message));
    endfunction

    function void cycle(logic valid, logic sof, logic [31:0] label);
      logic [127:0] bits;
      if (valid !== 1'b1) begin
        if (valid !== 1'b0 || sof !== 1'b0 || label !== 32'd0) begin
          report($sformatf("idle output not zero: valid %b sof %b label %h", valid, sof, label));
        end
        if (running) begin
          if (!lost && (word_index != payload_words || bit_count != 0)) begin
            report("sym_valid fell inside a frame");
          end
          if (!lost && state != BETWEEN) begin
            report("lane stopped with a share open");
          end
          running = 1'b0;
        end
        return;
      end
      if ($isunknown({sof, label})) begin
        report("unknown label or sof");
        return;
      end
      for (int k = 0; k < 4; k++) begin
        if ((label[8*k +: 8] >> bits_per_label) != 0) begin
          report($sformatf("label %0d bits above %0d set: %h", k, bits_per_label, label));
        end
      end
      if (!running) begin
        if (!enabled) begin
          report("lane sends while its group is disabled");
        end
        if (!sof) begin
          report("stream starts without sym_sof");
        end
        running = 1'b1;
        lost = 1'b0;
        frame_count = -1;
        word_index = payload_words;
        bit_count = 0;
        bit_buffer = '0;
        state = BETWEEN;
      end
      if (sof) begin
        if (!lost && (bit_count != 0 || word_index != payload_words)) begin
          report($sformatf("sym_sof at bit %0d of a %0d-word frame", 64 * word_index + bit_count, payload_words));
        end
        if (lost) begin
          state = BETWEEN;
        end
        lost = 1'b0;
        word_index = 0;
        bit_count = 0;
        bit_buffer = '0;
      end else if (!lost && word_index == payload_words && bit_count == 0) begin
        report("frame starts without sym_sof");
        lost = 1'b1;
      end
      if (lost) begin
        return;
      end
      bits = '0;
      for (int k = 0; k < 4; k++) begin
        bits = bits | (128'(label[8*k +: 8]) << (k * bits_per_label));
      end
      bit_buffer = bit_buffer | (bits << bit_count);
      bit_count += 4 * bits_per_label;
      while (bit_count >= 64 && !lost) begin
        take_word(bit_buffer[63:0]);
        bit_buffer = bit_buffer >> 64;
        bit_count -= 64;
      end
    endfunction

    function void take_word(logic [63:0] word);
      if (word_index == payload_words) begin
        report("more words than the frame holds");
        lost = 1'b1;
        return;
      end
      if (word_index == 0) begin
        take_header(word);
      end else begin
        take_payload(word ^ pktz_scrambler::word(word_index - 1), word_index);
      end
      word_index++;
      if (word_index == payload_words && !pointer_found && pointer != 0) begin
        report($sformatf("frame pointer %0d but no part header or idle word in the frame", pointer));
      end
    endfunction

    function void take_header(logic [63:0] word);
      frames++;
      content_words++;
      frame_count = (frame_count + 1) % 65536;
      pointer = int'(word[27:16]);
      pointer_found = 1'b0;
      if (word[15:0] != FRAME_SYNC) begin
        report($sformatf("frame sync %h, expected %h", word[15:0], FRAME_SYNC));
        lost = 1'b1;
        return;
      end
      if (int'(word[29:28]) != position) begin
        report($sformatf("header position %0d, expected %0d", word[29:28], position));
      end
      if (word[31:30] != width_code) begin
        report($sformatf("header width code %0d, expected %0d", word[31:30], width_code));
      end
      if (int'(word[47:32]) != frame_count) begin
        report($sformatf("frame count %0d, expected %0d", word[47:32], frame_count));
        frame_count = int'(word[47:32]);
      end
      if (word[63:48] != 0) begin
        report($sformatf("header bits [63:48] are %h", word[63:48]));
      end
      if (pointer >= payload_words) begin
        report($sformatf("frame pointer %0d beyond the frame", pointer));
      end
    endfunction

    function void take_payload(logic [63:0] word, int index);
      int bytes;
      int count;
      bit first;
      bit last;
      case (state)
        BETWEEN, SHARE_OPEN: begin
          if (!pointer_found) begin
            pointer_found = 1'b1;
            if (pointer != index) begin
              report($sformatf("frame pointer %0d, first part header or idle word at %0d", pointer, index));
            end
          end
          if (word == 64'd0) begin
            idle_words++;
            return;
          end
          content_words++;
          if (!word[0]) begin
            report($sformatf("word %h is neither idle nor a part header", word));
            return;
          end
          first = word[1];
          last = word[2];
          bytes = int'(word[31:16]);
          if (word[15:3] != 0 || word[63:32] != 0) begin
            report($sformatf("part header %h has reserved bits set", word));
          end
          if (state == BETWEEN && !first) begin
            report($sformatf("part header %h continues no open share", word));
            return;
          end
          if (state == SHARE_OPEN && first) begin
            report($sformatf("part header %h starts a share before the open one ended", word));
          end
          if (!first && bytes > 0 && share.data.size() % 8 != 0) begin
            report($sformatf("part of %0d bytes follows a part that ended inside a word", bytes));
          end
          if (first) begin
            share = new();
            crc = '1;
            share_parts = 0;
            share_start_frame = frames;
          end
          share_parts++;
          part_last = last;
          part_bytes_left = bytes;
          if (bytes > 0) begin
            state = PART_DATA;
          end else begin
            state = last ? CRC_NEXT : SHARE_OPEN;
          end
        end
        PART_DATA: begin
          content_words++;
          if (word == 64'd0) begin
            report("idle word inside a part");
          end
          count = (part_bytes_left < 8) ? part_bytes_left : 8;
          for (int b = 0; b < 8; b++) begin
            if (b < count) begin
              share.data.push_back(word[8*b +: 8]);
            end else if (word[8*b +: 8] != 0) begin
              report($sformatf("fill byte %0d of the last data word is %h", b, word[8*b +: 8]));
            end
          end
          crc = crc32_word(crc, word);
          part_bytes_left -= count;
          if (part_bytes_left == 0) begin
            state = part_last ? CRC_NEXT : SHARE_OPEN;
          end
        end
        CRC_NEXT: begin
          content_words++;
          if (word == 64'd0 && crc != '1) begin
            report("idle word between the last part and its CRC word");
          end else if (word != {32'd0, ~crc}) begin
            report($sformatf("CRC word %h, expected %h", word, {32'd0, ~crc}));
          end
          if (share_parts > 1) begin
            split_shares++;
          end
          if (frames != share_start_frame) begin
            straddled_shares++;
          end
          done_shares++;
          shares.push_back(share);
          state = BETWEEN;
        end
      endcase
    endfunction
  endclass

  // CONFIGURATION SHADOW
  class pktz_config;
    logic [31:0] group_cfg[GROUPS];
    logic [31:0] leaf_cfg[LEAVES];
    bit group_changing[GROUPS];
    bit leaf_changing[LEAVES];

    function void reset();
      foreach (group_cfg[g]) begin
        group_cfg[g] = '0;
        group_changing[g] = 1'b0;
      end
      foreach (leaf_cfg[l]) begin
        leaf_cfg[l] = '0;
        leaf_changing[l] = 1'b0;
      end
    endfunction

    function int leaf_group(int leaf);
      return int'(leaf_cfg[leaf][2:0]);
    endfunction

    function int leaf_limit(int leaf);
      return int'(leaf_cfg[leaf][25:16]);
    endfunction

    function bit leaf_enabled(int leaf);
      return leaf_cfg[leaf][15:4] != 0 && group_cfg[leaf_group(leaf)][0];
    endfunction

    function bit leaf_settled(int leaf);
      return !leaf_changing[leaf] && !group_changing[leaf_group(leaf)];
    endfunction

    // Rules of a GROUP_CFG write to an idle group.
    function bit group_write_valid(int group, logic [31:0] value);
      int width;
      int first_lane;
      int other_first;
      int other_width;
      if (!value[0]) begin
        return 1'b1;
      end
      if (value[2:1] == 2'd3) begin
        return 1'b0;
      end
      width = width_lanes(value[2:1]);
      if (group % width != 0 || group + width > LANES) begin
        return 1'b0;
      end
      if (value[27:16] < MIN_PAYLOAD_WORDS) begin
        return 1'b0;
      end
      if (value[4:3] == MOD_8QAM && value[27:16] % 3 != 0) begin
        return 1'b0;
      end
      first_lane = group;
      for (int g = 0; g < GROUPS; g++) begin
        if (g != group && group_cfg[g][0]) begin
          other_first = g;
          other_width = width_lanes(group_cfg[g][2:1]);
          if (other_first < first_lane + width && first_lane < other_first + other_width) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction
  endclass

  // FIRST ROUND OF DEFICIT ROUND ROBIN
  // A reset leaves every deficit at 0, so a leaf's first visit starts from its quantum and serves
  // whole packets while the deficit is above 0: at least one packet, and fewer bytes than the
  // quantum before the last one. A group serves one leaf at a time and selects round robin, so
  // while every leaf of the round holds packets, no leaf is visited twice before each has been
  // visited once. Consecutive packets of one leaf on the group are taken as one visit.
  class pktz_first_round;
    int group;
    bit armed;
    bit member[LEAVES];
    int quantum[LEAVES];
    int members;
    int run_leaf[$];
    int run_bytes[$];
    int run_packets[$];
    int run_last[$];

    function new(int group);
      this.group = group;
      clear();
    endfunction

    function void clear();
      armed = 1'b0;
      members = 0;
      foreach (member[l]) begin
        member[l] = 1'b0;
        quantum[l] = 0;
      end
      run_leaf.delete();
      run_bytes.delete();
      run_packets.delete();
      run_last.delete();
    endfunction

    // Leaves that hold packets before the group's first grant of the round.
    function void start(int leaves[$], int quanta[$]);
      clear();
      foreach (leaves[i]) begin
        member[leaves[i]] = 1'b1;
        quantum[leaves[i]] = quanta[i];
        members++;
      end
      armed = 1'b1;
    endfunction

    function void record(int leaf, int length);
      if (!armed) begin
        return;
      end
      if (run_leaf.size() > 0 && run_leaf[$] == leaf) begin
        run_bytes[$] += length;
        run_packets[$]++;
        run_last[$] = length;
      end else begin
        run_leaf.push_back(leaf);
        run_bytes.push_back(length);
        run_packets.push_back(1);
        run_last.push_back(length);
      end
    endfunction

    function string order(int runs);
      string text;
      text = "";
      for (int i = 0; i < run_leaf.size() && i < runs; i++) begin
        if (i > 0) begin
          text = {text, ", "};
        end
        text = {text, $sformatf("leaf %0d x%0d", run_leaf[i], run_packets[i])};
      end
      if (run_leaf.size() > runs) begin
        text = {text, ", ..."};
      end
      return text;
    endfunction

    function string unseen(bit seen[LEAVES]);
      string text;
      int count;
      text = "";
      count = 0;
      foreach (member[l]) begin
        if (member[l] && !seen[l]) begin
          if (count > 0) begin
            text = {text, ", "};
          end
          text = {text, $sformatf("%0d", l)};
          count++;
        end
      end
      if (count == 1) begin
        return {"leaf ", text};
      end
      return {"leaves ", text};
    endfunction

    function void check(string label);
      bit seen[LEAVES];
      int left;
      int leaf;
      left = members;
      foreach (seen[l]) begin
        seen[l] = 1'b0;
      end
      $display("%s: group %0d served %s", label, group, order(2 * members));
      for (int i = 0; i < run_leaf.size() && left > 0; i++) begin
        leaf = run_leaf[i];
        if (!member[leaf]) begin
          fail($sformatf("%s: group %0d served leaf %0d, which holds no packet of the round", label, group, leaf));
          continue;
        end
        if (seen[leaf]) begin
          fail($sformatf("%s: group %0d served leaf %0d a second time before any packet of %s, so their first visits were starved",
                         label, group, leaf, unseen(seen)));
          left = 0;
          break;
        end
        seen[leaf] = 1'b1;
        left--;
        if (run_bytes[i] - run_last[i] >= quantum[leaf]) begin
          fail($sformatf("%s: group %0d served leaf %0d %0d bytes in %0d packets at its first visit, over its quantum of %0d bytes and one packet",
                         label, group, leaf, run_bytes[i], run_packets[i], quantum[leaf]));
        end
      end
      if (left > 0) begin
        fail($sformatf("%s: group %0d never served %s", label, group, unseen(seen)));
      end
      armed = 1'b0;
    endfunction
  endclass

  // SCOREBOARD
  // Ingress drop rules, per-leaf expected queues, group rebuild and the counters.
  class pktz_scoreboard;
    pktz_config config_shadow;
    pktz_lane_decoder decoders[LANES];
    pktz_packet pending[LEAVES][$];
    int next_sequence[LEAVES];

    // since the last line reset
    longint accepted_min;
    longint accepted_max;
    longint dropped;
    longint delivered;
    longint beats_stored;
    longint cells_stored;
    longint cells_delivered;

    // bounds on the buffer, for drop decisions that ports cannot see
    int used_bound;
    int leaf_cells_bound[LEAVES];
    int leaf_drops[LEAVES];
    int leaf_sent[LEAVES];
    longint uncertain_count;
    pktz_first_round rounds[GROUPS];

    function new(pktz_config config_shadow);
      this.config_shadow = config_shadow;
      for (int i = 0; i < LANES; i++) begin
        decoders[i] = new(i);
      end
      for (int g = 0; g < GROUPS; g++) begin
        rounds[g] = new(g);
      end
      line_reset();
    endfunction

    function void line_reset();
      foreach (pending[l]) begin
        pending[l].delete();
        leaf_cells_bound[l] = 0;
        leaf_drops[l] = 0;
        leaf_sent[l] = 0;
      end
      foreach (decoders[i]) begin
        decoders[i].reset();
      end
      accepted_min = 0;
      accepted_max = 0;
      dropped = 0;
      delivered = 0;
      beats_stored = 0;
      cells_stored = 0;
      cells_delivered = 0;
      used_bound = 0;
    endfunction

    function pktz_packet make_packet(int leaf, int length);
      pktz_packet packet;
      packet = new(leaf, next_sequence[leaf], length);
      next_sequence[leaf] = (next_sequence[leaf] + 1) % 16384;
      return packet;
    endfunction

    // First beat accepted: decide the packet's fate where the ports allow.
    function void first_beat(pktz_packet packet);
      int leaf;
      leaf = packet.leaf;
      packet.accepted = 1'b0;
      packet.uncertain = 1'b0;
      packet.flushable = 1'b0;
      packet.groups = '0;
      packet.groups[config_shadow.leaf_group(leaf)] = 1'b1;
      if (!config_shadow.leaf_settled(leaf)) begin
        packet.uncertain = 1'b1;
      end else if (!config_shadow.leaf_enabled(leaf)) begin
        return;
      end else if (config_shadow.leaf_limit(leaf) == 0) begin
        return;
      end else if (packet.beats > MAX_CELLS) begin
        used_bound += MAX_CELLS;
        return;
      end else if (leaf_cells_bound[leaf] < config_shadow.leaf_limit(leaf) && CELLS - used_bound >= packet.beats) begin
        packet.accepted = 1'b1;
      end else begin
        packet.uncertain = 1'b1;
      end
      if (packet.uncertain) begin
        uncertain_count++;
      end
      used_bound += packet.beats;
      leaf_cells_bound[leaf] += packet.beats;
    endfunction

    // Last beat accepted: commit or count the drop.
    function void last_beat(pktz_packet packet, real now_ns);
      int leaf;
      leaf = packet.leaf;
      if (!packet.accepted && !packet.uncertain) begin
        dropped++;
        leaf_drops[leaf]++;
        return;
      end
      if (packet.accepted) begin
        accepted_min++;
        accepted_max++;
        beats_stored += packet.beats;
        cells_stored += packet.beats;
      end
      packet.groups[config_shadow.leaf_group(leaf)] = 1'b1;
      if (!config_shadow.leaf_settled(leaf) || !config_shadow.leaf_enabled(leaf)) begin
        packet.flushable = 1'b1;
      end
      packet.committed_ns = now_ns;
      pending[leaf].push_back(packet);
    endfunction

    // LEAF_CFG write started: queued packets may take the new group or be flushed.
    function void leaf_write(int leaf, logic [31:0] value);
      for (int i = 0; i < pending[leaf].size(); i++) begin
        pending[leaf][i].groups[value[2:0]] = 1'b1;
        if (value[15:4] == 0 || !config_shadow.group_cfg[value[2:0]][0]) begin
          pending[leaf][i].flushable = 1'b1;
        end
      end
    endfunction

    // Group disabled: the queued packets of its leaves may be flushed.
    function void group_disable(int group);
      for (int l = 0; l < LEAVES; l++) begin
        if (config_shadow.leaf_group(l) == group) begin
          for (int i = 0; i < pending[l].size(); i++) begin
            pending[l][i].flushable = 1'b1;
          end
        end
      end
    endfunction

    // Rebuild the packets of a group whose lanes all hold a share.
    function void collect(int group);
      int width;
      int base;
      pktz_bytes taken[4];
      int length;
      int offsets[4];
      logic [7:0] data[$];
      int lane_index;
      int count;
      width = width_lanes(config_shadow.group_cfg[group][2:1]);
      base = group;
      forever begin
        for (int i = 0; i < width; i++) begin
          if (decoders[base + i].shares.size() == 0) begin
            return;
          end
        end
        length = 0;
        for (int i = 0; i < width; i++) begin
          taken[i] = decoders[base + i].shares.pop_front();
          length += taken[i].data.size();
          offsets[i] = 0;
        end
        for (int i = 0; i < width; i++) begin
          if (taken[i].data.size() != share_length(length, width, i)) begin
            fail($sformatf("group %0d: lane %0d share of %0d bytes in a %0d-byte packet, expected %0d",
                           group, base + i, taken[i].data.size(), length, share_length(length, width, i)));
          end
        end
        data.delete();
        lane_index = 0;
        while (data.size() < length) begin
          count = 0;
          while (count < 16 && offsets[lane_index] < taken[lane_index].data.size()) begin
            data.push_back(taken[lane_index].data[offsets[lane_index]]);
            offsets[lane_index]++;
            count++;
          end
          lane_index = (lane_index + 1) % width;
        end
        deliver(group, data);
      end
    endfunction

    function void deliver(int group, ref logic [7:0] data[$]);
      int leaf;
      pktz_packet candidate;
      bit same;
      if (data.size() == 0) begin
        fail($sformatf("group %0d delivered a packet of zero bytes", group));
        return;
      end
      if (data[0][7:6] != 2'b01) begin
        fail($sformatf("group %0d delivered a %0d-byte packet that names no leaf (byte 0 %h)", group, data.size(), data[0]));
        return;
      end
      leaf = int'(data[0][5:0]);
      for (int i = 0; i < pending[leaf].size(); i++) begin
        candidate = pending[leaf][i];
        if (!candidate.groups[group]) begin
          continue;
        end
        same = (candidate.length == data.size());
        for (int b = 0; b < data.size() && same; b++) begin
          same = (candidate.data[b] == data[b]);
        end
        if (same) begin
          pending[leaf].delete(i);
          rounds[group].record(leaf, candidate.length);
          leaf_sent[leaf]++;
          delivered++;
          cells_delivered += candidate.beats;
          used_bound -= candidate.beats;
          leaf_cells_bound[leaf] -= candidate.beats;
          if (candidate.uncertain) begin
            accepted_min++;
            accepted_max++;
            cells_stored += candidate.beats;
          end
          return;
        end
        if ((candidate.uncertain || candidate.flushable) && candidate.groups == (1 << group)) begin
          // passed over on its only group, so it was dropped or flushed
          resolve_lost(candidate);
          pending[leaf].delete(i);
          i--;
          continue;
        end
        if (candidate.groups == (1 << group)) begin
          fail($sformatf("group %0d delivered %s, expected %s next: %s", group, describe(data),
                         candidate.name(), first_difference(candidate, data)));
          return;
        end
      end
      fail($sformatf("group %0d delivered %s, which no queue of leaf %0d expects", group, describe(data), leaf));
    endfunction

    function void resolve_lost(pktz_packet packet);
      dropped++;
      leaf_drops[packet.leaf]++;
      if (packet.uncertain && packet.flushable) begin
        accepted_max++;
      end
    endfunction

    function string describe(ref logic [7:0] data[$]);
      if (data.size() >= 3) begin
        return $sformatf("leaf %0d seq %0d (%0d bytes)", data[0][5:0], {data[2][6:0], data[1][6:0]}, data.size());
      end
      return $sformatf("leaf %0d (%0d bytes)", data[0][5:0], data.size());
    endfunction

    function string first_difference(pktz_packet packet, ref logic [7:0] data[$]);
      for (int b = 0; b < data.size() && b < packet.length; b++) begin
        if (packet.data[b] != data[b]) begin
          return $sformatf("byte %0d is %h, expected %h", b, data[b], packet.data[b]);
        end
      end
      return $sformatf("length %0d, expected %0d", data.size(), packet.length);
    endfunction

    function bit is_pending(pktz_packet packet);
      for (int i = 0; i < pending[packet.leaf].size(); i++) begin
        if (pending[packet.leaf][i] == packet) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (pending[l]) begin
        for (int i = 0; i < pending[l].size(); i++) begin
          if (!pending[l][i].uncertain && !pending[l][i].flushable) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function int group_backlog(int group);
      int count;
      count = 0;
      foreach (pending[l]) begin
        for (int i = 0; i < pending[l].size(); i++) begin
          if (pending[l][i].groups[group]) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // Buffer empty and lanes drained: whatever is still queued was dropped or flushed.
    function void settle();
      foreach (pending[l]) begin
        for (int i = 0; i < pending[l].size(); i++) begin
          if (!pending[l][i].uncertain && !pending[l][i].flushable) begin
            fail($sformatf("%s committed at %0.1f ns never left", pending[l][i].name(), pending[l][i].committed_ns));
            accepted_max++;
            accepted_min++;
          end else begin
            resolve_lost(pending[l][i]);
          end
        end
        pending[l].delete();
        leaf_cells_bound[l] = 0;
      end
      used_bound = 0;
      foreach (decoders[i]) begin
        if (decoders[i].shares.size() != 0) begin
          fail($sformatf("lane %0d holds %0d shares that no packet of its group used", i, decoders[i].shares.size()));
          decoders[i].shares.delete();
        end
      end
    endfunction
  endclass

endpackage
