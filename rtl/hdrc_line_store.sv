module hdrc_line_store
  import hdrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  tag_t        p8_tag,
  output logic [47:0] up_center,
  output logic [47:0] up_left,
  output logic [15:0] up_class,
  output logic        up_usable,
  input  tag_t        p13_tag,
  input  logic [47:0] p13_recon,
  input  logic [15:0] p13_class,
  input  bist_t       bist,
  output logic [2:0]  bist_fail
);

  logic [1:0]  read_slot;
  logic [1:0]  read_slot_now;
  logic [1:0]  lines_seen;
  logic [1:0]  lines_seen_now;
  logic [10:0] read_length;
  logic        read_enable;
  logic [2:0]  read_select;
  logic [2:0]  capture_select;
  logic [2:0]  data_select;

  logic [1:0]  write_slot;
  logic [1:0]  write_slot_now;
  logic        write_enable;
  logic [63:0] write_data;
  logic [10:0] line_length [3];

  logic [2:0]  macro_enable;
  logic [2:0]  macro_write;
  logic [9:0]  macro_addr [3];
  logic [63:0] macro_rdata [3];
  logic [63:0] above;
  logic        unused_tag;

  assign unused_tag = ^{p8_tag.first, p8_tag.ob, p8_tag.line, p8_tag.frame_end, p8_tag.groups,
                       p13_tag.first, p13_tag.ob, p13_tag.line, p13_tag.frame_end};

  // p9 read of line n - 2 from macro (n + 1) mod 3
  assign read_slot_now  = p8_tag.frame_start ? 2'd1 : read_slot;
  assign lines_seen_now = p8_tag.frame_start ? 2'd0 : lines_seen;
  assign read_length    = line_length[read_slot_now];
  assign read_enable    = p8_tag.valid & lines_seen_now[1] & ({1'b0, p8_tag.group} < read_length);

  always_comb begin
    read_select = 3'b000;
    read_select[read_slot_now] = read_enable;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot  <= 2'd1;
      lines_seen <= 2'd0;
    end else begin
      read_slot  <= read_slot_now;
      lines_seen <= lines_seen_now;
      if (p8_tag.line_end) begin
        read_slot <= (read_slot_now == 2'd2) ? 2'd0 : read_slot_now + 2'd1;
        if (!lines_seen_now[1]) begin
          lines_seen <= lines_seen_now + 2'd1;
        end
      end
    end
  end

  // p14 write of line n to macro n mod 3
  assign write_slot_now = p13_tag.frame_start ? 2'd0 : write_slot;
  assign write_enable   = p13_tag.valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_word
    assign write_data[16*lane +: 16] = {p13_class[4*lane +: 4], p13_recon[12*lane +: 12]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot     <= 2'd0;
      line_length[0] <= 11'd0;
      line_length[1] <= 11'd0;
      line_length[2] <= 11'd0;
    end else begin
      write_slot <= write_slot_now;
      if (p13_tag.line_end) begin
        write_slot <= (write_slot_now == 2'd2) ? 2'd0 : write_slot_now + 2'd1;
        line_length[write_slot_now] <= p13_tag.groups;
      end
    end
  end

  // macros
  for (genvar slot = 0; slot < 3; slot++) begin : g_macro
    assign macro_write[slot]  = write_enable & (write_slot_now == slot);
    assign macro_enable[slot] = macro_write[slot] | read_select[slot];
    assign macro_addr[slot]   = macro_write[slot] ? p13_tag.group : p8_tag.group;
  end

  hdrc_sram_1p_1024x64 u_line_ram_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (macro_enable[0]),
    .write     (macro_write[0]),
    .addr      (macro_addr[0]),
    .wdata     (write_data),
    .wmask     ({64{1'b1}}),
    .rdata     (macro_rdata[0]),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  hdrc_sram_1p_1024x64 u_line_ram_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (macro_enable[1]),
    .write     (macro_write[1]),
    .addr      (macro_addr[1]),
    .wdata     (write_data),
    .wmask     ({64{1'b1}}),
    .rdata     (macro_rdata[1]),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  hdrc_sram_1p_1024x64 u_line_ram_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (macro_enable[2]),
    .write     (macro_write[2]),
    .addr      (macro_addr[2]),
    .wdata     (write_data),
    .wmask     ({64{1'b1}}),
    .rdata     (macro_rdata[2]),
    .bist      (bist),
    .bist_fail (bist_fail[2])
  );

  // the select follows the read by two cycles and stays clear when no read
  // was made, so words never written cannot reach the coder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_select <= 3'b000;
      data_select    <= 3'b000;
    end else begin
      capture_select <= read_select;
      data_select    <= capture_select;
    end
  end

  assign above = (macro_rdata[0] & {64{data_select[0]}})
               | (macro_rdata[1] & {64{data_select[1]}})
               | (macro_rdata[2] & {64{data_select[2]}});

  // the selected word is registered beside the coder lanes, so that the
  // prediction loop starts from flops and not from the macro columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_center <= 48'd0;
      up_class  <= 16'd0;
      up_usable <= 1'b0;
      up_left   <= 48'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        up_center[12*lane +: 12] <= above[16*lane +: 12];
        up_class[4*lane +: 4]    <= above[16*lane + 12 +: 4];
      end
      up_usable <= |data_select;
      up_left   <= up_center;
    end
  end

endmodule
