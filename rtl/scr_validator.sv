// ----------------------------------------------------------------------
// scr_validator.sv
// Cookie window and hash check of stateless ACKs
// ----------------------------------------------------------------------

module scr_validator (
  input  logic        s15_ack,
  input  logic        s15_window_ok,
  input  logic        s15_key_displaced,
  input  logic [23:0] s15_hash,
  input  logic [23:0] s15_cookie_diff,
  output logic        s15_cookie_ok
);

  logic hash_match;

  assign hash_match    = s15_hash == s15_cookie_diff;
  assign s15_cookie_ok = s15_ack & s15_window_ok & ~s15_key_displaced & hash_match;

endmodule
