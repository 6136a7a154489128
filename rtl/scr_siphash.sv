// ----------------------------------------------------------------------
// scr_siphash.sv
// SipHash-1-3 pipeline, one half-round per stage
// ----------------------------------------------------------------------

module scr_siphash (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s2_valid,
  input  logic [95:0]  s2_tuple,
  input  logic [13:0]  s2_slot,
  input  logic [1:0]   s2_class,
  input  logic [127:0] s3_key,
  input  logic         s3_key_displaced,
  input  logic         s5_conform,
  input  logic         s5_rate_displaced,
  input  logic [13:0]  s5_refusals,
  output logic [23:0]  s15_hash,
  output logic [95:0]  s15_tuple,
  output logic         s15_key_displaced,
  output logic         s15_conform,
  output logic         s15_rate_displaced,
  output logic [13:0]  s15_refusals
);

  localparam logic [63:0] INIT0 = 64'h736f6d6570736575;
  localparam logic [63:0] INIT1 = 64'h646f72616e646f6d;
  localparam logic [63:0] INIT2 = 64'h6c7967656e657261;
  localparam logic [63:0] INIT3 = 64'h7465646279746573;

  function automatic logic [63:0] rotl(logic [63:0] x, int n);
    return (x << n) | (x >> (64 - n));
  endfunction

  // ----------------------------------------------------------------------
  // Stage valid bits and clock gates
  // ----------------------------------------------------------------------

  // stage_valid[n] marks a hash in flight in cycle n. The registers of
  // stage n load on stage_clk[n], which runs when stage n-1 is valid.
  logic [14:3] stage_valid;
  logic [15:3] stage_enable;
  logic [15:3] stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[13:3], s2_valid};
    end
  end

  assign stage_enable = {stage_valid, s2_valid};

  for (genvar n = 3; n <= 15; n++) begin : g_gate
    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // ----------------------------------------------------------------------
  // Side band
  // ----------------------------------------------------------------------

  // Flow tuple to the end, the rest of the second message word until its
  // last use in cycle 7, the meter result from cycle 5. Element n is the
  // value in cycle n, and the lowest element is the input.
  logic [95:0] tuple [2:15];
  logic [15:0] m1_rest [2:7];
  logic        key_displaced [3:15];
  logic [15:0] meter [5:15];

  assign tuple[2]         = s2_tuple;
  assign m1_rest[2]       = {s2_slot, s2_class};
  assign key_displaced[3] = s3_key_displaced;
  assign meter[5]         = {s5_conform, s5_rate_displaced, s5_refusals};

  for (genvar n = 3; n <= 15; n++) begin : g_tuple
    logic [95:0] q;

    always_ff @(posedge stage_clk[n]) begin
      q <= tuple[n-1];
    end

    assign tuple[n] = q;
  end

  for (genvar n = 3; n <= 7; n++) begin : g_m1_rest
    logic [15:0] q;

    always_ff @(posedge stage_clk[n]) begin
      q <= m1_rest[n-1];
    end

    assign m1_rest[n] = q;
  end

  for (genvar n = 4; n <= 15; n++) begin : g_key_displaced
    logic q;

    always_ff @(posedge stage_clk[n]) begin
      q <= key_displaced[n-1];
    end

    assign key_displaced[n] = q;
  end

  for (genvar n = 6; n <= 15; n++) begin : g_meter
    logic [15:0] q;

    always_ff @(posedge stage_clk[n]) begin
      q <= meter[n-1];
    end

    assign meter[n] = q;
  end

  // ----------------------------------------------------------------------
  // State registers
  // ----------------------------------------------------------------------

  // v*_next[n] is loaded into v*[n] at the end of cycle n-1
  logic [63:0] v0 [4:14];
  logic [63:0] v1 [4:14];
  logic [63:0] v2 [4:14];
  logic [63:0] v3 [4:14];
  logic [63:0] v0_next [4:14];
  logic [63:0] v1_next [4:14];
  logic [63:0] v2_next [4:14];
  logic [63:0] v3_next [4:14];

  for (genvar n = 4; n <= 14; n++) begin : g_state
    logic [255:0] q;

    always_ff @(posedge stage_clk[n]) begin
      q <= {v3_next[n], v2_next[n], v1_next[n], v0_next[n]};
    end

    assign v0[n] = q[63:0];
    assign v1[n] = q[127:64];
    assign v2[n] = q[191:128];
    assign v3[n] = q[255:192];
  end

  // ----------------------------------------------------------------------
  // Cycle 3: initialization and first message word
  // ----------------------------------------------------------------------

  logic [63:0] k0;
  logic [63:0] k1;

  assign k0 = s3_key[63:0];
  assign k1 = s3_key[127:64];

  assign v0_next[4] = k0 ^ INIT0;
  assign v1_next[4] = k1 ^ INIT1;
  assign v2_next[4] = k0 ^ INIT2;
  assign v3_next[4] = k1 ^ INIT3 ^ tuple[3][63:0];

  // ----------------------------------------------------------------------
  // Cycles 4 to 13: half-rounds
  // ----------------------------------------------------------------------

  // Round r takes cycles 2r+2 and 2r+3. Round 1 compresses m0, round 2
  // compresses m1, rounds 3 to 5 finalize.
  for (genvar c = 4; c <= 13; c++) begin : g_half
    logic [63:0] sum_a;
    logic [63:0] sum_b;
    logic [63:0] half_v0;
    logic [63:0] half_v1;
    logic [63:0] half_v2;
    logic [63:0] half_v3;

    if (c % 2 == 0) begin : g_first
      assign sum_a   = v0[c] + v1[c];
      assign sum_b   = v2[c] + v3[c];
      assign half_v0 = rotl(sum_a, 32);
      assign half_v1 = rotl(v1[c], 13) ^ sum_a;
      assign half_v2 = sum_b;
      assign half_v3 = rotl(v3[c], 16) ^ sum_b;
    end
    else begin : g_second
      assign sum_a   = v0[c] + v3[c];
      assign sum_b   = v2[c] + v1[c];
      assign half_v0 = sum_a;
      assign half_v1 = rotl(v1[c], 17) ^ sum_b;
      assign half_v2 = rotl(sum_b, 32);
      assign half_v3 = rotl(v3[c], 21) ^ sum_a;
    end

    if (c == 5) begin : g_end_m0
      logic [63:0] m0;
      logic [63:0] m1;

      assign m0 = tuple[c][63:0];
      assign m1 = {8'h0E, 8'h00, m1_rest[c], tuple[c][95:64]};

      assign v0_next[c+1] = half_v0 ^ m0;
      assign v1_next[c+1] = half_v1;
      assign v2_next[c+1] = half_v2;
      assign v3_next[c+1] = half_v3 ^ m1;
    end
    else if (c == 7) begin : g_end_m1
      logic [63:0] m1;

      assign m1 = {8'h0E, 8'h00, m1_rest[c], tuple[c][95:64]};

      assign v0_next[c+1] = half_v0 ^ m1;
      assign v1_next[c+1] = half_v1;
      assign v2_next[c+1] = half_v2 ^ 64'hFF;
      assign v3_next[c+1] = half_v3;
    end
    else begin : g_plain
      assign v0_next[c+1] = half_v0;
      assign v1_next[c+1] = half_v1;
      assign v2_next[c+1] = half_v2;
      assign v3_next[c+1] = half_v3;
    end
  end

  // ----------------------------------------------------------------------
  // Cycle 14: fold
  // ----------------------------------------------------------------------

  // Only the low 24 bits of the hash are used
  always_ff @(posedge stage_clk[15]) begin
    s15_hash <= v0[14][23:0] ^ v1[14][23:0] ^ v2[14][23:0] ^ v3[14][23:0];
  end

  assign s15_tuple          = tuple[15];
  assign s15_key_displaced  = key_displaced[15];
  assign s15_conform        = meter[15][15];
  assign s15_rate_displaced = meter[15][14];
  assign s15_refusals       = meter[15][13:0];

endmodule
