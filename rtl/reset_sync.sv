// Reset synchronizer with a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized too, because the scan flip-flops of the kit have no asynchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // bypass in test mode
  assign rst = test_mode ? !rst_n_in : !second_stage;

endmodule
