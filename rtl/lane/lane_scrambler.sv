// Lane scrambler: frame-synchronous sequence over payload words, 64 bits a cycle.
module lane_scrambler (
  input  logic        clk_half,
  input  logic        rst_half,

  // WORDS FROM THE FRAMER
  input  logic        frame_valid,
  input  logic [63:0] frame_word,
  input  logic        frame_header,
  output logic        scrambler_ready,

  // WORDS TO THE PACKER
  input  logic        word_take,
  output logic        line_valid,
  output logic [63:0] line_word,
  output logic        line_header
);
  // SEQUENCE
  // s(k) = 1 for k < 31, s(k) = s(k-31) ^ s(k-28) after; a block is 64
  // consecutive values, bit t of block n being s(64n + t).
  function automatic logic [63:0] sequence_next(logic [63:0] block);
    logic [127:0] window;
    window[63:0] = block;
    for (int t = 64; t < 128; t++) begin
      window[t] = window[t-31] ^ window[t-28];
    end
    return window[127:64];
  endfunction

  function automatic logic [63:0] sequence_first();
    logic [63:0] block;
    for (int t = 0; t < 64; t++) begin
      block[t] = (t < 31) ? 1'b1 : block[t-31] ^ block[t-28];
    end
    return block;
  endfunction

  localparam logic [63:0] SEQUENCE_FIRST = sequence_first();

  logic        load;
  logic [63:0] sequence_block;

  assign scrambler_ready = !line_valid || word_take;
  assign load            = frame_valid && scrambler_ready;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      line_valid     <= 1'b0;
      line_word      <= '0;
      line_header    <= 1'b0;
      sequence_block <= SEQUENCE_FIRST;
    end else if (load) begin
      line_valid  <= 1'b1;
      line_header <= frame_header;
      if (frame_header) begin
        line_word      <= frame_word;
        sequence_block <= SEQUENCE_FIRST;
      end else begin
        line_word      <= frame_word ^ sequence_block;
        sequence_block <= sequence_next(sequence_block);
      end
    end else if (word_take) begin
      line_valid  <= 1'b0;
      line_header <= 1'b0;
    end
  end
endmodule
