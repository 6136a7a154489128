// ----------------------------------------------------------------------
// fakeregfile_32x46.v
// Simulation model of the 32x46 two-port register file
// ----------------------------------------------------------------------

module fakeregfile_32x46 (
  input              rclk,
  input              ren_in,
  input      [4:0]   raddr_in,
  output reg [45:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input      [4:0]   waddr_in,
  input      [45:0]  wdata_in,
  input      [45:0]  wmask_in
);

  reg [45:0] mem [0:31];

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
      rdata_out <= {46{1'bx}};
    end
    else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
