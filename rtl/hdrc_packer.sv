module hdrc_packer
  import hdrc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  tag_t         p14_tag,
  input  logic [2:0]   p14_step,
  input  logic         p14_restart,
  input  logic [127:0] p14_code,
  input  logic [23:0]  p14_length,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [1:0]   word_kind,
  output logic         word_eof
);

  logic         unused_tag;

  tag_t         p15_tag;
  logic [63:0]  p15_pair_low;
  logic [63:0]  p15_pair_high;
  logic [6:0]   p15_low_length;
  logic [7:0]   p15_total;
  logic [2:0]   header_step;
  logic         header_restart;
  logic         frame_seen;
  logic [11:0]  frame_count;

  tag_t         p16_tag;
  logic [127:0] p16_chunk;
  logic [6:0]   p16_start;
  logic [7:0]   p16_end;
  logic [6:0]   chunk_start;
  logic [127:0] rotated;
  logic [6:0]   position;
  logic [17:0]  line_bits;

  tag_t         p17_tag;
  logic [127:0] p17_rotated;
  logic [6:0]   p17_start;
  logic [127:0] keep;
  logic         p17_complete;
  logic         p17_pending;

  logic [127:0] accumulator;
  logic         accumulator_pending;
  logic [127:0] merged;
  logic [2:0]   trailer_delay;
  logic [10:0]  trailer_groups;
  logic [11:0]  trailer_line;
  logic [31:0]  header_word;
  logic [63:0]  trailer_word;

  assign unused_tag = ^{p14_tag.group, p14_tag.ob, p14_tag.line, p14_tag.groups, p14_tag.line_end, p14_tag.frame_end,
                        p15_tag.group, p15_tag.ob, p15_tag.frame_start,
                        p16_tag.valid, p16_tag.group, p16_tag.ob, p16_tag.frame_start, p16_tag.line_end,
                        p16_tag.frame_end, p16_tag.groups,
                        p17_tag.first, p17_tag.group, p17_tag.ob, p17_tag.frame_start};

  // p15 code pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p15_tag        <= '0;
      p15_pair_low   <= 64'd0;
      p15_pair_high  <= 64'd0;
      p15_low_length <= 7'd0;
      p15_total      <= 8'd0;
      header_step    <= 3'd0;
      header_restart <= 1'b0;
      frame_seen     <= 1'b0;
      frame_count    <= 12'd0;
    end else begin
      p15_tag <= p14_tag;
      if (p14_tag.valid) begin
        p15_pair_low   <= {32'd0, p14_code[31:0]} | ({32'd0, p14_code[63:32]} << p14_length[5:0]);
        p15_pair_high  <= {32'd0, p14_code[95:64]} | ({32'd0, p14_code[127:96]} << p14_length[17:12]);
        p15_low_length <= {1'b0, p14_length[5:0]} + {1'b0, p14_length[11:6]};
        p15_total      <= {2'd0, p14_length[5:0]} + {2'd0, p14_length[11:6]}
                        + {2'd0, p14_length[17:12]} + {2'd0, p14_length[23:18]};
      end
      if (p14_tag.first) begin
        header_step    <= p14_step;
        header_restart <= p14_restart;
      end
      if (p14_tag.frame_start) begin
        frame_seen  <= 1'b1;
        frame_count <= frame_seen ? frame_count + 12'd1 : 12'd0;
      end
    end
  end

  // p16 chunk of four codes and its bit position
  assign chunk_start = p15_tag.first ? 7'd0 : position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p16_tag   <= '0;
      p16_chunk <= 128'd0;
      p16_start <= 7'd0;
      p16_end   <= 8'd0;
      position  <= 7'd0;
      line_bits <= 18'd0;
    end else begin
      p16_tag <= p15_tag;
      if (p15_tag.valid) begin
        p16_chunk <= {64'd0, p15_pair_low} | ({64'd0, p15_pair_high} << p15_low_length);
        p16_start <= chunk_start;
        p16_end   <= {1'b0, chunk_start} + p15_total;
        position  <= chunk_start + p15_total[6:0];
        line_bits <= (p15_tag.first ? 18'd0 : line_bits) + {10'd0, p15_total};
      end
    end
  end

  // p17 chunk rotated into place
  always_comb begin
    rotated = p16_chunk;
    for (int level = 0; level < 7; level++) begin
      if (p16_start[level]) begin
        rotated = (rotated << (1 << level)) | (rotated >> (128 - (1 << level)));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p17_tag      <= '0;
      p17_rotated  <= 128'd0;
      p17_start    <= 7'd0;
      p17_complete <= 1'b0;
      p17_pending  <= 1'b0;
    end else begin
      p17_tag <= p16_tag;
      if (p16_tag.valid) begin
        p17_rotated  <= rotated;
        p17_start    <= p16_start;
        p17_complete <= p16_end[7];
        p17_pending  <= p16_end[6:0] != 7'd0;
      end
    end
  end

  // p18 accumulator and output word
  assign keep   = {128{1'b1}} << p17_start;
  assign merged = accumulator | (p17_rotated & keep);

  assign header_word  = {4'd1, frame_count, header_restart, header_step, p16_tag.line};
  assign trailer_word = {14'd0, line_bits, 4'd2, trailer_line, 1'b0, p17_tag.frame_end, 1'b0, trailer_groups, 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator         <= 128'd0;
      accumulator_pending <= 1'b0;
      trailer_delay       <= 3'd0;
      trailer_groups      <= 11'd0;
      trailer_line        <= 12'd0;
      word_valid          <= 1'b0;
      word_data           <= 128'd0;
      word_kind           <= KIND_DATA;
      word_eof            <= 1'b0;
    end else begin
      word_valid    <= 1'b0;
      word_eof      <= 1'b0;
      trailer_delay <= {trailer_delay[1:0], p17_tag.line_end};

      // header, one cycle ahead of the line's first chunk
      if (p16_tag.first) begin
        word_valid <= 1'b1;
        word_kind  <= KIND_HEADER;
        word_data  <= {96'd0, header_word};
      end

      if (p17_tag.valid) begin
        accumulator_pending <= p17_pending;
        if (p17_complete) begin
          accumulator <= p17_rotated & ~keep;
          word_valid  <= 1'b1;
          word_kind   <= KIND_DATA;
          word_data   <= merged;
        end else begin
          accumulator <= merged;
        end
      end

      // last data word, padded with zeros
      if (p17_tag.line_end) begin
        trailer_groups      <= p17_tag.groups;
        trailer_line        <= p17_tag.line;
        accumulator         <= 128'd0;
        accumulator_pending <= 1'b0;
        if (accumulator_pending) begin
          word_valid <= 1'b1;
          word_kind  <= KIND_DATA;
          word_data  <= accumulator;
        end
      end

      // trailer once a frame end would have arrived
      if (trailer_delay[2]) begin
        word_valid <= 1'b1;
        word_kind  <= KIND_TRAILER;
        word_data  <= {64'd0, trailer_word};
        word_eof   <= p17_tag.frame_end;
      end
    end
  end

endmodule
