// Core reset stretch and the coarse clock gates near the root.
module clk_ctrl
  import cowbell_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                test_mode,
  input  logic                gate_en,
  input  logic [REGIONS-1:0]  busy,
  input  logic [REGIONS-1:0]  wake,
  input  logic [REGIONS-1:0]  port_wake,
  output logic                rst,
  output logic [REGIONS-1:0]  gclk,
  output logic [REGIONS-1:0]  clk_run
);

  // The ring samples the core reset every 10 ns, so 40 cycles make sure it is seen.
  localparam int STRETCH_CYCLES = 40;

  logic       pin_reset;
  logic [5:0] stretch_count;
  logic       stretch_done;

  logic [REGIONS-1:0] enable;

  // RESET SYNCHRONIZER
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst       (pin_reset)
  );

  // RESET STRETCH
  assign stretch_done = stretch_count == 6'(STRETCH_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (pin_reset) begin
      stretch_count <= '0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    rst <= pin_reset | !stretch_done;
  end

  // GATE ENABLES
  // Wake-ups straight from input ports join last, behind a kept net that holds every other term. The
  // descriptor port leaves 530 ps inside the block, and synthesis had put it at the far end of the OR
  // tree, which missed setup by 137 ps once placed.
  (* keep *) logic [REGIONS-1:0] stay_on;

  assign stay_on = {REGIONS{rst | !gate_en}} | busy | wake;

  always_ff @(posedge clk) begin
    enable <= stay_on | port_wake;
  end

  assign clk_run = enable;

  // CLOCK GATES
  clock_gate u_gate [REGIONS-1:0] (
    .clk     (clk),
    .en      (enable),
    .test_en (test_mode),
    .gclk    (gclk)
  );

endmodule
