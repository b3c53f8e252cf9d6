// Valid and ready rules of one core port.
module handshake_checker
  import cowbell_tb_pkg::*;
#(
  parameter int    WIDTH = 1,
  parameter string NAME = "port",
  parameter bit    QUIET_VALID = 1,
  parameter bit    QUIET_READY = 0
) (
  input logic             clk,
  input logic             quiet,
  input logic             skip,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data
);

  bit               waiting = 0;
  logic [WIDTH-1:0] held = '0;

  always @(posedge clk) begin
    if (quiet && QUIET_VALID && valid !== 1'b0)
      bench_error($sformatf("%s valid is %b in reset", NAME, valid));
    if (quiet && QUIET_READY && ready !== 1'b0)
      bench_error($sformatf("%s ready is %b in reset", NAME, ready));

    if (!skip) begin
      if ($isunknown(valid) || $isunknown(ready))
        bench_error($sformatf("%s valid or ready is unknown", NAME));
      else if (valid && $isunknown(data))
        bench_error($sformatf("%s data is unknown while valid", NAME));
      if (waiting && valid !== 1'b1)
        bench_error($sformatf("%s valid fell before the transfer", NAME));
      else if (waiting && data !== held)
        bench_error($sformatf("%s data changed before the transfer", NAME));
    end

    waiting <= !skip && valid === 1'b1 && ready !== 1'b1;
    held <= data;
  end

endmodule
