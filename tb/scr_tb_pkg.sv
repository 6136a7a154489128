// ----------------------------------------------------------------------
// scr_tb_pkg.sv
// Testbench constants, header fields and SipHash
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package scr_tb_pkg;

  // ----------------------------------------------------------------------
  // Verdicts, registers and ring codes
  // ----------------------------------------------------------------------

  localparam logic [2:0] PASS           = 3'd0;
  localparam logic [2:0] SYN_COOKIE     = 3'd1;
  localparam logic [2:0] SYN_REFUSED    = 3'd2;
  localparam logic [2:0] ACK_INSTALLED  = 3'd3;
  localparam logic [2:0] ACK_DUPLICATE  = 3'd4;
  localparam logic [2:0] ACK_PUNTED     = 3'd5;
  localparam logic [2:0] ACK_NOT_COOKIE = 3'd6;

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0001;
  localparam logic [15:0] REG_HIGH_WATER    = 16'h0002;
  localparam logic [15:0] REG_FILTER_STATUS = 16'h0003;
  localparam logic [15:0] REG_ADMIT_GUARD   = 16'h0004;
  localparam logic [15:0] REG_KEY_STAGE0    = 16'h0010;
  localparam logic [15:0] REG_COUNTER0      = 16'h0020;
  localparam logic [15:0] REG_KEY_COMMIT    = 16'h0100;
  localparam logic [15:0] REG_RATE          = 16'h1000;

  localparam int CNT_SYN_COOKIE     = 0;
  localparam int CNT_SYN_REFUSED    = 1;
  localparam int CNT_RATE_DISPLACED = 2;
  localparam int CNT_ACK_INSTALLED  = 3;
  localparam int CNT_ACK_DUPLICATE  = 4;
  localparam int CNT_ACK_PUNTED     = 5;
  localparam int CNT_ACK_NOT_COOKIE = 6;
  localparam int CNT_KEY_DISPLACED  = 7;
  localparam int CNT_INSTALLS_SENT  = 8;
  localparam int CNT_CMPL_ACCEPTED  = 9;
  localparam int CNT_CMPL_IGNORED   = 10;
  localparam int COUNTERS           = 11;

  localparam logic [31:0] ID_A0          = 32'h5C2A_0000;
  localparam int          FILTER_ENTRIES = 48;
  localparam int          RESET_GUARD    = 4095;
  localparam int          LATENCY        = 18;
  localparam int          CMPL_GUARD     = 40;
  localparam int          SWEEP_CYCLES   = 128;
  localparam int          RING_LATENCY   = 16;
  localparam int          INST_RISE_MAX  = 4;
  localparam realtime     RING_PERIOD_NS = 5.0;
  localparam realtime     RING_PHASE_NS  = 1.37;

  localparam logic [3:0] RING_READ  = 4'd1;
  localparam logic [3:0] RING_WRITE = 4'd2;
  localparam logic [1:0] ST_NONE    = 2'd0;
  localparam logic [1:0] ST_DONE    = 2'd1;
  localparam logic [1:0] ST_BUSY    = 2'd2;
  localparam logic [1:0] ST_ERROR   = 2'd3;

  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_SYN = 8'h02;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_PSH = 8'h08;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  function automatic string verdict_name(logic [2:0] verdict);
    case (verdict)
      PASS:           return "PASS";
      SYN_COOKIE:     return "SYN_COOKIE";
      SYN_REFUSED:    return "SYN_REFUSED";
      ACK_INSTALLED:  return "ACK_INSTALLED";
      ACK_DUPLICATE:  return "ACK_DUPLICATE";
      ACK_PUNTED:     return "ACK_PUNTED";
      ACK_NOT_COOKIE: return "ACK_NOT_COOKIE";
      default:        return "UNUSED";
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Expected results
  // ----------------------------------------------------------------------

  localparam int ALT_NONE      = 0;
  localparam int ALT_EPOCH     = 1;
  localparam int ALT_DISPLACED = 2;

  // An alternative covers a header whose outcome depends on the arrival of
  // an asynchronous ring write (epoch switch, rate write taking the port).
  // A directed header names its check and may require a verdict.
  typedef struct {
    logic [127:0] result;
    logic [127:0] mask;
    logic [127:0] alternative;
    int           alt_kind;
    string        check;
    int           required;
  } expect_t;

  function automatic expect_t exact(logic [127:0] result);
    expect_t expected;
    expected.result      = result;
    expected.mask        = '1;
    expected.alternative = '0;
    expected.alt_kind    = ALT_NONE;
    expected.check       = "";
    expected.required    = -1;
    return expected;
  endfunction

  // ----------------------------------------------------------------------
  // Pseudo-random numbers
  // ----------------------------------------------------------------------

  // Own generator, because $urandom is reseeded by gate-level runs and the
  // scenarios must not move with it.
  function automatic logic [63:0] next_random(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  // ----------------------------------------------------------------------
  // Header fields
  // ----------------------------------------------------------------------

  function automatic logic [47:0] hdr_ts(logic [447:0] h);          return h[47:0];    endfunction
  function automatic logic        hdr_vip_hit(logic [447:0] h);     return h[48];      endfunction
  function automatic logic [8:0]  hdr_vip(logic [447:0] h);         return h[57:49];   endfunction
  function automatic logic        hdr_flow_miss(logic [447:0] h);   return h[58];      endfunction
  function automatic logic        hdr_ipv4_tcp(logic [447:0] h);    return h[59];      endfunction
  function automatic logic [31:0] hdr_ip_src(logic [447:0] h);      return h[91:60];   endfunction
  function automatic logic [31:0] hdr_ip_dst(logic [447:0] h);      return h[123:92];  endfunction
  function automatic logic [15:0] hdr_sport(logic [447:0] h);       return h[139:124]; endfunction
  function automatic logic [15:0] hdr_dport(logic [447:0] h);       return h[155:140]; endfunction
  function automatic logic [31:0] hdr_seq(logic [447:0] h);         return h[187:156]; endfunction
  function automatic logic [31:0] hdr_ack(logic [447:0] h);         return h[219:188]; endfunction
  function automatic logic [7:0]  hdr_flags(logic [447:0] h);       return h[227:220]; endfunction
  function automatic logic        hdr_mss_present(logic [447:0] h); return h[260];     endfunction
  function automatic logic [15:0] hdr_mss_value(logic [447:0] h);   return h[276:261]; endfunction
  function automatic logic [13:0] hdr_slot(logic [447:0] h);        return h[47:34];   endfunction

  function automatic logic [95:0] hdr_tuple(logic [447:0] h);
    return {hdr_dport(h), hdr_sport(h), hdr_ip_dst(h), hdr_ip_src(h)};
  endfunction

  // Classification without CONTROL.enable
  function automatic logic is_syn_shape(logic [447:0] h);
    logic [7:0] flags;
    flags = hdr_flags(h);
    return hdr_ipv4_tcp(h) && hdr_vip_hit(h) && flags[1] && !flags[4] && !flags[2] && !flags[0];
  endfunction

  function automatic logic is_ack_shape(logic [447:0] h);
    logic [7:0] flags;
    flags = hdr_flags(h);
    return hdr_ipv4_tcp(h) && hdr_vip_hit(h) && hdr_flow_miss(h) && flags[4] && !flags[1] && !flags[2];
  endfunction

  // Unread fields get pseudo-random filler so that a design that reads them
  // shows a difference.
  function automatic logic [447:0] make_header(logic [47:0] ts, logic vip_hit, logic [8:0] vip,
                                               logic flow_miss, logic ipv4_tcp,
                                               logic [31:0] ip_src, logic [31:0] ip_dst,
                                               logic [15:0] sport, logic [15:0] dport,
                                               logic [31:0] seq, logic [31:0] ack, logic [7:0] flags,
                                               logic mss_present, logic [15:0] mss_value,
                                               logic [63:0] filler);
    logic [447:0] h;
    logic [63:0]  state;
    state = filler | 64'h1;
    for (int i = 0; i < 7; i++) begin
      h[i*64 +: 64] = next_random(state);
    end
    h[47:0]    = ts;
    h[48]      = vip_hit;
    h[57:49]   = vip;
    h[58]      = flow_miss;
    h[59]      = ipv4_tcp;
    h[91:60]   = ip_src;
    h[123:92]  = ip_dst;
    h[139:124] = sport;
    h[155:140] = dport;
    h[187:156] = seq;
    h[219:188] = ack;
    h[227:220] = flags;
    h[260]     = mss_present;
    h[276:261] = mss_value;
    return h;
  endfunction

  // ----------------------------------------------------------------------
  // MSS classes
  // ----------------------------------------------------------------------

  function automatic logic [15:0] class_mss(logic [1:0] mss_class);
    case (mss_class)
      2'd0:    return 16'd536;
      2'd1:    return 16'd1300;
      2'd2:    return 16'd1440;
      default: return 16'd1460;
    endcase
  endfunction

  // A value below 536 has no class at or under it and is taken as class 0.
  function automatic logic [1:0] mss_class_of(logic present, logic [15:0] value);
    if (!present)          return 2'd0;
    if (value >= 16'd1460) return 2'd3;
    if (value >= 16'd1440) return 2'd2;
    if (value >= 16'd1300) return 2'd1;
    return 2'd0;
  endfunction

  // ----------------------------------------------------------------------
  // SipHash
  // ----------------------------------------------------------------------

  function automatic logic [63:0] rotl(logic [63:0] x, int b);
    return (x << b) | (x >> (64 - b));
  endfunction

  function automatic void sip_round(ref logic [63:0] v0, ref logic [63:0] v1,
                                    ref logic [63:0] v2, ref logic [63:0] v3);
    v0 = v0 + v1;
    v1 = rotl(v1, 13);
    v1 = v1 ^ v0;
    v0 = rotl(v0, 32);
    v2 = v2 + v3;
    v3 = rotl(v3, 16);
    v3 = v3 ^ v2;
    v0 = v0 + v3;
    v3 = rotl(v3, 21);
    v3 = v3 ^ v0;
    v2 = v2 + v1;
    v1 = rotl(v1, 17);
    v1 = v1 ^ v2;
    v2 = rotl(v2, 32);
  endfunction

  // Words are already padded, the length byte in the top of the last word.
  function automatic logic [63:0] siphash(logic [127:0] key, logic [63:0] words[], int c_rounds, int d_rounds);
    logic [63:0] v0, v1, v2, v3;
    v0 = key[63:0]   ^ 64'h736f6d6570736575;
    v1 = key[127:64] ^ 64'h646f72616e646f6d;
    v2 = key[63:0]   ^ 64'h6c7967656e657261;
    v3 = key[127:64] ^ 64'h7465646279746573;
    foreach (words[i]) begin
      v3 = v3 ^ words[i];
      for (int r = 0; r < c_rounds; r++) sip_round(v0, v1, v2, v3);
      v0 = v0 ^ words[i];
    end
    v2 = v2 ^ 64'hff;
    for (int r = 0; r < d_rounds; r++) sip_round(v0, v1, v2, v3);
    return v0 ^ v1 ^ v2 ^ v3;
  endfunction

  // Published SipHash-2-4 vectors (key 00..0f, messages of 0 and 15 bytes)
  // confirm the rounds before the 1-3 variant is trusted.
  function automatic logic siphash_self_test();
    logic [63:0]  empty[];
    logic [63:0]  fifteen[];
    logic [127:0] key;
    key = {64'h0f0e0d0c0b0a0908, 64'h0706050403020100};
    empty = new[1];
    empty[0] = 64'h0;
    fifteen = new[2];
    fifteen[0] = 64'h0706050403020100;
    fifteen[1] = 64'h0f0e0d0c0b0a0908;
    return siphash(key, empty, 2, 4) == 64'h726fdb47dd0e0e31 &&
           siphash(key, fifteen, 2, 4) == 64'ha129ca6149be45e5;
  endfunction

  function automatic logic [23:0] cookie_hash(logic [127:0] key, logic [447:0] h,
                                              logic [13:0] slot, logic [1:0] mss_class);
    logic [63:0] words[];
    logic [63:0] full;
    words = new[2];
    words[0] = {hdr_ip_dst(h), hdr_ip_src(h)};
    words[1] = {8'h0E, 8'h00, slot, mss_class, hdr_dport(h), hdr_sport(h)};
    full = siphash(key, words, 1, 3);
    return full[23:0];
  endfunction

  // ----------------------------------------------------------------------
  // Result and record packing
  // ----------------------------------------------------------------------

  function automatic logic [127:0] make_result(logic [2:0] verdict, logic [8:0] vip, logic [31:0] isn,
                                               logic [31:0] ack, logic [15:0] csum, logic [15:0] mss,
                                               logic [5:0] tag, logic [13:0] refusals);
    return {refusals, tag, mss, csum, ack, isn, vip, verdict};
  endfunction

  function automatic logic [191:0] make_record(logic [447:0] h, logic [31:0] server_isn,
                                               logic [31:0] client_isn, logic [15:0] mss, logic [5:0] tag);
    return {1'b0, tag, mss, client_isn, server_isn, hdr_vip(h), hdr_tuple(h)};
  endfunction

endpackage
