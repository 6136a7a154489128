// ----------------------------------------------------------------------
// scr_tb_hazards.sv
// Directed headers for the design-review cases
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scr_tb_hazards (scr_tb_if bus);

  import scr_tb_pkg::*;
  import scr_tb_model_pkg::*;

  // ----------------------------------------------------------------------
  // Directed headers
  // ----------------------------------------------------------------------

  function automatic logic [31:0] isn_of(logic [447:0] syn);
    return cookie_isn(predictor.key[predictor.epoch][hdr_vip(syn)], syn, predictor.epoch);
  endfunction

  // ACK of a flow at the current time, with the SYN's seq as the client ISN
  function automatic logic [447:0] ack_of(logic [447:0] syn, logic [31:0] isn, logic [31:0] seq_offset);
    return make_header(iasi_scr_tb.u_traffic.ts, 1'b1, hdr_vip(syn), 1'b1, 1'b1, hdr_ip_src(syn),
                       hdr_ip_dst(syn), hdr_sport(syn), hdr_dport(syn), hdr_seq(syn) + seq_offset,
                       isn + 32'd1, FLAG_ACK, 1'b0, 16'h0, 64'(hdr_seq(syn)) ^ 64'h3C6E_F372_FE94_F82B);
  endfunction

  // Verdict code 7 requires nothing.
  task automatic send(input logic [447:0] header, input string check, input logic [2:0] verdict = 3'd7);
    iasi_scr_tb.u_traffic.directed.push_back('{valid: 1'b1, header: header, check: check,
                                               required: (verdict == 3'd7) ? -1 : int'(verdict)});
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) iasi_scr_tb.u_traffic.directed.push_back('{valid: 1'b0, header: '0, check: "", required: -1});
  endtask

  task automatic settle();
    while (iasi_scr_tb.u_traffic.directed.size() > 0) @(negedge bus.clk);
    iasi_scr_tb.u_runs.quiesce();
  endtask

  function automatic int tag_of(logic [447:0] header);
    for (int i = 0; i < FILTER_ENTRIES; i++) begin
      if (predictor.entry_valid[i] && predictor.entry_tuple[i] == hdr_tuple(header)) return i;
    end
    return -1;
  endfunction

  // ----------------------------------------------------------------------
  // Run hazards
  // ----------------------------------------------------------------------

  task automatic run_hazards();
    int           vips[$] = '{10, 11, 12, 300};
    logic [447:0] flow_z;
    logic [447:0] flow_f;
    logic [447:0] flow_x;
    logic [447:0] flow_y;
    logic [447:0] flow_w;
    logic [447:0] flow_v;
    logic [447:0] flow_u;
    logic [447:0] ack;
    int           installs;
    int           duplicates;
    int           tag;

    iasi_scr_tb.u_runs.start_reference();
    bus.section = "set-up";
    iasi_scr_tb.u_runs.commit_keys(vips, "check_ring_write");
    foreach (vips[i]) iasi_scr_tb.u_runs.write_rate(vips[i], {16'h0100, 16'h0001}, "check_ring_write");
    iasi_scr_tb.u_runs.write_guard(16'd64);
    iasi_scr_tb.u_runs.write_control(2'b11);
    iasi_scr_tb.wait_cycles(64 + 64);
    iasi_scr_tb.u_traffic.cmpl_latency = 8;
    iasi_scr_tb.u_traffic.set_slot(14'h0300);

    // Only a segment that starts at the client's first byte validates.
    bus.section = "cookie and client ISN";
    flow_z = iasi_scr_tb.u_traffic.new_syn(10);
    send(flow_z, "check_cookie_covers_client_isn", SYN_COOKIE);
    gap(4);
    send(ack_of(flow_z, isn_of(flow_z), 32'd2), "check_cookie_covers_client_isn", ACK_NOT_COOKIE);
    send(ack_of(flow_z, isn_of(flow_z), 32'd0), "check_cookie_covers_client_isn", ACK_NOT_COOKIE);
    send(ack_of(flow_z, isn_of(flow_z), 32'd1449), "check_cookie_covers_client_isn", ACK_NOT_COOKIE);
    send(ack_of(flow_z, isn_of(flow_z), 32'd1), "check_cookie_covers_client_isn", ACK_INSTALLED);
    settle();

    // Copies of the flow every cycle while the flow table answers after 8
    // cycles, with a second completion 10 cycles behind each first one.
    bus.section = "completion while ACKs of the flow are in flight";
    installs   = iasi_scr_tb.u_checks.verdict_total[ACK_INSTALLED];
    duplicates = iasi_scr_tb.u_checks.verdict_total[ACK_DUPLICATE];
    flow_f = iasi_scr_tb.u_traffic.new_syn(11);
    send(flow_f, "check_completion_while_acks_in_flight", SYN_COOKIE);
    gap(2);
    iasi_scr_tb.u_traffic.duplicate_percent = 100;
    iasi_scr_tb.u_traffic.duplicate_delay   = 10;
    for (int i = 0; i < 100; i++) send(ack_of(flow_f, isn_of(flow_f), 32'd1), "check_completion_while_acks_in_flight");
    settle();
    iasi_scr_tb.u_traffic.duplicate_percent = 0;
    installs   = iasi_scr_tb.u_checks.verdict_total[ACK_INSTALLED] - installs;
    duplicates = iasi_scr_tb.u_checks.verdict_total[ACK_DUPLICATE] - duplicates;
    $display("NOTE 100 copies of one flow: %0d installed, %0d duplicates", installs, duplicates);
    if (installs < 2 || duplicates < 90) bus.fail("check_bench", "the in-flight copies did not reach a second install");
    iasi_scr_tb.u_runs.audit("check_duplicate_completion_in_guard_delay");

    // Y takes the entry that X held, and X right behind Y is a new flow.
    bus.section = "reused filter entry";
    flow_x = iasi_scr_tb.u_traffic.new_syn(12);
    flow_y = iasi_scr_tb.u_traffic.new_syn(12);
    send(flow_x, "check_reused_entry_false_duplicate", SYN_COOKIE);
    send(flow_y, "check_reused_entry_false_duplicate", SYN_COOKIE);
    gap(2);
    send(ack_of(flow_x, isn_of(flow_x), 32'd1), "check_reused_entry_false_duplicate", ACK_INSTALLED);
    gap(120);
    send(ack_of(flow_y, isn_of(flow_y), 32'd1), "check_reused_entry_false_duplicate", ACK_INSTALLED);
    send(ack_of(flow_x, isn_of(flow_x), 32'd1), "check_reused_entry_false_duplicate", ACK_INSTALLED);
    settle();

    // The cookie holds five slot bits, but the hash covers all fourteen.
    bus.section = "cookie 32 slots old";
    flow_w = iasi_scr_tb.u_traffic.new_syn(300);
    flow_v = iasi_scr_tb.u_traffic.new_syn(300);
    flow_u = iasi_scr_tb.u_traffic.new_syn(300);
    send(flow_w, "check_cookie_32_slots_old", SYN_COOKIE);
    send(flow_v, "check_cookie_32_slots_old", SYN_COOKIE);
    send(flow_u, "check_cookie_32_slots_old", SYN_COOKIE);
    settle();
    iasi_scr_tb.u_traffic.set_slot(14'h0301);
    send(ack_of(flow_v, isn_of(flow_v), 32'd1), "check_cookie_slot_window", ACK_INSTALLED);
    settle();
    iasi_scr_tb.u_traffic.set_slot(14'h0302);
    send(ack_of(flow_w, isn_of(flow_w), 32'd1), "check_cookie_slot_window", ACK_NOT_COOKIE);
    settle();
    iasi_scr_tb.u_traffic.set_slot(14'h0320);
    send(ack_of(flow_w, isn_of(flow_w), 32'd1), "check_cookie_32_slots_old", ACK_NOT_COOKIE);
    settle();
    iasi_scr_tb.u_traffic.set_slot(14'h0321);
    send(ack_of(flow_u, isn_of(flow_u), 32'd1), "check_cookie_32_slots_old", ACK_NOT_COOKIE);
    settle();

    // A completion for an entry whose record waits behind inst_ready low,
    // tags beyond the filter, and duplicates after the guard delay.
    bus.section = "stale, duplicated and out-of-range completions";
    foreach (vips[i]) iasi_scr_tb.u_traffic.inject(8'((i << 6) | (FILTER_ENTRIES + 5 * i)));
    iasi_scr_tb.u_traffic.inject(8'hFF);
    iasi_scr_tb.u_traffic.ready_percent = 0;
    flow_f = iasi_scr_tb.u_traffic.new_syn(11);
    send(flow_f, "check_stale_duplicated_out_of_range_completion", SYN_COOKIE);
    gap(2);
    ack = ack_of(flow_f, isn_of(flow_f), 32'd1);
    send(ack, "check_stale_duplicated_out_of_range_completion", ACK_INSTALLED);
    iasi_scr_tb.wait_cycles(60);
    tag = tag_of(ack);
    if (tag < 0) bus.fail("check_bench", "the held flow has no entry");
    iasi_scr_tb.u_traffic.inject(8'(tag));
    iasi_scr_tb.u_traffic.inject(8'(tag) | 8'h80);
    iasi_scr_tb.wait_cycles(20);
    iasi_scr_tb.u_traffic.duplicate_percent = 100;
    iasi_scr_tb.u_traffic.duplicate_delay   = 60;
    iasi_scr_tb.u_traffic.ready_percent     = 100;
    settle();
    iasi_scr_tb.u_runs.audit("check_stale_duplicated_out_of_range_completion");
  endtask

endmodule
