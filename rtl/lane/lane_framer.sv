// Lane framer: frame headers, frame start on enable and drain to a frame end.
module lane_framer
  import pktz_pkg::*;
(
  input  logic        clk_half,
  input  logic        rst_half,

  // FORMAT (clk_qtr registers)
  input  logic        start_enable,
  input  logic [1:0]  format_width,
  input  logic [1:0]  format_position,
  input  logic [11:0] format_payload_words,
  input  logic        disable_settled,

  // LANE STATE
  input  logic        fifo_empty,
  input  logic        share_open,
  input  logic        lane_stopped,

  // WORDS FROM THE ENCAPSULATION
  input  logic [63:0] encap_word,
  input  logic        encap_idle,
  input  logic [4:0]  encap_carry,
  output logic        encap_take,

  // WORDS TO THE SCRAMBLER
  input  logic        scrambler_ready,
  output logic        frame_valid,
  output logic [63:0] frame_word,
  output logic        frame_header,
  output logic        framer_stopped
);
  logic        running;
  logic [11:0] position;
  logic [15:0] frame_count;
  logic        advance;
  logic        frame_end;
  logic        drained;
  logic        stop;
  logic        load;
  logic [11:0] pointer;
  logic [11:0] carry_end;
  logic [63:0] header_word;

  // FRAME HEADER
  // The pointer skips the words that finish the part in progress; it is 0
  // when they fill the rest of the frame.
  assign carry_end   = 12'(encap_carry) + 12'd1;
  assign pointer     = (carry_end < format_payload_words) ? carry_end : 12'd0;
  assign header_word = {16'd0, frame_count, format_width, format_position, pointer, FRAME_SYNC};

  // SEQUENCE
  assign advance    = !frame_valid || scrambler_ready;
  assign frame_end  = position == format_payload_words - 12'd1;
  assign drained    = disable_settled && fifo_empty && !share_open && encap_idle;
  assign stop       = running && (position == 12'd0) && drained;
  assign load       = advance && running && !stop;
  assign encap_take = load && (position != 12'd0);

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      running     <= 1'b0;
      position    <= '0;
      frame_count <= '0;
    end else if (!running) begin
      if (start_enable && lane_stopped) begin
        running     <= 1'b1;
        position    <= '0;
        frame_count <= '0;
      end
    end else if (advance && stop) begin
      running <= 1'b0;
    end else if (load) begin
      if (frame_end) begin
        position    <= '0;
        frame_count <= frame_count + 16'd1;
      end else begin
        position    <= position + 12'd1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      frame_valid  <= 1'b0;
      frame_word   <= '0;
      frame_header <= 1'b0;
    end else if (load) begin
      frame_valid  <= 1'b1;
      frame_word   <= (position == 12'd0) ? header_word : encap_word;
      frame_header <= position == 12'd0;
    end else if (advance) begin
      frame_valid  <= 1'b0;
      frame_header <= 1'b0;
    end
  end

  assign framer_stopped = !running && !frame_valid;
endmodule
