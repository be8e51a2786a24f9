module hdrc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic request,
  output logic rst_out_n
);

  logic sync_first;
  logic sync_second;
  logic release_first;
  logic release_second;

  // two-stage synchronizer, no reset
  always_ff @(posedge clk) begin
    sync_first  <= rst_in_n;
    sync_second <= sync_first;
  end

  assign request = ~sync_second;

  // domain reset follows the request by two cycles
  always_ff @(posedge clk) begin
    release_first  <= sync_second;
    release_second <= release_first;
  end

  // test mode hands the reset to the tester
  assign rst_out_n = test_mode ? rst_in_n : release_second;

endmodule
