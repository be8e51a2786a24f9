module hdrc_gain
  import hdrc_pkg::*;
#(
  parameter int COEF_WIDTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gain_enable,
  input  tag_t        p0_tag,
  output logic [63:0] p3_coef_hg,
  output logic [63:0] p3_coef_lg,
  input  logic        access_request,
  input  logic        access_hold,
  input  logic        access_write,
  input  logic        access_table,
  input  logic [10:0] access_pair,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  input  bist_t       bist,
  output logic [1:0]  bist_fail
);

  localparam logic [15:0] UNITY = 16'(1 << (COEF_WIDTH - 2));

  logic        p1_valid;
  logic        p2_valid;
  logic [63:0] table_hg;
  logic [63:0] table_lg;

  logic        access_slot;
  logic [1:0]  access_stage;
  logic [31:0] strobe_mask;
  logic        enable_hg;
  logic        enable_lg;
  logic        write_now;
  logic [9:0]  table_addr;
  logic [63:0] table_mask;
  logic        unused_tag;

  assign unused_tag = ^{p0_tag.first, p0_tag.ob, p0_tag.line, p0_tag.frame_start, p0_tag.line_end, p0_tag.frame_end, p0_tag.groups};

  // an access takes a cycle without a pixel read, which is known from p0
  assign access_slot = access_request & ~access_hold & ~access_ack & ~(|access_stage) & ~p0_tag.valid;

  assign strobe_mask = {{8{access_wstrb[3]}}, {8{access_wstrb[2]}}, {8{access_wstrb[1]}}, {8{access_wstrb[0]}}};
  assign table_mask  = access_pair[0] ? {strobe_mask, 32'b0} : {32'b0, strobe_mask};
  assign table_addr  = p0_tag.valid ? p0_tag.group : access_pair[10:1];
  assign enable_hg   = p0_tag.valid | (access_slot & ~access_table);
  assign enable_lg   = p0_tag.valid | (access_slot & access_table);
  assign write_now   = access_slot & access_write;

  hdrc_sram_1p_1024x64 u_gain_ram_hg (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable_hg),
    .write     (write_now),
    .addr      (table_addr),
    .wdata     ({access_wdata, access_wdata}),
    .wmask     (table_mask),
    .rdata     (table_hg),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  hdrc_sram_1p_1024x64 u_gain_ram_lg (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable_lg),
    .write     (write_now),
    .addr      (table_addr),
    .wdata     ({access_wdata, access_wdata}),
    .wmask     (table_mask),
    .rdata     (table_lg),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  // access handshake: a write is acknowledged with the macro write, so a reset request
  // that follows can no longer turn a performed write into an error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage <= 2'b00;
      access_ack   <= 1'b0;
    end else begin
      access_stage <= {access_stage[0], access_slot & ~access_write};
      access_ack   <= access_request & (access_ack | access_stage[1] | write_now);
    end
  end

  always_ff @(posedge clk) begin
    if (access_stage[1]) begin
      case ({access_table, access_pair[0]})
        2'b00:   access_rdata <= table_hg[31:0];
        2'b01:   access_rdata <= table_hg[63:32];
        2'b10:   access_rdata <= table_lg[31:0];
        default: access_rdata <= table_lg[63:32];
      endcase
    end
  end

  // coefficients, unity while gains are off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= p0_tag.valid;
      p2_valid <= p1_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (gain_enable && p2_valid) begin
        p3_coef_hg[16*lane +: 16] <= table_hg[16*lane +: 16];
        p3_coef_lg[16*lane +: 16] <= table_lg[16*lane +: 16];
      end else begin
        p3_coef_hg[16*lane +: 16] <= UNITY;
        p3_coef_lg[16*lane +: 16] <= UNITY;
      end
    end
  end

endmodule
