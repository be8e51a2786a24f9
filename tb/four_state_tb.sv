`timescale 1ns/1ps

module four_state_tb;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
`ifdef SKIP_RESET
  localparam logic RESET_LEVEL = 1'b1;
`else
  localparam logic RESET_LEVEL = 1'b0;
`endif

  logic         rst_n = RESET_LEVEL;
  logic         axi_rst_n = RESET_LEVEL;
  logic [95:0]  pix_data = '0;
  logic         pix_fv = 1'b0;
  logic         pix_lv = 1'b0;
  logic         pix_ob = 1'b0;
  logic [127:0] cod_data;
  logic         cod_valid;
  logic         cod_ready = 1'b1;
  logic         cod_eol;
  logic         cod_eof;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hf;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [15:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic         axi_irq;
  logic [7:0]   scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  larch_hdrc dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .pix_data    (pix_data),
    .pix_fv      (pix_fv),
    .pix_lv      (pix_lv),
    .pix_ob      (pix_ob),
    .cod_data    (cod_data),
    .cod_valid   (cod_valid),
    .cod_ready   (cod_ready),
    .cod_eol     (cod_eol),
    .cod_eof     (cod_eof),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_irq     (axi_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out),
    .mbist_en    (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    axi_clk <= ~axi_clk;
  end

  // control outputs, and the coded word whenever it is valid
  logic checking = 1'b0;
  integer unknown = 0;
  integer words = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ((^{cod_valid, cod_eol, cod_eof, axi_awready, axi_wready, axi_bvalid, axi_arready,
             axi_rvalid, axi_irq, mbist_done, mbist_fail, scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10) $display("unknown control output at %0t", $time);
      end
      if (cod_valid === 1'b1 && (^{cod_data, cod_eol, cod_eof}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10) $display("unknown coded word at %0t", $time);
      end
      if (cod_valid === 1'b1 && cod_ready === 1'b1) begin
        words = words + 1;
      end
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    axi_awaddr  <= address;
    axi_wdata   <= data;
    axi_awvalid <= 1'b1;
    axi_wvalid  <= 1'b1;
    @(posedge axi_clk);
    while (!(axi_awready && axi_wready)) @(posedge axi_clk);
    axi_awvalid <= 1'b0;
    axi_wvalid  <= 1'b0;
    while (!axi_bvalid) @(posedge axi_clk);
  endtask

  task automatic send_line(input integer groups, input logic ob);
    for (integer group = 0; group < groups; group++) begin
      @(posedge clk);
      pix_lv   <= 1'b1;
      pix_ob   <= ob;
      pix_data <= {$random, $random, $random};
    end
    @(posedge clk);
    pix_lv <= 1'b0;
    repeat (40) @(posedge clk);
  endtask

  integer line;

  initial begin
    // memories and flops start unknown, and checking starts once both resets have acted
    repeat (12) @(posedge clk);
    checking = 1'b1;
    repeat (20) @(posedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (16) @(posedge clk);

    // a frame that starts with optical-black lines
    axi_write(16'h0004, 32'h1);
    repeat (8) @(posedge clk);
    pix_fv <= 1'b1;
    for (line = 0; line < 6; line++) begin
      send_line(64, line < 2);
    end
    pix_fv <= 1'b0;
    repeat (400) @(posedge clk);

    if (words == 0) begin
      unknown = unknown + 1;
      $display("no coded word seen");
    end
    if (unknown == 0) $display("FOUR-STATE PASS words=%0d", words);
    else $display("FOUR-STATE FAIL unknown=%0d words=%0d", unknown, words);
    $finish;
  end

endmodule
