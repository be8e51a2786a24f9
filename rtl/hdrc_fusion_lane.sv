module hdrc_fusion_lane
  import hdrc_pkg::*;
#(
  parameter int COEF_WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reset_request,
  input  logic                  scan_en,
  input  logic [15:0]           ratio,
  input  logic [15:0]           blend_start,
  input  logic [3:0]            blend_shift,
  input  tag_t                  p3_tag,
  input  logic [15:0]           p3_hg,
  input  logic [15:0]           p3_lg,
  input  logic [COEF_WIDTH-1:0] p3_coef_hg,
  input  logic [COEF_WIDTH-1:0] p3_coef_lg,
  output tag_t                  p5_tag,
  output logic [15:0]           p5_hg,
  output logic [15:0]           p5_lg,
  output tag_t                  p8_tag,
  output tag_t                  p11_tag,
  output logic [11:0]           p11_y
);

  // coefficient split for the two multiply stages
  localparam int LOW_BITS  = COEF_WIDTH / 2;
  localparam int HIGH_BITS = COEF_WIDTH - LOW_BITS;
  localparam int FRACTION  = COEF_WIDTH - 2;

  tag_t p4_tag;
  tag_t p6_tag;
  tag_t p7_tag;
  tag_t p9_tag;
  tag_t p10_tag;

  logic lane_clk;
  logic lane_enable;

  // lane clock, open while any stage holds a pixel or an event
  logic [8:0] stage_busy;

  assign stage_busy[0] = p3_tag.valid | p3_tag.frame_start | p3_tag.line_end | p3_tag.frame_end;
  assign stage_busy[1] = p4_tag.valid | p4_tag.frame_start | p4_tag.line_end | p4_tag.frame_end;
  assign stage_busy[2] = p5_tag.valid | p5_tag.frame_start | p5_tag.line_end | p5_tag.frame_end;
  assign stage_busy[3] = p6_tag.valid | p6_tag.frame_start | p6_tag.line_end | p6_tag.frame_end;
  assign stage_busy[4] = p7_tag.valid | p7_tag.frame_start | p7_tag.line_end | p7_tag.frame_end;
  assign stage_busy[5] = p8_tag.valid | p8_tag.frame_start | p8_tag.line_end | p8_tag.frame_end;
  assign stage_busy[6] = p9_tag.valid | p9_tag.frame_start | p9_tag.line_end | p9_tag.frame_end;
  assign stage_busy[7] = p10_tag.valid | p10_tag.frame_start | p10_tag.line_end | p10_tag.frame_end;
  assign stage_busy[8] = p11_tag.valid | p11_tag.frame_start | p11_tag.line_end | p11_tag.frame_end;
  assign lane_enable   = |stage_busy;

  // open while a reset is requested, so the gated flops are cleared even without
  // a reset edge. The request leads the reset by two cycles and comes from a flop,
  // so no reset path reaches the enable of a gate clocked ahead of its registers
  hdrc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable | reset_request),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // tag pipeline
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_tag  <= '0;
      p5_tag  <= '0;
      p6_tag  <= '0;
      p7_tag  <= '0;
      p8_tag  <= '0;
      p9_tag  <= '0;
      p10_tag <= '0;
      p11_tag <= '0;
    end else begin
      p4_tag  <= p3_tag;
      p5_tag  <= p4_tag;
      p6_tag  <= p5_tag;
      p7_tag  <= p6_tag;
      p8_tag  <= p7_tag;
      p9_tag  <= p8_tag;
      p10_tag <= p9_tag;
      p11_tag <= p10_tag;
    end
  end

  // p4: gain partial products
  logic [16+LOW_BITS-1:0]  p4_hg_low;
  logic [16+HIGH_BITS-1:0] p4_hg_high;
  logic [16+LOW_BITS-1:0]  p4_lg_low;
  logic [16+HIGH_BITS-1:0] p4_lg_high;

  always_ff @(posedge lane_clk) begin
    p4_hg_low  <= p3_hg * p3_coef_hg[LOW_BITS-1:0];
    p4_hg_high <= p3_hg * p3_coef_hg[COEF_WIDTH-1:LOW_BITS];
    p4_lg_low  <= p3_lg * p3_coef_lg[LOW_BITS-1:0];
    p4_lg_high <= p3_lg * p3_coef_lg[COEF_WIDTH-1:LOW_BITS];
  end

  // p5: round, scale and saturate the gained values
  logic [16+COEF_WIDTH-1:0] gained_hg;
  logic [16+COEF_WIDTH-1:0] gained_lg;
  logic [17:0]              scaled_hg;
  logic [17:0]              scaled_lg;

  assign gained_hg = (16+COEF_WIDTH)'(p4_hg_low) + ((16+COEF_WIDTH)'(p4_hg_high) << LOW_BITS) + (16+COEF_WIDTH)'(1 << (FRACTION - 1));
  assign gained_lg = (16+COEF_WIDTH)'(p4_lg_low) + ((16+COEF_WIDTH)'(p4_lg_high) << LOW_BITS) + (16+COEF_WIDTH)'(1 << (FRACTION - 1));
  assign scaled_hg = 18'(gained_hg >> FRACTION);
  assign scaled_lg = 18'(gained_lg >> FRACTION);

  always_ff @(posedge lane_clk) begin
    p5_hg <= (|scaled_hg[17:16]) ? 16'hffff : scaled_hg[15:0];
    p5_lg <= (|scaled_lg[17:16]) ? 16'hffff : scaled_lg[15:0];
  end

  // p6: ratio partial products and blend weight
  logic [23:0] p6_scale_low;
  logic [23:0] p6_scale_high;
  logic [15:0] p6_hg;
  logic [8:0]  p6_weight;
  logic [16:0] excess;
  logic [16:0] excess_shifted;
  logic [8:0]  weight;

  assign excess         = {1'b0, p5_hg} - {1'b0, blend_start};
  assign excess_shifted = $signed(excess) >>> blend_shift;

  always_comb begin
    if (excess_shifted[16]) begin
      weight = 9'd0;
    end else if (excess_shifted[15:0] > 16'd256) begin
      weight = 9'd256;
    end else begin
      weight = excess_shifted[8:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    p6_scale_low  <= p5_lg * ratio[7:0];
    p6_scale_high <= p5_lg * ratio[15:8];
    p6_hg         <= p5_hg;
    p6_weight     <= weight;
  end

  // p7: scaled low gain and its distance from the high gain
  logic [20:0] scale_shifted;
  logic [19:0] scaled;
  logic [20:0] p7_spread;
  logic [15:0] p7_hg;
  logic [8:0]  p7_weight;

  assign scale_shifted = 21'((32'(p6_scale_low) + (32'(p6_scale_high) << 8) + 32'd1024) >> 11);
  assign scaled        = scale_shifted[20] ? 20'hfffff : scale_shifted[19:0];

  always_ff @(posedge lane_clk) begin
    p7_spread <= {1'b0, scaled} - {5'b0, p6_hg};
    p7_hg     <= p6_hg;
    p7_weight <= p6_weight;
  end

  // p8: weighted distance
  logic signed [20:0] spread;
  logic signed [9:0]  weight_signed;
  logic signed [29:0] blend_product;
  logic [29:0]        p8_blend;
  logic [15:0]        p8_hg;

  assign spread        = p7_spread;
  assign weight_signed = {1'b0, p7_weight};
  assign blend_product = spread * weight_signed;

  always_ff @(posedge lane_clk) begin
    p8_blend <= blend_product;
    p8_hg    <= p7_hg;
  end

  // p9: blend, vh (256 - w) + vs w rewritten as 256 vh + (vs - vh) w
  logic [19:0] fused;
  logic [19:0] p9_fused;

  assign fused = 20'((p8_blend + {6'b0, p8_hg, 8'b0} + 30'd128) >> 8);

  always_ff @(posedge lane_clk) begin
    p9_fused <= fused;
  end

  // p10: exponent of the fused value
  logic [3:0]  exponent;
  logic [3:0]  shift;
  logic [3:0]  p10_exponent;
  logic [3:0]  p10_shift;
  logic [19:0] p10_fused;

  always_comb begin
    exponent = 4'd0;
    shift    = 4'd0;
    for (int bit_index = 8; bit_index < 20; bit_index++) begin
      if (p9_fused[bit_index]) begin
        exponent = 4'(bit_index - 7);
        shift    = 4'(bit_index - 8);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    p10_exponent <= exponent;
    p10_shift    <= shift;
    p10_fused    <= p9_fused;
  end

  // p11: log code
  logic [7:0] mantissa;

  assign mantissa = 8'(p10_fused >> p10_shift);

  always_ff @(posedge lane_clk) begin
    p11_y <= {p10_exponent, mantissa};
  end

endmodule
