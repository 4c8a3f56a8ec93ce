// Checkpoint and log memory
module hy_sram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [27:0] bist_wdata,
  input  logic        bist_check,
  input  logic [27:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;
  logic        fail_q;
  logic        macro_clk;

  // Select test or functional inputs
  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  // Clock the macro only in the cycles that access it
  hy_clock_gate u_clock_gate (
    .clk(clk),
    .enable(macro_ce),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_64x28 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(macro_clk),
    .ce_in(macro_ce)
  );

  // Keep a sticky fail flag
  // The flag stays on the free-running clock, because a check compares the read data in the cycle after the read,
  // when the macro's own clock may be stopped.
  // The flag has no reset because the register port reads it as held data; a new test clears it.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (bist_check && rdata != bist_expect) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
