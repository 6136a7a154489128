// ----------------------------------------------------------------------
// scr_tb_player.sv
// Player of the reference model's case files
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scr_tb_player (
  scr_tb_if              bus,
  output logic           hdr_valid,
  output logic [447:0]   hdr_data,
  output logic           inst_ready,
  output logic           cmpl_valid,
  output logic [7:0]     cmpl_data
);

  import scr_tb_pkg::*;

  logic [127:0] expected_results[$];
  longint       total_results    = -1;
  longint       total_installs   = -1;
  bit           in_segment       = 1'b0;
  logic [15:0]  guard            = 16'h0;
  logic [31:0]  control          = 32'h0;
  bit           window_pending   = 1'b0;
  bit           saturate_pending = 1'b0;
  bit           window_open      = 1'b0;
  longint       window_start     = -1;
  longint       window_end       = -1;
  longint       saturate_start   = -1;
  longint       last_header_edge = -1;
  realtime      window_start_ns  = 0.0;
  realtime      window_end_ns    = 0.0;

  initial begin
    hdr_valid  = 1'b0;
    hdr_data   = '0;
    inst_ready = 1'b1;
    cmpl_valid = 1'b0;
    cmpl_data  = '0;
  end

  // ----------------------------------------------------------------------
  // Stimulus of one cycle
  // ----------------------------------------------------------------------

  task automatic drive(input logic valid, input logic [447:0] data, input logic ready,
                       input logic completion, input logic [7:0] tag_status);
    @(negedge bus.clk);
    hdr_valid  = valid;
    hdr_data   = data;
    inst_ready = ready;
    cmpl_valid = completion;
    cmpl_data  = tag_status;
    if (!valid) return;

    last_header_edge = bus.cycle + 1;
    if (window_pending) begin
      window_pending  = 1'b0;
      window_open     = 1'b1;
      window_start    = last_header_edge;
      window_start_ns = $realtime;
    end
    if (saturate_pending) begin
      saturate_pending = 1'b0;
      saturate_start   = last_header_edge;
    end
    if (expected_results.size() == 0) begin
      bus.fail("check_case_result", "the case gives more headers than expected results");
      return;
    end
    iasi_scr_tb.u_checks.attach(exact(expected_results.pop_front()));
  endtask

  task automatic idle(input longint cycles);
    for (longint i = 0; i < cycles; i++) drive(1'b0, '0, 1'b1, 1'b0, 8'h0);
  endtask

  task automatic drain();
    longint limit;
    int     quiet;
    limit = bus.cycle + 200000;
    quiet = 0;
    while (quiet < 64 || iasi_scr_tb.u_checks.outstanding() > 0) begin
      idle(1);
      quiet++;
      if (bus.cycle > limit) begin
        bus.fail("check_case_drain", "expected results or records still outstanding");
        break;
      end
    end
    if (window_open) begin
      window_open   = 1'b0;
      window_end    = last_header_edge;
      window_end_ns = $realtime;
    end
    in_segment = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------

  task automatic load_expected(input string path);
    int           fd;
    string        token;
    string        rest;
    logic [127:0] result;
    logic [191:0] record;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      bus.fail("check_case_file", {"cannot open ", path});
      return;
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
      end else if (token == "E") begin
        void'($fscanf(fd, "%h", result));
        expected_results.push_back(result);
      end else if (token == "I") begin
        void'($fscanf(fd, "%h", record));
        iasi_scr_tb.u_checks.case_records.push_back(record);
      end else if (token == "N") begin
        void'($fscanf(fd, "%h %h", total_results, total_installs));
      end else begin
        bus.fail("check_case_file", {"unknown line in ", path, ": ", token});
        void'($fgets(rest, fd));
      end
    end
    $fclose(fd);
    if (total_results < 0) bus.fail("check_case_file", {"no totals line in ", path});
  endtask

  task automatic play(input string base);
    int           fd;
    string        token;
    string        rest;
    logic         valid;
    logic [447:0] data;
    logic         ready;
    logic         completion;
    logic [7:0]   tag_status;
    logic [15:0]  address;
    logic [31:0]  value;
    logic [31:0]  read_value;
    bit           guard_written;

    load_expected({base, ".exp"});
    fd = $fopen({base, ".stim"}, "r");
    if (fd == 0) begin
      bus.fail("check_case_file", {"cannot open ", base, ".stim"});
      return;
    end
    iasi_scr_tb.u_checks.keep_edges = 1'b1;
    iasi_scr_tb.reset_both();
    guard_written = 1'b0;

    while ($fscanf(fd, "%s", token) == 1) begin
      if (token.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
        if (rest.len() > 1) bus.section = rest.substr(1, rest.len() - 2);
        if (bus.section.substr(0, 11) == "stream start") window_pending = 1'b1;
        if (bus.section.substr(0, 15) == "saturating phase") saturate_pending = 1'b1;
        continue;
      end
      if (!guard_written) begin
        guard_written = 1'b1;
        guard = 16'h0;
        if (token == "G") void'($fscanf(fd, "%h", guard));
        iasi_scr_tb.u_ring.write_reg(REG_ADMIT_GUARD, {16'h0, guard}, "check_case_write", 64);
        if (token == "G") continue;
      end

      case (token)
        "S": begin
          void'($fscanf(fd, "%h %h %h %h %h", valid, data, ready, completion, tag_status));
          in_segment = 1'b1;
          drive(valid, data, ready, completion, tag_status);
        end
        "D": begin
          void'($fscanf(fd, "%h", value));
          in_segment = 1'b1;
          idle(longint'(value));
        end
        "W": begin
          void'($fscanf(fd, "%h %h", address, value));
          if (in_segment) drain();
          iasi_scr_tb.u_ring.write_reg(address, value, "check_case_write", 64);
          if (address == REG_ADMIT_GUARD) guard = value[15:0];
          if (address == REG_CONTROL) begin
            if (value[0] && !control[0]) idle(longint'(guard) + 64);
            control = value;
          end
        end
        "R": begin
          void'($fscanf(fd, "%h %h", address, value));
          if (in_segment) drain();
          iasi_scr_tb.u_ring.read_reg(address, read_value, "check_case_read", 64);
          if (read_value !== value) begin
            bus.fail("check_case_read", $sformatf("register %h reads %h, the case expects %h", address,
                     read_value, value));
          end
        end
        default: begin
          bus.fail("check_case_file", {"unknown stimulus line ", token});
          void'($fgets(rest, fd));
        end
      endcase
    end
    $fclose(fd);
    drain();
    bus.section = "end of case";

    if (expected_results.size() != 0) begin
      bus.fail("check_case_result", $sformatf("%0d expected results never arrived", expected_results.size()));
    end
    if (iasi_scr_tb.u_checks.case_records.size() != 0) begin
      bus.fail("check_case_install", $sformatf("%0d expected install records never transferred",
               iasi_scr_tb.u_checks.case_records.size()));
    end
    if (iasi_scr_tb.u_checks.results_total != total_results ||
        iasi_scr_tb.u_checks.transfers_total != total_installs) begin
      bus.fail("check_case_totals", $sformatf("%0d results and %0d installs, the case gives %0d and %0d",
               iasi_scr_tb.u_checks.results_total, iasi_scr_tb.u_checks.transfers_total,
               total_results, total_installs));
    end
    if (window_start >= 0) report_figures();
  endtask

  // ----------------------------------------------------------------------
  // Figures of the measured window
  // ----------------------------------------------------------------------

  // The header rate counts results 18 edges behind the window's headers.
  // The install interval is the mean spacing of the transfers of records
  // whose headers fell in the saturating phase, or in the whole window
  // when the case marks no such phase.
  task automatic report_figures();
    longint results;
    longint first;
    longint last;
    longint count;
    longint from_edge;
    from_edge = (saturate_start >= 0) ? saturate_start : window_start;
    results   = 0;
    foreach (iasi_scr_tb.u_checks.result_edges[i]) begin
      if (iasi_scr_tb.u_checks.result_edges[i] >= window_start + longint'(LATENCY) &&
          iasi_scr_tb.u_checks.result_edges[i] <= window_end + longint'(LATENCY)) results++;
    end
    count = 0;
    first = -1;
    last  = -1;
    foreach (iasi_scr_tb.u_checks.transfer_edges[i]) begin
      if (iasi_scr_tb.u_checks.transfer_edges[i].header_edge >= from_edge &&
          iasi_scr_tb.u_checks.transfer_edges[i].header_edge <= window_end) begin
        if (first < 0) first = iasi_scr_tb.u_checks.transfer_edges[i].edge_index;
        last = iasi_scr_tb.u_checks.transfer_edges[i].edge_index;
        count++;
      end
    end
    $display("NOTE window: headers sampled at edges %0d to %0d, saturating phase from %0d, %0d installs in it",
             window_start, window_end, saturate_start, count);
    $display("FIGURE header_rate_pct %.2f", 100.0 * real'(results) / real'(window_end - window_start + 1));
    if (count > 1) $display("FIGURE install_interval_cycles %.3f", real'(last - first) / real'(count - 1));
    else bus.fail("check_workload_figures", "fewer than two installs in the measured phase");
    $display("FIGURE latency_cycles %0d", iasi_scr_tb.u_checks.latency_max);
    $display("FIGURE window_start_ns %.1f", window_start_ns);
    $display("FIGURE window_end_ns %.1f", window_end_ns);
    if (iasi_scr_tb.u_checks.latency_min != LATENCY || iasi_scr_tb.u_checks.latency_max != LATENCY) begin
      bus.fail("check_latency", $sformatf("latency from %0d to %0d cycles", iasi_scr_tb.u_checks.latency_min,
               iasi_scr_tb.u_checks.latency_max));
    end
  endtask

endmodule
