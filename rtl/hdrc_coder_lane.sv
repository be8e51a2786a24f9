module hdrc_coder_lane
  import hdrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_request,
  input  logic        scan_en,
  input  logic [2:0]  next_step,
  input  logic        next_restart,
  input  tag_t        p11_tag,
  input  logic [11:0] p11_y,
  input  logic [11:0] up_center,
  input  logic [11:0] up_left,
  input  logic [3:0]  up_class,
  input  logic        up_usable,
  output tag_t        p13_tag,
  output logic [11:0] p13_recon,
  output logic [3:0]  p13_class,
  output tag_t        p14_tag,
  output logic [2:0]  p14_step,
  output logic        p14_restart,
  output logic [31:0] p14_code,
  output logic [5:0]  p14_length
);

  tag_t        p12_tag;
  logic        lane_clk;
  logic        gate_enable;

  logic [2:0]  line_step;
  logic        line_restart;
  logic [2:0]  step;
  logic        restart;
  logic        use_above;

  logic [7:0]  step_size;
  logic [6:0]  step_mask;
  logic [12:0] rounded;
  logic [12:0] rounded_floor;
  logic [13:0] rounded_below;
  logic [6:0]  rounded_fraction;
  logic [12:0] rounded_shifted;
  logic [11:0] base_high;
  logic [11:0] base_low;
  logic        keep_low;

  logic [11:0] prediction_first;
  logic        left_above_center;
  logic        left_below_center;
  logic [11:0] inverted_left;

  logic [11:0] recon;
  logic        left_above_recon;
  logic        left_below_recon;
  logic        recon_above_center;
  logic [11:0] lower;
  logic [11:0] upper;
  logic [11:0] gradient_sum;
  logic [10:0] gradient_carry;
  logic [11:0] gradient;
  logic [11:0] prediction_edge;
  logic [11:0] prediction;
  logic [6:0]  prediction_fraction;
  logic        borrow;
  logic [11:0] recon_next;

  logic [12:0] p12_rounded_shifted;
  logic [11:0] p12_prediction_shifted;
  logic        p12_borrow;
  logic        p12_use_above;
  logic [3:0]  p12_above_class;
  logic [2:0]  p12_step;
  logic        p12_restart;

  logic [13:0] residual;
  logic [12:0] mapped;
  logic [3:0]  magnitude_class;
  logic [3:0]  class_left;
  logic [3:0]  class_up;
  logic [3:0]  rice;

  logic [12:0] p13_mapped;
  logic [3:0]  p13_rice;
  logic [2:0]  p13_step;
  logic        p13_restart;

  logic [12:0] quotient;
  logic        escape;
  logic [12:0] remainder;
  logic [31:0] unary;
  logic [31:0] code;
  logic [5:0]  length;

  // lane clock, open while any stage holds a pixel or an event
  assign gate_enable = p11_tag.valid | p11_tag.frame_start | p11_tag.line_end | p11_tag.frame_end
                     | p12_tag.valid | p12_tag.frame_start | p12_tag.line_end | p12_tag.frame_end
                     | p13_tag.valid | p13_tag.frame_start | p13_tag.line_end | p13_tag.frame_end
                     | p14_tag.valid | p14_tag.frame_start | p14_tag.line_end | p14_tag.frame_end;

  // open while a reset is requested, so the gated flops are cleared even without
  // a reset edge. The request leads the reset by two cycles and comes from a flop,
  // so no reset path reaches the enable of a gate clocked ahead of its registers
  hdrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | reset_request),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // line parameters, taken at the first group
  assign step    = p11_tag.first ? next_step : line_step;
  assign restart = p11_tag.first ? next_restart : line_restart;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_step    <= 3'd0;
      line_restart <= 1'b1;
    end else if (p11_tag.first) begin
      line_step    <= next_step;
      line_restart <= next_restart;
    end
  end

  // quantizer terms independent of the fed-back value
  assign step_size        = 8'd1 << step;
  assign step_mask        = 7'(step_size - 8'd1);
  assign rounded          = {1'b0, p11_y} + {6'd0, step_size[7:1]};
  assign rounded_floor    = rounded & ~{6'd0, step_mask};
  assign rounded_fraction = rounded[6:0] & step_mask;
  assign rounded_below    = {1'b0, rounded_floor} - {6'd0, step_size};
  assign rounded_shifted  = rounded >> step;
  assign base_high        = rounded_floor[12] ? 12'hfff : rounded_floor[11:0];
  assign base_low         = rounded_below[12] ? 12'hfff : rounded_below[11:0];
  assign keep_low         = ~rounded_below[13];

  // predictor terms independent of the fed-back value
  assign use_above         = up_usable & ~restart;
  assign prediction_first  = use_above ? up_center : 12'd2048;
  assign left_above_center = up_left >= up_center;
  assign left_below_center = up_left <= up_center;
  assign inverted_left     = ~up_left;

  // prediction loop through recon
  assign left_above_recon   = up_left >= recon;
  assign left_below_recon   = up_left <= recon;
  assign recon_above_center = recon >= up_center;
  assign lower              = recon_above_center ? up_center : recon;
  assign upper              = recon_above_center ? recon : up_center;

  // a + b - c as a carry-save row, so b and c reach the adder as early as a
  assign gradient_sum   = recon ^ up_center ^ inverted_left;
  assign gradient_carry = (recon[10:0] & up_center[10:0]) | (recon[10:0] & inverted_left[10:0]) | (up_center[10:0] & inverted_left[10:0]);
  assign gradient       = gradient_sum + {gradient_carry, 1'b1};

  always_comb begin
    if (left_above_recon && left_above_center) begin
      prediction_edge = lower;
    end else if (left_below_recon && left_below_center) begin
      prediction_edge = upper;
    end else begin
      prediction_edge = gradient;
    end
  end

  always_comb begin
    if (p11_tag.first) begin
      prediction = prediction_first;
    end else if (use_above) begin
      prediction = prediction_edge;
    end else begin
      prediction = recon;
    end
  end

  // the reconstruction keeps the low bits of the prediction and the high bits
  // of y + h, less one step when the low bits borrow
  assign prediction_fraction = prediction[6:0] & step_mask;
  assign borrow              = prediction_fraction > rounded_fraction;

  always_comb begin
    if (borrow) begin
      recon_next = (base_low | {5'd0, prediction_fraction}) & {12{keep_low}};
    end else begin
      recon_next = base_high | {5'd0, prediction_fraction};
    end
  end

  // p12
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      p12_tag                <= '0;
      recon                  <= 12'd0;
      p12_rounded_shifted    <= 13'd0;
      p12_prediction_shifted <= 12'd0;
      p12_borrow             <= 1'b0;
      p12_use_above          <= 1'b0;
      p12_above_class        <= 4'd0;
      p12_step               <= 3'd0;
      p12_restart            <= 1'b0;
    end else begin
      p12_tag <= p11_tag;
      if (p11_tag.valid) begin
        recon                  <= recon_next;
        p12_rounded_shifted    <= rounded_shifted;
        p12_prediction_shifted <= prediction >> step;
        p12_borrow             <= borrow;
        p12_use_above          <= use_above;
        p12_above_class        <= up_class;
        p12_step               <= step;
        p12_restart            <= restart;
      end
    end
  end

  // residual index, mapping and class
  assign residual = {1'b0, p12_rounded_shifted} - {2'd0, p12_prediction_shifted} - {13'd0, p12_borrow};
  assign mapped   = 13'({residual[12:0], 1'b0} ^ {14{residual[13]}});

  always_comb begin
    magnitude_class = 4'd0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (mapped[bit_index]) begin
        magnitude_class = 4'(bit_index + 1);
      end
    end
  end

  // rice context
  assign class_left  = p12_tag.first ? 4'd2 : p13_class;
  assign class_up    = p12_use_above ? p12_above_class : class_left;
  assign rice        = 4'(({1'b0, class_left} + {1'b0, class_up} + 5'd1) >> 1);

  // p13
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      p13_tag     <= '0;
      p13_recon   <= 12'd0;
      p13_class   <= 4'd0;
      p13_mapped  <= 13'd0;
      p13_rice    <= 4'd0;
      p13_step    <= 3'd0;
      p13_restart <= 1'b0;
    end else begin
      p13_tag <= p12_tag;
      if (p12_tag.valid) begin
        p13_recon   <= recon;
        p13_class   <= magnitude_class;
        p13_mapped  <= mapped;
        p13_rice    <= rice;
        p13_step    <= p12_step;
        p13_restart <= p12_restart;
      end
    end
  end

  // length-limited rice code, escape at a quotient of 19
  assign quotient  = p13_mapped >> p13_rice;
  assign escape    = quotient >= 13'd19;
  assign remainder = p13_mapped & ~(13'h1fff << p13_rice);
  assign unary     = ~(32'hffff_ffff << quotient[4:0]);

  always_comb begin
    if (escape) begin
      code   = {p13_mapped, 19'h7_ffff};
      length = 6'd32;
    end else begin
      code   = unary | ({18'd0, remainder, 1'b0} << quotient[4:0]);
      length = {1'b0, quotient[4:0]} + {2'd0, p13_rice} + 6'd1;
    end
  end

  // p14
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      p14_tag     <= '0;
      p14_step    <= 3'd0;
      p14_restart <= 1'b0;
      p14_code    <= 32'd0;
      p14_length  <= 6'd0;
    end else begin
      p14_tag <= p13_tag;
      if (p13_tag.valid) begin
        p14_step    <= p13_step;
        p14_restart <= p13_restart;
        p14_code    <= code;
        p14_length  <= length;
      end
    end
  end

endmodule
