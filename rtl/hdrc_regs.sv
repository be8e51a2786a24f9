module hdrc_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        axi_reset_request,
  input  logic        core_reset_request,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_resp,
  output logic        irq,

  input  logic        frame_start,
  output logic        cfg_enable,
  output logic        cfg_bist_selftest,
  output logic [2:0]  cfg_iir_shift,
  output logic        cfg_gain_enable,
  output logic [15:0] cfg_blend_start,
  output logic [3:0]  cfg_blend_shift,
  output logic [15:0] cfg_overlap_low,
  output logic [15:0] cfg_overlap_high,
  output logic [23:0] cfg_ratio_count,
  output logic [15:0] cfg_ratio_min,
  output logic [15:0] cfg_ratio_max,
  output logic [15:0] cfg_ratio_init,
  output logic [17:0] cfg_line_budget,
  output logic [23:0] cfg_rate_threshold,
  output logic [2:0]  cfg_default_step,

  input  logic [15:0] ratio_value,
  input  logic        ratio_valid,
  input  logic        ratio_rejected,
  input  logic        line_lost,
  input  logic [2:0]  current_step,
  input  logic [14:0] bist_result,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_finished,
  input  logic        core_stopped,

  output logic        gain_request,
  output logic        gain_write,
  output logic        gain_table,
  output logic [10:0] gain_pair,
  output logic [31:0] gain_wdata,
  output logic [3:0]  gain_wstrb,
  input  logic        gain_ack,
  input  logic [31:0] gain_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h4C48_4443;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] ADDR_BLACK = 16'h000C;
  localparam logic [15:0] ADDR_BLEND = 16'h0010;
  localparam logic [15:0] ADDR_OVERLAP = 16'h0014;
  localparam logic [15:0] ADDR_RATIO_COUNT = 16'h0018;
  localparam logic [15:0] ADDR_RATIO_RANGE = 16'h001C;
  localparam logic [15:0] ADDR_RATIO_INIT = 16'h0020;
  localparam logic [15:0] ADDR_BUDGET = 16'h0024;
  localparam logic [15:0] ADDR_RATE = 16'h0028;
  localparam logic [15:0] ADDR_STATUS = 16'h0100;
  localparam logic [15:0] ADDR_LOST_LINES = 16'h0104;
  localparam logic [15:0] ADDR_RATIO = 16'h0108;
  localparam logic [15:0] ADDR_FRAME = 16'h010C;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0110;

  localparam logic [2:0]  RESET_IIR_SHIFT = 3'd4;
  localparam logic [19:0] RESET_BLEND = 20'h6_C000;
  localparam logic [31:0] RESET_OVERLAP = 32'hE000_2000;
  localparam logic [23:0] RESET_RATIO_COUNT = 24'h00_0400;
  localparam logic [31:0] RESET_RATIO_RANGE = 32'h8000_0800;
  localparam logic [15:0] RESET_RATIO_INIT = 16'h4000;
  localparam logic [17:0] RESET_LINE_BUDGET = 18'h0_6000;
  localparam logic [26:0] RESET_RATE = 27'h002_0000;

  // core registers

  logic        overflow;
  logic        rejected;
  logic        ratio_valid_held;
  logic        bist_done_held;
  logic        bist_fail_held;
  logic [15:0] lost_lines;
  logic [15:0] ratio_held;
  logic [11:0] frame_count;
  logic [2:0]  step_held;
  logic [14:0] bist_result_held;
  logic [1:0]  status_clear;
  logic [1:0]  status_clear_seen;
  logic [1:0]  clear_now;
  logic        finished_delay;
  logic        finished_held;
  logic        core_running;

  // w1c arrives as a two-cycle level from the axi side, so act on its first cycle
  assign clear_now = status_clear & ~status_clear_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow <= 1'b0;
      rejected <= 1'b0;
      ratio_valid_held <= 1'b0;
      bist_done_held <= 1'b0;
      bist_fail_held <= 1'b0;
      lost_lines <= 16'd0;
      ratio_held <= 16'd0;
      frame_count <= 12'd0;
      step_held <= 3'd0;
      bist_result_held <= 15'd0;
      status_clear_seen <= 2'b00;
      finished_delay <= 1'b0;
      finished_held <= 1'b0;
      core_running <= 1'b0;
    end else begin
      overflow <= (overflow & ~clear_now[0]) | line_lost;
      rejected <= (rejected & ~clear_now[1]) | ratio_rejected;
      ratio_valid_held <= ratio_valid;
      bist_done_held <= bist_done;
      bist_fail_held <= bist_fail;
      if (line_lost && lost_lines != 16'hFFFF) begin
        lost_lines <= lost_lines + 16'd1;
      end
      ratio_held <= ratio_value;
      if (frame_start) begin
        frame_count <= frame_count + 12'd1;
      end
      step_held <= current_step;
      bist_result_held <= bist_result;
      status_clear_seen <= status_clear;

      // stretch the pulse so that one axi edge sees it
      finished_delay <= bist_finished;
      finished_held <= bist_finished | finished_delay;

      // marks the first clock after the core reset, so that the reset net feeds no data input
      core_running <= 1'b1;
    end
  end

  // access decode

  logic [31:0] byte_mask;
  logic        waiting;
  logic        start;
  logic        core_side;
  logic        core_blocked;
  logic        gain_blocked;
  logic        config_hit;
  logic        core_hit;
  logic        gain_range;
  logic        gain_hit;

  assign byte_mask = {{8{reg_wstrb[3]}}, {8{reg_wstrb[2]}}, {8{reg_wstrb[1]}}, {8{reg_wstrb[0]}}};
  assign start = reg_request & ~reg_done & ~waiting & ~axi_reset_request;

  assign config_hit = (reg_addr[15:8] == 8'h00) & (reg_addr[1:0] == 2'b00) & (reg_addr <= ADDR_RATE);
  assign core_side = (reg_addr[15:8] == 8'h01) | gain_range;
  assign core_hit = (reg_addr[15:8] == 8'h01) & (reg_addr[1:0] == 2'b00) & (reg_addr <= ADDR_BIST_RESULT);
  assign gain_range = reg_addr[15:14] == 2'b10;
  assign gain_hit = gain_range & (reg_addr[1:0] == 2'b00);

  // after a bist run only the gain table stays closed, so the result can still be read
  assign core_blocked = core_reset_request | ~core_running;
  assign gain_blocked = core_blocked | core_stopped;

  // configuration registers

  logic [2:0]  ctrl;
  logic [1:0]  irq_enable;
  logic [2:0]  iir_shift;
  logic [19:0] blend;
  logic [31:0] overlap;
  logic [23:0] ratio_count;
  logic [31:0] ratio_range;
  logic [15:0] ratio_init;
  logic [17:0] line_budget;
  logic [26:0] rate;

  logic [31:0] config_rdata;
  logic [31:0] config_wdata;
  logic        config_write;
  logic        gain_clear;
  logic        config_clk;

  always_comb begin
    case (reg_addr)
      ADDR_ID: config_rdata = ID_VALUE;
      ADDR_CTRL: config_rdata = 32'(ctrl);
      ADDR_IRQ_ENABLE: config_rdata = 32'(irq_enable);
      ADDR_BLACK: config_rdata = 32'(iir_shift);
      ADDR_BLEND: config_rdata = 32'(blend);
      ADDR_OVERLAP: config_rdata = overlap;
      ADDR_RATIO_COUNT: config_rdata = 32'(ratio_count);
      ADDR_RATIO_RANGE: config_rdata = ratio_range;
      ADDR_RATIO_INIT: config_rdata = 32'(ratio_init);
      ADDR_BUDGET: config_rdata = 32'(line_budget);
      ADDR_RATE: config_rdata = 32'(rate);
      default: config_rdata = 32'd0;
    endcase
  end

  logic        bank_reset;

  assign config_wdata = (config_rdata & ~byte_mask) | (reg_wdata & byte_mask);
  assign config_write = start & reg_write & config_hit;
  assign gain_clear = finished_held;

  // the bank clock also runs in reset, so the presets load even where the reset starts low without an edge
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      bank_reset <= 1'b1;
    end else begin
      bank_reset <= 1'b0;
    end
  end

  hdrc_clock_gate u_config_gate (
    .clk         (axi_clk),
    .enable      (config_write | gain_clear | bank_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ctrl <= 3'd0;
      irq_enable <= 2'd0;
      iir_shift <= RESET_IIR_SHIFT;
      blend <= RESET_BLEND;
      overlap <= RESET_OVERLAP;
      ratio_count <= RESET_RATIO_COUNT;
      ratio_range <= RESET_RATIO_RANGE;
      ratio_init <= RESET_RATIO_INIT;
      line_budget <= RESET_LINE_BUDGET;
      rate <= RESET_RATE;
    end else begin
      if (config_write) begin
        case (reg_addr)
          ADDR_CTRL: ctrl <= config_wdata[2:0];
          ADDR_IRQ_ENABLE: irq_enable <= config_wdata[1:0];
          ADDR_BLACK: iir_shift <= config_wdata[2:0];
          ADDR_BLEND: blend <= config_wdata[19:0];
          ADDR_OVERLAP: overlap <= config_wdata;
          ADDR_RATIO_COUNT: ratio_count <= config_wdata[23:0];
          ADDR_RATIO_RANGE: ratio_range <= config_wdata;
          ADDR_RATIO_INIT: ratio_init <= config_wdata[15:0];
          ADDR_BUDGET: line_budget <= config_wdata[17:0];
          ADDR_RATE: rate <= config_wdata[26:0];
          default: ;
        endcase
      end

      // march c- has zeroed the gain table
      if (gain_clear) begin
        ctrl[1] <= 1'b0;
      end
    end
  end

  assign cfg_enable = ctrl[0];
  assign cfg_bist_selftest = ctrl[2];

  // shadow copy, loaded at the frame start

  logic shadow_clk;

  // open while a reset is requested, so the gated flops are cleared even without
  // a reset edge. The request leads the reset by two cycles and comes from a flop,
  // so no reset path reaches the enable of a gate clocked ahead of its registers
  hdrc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (frame_start | core_reset_request),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // cleared rather than preset, so that RATIO reads zero until a frame has loaded RATIO_INIT
  always_ff @(posedge shadow_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_gain_enable <= 1'b0;
      cfg_iir_shift <= 3'd0;
      cfg_blend_start <= 16'd0;
      cfg_blend_shift <= 4'd0;
      cfg_overlap_low <= 16'd0;
      cfg_overlap_high <= 16'd0;
      cfg_ratio_count <= 24'd0;
      cfg_ratio_min <= 16'd0;
      cfg_ratio_max <= 16'd0;
      cfg_ratio_init <= 16'd0;
      cfg_line_budget <= 18'd0;
      cfg_rate_threshold <= 24'd0;
      cfg_default_step <= 3'd0;
    end else begin
      cfg_gain_enable <= ctrl[1];
      cfg_iir_shift <= iir_shift;
      cfg_blend_start <= blend[15:0];
      cfg_blend_shift <= blend[19:16];
      cfg_overlap_low <= overlap[15:0];
      cfg_overlap_high <= overlap[31:16];
      cfg_ratio_count <= ratio_count;
      cfg_ratio_min <= ratio_range[15:0];
      cfg_ratio_max <= ratio_range[31:16];
      cfg_ratio_init <= ratio_init;
      cfg_line_budget <= line_budget;
      cfg_rate_threshold <= rate[23:0];
      cfg_default_step <= rate[26:24];
    end
  end

  // responses and gain-table bridge

  logic [31:0] core_rdata;

  always_comb begin
    case (reg_addr)
      ADDR_STATUS: core_rdata = {27'd0, bist_fail_held, bist_done_held, ratio_valid_held, rejected, overflow};
      ADDR_LOST_LINES: core_rdata = 32'(lost_lines);
      ADDR_RATIO: core_rdata = 32'(ratio_held);
      ADDR_FRAME: core_rdata = {17'd0, step_held, frame_count};
      ADDR_BIST_RESULT: core_rdata = 32'(bist_result_held);
      default: core_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= 32'd0;
      reg_resp <= RESP_OKAY;
      waiting <= 1'b0;
      gain_request <= 1'b0;
      gain_write <= 1'b0;
      gain_table <= 1'b0;
      gain_pair <= 11'd0;
      gain_wdata <= 32'd0;
      gain_wstrb <= 4'd0;
      status_clear <= 2'b00;
      irq <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      status_clear <= 2'b00;
      irq <= |({rejected, overflow} & irq_enable) & ~axi_reset_request;

      if (waiting) begin
        // an access that the core has performed answers okay, even if a reset request follows
        if (axi_reset_request || !reg_request) begin
          waiting <= 1'b0;
          gain_request <= 1'b0;
        end else if (gain_ack) begin
          waiting <= 1'b0;
          gain_request <= 1'b0;
          reg_done <= 1'b1;
          reg_resp <= RESP_OKAY;
          reg_rdata <= gain_write ? 32'd0 : gain_rdata;
        end else if (gain_blocked) begin
          waiting <= 1'b0;
          gain_request <= 1'b0;
          reg_done <= 1'b1;
          reg_resp <= RESP_SLVERR;
          reg_rdata <= 32'd0;
        end
      end else if (start) begin
        if ((core_side && core_blocked) || (gain_range && gain_blocked)) begin
          reg_done <= 1'b1;
          reg_resp <= RESP_SLVERR;
          reg_rdata <= 32'd0;
        end else if (gain_hit) begin
          // the previous handshake must have closed first
          if (!gain_ack) begin
            waiting <= 1'b1;
            gain_request <= 1'b1;
            gain_write <= reg_write;
            gain_table <= reg_addr[13];
            gain_pair <= reg_addr[12:2];
            gain_wdata <= reg_wdata;
            gain_wstrb <= reg_wstrb;
          end
        end else if (config_hit) begin
          reg_done <= 1'b1;
          reg_resp <= RESP_OKAY;
          reg_rdata <= reg_write ? 32'd0 : config_rdata;
        end else if (core_hit) begin
          reg_done <= 1'b1;
          reg_resp <= RESP_OKAY;
          reg_rdata <= reg_write ? 32'd0 : core_rdata;
          if (reg_write && reg_addr == ADDR_STATUS && reg_wstrb[0]) begin
            status_clear <= reg_wdata[1:0];
          end
        end else begin
          reg_done <= 1'b1;
          reg_resp <= RESP_DECERR;
          reg_rdata <= 32'd0;
        end
      end
    end
  end

endmodule
