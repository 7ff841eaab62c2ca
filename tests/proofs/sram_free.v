// read data is left free in every cycle, and the miter ties the two copies' read data
// together only where their memories must hold the same words
module sram_256x34 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [33:0]  wdata,
  output [33:0]  rdata
);

  assign rdata = $anyseq;

endmodule

module sram_256x128 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  assign rdata = $anyseq;

endmodule
