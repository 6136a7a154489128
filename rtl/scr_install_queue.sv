// ----------------------------------------------------------------------
// scr_install_queue.sv
// Install record queue and output skid
// ----------------------------------------------------------------------

module scr_install_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s17_push,
  input  logic [191:0] s17_record,
  output logic         inst_valid,
  input  logic         inst_ready,
  output logic [191:0] inst_data,
  output logic         sent_valid,
  output logic [5:0]   sent_tag
);

  // ----------------------------------------------------------------------
  // Record memory
  // ----------------------------------------------------------------------

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   stored;
  logic         read_issue;
  logic [191:0] read_data;

  for (genvar slice = 0; slice < 3; slice++) begin : g_slice
    scr_ram_queue u_ram_queue (
      .clk   (clk),
      .ren   (read_issue),
      .raddr (read_pointer[5:0]),
      .rdata (read_data[64*slice +: 64]),
      .wen   (s17_push),
      .waddr (write_pointer[5:0]),
      .wdata (s17_record[64*slice +: 64])
    );
  end

  // A record is read no earlier than the cycle after its write, so the
  // macro never sees a read and a write of one address together.
  assign stored = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end
    else begin
      write_pointer <= write_pointer + 7'(s17_push);
      read_pointer  <= read_pointer + 7'(read_issue);
    end
  end

  // ----------------------------------------------------------------------
  // Prefetch
  // ----------------------------------------------------------------------

  // Reads are issued on credit, without looking at inst_ready. The output
  // register, two skid entries and one read in flight hold every record
  // that has left the memory.
  logic       read_pending;
  logic [1:0] skid_count;
  logic [1:0] committed;

  assign committed  = 2'(inst_valid) + skid_count + 2'(read_pending);
  assign read_issue = (stored != '0) & (committed != 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= read_issue;
    end
  end

  // ----------------------------------------------------------------------
  // Output register and skid
  // ----------------------------------------------------------------------

  logic         output_load;
  logic         output_write;
  logic         skid_read;
  logic         skid_write;
  logic         skid_empty;
  logic         skid_write_index;
  logic         skid_read_index;
  logic [1:0]   skid_enable;
  logic [1:0]   skid_clk;
  logic [191:0] skid_data_0;
  logic [191:0] skid_data_1;
  logic         output_clk;
  logic [191:0] output_next;

  // inst_ready only enables registers
  assign output_load  = inst_ready | ~inst_valid;
  assign skid_empty   = skid_count == 2'd0;
  assign output_write = output_load & (read_pending | ~skid_empty);
  assign skid_read    = output_load & ~skid_empty;
  assign skid_write   = read_pending & ~(output_load & skid_empty);
  assign output_next  = skid_empty ? read_data : (skid_read_index ? skid_data_1 : skid_data_0);

  always_ff @(posedge clk) begin
    if (rst) begin
      inst_valid       <= 1'b0;
      skid_count       <= '0;
      skid_write_index <= 1'b0;
      skid_read_index  <= 1'b0;
    end
    else begin
      inst_valid       <= output_write | (inst_valid & ~inst_ready);
      skid_count       <= skid_count + 2'(skid_write) - 2'(skid_read);
      skid_write_index <= skid_write_index ^ skid_write;
      skid_read_index  <= skid_read_index ^ skid_read;
    end
  end

  // Output data
  scr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_write),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    inst_data <= output_next;
  end

  // Skid data
  assign skid_enable[0] = skid_write & ~skid_write_index;
  assign skid_enable[1] = skid_write & skid_write_index;

  scr_clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      (skid_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[0])
  );

  scr_clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      (skid_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[1])
  );

  always_ff @(posedge skid_clk[0]) begin
    skid_data_0 <= read_data;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_data_1 <= read_data;
  end

  // ----------------------------------------------------------------------
  // Transfer event
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= 1'b0;
    end
    else begin
      sent_valid <= inst_valid & inst_ready;
    end
    if (inst_valid & inst_ready) begin
      sent_tag <= inst_data[190:185];
    end
  end

endmodule
