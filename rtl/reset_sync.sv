// Reset synchronizer.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized too, because the scan flip-flops of the kit have no asynchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst = !second_stage;

endmodule
