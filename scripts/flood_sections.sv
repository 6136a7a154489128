// ----------------------------------------------------------------------
// flood_sections.sv
// Bench sections and stage-2 headers, cycle by cycle
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into the design for scripts/flood_window.py only. It reads the
// bench's section name by its full path and changes nothing.
module flood_sections (
  input logic clk,
  input logic hdr_valid,
  input logic s2_syn,
  input logic res_valid
);

  string section = "";

  always @(posedge clk) begin
    if (iasi_scr_tb.bus.section != section) begin
      section = iasi_scr_tb.bus.section;
      $display("SECTION %.3f %0d %s", $realtime, iasi_scr_tb.bus.cycle, section);
    end
    $display("CYCLE %.3f %0d %0d %0d %0d", $realtime, iasi_scr_tb.bus.cycle, hdr_valid, s2_syn, res_valid);
  end

endmodule

bind iasi_scr flood_sections u_flood_sections (
  .clk       (clk),
  .hdr_valid (hdr_valid),
  .s2_syn    (s2_syn),
  .res_valid (res_valid)
);
