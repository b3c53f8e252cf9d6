// 256x64 single-port SRAM with registered inputs.
module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    ce_q <= ce;
    if (ce) begin
      we_q <= we;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

endmodule
