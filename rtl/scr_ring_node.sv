// ----------------------------------------------------------------------
// scr_ring_node.sv
// Register ring node and ring-side access handshake
// ----------------------------------------------------------------------

module scr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_req,
  output logic        ring_write,
  output logic [15:0] ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic [1:0]  core_status
);

  // A word sampled at edge r leaves after edge r+16
  localparam int         DEPTH         = 17;

  localparam logic [3:0] COMMAND_READ  = 4'd1;
  localparam logic [3:0] COMMAND_WRITE = 4'd2;
  localparam logic [1:0] STATUS_DONE   = 2'd1;
  localparam logic [1:0] STATUS_BUSY   = 2'd2;
  localparam logic [1:0] STATUS_ERROR  = 2'd3;

  // Cycles from a request until the last word of its frame leaves, and the
  // countdown values at which words 0, 2 and 3 enter the output register
  localparam logic [3:0] RESULT_START  = 4'd15;
  localparam logic [3:0] RESULT_WORD0  = 4'd4;
  localparam logic [3:0] RESULT_WORD2  = 4'd2;
  localparam logic [3:0] RESULT_WORD3  = 4'd1;

  logic        line_valid [DEPTH];
  logic [15:0] line_word  [DEPTH];

  // ----------------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------------

  logic [1:0] run_count;
  logic       run_blocked;
  logic       frame_complete;
  logic [3:1] short_run_drop;

  // Word 3 of a frame is in the input register and word 0 three stages on
  assign frame_complete = line_valid[0] & ~run_blocked & (run_count == 2'd3);

  // An idle cycle ends a run, and a run of one to three words is removed
  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      short_run_drop[k] = ~line_valid[0] & (run_count >= 2'(k));
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      run_count   <= '0;
      run_blocked <= 1'b1;
    end
    else if (!line_valid[0]) begin
      run_count   <= '0;
      run_blocked <= 1'b0;
    end
    else if (!run_blocked) begin
      run_count   <= run_count + 2'd1;
      run_blocked <= run_count == 2'd3;
    end
  end

  // ----------------------------------------------------------------------
  // Command word
  // ----------------------------------------------------------------------

  logic [7:0]  hop;
  logic [3:0]  command;
  logic        execute;
  logic        command_valid;
  logic        handshake_busy;
  logic        launch;
  logic [15:0] command_word;

  assign hop           = line_word[3][15:8];
  assign command       = line_word[3][7:4];
  assign execute       = frame_complete & (hop == 8'd1);
  assign command_valid = (command == COMMAND_READ) | (command == COMMAND_WRITE);
  assign launch        = execute & command_valid & ~handshake_busy;

  // Decrement the hop count, and write the status now unless the core answers
  always_comb begin
    command_word = line_word[3];
    if (frame_complete && hop != 8'd0) begin
      command_word[15:8] = hop - 8'd1;
    end
    if (execute && !command_valid) begin
      command_word[3:0] = {2'b00, STATUS_ERROR};
    end
    else if (execute && handshake_busy) begin
      command_word[3:0] = {2'b00, STATUS_BUSY};
    end
  end

  // ----------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------

  logic        ack;
  logic        release_wait;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic [3:0]  result_countdown;
  logic        result_pending;

  scr_sync u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (ack)
  );

  assign result_pending = result_countdown != 4'd0;

  // A new request waits for the previous one to finish on both sides and for
  // its result to leave the node.
  assign handshake_busy = ring_req | release_wait | ack | result_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_req       <= 1'b0;
      release_wait   <= 1'b0;
      response_valid <= 1'b0;
    end
    else if (launch) begin
      ring_req       <= 1'b1;
      response_valid <= 1'b0;
    end
    else if (ring_req && ack) begin
      ring_req       <= 1'b0;
      release_wait   <= 1'b1;
      response_valid <= 1'b1;
    end
    else if (release_wait && !ack) begin
      release_wait <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      ring_write <= command == COMMAND_WRITE;
      ring_addr  <= line_word[2];
      ring_wdata <= {line_word[1], line_word[0]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_req && ack) begin
      response_status <= core_status;
      response_data   <= core_rdata;
    end
  end

  // ----------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------

  logic        result_word0;
  logic        result_data;
  logic [15:0] output_word;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      result_countdown <= '0;
    end
    else if (launch) begin
      result_countdown <= RESULT_START;
    end
    else if (result_pending) begin
      result_countdown <= result_countdown - 4'd1;
    end
  end

  assign result_word0 = result_countdown == RESULT_WORD0;

  // An answer that has not arrived when word 0 leaves is reported busy
  always_ff @(posedge ring_clk) begin
    if (result_word0) begin
      result_data <= response_valid & ~ring_write & (response_status == STATUS_DONE);
    end
  end

  always_comb begin
    output_word = line_word[DEPTH-2];
    if (result_word0) begin
      output_word[3:0] = {2'b00, response_valid ? response_status : STATUS_BUSY};
    end
    if (result_data && result_countdown == RESULT_WORD2) begin
      output_word = response_data[31:16];
    end
    if (result_data && result_countdown == RESULT_WORD3) begin
      output_word = response_data[15:0];
    end
  end

  // ----------------------------------------------------------------------
  // Delay line
  // ----------------------------------------------------------------------

  // The input register samples the pins in reset too, so an idle cycle seen
  // there is a real one.
  always_ff @(posedge ring_clk) begin
    line_valid[0] <= ring_in_valid;
    line_word[0]  <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      for (int k = 1; k < DEPTH; k++) begin
        line_valid[k] <= 1'b0;
      end
    end
    else begin
      line_valid[1] <= line_valid[0] & ~run_blocked;
      for (int k = 2; k <= 4; k++) begin
        line_valid[k] <= line_valid[k-1] & ~short_run_drop[k-1];
      end
      for (int k = 5; k < DEPTH; k++) begin
        line_valid[k] <= line_valid[k-1];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int k = 1; k < DEPTH; k++) begin
      line_word[k] <= line_word[k-1];
    end
    line_word[4]       <= command_word;
    line_word[DEPTH-1] <= output_word;
  end

  assign ring_out_valid = line_valid[DEPTH-1];
  assign ring_out_data  = line_word[DEPTH-1];

endmodule
