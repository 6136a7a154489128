// ----------------------------------------------------------------------
// scr_key_store.sv
// Key macros, read select and key commits
// ----------------------------------------------------------------------

module scr_key_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s2_read,
  input  logic         s2_epoch,
  input  logic [8:0]   s2_vip,
  output logic [127:0] s3_key,
  output logic         s3_displaced,
  input  logic         epoch,
  input  logic         key_wr_req,
  input  logic [8:0]   key_wr_vip,
  input  logic [127:0] key_wr_data,
  output logic         key_wr_done
);

  // ----------------------------------------------------------------------
  // Commit request from the register block
  // ----------------------------------------------------------------------

  // The request crosses the length of the block, so it is registered here
  // before it reaches the macros. The request stays high until the done
  // pulse has travelled back, and the served flag keeps it to one write.
  logic         commit_req;
  logic         commit_served;
  logic         commit_epoch;
  logic [8:0]   commit_vip;
  logic [127:0] commit_data;
  logic         commit_clk;
  logic         commit_write;
  logic [1:0]   commit_macro;

  scr_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (key_wr_req),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_vip  <= key_wr_vip;
    commit_data <= key_wr_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_req    <= 1'b0;
      commit_epoch  <= 1'b0;
      commit_served <= 1'b0;
      key_wr_done   <= 1'b0;
    end
    else begin
      commit_req    <= key_wr_req;
      commit_epoch  <= epoch;
      commit_served <= commit_req & (commit_served | commit_write);
      key_wr_done   <= commit_write;
    end
  end

  // Idle epoch only
  assign commit_write = commit_req & ~commit_served;
  assign commit_macro = {~commit_epoch, commit_vip[8]};

  // ----------------------------------------------------------------------
  // Cycle 2: macro ports
  // ----------------------------------------------------------------------

  logic [1:0]   read_macro;
  logic [3:0]   macro_read;
  logic [3:0]   macro_write;
  logic [3:0]   macro_enable;
  logic [7:0]   macro_addr [4];
  logic [127:0] macro_rdata [4];

  assign read_macro = {s2_epoch, s2_vip[8]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_read[m]   = s2_read & (read_macro == 2'(m));
      macro_write[m]  = commit_write & (commit_macro == 2'(m));
      macro_enable[m] = macro_read[m] | macro_write[m];
      macro_addr[m]   = macro_write[m] ? commit_vip[7:0] : s2_vip[7:0];
    end
  end

  scr_ram_key u_ram_key0 (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (macro_write[0]),
    .addr  (macro_addr[0]),
    .wdata (commit_data),
    .rdata (macro_rdata[0])
  );

  scr_ram_key u_ram_key1 (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (macro_write[1]),
    .addr  (macro_addr[1]),
    .wdata (commit_data),
    .rdata (macro_rdata[1])
  );

  scr_ram_key u_ram_key2 (
    .clk   (clk),
    .ce    (macro_enable[2]),
    .we    (macro_write[2]),
    .addr  (macro_addr[2]),
    .wdata (commit_data),
    .rdata (macro_rdata[2])
  );

  scr_ram_key u_ram_key3 (
    .clk   (clk),
    .ce    (macro_enable[3]),
    .we    (macro_write[3]),
    .addr  (macro_addr[3]),
    .wdata (commit_data),
    .rdata (macro_rdata[3])
  );

  // A commit takes the port from a read of the same macro
  logic [1:0] s3_macro;

  always_ff @(posedge clk) begin
    s3_macro     <= read_macro;
    s3_displaced <= |(macro_read & macro_write);
  end

  // ----------------------------------------------------------------------
  // Cycle 3: select
  // ----------------------------------------------------------------------

  assign s3_key = macro_rdata[s3_macro];

endmodule
