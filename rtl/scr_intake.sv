// ----------------------------------------------------------------------
// scr_intake.sv
// Header register, classification and cookie decode
// ----------------------------------------------------------------------

module scr_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         hdr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [447:0] hdr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         enable,
  input  logic         epoch,
  output logic         s2_valid,
  output logic         s2_syn,
  output logic         s2_ack,
  output logic         s2_key_epoch,
  output logic [8:0]   s2_vip,
  output logic [47:0]  s2_ts,
  output logic [95:0]  s2_tuple,
  output logic [13:0]  s2_hash_slot,
  output logic [1:0]   s2_hash_class,
  output logic [31:0]  s2_isn_base,
  output logic [31:0]  s2_reply_ack,
  output logic [31:0]  s2_csum_base,
  output logic [23:0]  s2_cookie_diff,
  output logic         s2_window_ok
);

  // ----------------------------------------------------------------------
  // One's complement compressor
  // ----------------------------------------------------------------------

  // 3:2 compressor modulo 2^16-1: the carry out of bit 15 wraps to bit 0
  function automatic logic [31:0] compress(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], sum};
  endfunction

  // ----------------------------------------------------------------------
  // Cycle 0: port register
  // ----------------------------------------------------------------------

  logic        s1_valid;
  logic [47:0] s1_ts;
  logic        s1_vip_hit;
  logic [8:0]  s1_vip;
  logic        s1_flow_miss;
  logic        s1_ipv4_tcp;
  logic [95:0] s1_tuple;
  logic [31:0] s1_seq;
  logic [31:0] s1_ack;
  logic [7:0]  s1_flags;
  logic        s1_mss_present;
  logic [15:0] s1_mss_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= hdr_valid;
    end
    s1_ts          <= hdr_data[47:0];
    s1_vip_hit     <= hdr_data[48];
    s1_vip         <= hdr_data[57:49];
    s1_flow_miss   <= hdr_data[58];
    s1_ipv4_tcp    <= hdr_data[59];
    s1_tuple       <= hdr_data[155:60];
    s1_seq         <= hdr_data[187:156];
    s1_ack         <= hdr_data[219:188];
    s1_flags       <= hdr_data[227:220];
    s1_mss_present <= hdr_data[260];
    s1_mss_value   <= hdr_data[276:261];
  end

  // Configuration from the east end, registered on arrival
  logic enable_q;
  logic epoch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      epoch_q  <= 1'b0;
    end
    else begin
      enable_q <= enable;
      epoch_q  <= epoch;
    end
  end

  // ----------------------------------------------------------------------
  // Cycle 1: classification
  // ----------------------------------------------------------------------

  logic to_vip;
  logic flag_fin;
  logic flag_syn;
  logic flag_rst;
  logic flag_ack;
  logic syn;
  logic ack;

  assign flag_fin = s1_flags[0];
  assign flag_syn = s1_flags[1];
  assign flag_rst = s1_flags[2];
  assign flag_ack = s1_flags[4];

  assign to_vip = s1_valid & enable_q & s1_ipv4_tcp & s1_vip_hit;
  assign syn    = to_vip & flag_syn & ~flag_ack & ~flag_rst & ~flag_fin;
  assign ack    = to_vip & s1_flow_miss & flag_ack & ~flag_syn & ~flag_rst;

  // ----------------------------------------------------------------------
  // Cycle 1: slot and MSS class
  // ----------------------------------------------------------------------

  logic [13:0] slot;
  logic [1:0]  mss_class;

  assign slot = s1_ts[47:34];

  always_comb begin
    if (!s1_mss_present) begin
      mss_class = 2'd0;
    end
    else if (s1_mss_value >= 16'd1460) begin
      mss_class = 2'd3;
    end
    else if (s1_mss_value >= 16'd1440) begin
      mss_class = 2'd2;
    end
    else if (s1_mss_value >= 16'd1300) begin
      mss_class = 2'd1;
    end
    else begin
      mss_class = 2'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Cycle 1: cookie decode
  // ----------------------------------------------------------------------

  logic [31:0] cookie;
  logic [4:0]  cookie_slot;
  logic [4:0]  age;
  logic        window_ok;
  logic        slot_wrapped;
  logic [8:0]  slot_upper;
  logic [13:0] cookie_full_slot;

  assign cookie      = s1_ack - 32'd1;
  assign cookie_slot = cookie[31:27];

  // Window: age 0 or 1
  assign age       = slot[4:0] - cookie_slot;
  assign window_ok = age <= 5'd1;

  // The low bits of the rebuilt slot are the cookie's own, and the upper
  // bits step back by one when the five-bit count wrapped since the SYN
  assign slot_wrapped     = cookie_slot > slot[4:0];
  assign slot_upper       = slot_wrapped ? slot[13:5] - 9'd1 : slot[13:5];
  assign cookie_full_slot = {slot_upper, cookie_slot};

  // ----------------------------------------------------------------------
  // Cycle 1: reply and validation operands
  // ----------------------------------------------------------------------

  logic [31:0] seq_next;
  logic [31:0] seq_prev;
  logic [23:0] cookie_diff;

  assign seq_next = s1_seq + 32'd1;
  assign seq_prev = s1_seq - 32'd1;

  // (ack - 1) - (seq - 1) on the low 24 bits, against the hash
  assign cookie_diff = s1_ack[23:0] - s1_seq[23:0];

  // Checksum base in carry-save form, finished by the reply together with
  // the hash-dependent part of the ISN words. Sequence plus one is folded
  // in as the sequence words plus one, corrected by one when the sequence
  // number wraps. The two late terms (MSS class and the wrap) enter the
  // last two compressor levels.
  logic        seq_all_ones;
  logic [15:0] csum_term [6];
  logic [31:0] csum_level1;
  logic [31:0] csum_level2;
  logic [31:0] csum_level3;
  logic [31:0] csum_level4;

  assign seq_all_ones = &s1_seq;

  assign csum_term[0] = s1_seq[15:0];
  assign csum_term[1] = ~s1_ack[31:16];
  assign csum_term[2] = ~s1_ack[15:0];
  assign csum_term[3] = {8'hFF, ~s1_flags};
  assign csum_term[4] = {slot[4:0], epoch_q, mss_class, s1_seq[23:16]};
  assign csum_term[5] = {15'h0009, ~seq_all_ones};

  assign csum_level1 = compress(csum_term[0], csum_term[1], csum_term[2]);
  assign csum_level2 = compress(csum_level1[15:0], csum_level1[31:16], csum_term[3]);
  assign csum_level3 = compress(csum_level2[15:0], csum_level2[31:16], csum_term[4]);
  assign csum_level4 = compress(csum_level3[15:0], csum_level3[31:16], csum_term[5]);

  // ----------------------------------------------------------------------
  // Cycle 1: per-class selection
  // ----------------------------------------------------------------------

  logic [13:0] hash_slot;
  logic [1:0]  hash_class;
  logic        key_epoch;
  logic [31:0] isn_base;
  logic [31:0] reply_ack;

  // Selected by the SYN flag alone, since the values only matter for SYN
  // and ACK-class headers
  assign hash_slot  = flag_syn ? slot : cookie_full_slot;
  assign hash_class = flag_syn ? mss_class : cookie[25:24];
  assign key_epoch  = flag_syn ? epoch_q : cookie[26];
  assign isn_base   = flag_syn ? {slot[4:0], epoch_q, mss_class, s1_seq[23:0]} : cookie;
  assign reply_ack  = flag_syn ? seq_next : seq_prev;

  // ----------------------------------------------------------------------
  // Cycle 1 to 2 register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_syn   <= 1'b0;
      s2_ack   <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
      s2_syn   <= syn;
      s2_ack   <= ack;
    end
    s2_key_epoch   <= key_epoch;
    s2_vip         <= s1_vip;
    s2_ts          <= s1_ts;
    s2_tuple       <= s1_tuple;
    s2_hash_slot   <= hash_slot;
    s2_hash_class  <= hash_class;
    s2_isn_base    <= isn_base;
    s2_reply_ack   <= reply_ack;
    s2_csum_base   <= csum_level4;
    s2_cookie_diff <= cookie_diff;
    s2_window_ok   <= window_ok;
  end

endmodule
