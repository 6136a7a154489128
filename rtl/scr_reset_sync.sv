// ----------------------------------------------------------------------
// scr_reset_sync.sv
// Reset synchronizer with retimed release
// ----------------------------------------------------------------------

module scr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] sync_n;
  logic [1:0] retime_n;

  // Asynchronous assertion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_n <= 2'b00;
    end
    else begin
      sync_n[0] <= 1'b1;
      sync_n[1] <= sync_n[0];
    end
  end

  // Two plain flops, so that assertion and release are both timed from clk
  always_ff @(posedge clk) begin
    retime_n[0] <= sync_n[1];
    retime_n[1] <= retime_n[0];
  end

  // Test bypass
  assign rst = scan_mode ? ~rst_n : ~retime_n[1];

endmodule
