// ----------------------------------------------------------------------
// scr_tb_if.sv
// Testbench port bundle, edge counts and reset windows
// ----------------------------------------------------------------------

`timescale 1ns/1ps

interface scr_tb_if (input logic clk, input logic ring_clk);

  // ----------------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------------

  logic         rst_n          = 1'b1;
  logic         ring_rst_n     = 1'b1;
  logic         hdr_valid;
  logic [447:0] hdr_data;
  logic         res_valid;
  logic [127:0] res_data;
  logic         inst_valid;
  logic         inst_ready;
  logic [191:0] inst_data;
  logic         cmpl_valid;
  logic [7:0]   cmpl_data;
  logic         ring_in_valid  = 1'b0;
  logic [15:0]  ring_in_data   = 16'h0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  // ----------------------------------------------------------------------
  // Edge counts
  // ----------------------------------------------------------------------

  // Both counts change with a nonblocking assignment, so a process on the
  // rising edge reads the number of the previous edge and a process on the
  // falling edge reads the number of the edge just passed.
  longint cycle      = 0;
  longint ring_cycle = 0;

  always @(posedge clk)      cycle      <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ----------------------------------------------------------------------
  // Reset windows
  // ----------------------------------------------------------------------

  // The internal reset asserts at the second edge after the pin falls and
  // releases at the fourth edge after it rises. The core then holds its
  // reset through the 128-cycle sweep, so the first header is taken at
  // core_ready_edge.
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  longint core_assert_edge = -1;
  longint core_ready_edge  = NEVER;
  longint ring_assert_edge = -1;
  longint ring_ready_edge  = NEVER;
  int     core_resets      = 0;
  int     ring_resets      = 0;

  always @(negedge rst_n) begin
    core_assert_edge = cycle + 2;
    core_ready_edge  = NEVER;
    core_resets++;
  end

  always @(posedge rst_n) begin
    if (core_resets > 0) core_ready_edge = cycle + 4 + 128 + 1;
  end

  always @(negedge ring_rst_n) begin
    ring_assert_edge = ring_cycle + 2;
    ring_ready_edge  = NEVER;
    ring_resets++;
  end

  always @(posedge ring_rst_n) begin
    if (ring_resets > 0) ring_ready_edge = ring_cycle + 4 + 1;
  end

  // Outputs loaded at this edge show the reset state.
  function automatic bit core_out_reset(longint edge_index);
    return core_assert_edge >= 0 && edge_index > core_assert_edge && edge_index < core_ready_edge;
  endfunction

  // A header sampled at this edge is lost or refused.
  function automatic bit core_header_lost(longint edge_index);
    return core_assert_edge >= 0 && edge_index > core_assert_edge - 18 && edge_index < core_ready_edge;
  endfunction

  function automatic bit ring_out_reset(longint edge_index);
    return ring_assert_edge >= 0 && edge_index > ring_assert_edge && edge_index < ring_ready_edge;
  endfunction

  // ----------------------------------------------------------------------
  // Error reporting
  // ----------------------------------------------------------------------

  int    errors    = 0;
  string section   = "set-up";
  int    max_print = 40;

  function automatic void fail(string check, string message);
    errors++;
    if (errors <= max_print) begin
      $display("ERROR %s: %s (cycle %0d, ring cycle %0d, section \"%s\")",
               check, message, cycle, ring_cycle, section);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s (cycle %0d)", message, cycle);
  endfunction

endinterface
