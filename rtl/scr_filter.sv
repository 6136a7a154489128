// ----------------------------------------------------------------------
// scr_filter.sv
// Pending-flow filter and admission
// ----------------------------------------------------------------------

module scr_filter #(
  parameter int ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s15_ack,
  input  logic [95:0] s15_tuple,
  input  logic        s15_cookie_ok,
  input  logic        admit_open,
  input  logic [6:0]  high_water,
  output logic        s17_installed,
  output logic        s17_duplicate,
  output logic        s17_punted,
  output logic [5:0]  s17_tag,
  input  logic        sent_valid,
  input  logic [5:0]  sent_tag,
  input  logic        cmpl_valid,
  input  logic [7:0]  cmpl_data,
  output logic [6:0]  occupancy,
  output logic        alarm,
  output logic        cmpl_accepted,
  output logic        cmpl_ignored
);

  localparam int GUARD_STAGES  = 39;
  localparam int PREFIX_LEVELS = $clog2(ENTRIES);

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_sent;
  logic [ENTRIES-1:0] entry_free_pending;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] last_insert;

  logic [ENTRIES-1:0] s16_insert;
  logic [95:0]        s16_tuple;
  logic [ENTRIES-1:0] sent_select;
  logic [ENTRIES-1:0] cmpl_hit;
  logic [ENTRIES-1:0] guard_free;

  // ----------------------------------------------------------------------
  // Cycle 15: match lines
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] s15_match;
  logic               s15_same_previous;
  logic               match_clk;

  // Header one cycle ahead
  assign s15_same_previous = s15_tuple == s16_tuple;

  // Match registers
  logic [ENTRIES-1:0] s16_match;
  logic               s16_same_previous;
  logic               s16_ack;
  logic               s16_cookie_ok;

  scr_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (s15_ack),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    s16_tuple         <= s15_tuple;
    s16_match         <= s15_match;
    s16_same_previous <= s15_same_previous;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s16_ack <= 1'b0;
    end
    else begin
      s16_ack <= s15_ack;
    end
    s16_cookie_ok <= s15_cookie_ok;
  end

  // ----------------------------------------------------------------------
  // Cycle 16: mask, decide, insert
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] s16_hit;
  logic [ENTRIES-1:0] s16_free;
  logic [ENTRIES-1:0] free_prefix [PREFIX_LEVELS+1];
  logic [ENTRIES-1:0] s16_lowest_free;
  logic               s16_validated;
  logic               s16_any_hit;
  logic               s16_any_free;
  logic               s16_admit;
  logic               s16_duplicate;
  logic               s16_punt;
  logic [5:0]         s16_hit_tag;
  logic [5:0]         s16_free_tag;
  logic [5:0]         s16_tag;

  // The entry written at the last edge still shows its old tuple in the
  // cycle-15 match line, so its line is replaced by the compare with the
  // tuple that was written there.
  assign s16_hit = (s16_match & entry_valid & ~last_insert) | (last_insert & {ENTRIES{s16_same_previous}});

  // Lowest free entry
  assign s16_free = ~entry_valid;

  always_comb begin
    free_prefix[0] = s16_free;
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      free_prefix[level+1] = free_prefix[level] | (free_prefix[level] << (1 << level));
    end
  end

  assign s16_lowest_free = s16_free & ~(free_prefix[PREFIX_LEVELS] << 1);

  // Decision
  assign s16_validated = s16_ack & s16_cookie_ok;
  assign s16_any_hit   = |s16_hit;
  assign s16_any_free  = |s16_free;
  assign s16_admit     = s16_validated & ~s16_any_hit & s16_any_free & admit_open;
  assign s16_duplicate = s16_validated & s16_any_hit;
  assign s16_punt      = s16_validated & ~s16_any_hit & ~(s16_any_free & admit_open);
  assign s16_insert    = s16_lowest_free & {ENTRIES{s16_admit}};

  // Tag encode
  always_comb begin
    s16_hit_tag  = '0;
    s16_free_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (s16_hit[e]) begin
        s16_hit_tag = s16_hit_tag | 6'(e);
      end
      if (s16_lowest_free[e]) begin
        s16_free_tag = s16_free_tag | 6'(e);
      end
    end
  end

  always_comb begin
    s16_tag = '0;
    if (s16_duplicate) begin
      s16_tag = s16_hit_tag;
    end
    else if (s16_admit) begin
      s16_tag = s16_free_tag;
    end
  end

  // Verdict
  always_ff @(posedge clk) begin
    if (rst) begin
      s17_installed <= 1'b0;
      s17_duplicate <= 1'b0;
      s17_punted    <= 1'b0;
      s17_tag       <= '0;
    end
    else begin
      s17_installed <= s16_admit;
      s17_duplicate <= s16_duplicate;
      s17_punted    <= s16_punt;
      s17_tag       <= s16_tag;
    end
  end

  // Entry tuples and their match lines
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    scr_clock_gate u_tuple_gate (
      .clk         (clk),
      .enable      (s16_insert[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [95:0] tuple;

    always_ff @(posedge entry_clk[e]) begin
      tuple <= s16_tuple;
    end

    assign s15_match[e] = tuple == s15_tuple;
  end

  // ----------------------------------------------------------------------
  // Completions
  // ----------------------------------------------------------------------

  logic       cmpl_port_valid;
  logic [5:0] cmpl_port_tag;
  logic [1:0] unused_cmpl_status;
  logic       cmpl_accept;

  // Every status frees the entry
  assign unused_cmpl_status = cmpl_data[7:6];

  // Port register
  always_ff @(posedge clk) begin
    if (rst) begin
      cmpl_port_valid <= 1'b0;
    end
    else begin
      cmpl_port_valid <= cmpl_valid;
    end
    cmpl_port_tag <= cmpl_data[5:0];
  end

  // Acceptance
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      cmpl_hit[e] = cmpl_port_valid & (cmpl_port_tag == 6'(e)) & entry_valid[e] & entry_sent[e] & ~entry_free_pending[e];
    end
  end

  assign cmpl_accept = |cmpl_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmpl_accepted <= 1'b0;
      cmpl_ignored  <= 1'b0;
    end
    else begin
      cmpl_accepted <= cmpl_accept;
      cmpl_ignored  <= cmpl_port_valid & ~cmpl_accept;
    end
  end

  // Guard delay line of 39 stages behind the port register, so the entry is
  // freed at the 40th edge after the completion was sampled
  logic [GUARD_STAGES-1:0] guard_valid;
  logic [5:0]              guard_tag [GUARD_STAGES];
  logic                    guard_due;
  logic [5:0]              guard_due_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      guard_valid <= '0;
    end
    else begin
      guard_valid <= {guard_valid[GUARD_STAGES-2:0], cmpl_accept};
    end
    guard_tag[0] <= cmpl_port_tag;
    for (int stage = 1; stage < GUARD_STAGES; stage++) begin
      guard_tag[stage] <= guard_tag[stage-1];
    end
  end

  assign guard_due     = guard_valid[GUARD_STAGES-1];
  assign guard_due_tag = guard_tag[GUARD_STAGES-1];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      guard_free[e] = guard_due & (guard_due_tag == 6'(e));
    end
  end

  // ----------------------------------------------------------------------
  // Entry flags and occupancy
  // ----------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      sent_select[e] = sent_valid & (sent_tag == 6'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid        <= '0;
      entry_sent         <= '0;
      entry_free_pending <= '0;
      last_insert        <= '0;
      occupancy          <= '0;
    end
    else begin
      entry_valid        <= (entry_valid & ~guard_free) | s16_insert;
      entry_sent         <= (entry_sent | sent_select) & ~guard_free;
      entry_free_pending <= (entry_free_pending | cmpl_hit) & ~guard_free;
      last_insert        <= s16_insert;
      occupancy          <= occupancy + 7'(s16_admit) - 7'(guard_due);
    end
  end

  assign alarm = occupancy >= high_water;

endmodule
