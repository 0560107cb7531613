// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic rst_sampled_n;

  // Sample the pin reset
  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_sampled_n)
  );

  // The tester drives reset directly in test mode
  assign rst_sync_n = test_mode ? rst_n : rst_sampled_n;

endmodule
