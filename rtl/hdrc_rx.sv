module hdrc_rx
  import hdrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] pix_data,
  input  logic        pix_fv,
  input  logic        pix_lv,
  input  logic        pix_ob,
  input  logic        accept,
  input  logic        stop,
  output logic        frame_start,
  output tag_t        p0_tag,
  output logic [95:0] p0_data
);

  logic        fv_q;
  logic        in_frame;
  logic        line_started;
  logic [10:0] group_count;
  logic [11:0] line_index;
  logic [1:0]  end_delay;
  logic        fv_low_seen;
  logic [4:0]  quiet_count;
  logic        start_pending;

  logic        rise_now;
  logic        settled;
  logic        start_request;
  logic        start_now;
  logic        frame_active;
  logic        valid_now;
  logic        first_now;
  logic        line_end_now;
  logic        frame_end_now;
  logic [11:0] line_now;

  // A rise of pix_fv waits until 32 cycles after the last valid cycle, so that the previous
  // frame's last line has been closed by every unit before the start changes their state. The
  // next frame's first valid cycle cannot come earlier, so the wait never delays a pixel.
  assign rise_now      = pix_fv & ~fv_q;
  assign settled       = quiet_count == 5'd31;
  assign start_request = (rise_now | start_pending) & pix_fv & settled;
  assign start_now     = start_request & accept;

  // frame and line decisions from the pins
  assign frame_active  = in_frame | start_now;
  assign valid_now     = frame_active & ~stop & pix_fv & pix_lv & ~group_count[10];
  assign first_now     = valid_now & (group_count == 11'd0);
  assign line_end_now  = p0_tag.valid & ~valid_now;
  assign frame_end_now = in_frame & end_delay[1] & (fv_low_seen | ~pix_fv);

  // the line index advances at the first pixel of every later line
  always_comb begin
    line_now = line_index;
    if (start_now) begin
      line_now = 12'd0;
    end
    if (first_now && line_started && !start_now) begin
      line_now = line_index + 12'd1;
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fv_q          <= 1'b1;
      in_frame      <= 1'b0;
      line_started  <= 1'b0;
      group_count   <= 11'd0;
      line_index    <= 12'd0;
      end_delay     <= 2'b00;
      fv_low_seen   <= 1'b0;
      quiet_count   <= 5'd31;
      start_pending <= 1'b0;
    end else begin
      fv_q <= pix_fv;

      if (stop) begin
        in_frame <= 1'b0;
      end else if (start_request) begin
        in_frame <= accept;
      end else if (frame_end_now) begin
        in_frame <= 1'b0;
      end

      // a low pix_fv in any of the four cycles after a line's last valid cycle ends the frame
      if (valid_now) begin
        fv_low_seen <= 1'b0;
      end else if (!pix_fv) begin
        fv_low_seen <= 1'b1;
      end

      if (valid_now) begin
        quiet_count <= 5'd0;
      end else if (!settled) begin
        quiet_count <= quiet_count + 5'd1;
      end

      start_pending <= (rise_now | start_pending) & pix_fv & ~settled & ~stop;

      if (start_now) begin
        line_started <= first_now;
      end else if (first_now) begin
        line_started <= 1'b1;
      end

      if (!(pix_fv && pix_lv)) begin
        group_count <= 11'd0;
      end else if (valid_now) begin
        group_count <= group_count + 11'd1;
      end

      line_index <= line_now;
      end_delay  <= {end_delay[0], p0_tag.line_end};
    end
  end

  // p0 tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_tag <= '0;
    end else begin
      p0_tag.valid       <= valid_now;
      p0_tag.first       <= first_now;
      p0_tag.group       <= group_count[9:0];
      p0_tag.line        <= line_now;
      p0_tag.frame_start <= start_now;
      p0_tag.line_end    <= line_end_now;
      p0_tag.frame_end   <= frame_end_now;

      if (first_now) begin
        p0_tag.ob <= pix_ob;
      end

      if (line_end_now) begin
        p0_tag.groups <= group_count;
      end
    end
  end

  assign frame_start = p0_tag.frame_start;

  // pixel registers at the pins
  always_ff @(posedge clk) begin
    p0_data <= pix_data;
  end

endmodule
