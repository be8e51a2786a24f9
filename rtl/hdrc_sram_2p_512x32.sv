module hdrc_sram_2p_512x32
  import hdrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  input  bist_t       bist,
  output logic        bist_fail
);

  logic        read_access;
  logic        write_access;
  logic [31:0] macro_dout;
  logic [31:0] unused_port_b_dout;
  logic        bist_in_range;
  logic        bist_read_port;
  logic        bist_write_port;
  logic [1:0]  bist_read_delay;

  // functional ports, dropped while the sequencer holds
  assign read_access  = read_enable & ~bist.hold;
  assign write_access = write_enable & ~bist.hold;

  // the upper half of the bist address space is not present
  assign bist_in_range = ~bist.addr[9];

  // bist reads on port a, writes on port b
  assign bist_read_port  = bist_in_range & bist.men & bist.ren;
  assign bist_write_port = bist_in_range & bist.men & bist.wen;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_access),
    .A_WEN       (1'b0),
    .A_REN       (read_access),
    .A_ADDR      (read_addr),
    .A_DIN       (32'b0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'b0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.select),
    .A_BIST_MEN  (bist_read_port),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read_port),
    .A_BIST_ADDR (bist.addr[8:0]),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0),
    .B_CLK       (clk),
    .B_MEN       (write_access),
    .B_WEN       (write_access),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b_dout),
    .B_BM        (wmask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist.select),
    .B_BIST_MEN  (bist_write_port),
    .B_BIST_WEN  (bist_write_port),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist.addr[8:0]),
    .B_BIST_DIN  ({32{bist.data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read capture at the macro pins
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // bist compare, two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_delay <= 2'b00;
      bist_fail       <= 1'b0;
    end else begin
      bist_read_delay <= {bist_read_delay[0], bist.select & bist_read_port};
      if (bist.check && bist_read_delay[1] && rdata != {32{bist.expect_data}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
