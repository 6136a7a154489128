// ----------------------------------------------------------------------
// scr_context_ring.sv
// Header context delay line in three macros
// ----------------------------------------------------------------------

module scr_context_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s2_write,
  input  logic [8:0]  s2_vip,
  input  logic [31:0] s2_isn_base,
  input  logic [31:0] s2_reply_ack,
  input  logic [31:0] s2_csum_base,
  input  logic [23:0] s2_cookie_diff,
  input  logic        s2_window_ok,
  input  logic        s13_read,
  output logic [8:0]  s15_vip,
  output logic [31:0] s15_isn_base,
  output logic [31:0] s15_reply_ack,
  output logic [31:0] s15_csum_base,
  output logic [23:0] s15_cookie_diff,
  output logic        s15_window_ok
);

  localparam int CONTEXT_BITS = 130;

  // A word written at the end of cycle 2 is read at the end of cycle 13
  localparam logic [4:0] READ_LAG = 5'd11;

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  // Both pointers advance every cycle, so that the lag stays fixed while
  // the macros are only enabled for headers that carry a context
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= -READ_LAG;
    end
    else begin
      write_pointer <= write_pointer + 5'd1;
      read_pointer  <= read_pointer + 5'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  logic [137:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [137:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = {
    {(138 - CONTEXT_BITS){1'b0}},
    s2_window_ok,
    s2_cookie_diff,
    s2_csum_base,
    s2_reply_ack,
    s2_isn_base,
    s2_vip
  };

  scr_ram_context u_ram_context0 (
    .clk   (clk),
    .ren   (s13_read),
    .raddr (read_pointer),
    .rdata (read_word[45:0]),
    .wen   (s2_write),
    .waddr (write_pointer),
    .wdata (write_word[45:0])
  );

  scr_ram_context u_ram_context1 (
    .clk   (clk),
    .ren   (s13_read),
    .raddr (read_pointer),
    .rdata (read_word[91:46]),
    .wen   (s2_write),
    .waddr (write_pointer),
    .wdata (write_word[91:46])
  );

  scr_ram_context u_ram_context2 (
    .clk   (clk),
    .ren   (s13_read),
    .raddr (read_pointer),
    .rdata (read_word[137:92]),
    .wen   (s2_write),
    .waddr (write_pointer),
    .wdata (write_word[137:92])
  );

  // ----------------------------------------------------------------------
  // Cycle 14: read data register
  // ----------------------------------------------------------------------

  logic                    s14_read;
  logic                    output_clk;
  logic [CONTEXT_BITS-1:0] s15_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      s14_read <= 1'b0;
    end
    else begin
      s14_read <= s13_read;
    end
  end

  scr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (s14_read),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    s15_word <= read_word[CONTEXT_BITS-1:0];
  end

  assign s15_vip         = s15_word[8:0];
  assign s15_isn_base    = s15_word[40:9];
  assign s15_reply_ack   = s15_word[72:41];
  assign s15_csum_base   = s15_word[104:73];
  assign s15_cookie_diff = s15_word[128:105];
  assign s15_window_ok   = s15_word[129];

endmodule
