// ----------------------------------------------------------------------
// fakeregfile_64x64.v
// Simulation model of the 64x64 two-port register file
// ----------------------------------------------------------------------

module fakeregfile_64x64 (
  input              rclk,
  input              ren_in,
  input      [5:0]   raddr_in,
  output reg [63:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input      [5:0]   waddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in
);

  reg [63:0] mem [0:63];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read during a write to the same address returns unknown data, because
  // the macro does not define it and the design must never use it
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= {64{1'bx}};
    end
    else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
