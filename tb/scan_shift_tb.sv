`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
  localparam real HALF_PERIOD = 20.0;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [127:0] cod_data;
  logic         cod_valid;
  logic         cod_eol;
  logic         cod_eof;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_irq;
  logic         mbist_done;
  logic         mbist_fail;

  larch_hdrc dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (1'b1),
    .axi_rst_n   (1'b1),
    .pix_data    (96'b0),
    .pix_fv      (1'b0),
    .pix_lv      (1'b0),
    .pix_ob      (1'b0),
    .cod_data    (cod_data),
    .cod_valid   (cod_valid),
    .cod_ready   (1'b1),
    .cod_eol     (cod_eol),
    .cod_eof     (cod_eof),
    .axi_awaddr  (16'b0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'b0),
    .axi_wstrb   (4'b0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_araddr  (16'b0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_irq     (axi_irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_en    (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // both clocks at the shift period, rising together
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) axi_clk = ~axi_clk;

  int length [CHAINS];
  int errors [CHAINS];
  int first_one [CHAINS];
  string lengths_file;

  // a single 1 in zeros, then a single 0 in ones, each longer than the chain
  function automatic logic pattern(int chain, int shift);
    int span;
    int phase;
    span = length[chain] + MARGIN;
    phase = shift % (2 * span);
    if (phase < span) begin
      return phase == chain + 1;
    end
    return phase != span + chain + 1;
  endfunction

  initial begin
    int cycles;
    int failed;
    logic expected;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN-SHIFT FAIL: no +lengths file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      errors[chain] = 0;
      first_one[chain] = -1;
    end
    $readmemh(lengths_file, length);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("SCAN-SHIFT FAIL: chain %0d has no length", chain);
        $finish;
      end
      if (3 * length[chain] + 2 * MARGIN > cycles) begin
        cycles = 3 * length[chain] + 2 * MARGIN;
      end
    end

    // shift count k is sampled after the k-th rising edge, just before new data is applied
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int shift = 1; shift <= cycles; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          expected = pattern(chain, shift - length[chain]);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: shift %0d gave %b, expected %b", chain, shift, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        if (scan_out[chain] === 1'b1 && first_one[chain] < 0 && shift > chain + 1) begin
          first_one[chain] = shift - chain - 1;
        end
        scan_in[chain] = pattern(chain, shift);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, walking one seen after %0d shifts, %0d mismatches in %0d shifts",
               chain, length[chain], first_one[chain], errors[chain], cycles - length[chain] + 1);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
