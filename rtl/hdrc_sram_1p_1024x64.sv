module hdrc_sram_1p_1024x64
  import hdrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  bist_t       bist,
  output logic        bist_fail
);

  logic        access;
  logic [63:0] macro_dout;
  logic        bist_read;
  logic [1:0]  bist_read_delay;

  // functional port, dropped while the sequencer holds
  assign access = enable & ~bist.hold;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (access & write),
    .A_REN       (access & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.select),
    .A_BIST_MEN  (bist.men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr),
    .A_BIST_DIN  ({64{bist.data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read capture at the macro pins
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // bist compare, two cycles after the read
  assign bist_read = bist.select & bist.men & bist.ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_delay <= 2'b00;
      bist_fail       <= 1'b0;
    end else begin
      bist_read_delay <= {bist_read_delay[0], bist_read};
      if (bist.check && bist_read_delay[1] && rdata != {64{bist.expect_data}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
