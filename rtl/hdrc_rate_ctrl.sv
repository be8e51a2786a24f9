module hdrc_rate_ctrl
  import hdrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] line_budget,
  input  logic [23:0] threshold,
  input  logic [2:0]  default_step,
  input  tag_t        p0_tag,
  input  tag_t        p14_tag,
  input  logic [2:0]  p14_step,
  input  logic [23:0] p14_length,
  input  logic        line_closed,
  input  logic        line_lost,
  output logic [2:0]  next_step,
  output logic        next_restart,
  output logic [2:0]  current_step,
  input  bist_t       bist,
  output logic [1:0]  bist_fail
);

  localparam logic [12:0] LINE_LIMIT = 13'd4096;

  function automatic logic [2:0] clamp_step(input logic signed [4:0] value);
    if (value < 0) begin
      return 3'd0;
    end else if (value > 7) begin
      return 3'd7;
    end else begin
      return value[2:0];
    end
  endfunction

  logic        unused_bits;

  logic [12:0] frame_lines;
  logic        last_line_pending;
  logic        frame_begin;
  logic [2:0]  band0_step;
  logic        previous_band0_written;
  logic [2:0]  previous_band0_step;
  logic        lost_before;
  logic        closing_last;
  logic [12:0] closing_index;

  logic        fetch_request;
  logic        fetch_read;
  logic [9:0]  fetch_band;
  logic [1:0]  fetch_pending;
  logic        fetch_table;
  logic [26:0] fetch_word;
  logic        band_hit;
  logic [2:0]  band_step;
  logic        band_above;
  logic        band_below;
  logic signed [25:0] band_excess;

  logic [7:0]  group_bits;
  logic [17:0] line_bits;
  logic signed [24:0] bucket;
  logic signed [26:0] bucket_sum;
  logic signed [24:0] bucket_next;
  logic        bucket_above;
  logic        bucket_below;
  logic        decide;
  logic        decided;
  logic signed [4:0] bucket_change;
  logic signed [4:0] band_change;
  logic signed [4:0] step_base;
  logic [2:0]  step_decision;

  logic [12:0] stat_lines;
  logic [23:0] band_bits;
  logic [24:0] band_sum;
  logic [23:0] band_total;
  logic        band_closes;
  logic [10:0] bands_written;
  logic [10:0] previous_bands;
  logic        table_parity;
  logic        stat_write;
  logic [9:0]  stat_band;
  logic [31:0] stat_word;

  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [9:0]  macro_addr [2];
  logic [31:0] macro_rdata [2];

  logic        turnaround_open;
  logic [4:0]  turnaround_count;

  assign unused_bits = ^{macro_rdata[0][31:27], macro_rdata[1][31:27],
                        p0_tag.valid, p0_tag.first, p0_tag.group, p0_tag.ob, p0_tag.line, p0_tag.groups,
                        p14_tag.group, p14_tag.ob, p14_tag.line, p14_tag.frame_end, p14_tag.groups};

  // frame and line state at p0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lines            <= 13'd0;
      last_line_pending      <= 1'b0;
      frame_begin            <= 1'b0;
      previous_band0_written <= 1'b0;
      previous_band0_step    <= 3'd0;
    end else begin
      frame_begin <= p0_tag.frame_start;

      if (p0_tag.frame_start) begin
        frame_lines            <= 13'd0;
        previous_band0_written <= frame_lines != 13'd0;
        previous_band0_step    <= band0_step;
      end else if (p0_tag.line_end && frame_lines != LINE_LIMIT) begin
        frame_lines <= frame_lines + 13'd1;
      end

      if (p0_tag.frame_end) begin
        last_line_pending <= 1'b1;
      end else if (p14_tag.line_end) begin
        last_line_pending <= 1'b0;
      end
    end
  end

  // the next line's restart is settled when the fifo closes the line before it,
  // which is after that line has taken its own flag at p11, whatever its length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_last  <= 1'b0;
      closing_index <= 13'd0;
      lost_before   <= 1'b0;
      next_restart  <= 1'b1;
    end else begin
      if (p14_tag.line_end) begin
        closing_last  <= last_line_pending;
        closing_index <= stat_lines;
      end

      if (p0_tag.frame_start) begin
        next_restart <= 1'b1;
      end else if (line_closed) begin
        if (closing_last) begin
          lost_before  <= 1'b0;
          next_restart <= 1'b1;
        end else begin
          lost_before  <= line_lost;
          next_restart <= (closing_index < 13'd1) | line_lost | lost_before;
        end
      end
    end
  end

  // previous frame's statistics for a line that starts a band
  assign fetch_band = frame_lines[11:2];
  assign fetch_read = fetch_request & (frame_lines[1:0] == 2'd0) & (frame_lines >= 13'd4)
                    & (frame_lines < LINE_LIMIT) & ({1'b0, fetch_band} < previous_bands);
  assign fetch_word = fetch_table ? macro_rdata[1][26:0] : macro_rdata[0][26:0];

  assign band_excess = $signed({2'd0, fetch_word[23:0]}) - $signed({6'd0, line_budget, 2'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      fetch_pending <= 2'b00;
      fetch_table   <= 1'b0;
      band_hit      <= 1'b0;
      band_step     <= 3'd0;
      band_above    <= 1'b0;
      band_below    <= 1'b0;
    end else begin
      fetch_request <= p0_tag.line_end;
      fetch_pending <= {fetch_pending[0], fetch_read};
      if (fetch_read) begin
        fetch_table <= ~table_parity;
      end

      if (fetch_request) begin
        band_hit <= 1'b0;
      end else if (fetch_pending[1]) begin
        band_hit   <= 1'b1;
        band_step  <= fetch_word[26:24];
        band_above <= band_excess > $signed({2'd0, threshold});
        band_below <= band_excess < -$signed({2'd0, threshold});
      end
    end
  end

  // line bit count, p15
  assign group_bits = {2'd0, p14_length[5:0]} + {2'd0, p14_length[11:6]}
                    + {2'd0, p14_length[17:12]} + {2'd0, p14_length[23:18]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_bits    <= 18'd0;
      current_step <= 3'd0;
    end else if (p14_tag.valid) begin
      line_bits <= (p14_tag.first ? 18'd0 : line_bits) + {10'd0, group_bits};
      if (p14_tag.first) begin
        current_step <= p14_step;
      end
    end
  end

  // bucket, saturating at 25 bits
  assign bucket_sum = {{2{bucket[24]}}, bucket} + $signed({9'd0, line_bits}) - $signed({9'd0, line_budget});

  always_comb begin
    if (bucket_sum > $signed(27'(24'hff_ffff))) begin
      bucket_next = 25'sh0ff_ffff;
    end else if (bucket_sum < -$signed(27'(25'h100_0000))) begin
      bucket_next = {1'b1, 24'd0};
    end else begin
      bucket_next = bucket_sum[24:0];
    end
  end

  assign bucket_above = bucket > $signed({1'b0, threshold});
  assign bucket_below = bucket < -$signed({1'b0, threshold});

  // band statistics of this frame
  assign band_sum    = {1'b0, (stat_lines[1:0] == 2'd0) ? 24'd0 : band_bits} + {7'd0, line_bits};
  assign band_total  = band_sum[24] ? 24'hff_ffff : band_sum[23:0];
  assign band_closes = ((stat_lines[1:0] == 2'd3) | last_line_pending) & (stat_lines < LINE_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket         <= 25'sd0;
      stat_lines     <= 13'd0;
      band_bits      <= 24'd0;
      bands_written  <= 11'd0;
      previous_bands <= 11'd0;
      table_parity   <= 1'b0;
      stat_write     <= 1'b0;
      stat_band      <= 10'd0;
      stat_word      <= 32'd0;
      decide         <= 1'b0;
    end else begin
      stat_write <= 1'b0;
      decide     <= p14_tag.line_end & ~last_line_pending;

      if (p14_tag.frame_start) begin
        bucket         <= 25'sd0;
        stat_lines     <= 13'd0;
        bands_written  <= 11'd0;
        previous_bands <= bands_written;
        table_parity   <= ~table_parity;
      end else if (p14_tag.line_end) begin
        bucket    <= bucket_next;
        band_bits <= band_total;
        if (stat_lines != LINE_LIMIT) begin
          stat_lines <= stat_lines + 13'd1;
        end
        if (band_closes) begin
          stat_write    <= 1'b1;
          stat_band     <= stat_lines[11:2];
          stat_word     <= {5'd0, current_step, band_total};
          bands_written <= bands_written + 11'd1;
        end
      end
    end
  end

  // step of the next line
  assign bucket_change = bucket_above ? 5'sd1 : (bucket_below ? -5'sd1 : 5'sd0);
  assign band_change   = band_above ? 5'sd1 : (band_below ? -5'sd1 : 5'sd0);
  assign step_base     = signed'({2'd0, band_hit ? band_step : current_step});
  assign step_decision = clamp_step(step_base + (band_hit ? band_change : 5'sd0) + bucket_change);

  assign decided = decide & ~frame_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_step  <= 3'd0;
      band0_step <= 3'd0;
    end else if (frame_begin) begin
      next_step  <= previous_band0_written ? previous_band0_step : default_step;
      band0_step <= previous_band0_written ? previous_band0_step : default_step;
    end else if (decided) begin
      next_step <= step_decision;
      if (frame_lines < 13'd4) begin
        band0_step <= step_decision;
      end
    end
  end

  // statistics tables, one written by this frame and one read from the previous
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
    assign macro_write[table_index]  = stat_write & (table_parity == table_index);
    assign macro_enable[table_index] = macro_write[table_index] | (fetch_read & (table_parity != table_index));
    assign macro_addr[table_index]   = macro_write[table_index] ? stat_band : fetch_band;
  end

  hdrc_sram_1p_1024x32 u_stats_ram_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (macro_enable[0]),
    .write     (macro_write[0]),
    .addr      (macro_addr[0]),
    .wdata     (stat_word),
    .wmask     ({32{1'b1}}),
    .rdata     (macro_rdata[0]),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  hdrc_sram_1p_1024x32 u_stats_ram_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (macro_enable[1]),
    .write     (macro_write[1]),
    .addr      (macro_addr[1]),
    .wdata     (stat_word),
    .wmask     ({32{1'b1}}),
    .rdata     (macro_rdata[1]),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  // turnaround check, the next step in effect within 24 cycles of the last
  // pixel entering p0 (23 cycles after line_end)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turnaround_open  <= 1'b0;
      turnaround_count <= 5'd0;
    end else if (p0_tag.line_end) begin
      turnaround_open  <= 1'b1;
      turnaround_count <= 5'd2;
    end else if (decided || p0_tag.frame_end) begin
      turnaround_open <= 1'b0;
    end else if (turnaround_open && turnaround_count != 5'd31) begin
      turnaround_count <= turnaround_count + 5'd1;
    end
  end

  // fires as the count passes 23, so a start count already beyond it cannot
  // trip it before the first reset, and !== lets an unknown state pass
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((turnaround_open && turnaround_count == 5'd23 && !decided && !p0_tag.line_end && !p0_tag.frame_end) !== 1'b1)
        else $error("rate control missed the 24-cycle step turnaround");
    end
  end

endmodule
