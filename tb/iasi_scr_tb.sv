// ----------------------------------------------------------------------
// iasi_scr_tb.sv
// Iasi-SCR top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module iasi_scr_tb;

  import scr_tb_pkg::*;
  import scr_tb_model_pkg::*;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  realtime period = 0.8333;
  logic    clk      = 1'b0;
  logic    ring_clk = 1'b0;
  bit      running  = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    while (running) begin
      #(period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    while (running) begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ----------------------------------------------------------------------
  // Design and bench units
  // ----------------------------------------------------------------------

  scr_tb_if bus (.clk(clk), .ring_clk(ring_clk));

  logic [16:0]  scan_out;
  bit           use_player = 1'b0;

  logic         player_hdr_valid;
  logic [447:0] player_hdr_data;
  logic         player_inst_ready;
  logic         player_cmpl_valid;
  logic [7:0]   player_cmpl_data;
  logic         traffic_hdr_valid;
  logic [447:0] traffic_hdr_data;
  logic         traffic_inst_ready;
  logic         traffic_cmpl_valid;
  logic [7:0]   traffic_cmpl_data;

  assign bus.hdr_valid  = use_player ? player_hdr_valid  : traffic_hdr_valid;
  assign bus.hdr_data   = use_player ? player_hdr_data   : traffic_hdr_data;
  assign bus.inst_ready = use_player ? player_inst_ready : traffic_inst_ready;
  assign bus.cmpl_valid = use_player ? player_cmpl_valid : traffic_cmpl_valid;
  assign bus.cmpl_data  = use_player ? player_cmpl_data  : traffic_cmpl_data;

  iasi_scr dut (
    .clk            (clk),
    .rst_n          (bus.rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (bus.ring_rst_n),
    .hdr_valid      (bus.hdr_valid),
    .hdr_data       (bus.hdr_data),
    .res_valid      (bus.res_valid),
    .res_data       (bus.res_data),
    .inst_valid     (bus.inst_valid),
    .inst_ready     (bus.inst_ready),
    .inst_data      (bus.inst_data),
    .cmpl_valid     (bus.cmpl_valid),
    .cmpl_data      (bus.cmpl_data),
    .ring_in_valid  (bus.ring_in_valid),
    .ring_in_data   (bus.ring_in_data),
    .ring_out_valid (bus.ring_out_valid),
    .ring_out_data  (bus.ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'h0),
    .scan_out       (scan_out)
  );

  scr_tb_checks  u_checks  (.bus(bus));
  scr_tb_ring    u_ring    (.bus(bus));
  scr_tb_runs    u_runs    (.bus(bus));
  scr_tb_resets  u_resets  (.bus(bus));
  scr_tb_hazards u_hazards (.bus(bus));

  scr_tb_player u_player (
    .bus        (bus),
    .hdr_valid  (player_hdr_valid),
    .hdr_data   (player_hdr_data),
    .inst_ready (player_inst_ready),
    .cmpl_valid (player_cmpl_valid),
    .cmpl_data  (player_cmpl_data)
  );

  scr_tb_traffic u_traffic (
    .bus        (bus),
    .hdr_valid  (traffic_hdr_valid),
    .hdr_data   (traffic_hdr_data),
    .inst_ready (traffic_inst_ready),
    .cmpl_valid (traffic_cmpl_valid),
    .cmpl_data  (traffic_cmpl_data)
  );

  // ----------------------------------------------------------------------
  // Resets and waits
  // ----------------------------------------------------------------------

  task automatic wait_cycles(input longint cycles);
    for (longint i = 0; i < cycles; i++) @(posedge clk);
  endtask

  task automatic wait_until_edge(input longint edge_index);
    while (bus.cycle + 1 < edge_index) @(negedge clk);
  endtask

  // Pins change 0.2 ns after a rising edge, away from every clock edge.
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #0.2 bus.rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.2 bus.rst_n = 1'b1;
    #0.1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(posedge ring_clk);
    #1.0 bus.ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1.0 bus.ring_rst_n = 1'b1;
    #0.1;
  endtask

  // The sweep has ended when a read of ID answers done.
  task automatic wait_core_ready(input string check);
    int          status;
    logic [31:0] data;
    for (int attempt = 0; attempt < 64; attempt++) begin
      u_ring.access(RING_READ, REG_ID, 32'h0, status, data);
      if (status == int'(ST_DONE)) begin
        if (data !== ID_A0) bus.fail(check, $sformatf("ID reads %h", data));
        return;
      end
      if (status != int'(ST_BUSY)) bus.fail(check, $sformatf("ID read returned status %0d", status));
    end
    bus.fail(check, "ID read never answered done after the reset");
  endtask

  task automatic reset_both();
    #0.1;
    bus.rst_n      = 1'b0;
    bus.ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #1.0 bus.ring_rst_n = 1'b1;
    @(posedge clk);
    #0.2 bus.rst_n = 1'b1;
    while (bus.ring_cycle < bus.ring_ready_edge + 1) @(negedge ring_clk);
    wait_core_ready("check_reset_sweep");
  endtask

  // ----------------------------------------------------------------------
  // Run selection and verdict
  // ----------------------------------------------------------------------

  string   test = "workload";
  string   case_path;
  realtime watchdog_ns;

  initial begin
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("case=%s", case_path)) case_path = {"tests/cases/", test};
    watchdog_ns = (test == "workload") ? 150000.0 : 60000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    if (!siphash_self_test()) bus.fail("check_siphash_vectors", "SipHash-2-4 reference vectors do not match");
    $display("NOTE test %s, clk period %.4f ns, ring_clk period %.1f ns", test, period, RING_PERIOD_NS);

    case (test)
      "ring":       u_runs.run_ring();
      "core_reset": u_resets.run_core_reset();
      "ring_reset": u_resets.run_ring_reset();
      "hazards":    u_hazards.run_hazards();
      default: begin
        use_player = 1'b1;
        u_player.play(case_path);
      end
    endcase
    finish_run();
  end

  initial begin
    #1.0;
    #(watchdog_ns);
    bus.fail("check_watchdog", $sformatf("run still going after %.0f ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    wait_cycles(32);
    $display("NOTE %0d results, %0d install transfers, %0d ring accesses, %0d first-attempt busy",
             u_checks.results_total, u_checks.transfers_total, u_ring.accesses, u_ring.first_try_busy);
    $display({"NOTE verdicts: %0d PASS, %0d SYN_COOKIE, %0d SYN_REFUSED, %0d ACK_INSTALLED, %0d ACK_DUPLICATE, ",
              "%0d ACK_PUNTED, %0d ACK_NOT_COOKIE"},
             u_checks.verdict_total[0], u_checks.verdict_total[1], u_checks.verdict_total[2], u_checks.verdict_total[3],
             u_checks.verdict_total[4], u_checks.verdict_total[5], u_checks.verdict_total[6]);
    $display("NOTE %0d SYNs displaced by rate writes, %0d headers took the other epoch near a switch",
             u_checks.displaced_count, u_checks.epoch_alt_count);
    $display("FIGURE cycles %0d", bus.cycle);
    if (bus.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", bus.errors);
    running = 1'b0;
    $finish;
  endtask

endmodule
