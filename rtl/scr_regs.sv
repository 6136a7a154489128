// ----------------------------------------------------------------------
// scr_regs.sv
// Core registers, counters and ring access handshake
// ----------------------------------------------------------------------

module scr_regs #(
  parameter int ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ring_req,
  input  logic         ring_write,
  input  logic [15:0]  ring_addr,
  input  logic [31:0]  ring_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,
  output logic [1:0]   core_status,
  output logic         enable,
  output logic         epoch,
  output logic [6:0]   high_water,
  output logic         admit_open,
  output logic         key_wr_req,
  output logic [8:0]   key_wr_vip,
  output logic [127:0] key_wr_data,
  input  logic         key_wr_done,
  output logic         rate_wr_req,
  output logic [8:0]   rate_wr_vip,
  output logic [31:0]  rate_wr_data,
  input  logic         rate_wr_accept,
  input  logic         slot_valid,
  input  logic [13:0]  slot,
  input  logic [6:0]   occupancy,
  input  logic         alarm,
  input  logic         ev_syn_cookie,
  input  logic         ev_syn_refused,
  input  logic         ev_rate_displaced,
  input  logic         ev_ack_installed,
  input  logic         ev_ack_duplicate,
  input  logic         ev_ack_punted,
  input  logic         ev_ack_not_cookie,
  input  logic         ev_key_displaced,
  input  logic         ev_install_sent,
  input  logic         ev_cmpl_accepted,
  input  logic         ev_cmpl_ignored
);

  localparam logic [31:0] ID_A0             = 32'h5C2A_0000;
  localparam logic [15:0] ADMIT_GUARD_RESET = 16'd4095;
  localparam int          COUNTERS          = 11;

  localparam logic [1:0]  STATUS_DONE       = 2'd1;
  localparam logic [1:0]  STATUS_BUSY       = 2'd2;
  localparam logic [1:0]  STATUS_ERROR      = 2'd3;

  // ----------------------------------------------------------------------
  // Access handshake
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    KEY_WAIT,
    RATE_WAIT,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  access_state_t state_next;
  logic          request;
  logic          capture;
  logic          finish;
  logic          capture_clk;
  logic          response_clk;

  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_data;

  logic          key_commit_start;
  logic          rate_start;
  logic [31:0]   read_data;
  logic [1:0]    decode_status;

  scr_sync u_request_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (request)
  );

  assign capture = (state == IDLE) & request;

  always_comb begin
    state_next = state;
    finish     = 1'b0;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (key_commit_start) begin
          state_next = KEY_WAIT;
        end
        else if (rate_start) begin
          state_next = RATE_WAIT;
        end
        else begin
          finish = 1'b1;
        end
      end
      KEY_WAIT: begin
        finish = key_wr_done;
      end
      RATE_WAIT: begin
        finish = rate_wr_accept;
      end
      ACKNOWLEDGE: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    // A request withdrawn by a ring reset gets no acknowledge
    if (finish && request) begin
      state_next = ACKNOWLEDGE;
    end
    else if (finish) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= IDLE;
      core_ack <= 1'b0;
    end
    else begin
      state    <= state_next;
      core_ack <= state_next == ACKNOWLEDGE;
    end
  end

  // Access capture, stable until the next request
  scr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write   <= ring_write;
    access_address <= ring_addr;
    access_data    <= ring_wdata;
  end

  // Response, stable while core_ack is high
  scr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == DECODE) begin
      core_rdata  <= read_data;
      core_status <= decode_status;
    end
    else begin
      core_status <= STATUS_DONE;
    end
  end

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  logic        decode;
  logic        at_id;
  logic        at_control;
  logic        at_high_water;
  logic        at_filter_status;
  logic        at_admit_guard;
  logic        at_key_stage;
  logic        at_counter;
  logic        at_key_commit;
  logic        at_rate;
  logic        writable;
  logic        readable;

  assign decode           = state == DECODE;
  assign at_id            = access_address == 16'h0000;
  assign at_control       = access_address == 16'h0001;
  assign at_high_water    = access_address == 16'h0002;
  assign at_filter_status = access_address == 16'h0003;
  assign at_admit_guard   = access_address == 16'h0004;
  assign at_key_stage     = access_address[15:2] == 14'h0004;
  assign at_counter       = (access_address[15:4] == 12'h002) & (access_address[3:0] < 4'(COUNTERS));
  assign at_key_commit    = (access_address[15:10] == 6'h00) & (access_address[9] ^ access_address[8]);
  assign at_rate          = access_address[15:9] == 7'h08;

  assign writable = at_control | at_high_water | at_admit_guard | at_key_stage;
  assign readable = at_id | at_control | at_high_water | at_filter_status | at_admit_guard | at_counter;

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  logic        write_control;
  logic        write_high_water;
  logic        write_admit_guard;
  logic [3:0]  write_key_stage;
  logic        enable_rise;
  logic        epoch_change;
  logic [15:0] admit_guard;
  logic [31:0] key_stage [4];
  logic        admit_guard_clk;
  logic [3:0]  key_stage_clk;

  assign write_control     = decode & access_write & at_control;
  assign write_high_water  = decode & access_write & at_high_water;
  assign write_admit_guard = decode & access_write & at_admit_guard;
  assign enable_rise       = write_control & access_data[0] & ~enable;
  assign epoch_change      = write_control & (access_data[1] ^ epoch);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_key_stage[i] = decode & access_write & at_key_stage & (access_address[1:0] == 2'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable     <= 1'b0;
      epoch      <= 1'b0;
      high_water <= 7'(ENTRIES);
    end
    else begin
      if (write_control) begin
        enable <= access_data[0];
        epoch  <= access_data[1];
      end
      if (write_high_water) begin
        high_water <= access_data[6:0];
      end
    end
  end

  scr_clock_gate u_admit_guard_gate (
    .clk         (clk),
    .enable      (write_admit_guard | rst),
    .test_enable (scan_en),
    .gated_clk   (admit_guard_clk)
  );

  always_ff @(posedge admit_guard_clk) begin
    if (rst) begin
      admit_guard <= ADMIT_GUARD_RESET;
    end
    else begin
      admit_guard <= access_data[15:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_key_stage
    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_key_stage[i]),
      .test_enable (scan_en),
      .gated_clk   (key_stage_clk[i])
    );

    logic [31:0] stage;

    always_ff @(posedge key_stage_clk[i]) begin
      stage <= access_data;
    end

    assign key_stage[i] = stage;
  end

  // ----------------------------------------------------------------------
  // Admission guard
  // ----------------------------------------------------------------------

  logic [15:0] guard_count;
  logic        guard_running;
  logic        guard_clk;

  scr_clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (enable_rise | guard_running | rst),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  always_ff @(posedge guard_clk) begin
    if (rst) begin
      guard_count   <= '0;
      guard_running <= 1'b0;
    end
    else if (enable_rise) begin
      guard_count   <= admit_guard;
      guard_running <= admit_guard != '0;
    end
    else begin
      guard_count   <= guard_count - 16'd1;
      guard_running <= guard_count != 16'd1;
    end
  end

  assign admit_open = ~guard_running;

  // ----------------------------------------------------------------------
  // Key writes after an epoch switch
  // ----------------------------------------------------------------------

  logic [13:0] latest_slot;
  logic [13:0] switch_slot;
  logic [13:0] slots_since_switch;
  logic        key_window;
  logic        switch_clk;

  assign slots_since_switch = latest_slot - switch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      latest_slot <= '0;
    end
    else if (slot_valid) begin
      latest_slot <= slot;
    end
  end

  scr_clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (epoch_change),
    .test_enable (scan_en),
    .gated_clk   (switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    switch_slot <= latest_slot;
  end

  // Two slot boundaries have passed once the distance is neither 0 nor 1
  always_ff @(posedge clk) begin
    if (rst) begin
      key_window <= 1'b0;
    end
    else if (epoch_change) begin
      key_window <= 1'b1;
    end
    else if (slots_since_switch > 14'd1) begin
      key_window <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Key and rate writes
  // ----------------------------------------------------------------------

  assign key_commit_start = decode & access_write & at_key_commit & ~key_window;
  assign rate_start       = decode & access_write & at_rate;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_wr_req  <= 1'b0;
      rate_wr_req <= 1'b0;
    end
    else begin
      key_wr_req  <= key_commit_start | (key_wr_req & ~key_wr_done);
      rate_wr_req <= rate_start | (rate_wr_req & ~rate_wr_accept);
    end
  end

  // Address 0x0100 + VIP, so VIP bit 8 is the inverse of address bit 8
  assign key_wr_vip   = {~access_address[8], access_address[7:0]};
  assign key_wr_data  = {key_stage[3], key_stage[2], key_stage[1], key_stage[0]};
  assign rate_wr_vip  = access_address[8:0];
  assign rate_wr_data = access_data;

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------

  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clk;
  logic [31:0]         counter [COUNTERS];

  // Events are registered first, because they arrive from across the block
  // and end at clock-gate enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_event <= '0;
    end
    else begin
      counter_event <= {ev_cmpl_ignored,
                        ev_cmpl_accepted,
                        ev_install_sent,
                        ev_key_displaced,
                        ev_ack_not_cookie,
                        ev_ack_punted,
                        ev_ack_duplicate,
                        ev_ack_installed,
                        ev_rate_displaced,
                        ev_syn_refused,
                        ev_syn_cookie};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[i])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk[i]) begin
      if (rst) begin
        count <= '0;
      end
      else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // ----------------------------------------------------------------------
  // Read data and status
  // ----------------------------------------------------------------------

  // FILTER_STATUS bit 9 is reserved and reads zero
  always_comb begin
    read_data = '0;
    if (at_id) begin
      read_data = ID_A0;
    end
    if (at_control) begin
      read_data[1:0] = {epoch, enable};
    end
    if (at_high_water) begin
      read_data[6:0] = high_water;
    end
    if (at_filter_status) begin
      read_data[6:0] = occupancy;
      read_data[8]   = alarm;
      read_data[10]  = guard_running;
    end
    if (at_admit_guard) begin
      read_data[15:0] = admit_guard;
    end
    if (at_counter) begin
      read_data = counter[access_address[3:0]];
    end
  end

  always_comb begin
    if (access_write) begin
      if (writable) begin
        decode_status = STATUS_DONE;
      end
      else if (at_key_commit) begin
        decode_status = STATUS_BUSY;
      end
      else begin
        decode_status = STATUS_ERROR;
      end
    end
    else begin
      decode_status = readable ? STATUS_DONE : STATUS_ERROR;
    end
  end

endmodule
