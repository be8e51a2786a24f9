module hdrc_ratio
  import hdrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] overlap_low,
  input  logic [15:0] overlap_high,
  input  logic [23:0] min_count,
  input  logic [15:0] ratio_min,
  input  logic [15:0] ratio_max,
  input  logic [15:0] ratio_init,
  input  tag_t        p5_tag,
  input  logic [63:0] p5_hg,
  input  logic [63:0] p5_lg,
  output logic [15:0] ratio,
  output logic        ratio_valid,
  output logic        ratio_rejected
);

  // lane values are registered beside the ratio unit, since they come from across the band
  tag_t        sample_tag;
  logic [63:0] sample_hg;
  logic [63:0] sample_lg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_tag <= '0;
    end else begin
      sample_tag <= p5_tag;
    end
  end

  always_ff @(posedge clk) begin
    sample_hg <= p5_hg;
    sample_lg <= p5_lg;
  end

  // band compare against local copies of the bounds, a stage ahead of the sums
  tag_t        band_tag;
  logic [15:0] low_bound;
  logic [15:0] high_bound;
  logic [3:0]  in_band;
  logic [63:0] band_hg;
  logic [63:0] band_lg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_tag   <= '0;
      low_bound  <= 16'd0;
      high_bound <= 16'd0;
      in_band    <= 4'd0;
    end else begin
      band_tag   <= sample_tag;
      low_bound  <= overlap_low;
      high_bound <= overlap_high;
      for (int lane = 0; lane < 4; lane++) begin
        in_band[lane] <= sample_tag.valid & ~sample_tag.ob & (sample_hg[16*lane +: 16] >= low_bound) & (sample_hg[16*lane +: 16] <= high_bound);
      end
    end
  end

  always_ff @(posedge clk) begin
    band_hg <= sample_hg;
    band_lg <= sample_lg;
  end

  logic unused_tag;

  assign unused_tag = ^{band_tag.valid, band_tag.first, band_tag.group, band_tag.ob, band_tag.line, band_tag.line_end, band_tag.groups};

  // overlap pixels summed over the four lanes
  logic [17:0] lane_hg [4];
  logic [17:0] lane_lg [4];
  logic [2:0]  p6_count;
  logic [17:0] p6_hg;
  logic [17:0] p6_lg;
  logic        p6_clear;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_hg[lane] = in_band[lane] ? {2'b0, band_hg[16*lane +: 16]} : 18'd0;
    assign lane_lg[lane] = in_band[lane] ? {2'b0, band_lg[16*lane +: 16]} : 18'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p6_count <= 3'd0;
      p6_hg    <= 18'd0;
      p6_lg    <= 18'd0;
      p6_clear <= 1'b0;
    end else begin
      p6_count <= 3'(in_band[0]) + 3'(in_band[1]) + 3'(in_band[2]) + 3'(in_band[3]);
      p6_hg    <= lane_hg[0] + lane_hg[1] + lane_hg[2] + lane_hg[3];
      p6_lg    <= lane_lg[0] + lane_lg[1] + lane_lg[2] + lane_lg[3];
      p6_clear <= band_tag.frame_start;
    end
  end

  // frame sums, the upper halves take the carry a cycle later
  logic [23:0] count;
  logic        count_full;
  logic [19:0] hg_low;
  logic [19:0] hg_high;
  logic        hg_carry;
  logic        hg_full;
  logic [19:0] lg_low;
  logic [19:0] lg_high;
  logic        lg_carry;
  logic        lg_full;
  logic [24:0] count_next;
  logic [20:0] hg_low_next;
  logic [20:0] hg_high_next;
  logic [20:0] lg_low_next;
  logic [20:0] lg_high_next;

  assign count_next   = (p6_clear ? 25'd0 : {1'b0, count}) + 25'(p6_count);
  assign hg_low_next  = (p6_clear ? 21'd0 : {1'b0, hg_low}) + 21'(p6_hg);
  assign lg_low_next  = (p6_clear ? 21'd0 : {1'b0, lg_low}) + 21'(p6_lg);
  assign hg_high_next = {1'b0, hg_high} + 21'(hg_carry);
  assign lg_high_next = {1'b0, lg_high} + 21'(lg_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 24'd0;
      count_full <= 1'b0;
      hg_low     <= 20'd0;
      hg_high    <= 20'd0;
      hg_carry   <= 1'b0;
      hg_full    <= 1'b0;
      lg_low     <= 20'd0;
      lg_high    <= 20'd0;
      lg_carry   <= 1'b0;
      lg_full    <= 1'b0;
    end else begin
      count    <= count_next[23:0];
      hg_low   <= hg_low_next[19:0];
      hg_carry <= hg_low_next[20];
      lg_low   <= lg_low_next[19:0];
      lg_carry <= lg_low_next[20];

      // a sum that has passed its range stays saturated until the frame start
      if (p6_clear) begin
        count_full <= count_next[24];
        hg_high    <= 20'd0;
        hg_full    <= 1'b0;
        lg_high    <= 20'd0;
        lg_full    <= 1'b0;
      end else begin
        count_full <= count_full | count_next[24];
        hg_high    <= hg_high_next[19:0];
        hg_full    <= hg_full | hg_high_next[20];
        lg_high    <= lg_high_next[19:0];
        lg_full    <= lg_full | lg_high_next[20];
      end
    end
  end

  logic [23:0] count_total;
  logic [39:0] sum_hg;
  logic [39:0] sum_lg;

  assign count_total = count_full ? {24{1'b1}} : count;
  assign sum_hg      = hg_full ? {40{1'b1}} : {hg_high, hg_low};
  assign sum_lg      = lg_full ? {40{1'b1}} : {lg_high, lg_low};

  // frame settings, held while a quotient is formed
  logic        busy;
  logic        settings_pending;
  logic [23:0] frame_min_count;
  logic [15:0] frame_ratio_min;
  logic [15:0] frame_ratio_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_pending <= 1'b0;
      frame_min_count  <= 24'd0;
      frame_ratio_min  <= 16'd0;
      frame_ratio_max  <= 16'd0;
    end else begin
      if ((band_tag.frame_start || settings_pending) && !busy) begin
        frame_min_count <= min_count;
        frame_ratio_min <= ratio_min;
        frame_ratio_max <= ratio_max;
      end
      settings_pending <= (band_tag.frame_start | settings_pending) & busy;
    end
  end

  // quotient (H << 11) / Lo, one bit a cycle
  logic [4:0]  steps;
  logic [39:0] divisor;
  logic [39:0] remainder;
  logic [4:0]  dividend_low;
  logic [15:0] quotient;
  logic        count_ok;
  logic        overflow;
  logic        divisor_zero;
  logic [40:0] trial;
  logic [40:0] difference;
  logic        finish;

  assign trial      = {remainder, dividend_low[4]};
  assign difference = trial - {1'b0, divisor};
  assign finish     = busy & (steps == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      steps <= 5'd0;
    end else begin
      if (band_tag.frame_end && !busy) begin
        busy  <= 1'b1;
        steps <= 5'd16;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        steps <= steps - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (band_tag.frame_end && !busy) begin
      divisor      <= sum_lg;
      remainder    <= {5'b0, sum_hg[39:5]};
      dividend_low <= sum_hg[4:0];
      quotient     <= 16'd0;
      count_ok     <= count_total >= frame_min_count;
      overflow     <= {5'b0, sum_hg[39:5]} >= sum_lg;
      divisor_zero <= sum_lg == 40'd0;
    end else if (busy && !finish) begin
      if (!difference[40]) begin
        remainder <= difference[39:0];
      end else begin
        remainder <= trial[39:0];
      end
      dividend_low <= {dividend_low[3:0], 1'b0};
      quotient     <= {quotient[14:0], ~difference[40]};
    end
  end

  // acceptance
  logic [15:0] estimate;
  logic        accept;
  logic        accepted;
  logic [15:0] ratio_estimate;

  assign estimate = overflow ? 16'hffff : quotient;
  assign accept   = count_ok & ~divisor_zero & (estimate >= frame_ratio_min) & (estimate <= frame_ratio_max);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted       <= 1'b0;
      ratio_estimate <= 16'd0;
      ratio_rejected <= 1'b0;
    end else begin
      ratio_rejected <= finish & ~accept;
      if (finish && accept) begin
        accepted       <= 1'b1;
        ratio_estimate <= estimate;
      end
    end
  end

  // registered, so the select does not fan out into the four lanes' multipliers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio <= 16'd0;
    end else begin
      ratio <= accepted ? ratio_estimate : ratio_init;
    end
  end

  assign ratio_valid = accepted;

endmodule
