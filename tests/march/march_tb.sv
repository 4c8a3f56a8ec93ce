// March test through the register port
module march_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hy_pkg::*;

  localparam realtime CLK_LOW = 0.426;
  localparam realtime CLK_HIGH = 0.425;
  localparam realtime CLK_PERIOD = CLK_LOW + CLK_HIGH;
  localparam realtime RP_HALF = 2.5;
  localparam realtime CORE_RESET = 15.0;
  localparam realtime RP_RESET = 20.0;
  localparam int ACTED_EDGES = 3;
  localparam int MARCH_LIMIT = 1000;
  localparam int MARCH_TIMEOUT = 1500;

  logic                               clk = 1'b0;
  logic                               rp_clk = 1'b0;
  logic                               rst_n = 1'b0;
  logic                               rp_rst_n = 1'b0;
  logic                               rp_req = 1'b0;
  logic                               rp_we = 1'b0;
  logic [11:0]                        rp_addr = '0;
  logic [31:0]                        rp_wdata = '0;
  logic                               fe_ready;
  logic [W-1:0]                       disp_valid;
  logic [W*UOP_BITS-1:0]              disp_uop;
  logic                               rp_ack;
  logic [31:0]                        rp_rdata;
  logic                               bist_done;
  logic                               bist_fail;
  logic [15:0]                        scan_out;

  // Clocks, with the core clock's rising edges at CLK_LOW plus whole periods
  initial begin
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    #(1.3);
    forever #(RP_HALF) rp_clk = ~rp_clk;
  end

  // Core ports held quiet, so that the core is empty when the test starts
  hylia_drn dut (
    .clk(clk),
    .rst_n(rst_n),
    .rp_clk(rp_clk),
    .rp_rst_n(rp_rst_n),
    .fe_valid(1'b0),
    .fe_group('0),
    .fe_ready(fe_ready),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_credit(4'd0),
    .cmt_free('0),
    .rdr_valid(1'b0),
    .rdr_target(16'd0),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int          stuck_macro = -1;
  int          stuck_bit = 0;
  int          stuck_value = 0;
  int          expect_fail = -1;
  string       run_name = "clean";
  int          errors = 0;
  int          rp_low_edges = 0;
  bit          rp_armed = 1'b0;
  bit          started = 1'b0;
  int          fail_high_samples = 0;
  int          fail_unknown_samples = 0;
  int          done_unknown_samples = 0;
  int          pin_samples = 0;
  realtime     ack_edge_ns = 0;
  realtime     done_edge_ns = 0;
  bit          done_seen = 1'b0;
  bit          fail_at_done = 1'b0;
  logic [31:0] read_value;

  function automatic void error(string text);
    errors++;
    $display("march_netlist: ERROR %s: %s", run_name, text);
  endfunction

  // Count core clock rising edges up to a time
  function automatic longint clk_edges_until(realtime t);
    if (t < CLK_LOW) return 0;
    return longint'($floor((t - CLK_LOW) / CLK_PERIOD + 1.0e-6)) + 1;
  endfunction

  // Watch the status pins in the middle of each register-port cycle
  always @(negedge rp_clk) begin
    if (rp_rst_n === 1'b0) rp_low_edges++;
    if (rp_low_edges >= ACTED_EDGES) rp_armed = 1'b1;
    if (rp_armed) begin
      pin_samples++;
      if (started && !done_seen && bist_done === 1'b1) begin
        done_edge_ns = $realtime - RP_HALF;
        done_seen = 1'b1;
        fail_at_done = bist_fail === 1'b1;
      end
      if (bist_fail === 1'b1 && !done_seen) fail_high_samples++;
      if ($isunknown(bist_fail)) fail_unknown_samples++;
      if ($isunknown(bist_done)) done_unknown_samples++;
    end
  end

  // One register access, presented for one cycle and taken back with its acknowledge. The acknowledge edge
  // is kept here rather than by the pin watcher, which runs at the same falling edge in no fixed order.
  task automatic rp_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    @(negedge rp_clk);
    rp_req = 1'b1;
    rp_we = we;
    rp_addr = addr;
    rp_wdata = wdata;
    @(negedge rp_clk);
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    if (rp_ack !== 1'b1) error($sformatf("no acknowledge for %s of address %h", we ? "a write" : "a read", addr));
    ack_edge_ns = $realtime - RP_HALF;
    rdata = rp_rdata;
  endtask

  task automatic rp_read(input logic [11:0] addr, output logic [31:0] rdata);
    rp_access(1'b0, addr, '0, rdata);
  endtask

  task automatic rp_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    rp_access(1'b1, addr, wdata, rdata);
  endtask

  function automatic string macro_name(int macro);
    return macro < CKPT_MACROS ? $sformatf("g_ckpt_ram[%0d]", macro) : $sformatf("g_log_ram[%0d]", macro - CKPT_MACROS);
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [63:0] flags;
    logic [63:0] expected;
    longint march;
    int failing;
    realtime start_ns;

    // Take the bench's fault and the macro that the run must find failing
    void'($value$plusargs("stuck_macro=%d", stuck_macro));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("run=%s", run_name));
    hy_bench_pkg::stuck_macro = stuck_macro;
    hy_bench_pkg::stuck_bit = stuck_bit;
    hy_bench_pkg::stuck_value = stuck_value != 0;
    if (stuck_macro >= 0) begin
      $display("march_netlist: %s run, macro %0d (%s) has bit %0d stuck at %0d", run_name, stuck_macro,
               macro_name(stuck_macro), stuck_bit, stuck_value);
    end else begin
      $display("march_netlist: %s run, no stuck bit", run_name);
    end
    if (expect_fail >= 0) begin
      $display("march_netlist: %s run, expects macro %0d alone to fail", run_name, expect_fail);
    end else begin
      $display("march_netlist: %s run, expects every macro to pass", run_name);
    end
    expected = expect_fail >= 0 ? 64'h1 << expect_fail : '0;

    // Refuse a fault or an expectation that names no macro or bit, since the model would skip it unseen
    if (stuck_macro >= MACRO_COUNT || (stuck_macro >= 0 && !(stuck_bit inside {[0:MACRO_WIDTH-1]}))) begin
      error($sformatf("no macro %0d or bit %0d to make stuck", stuck_macro, stuck_bit));
    end
    if (expect_fail >= MACRO_COUNT) error($sformatf("no macro %0d to expect failing", expect_fail));

    // Release both resets from an unknown start
    fork
      #(CORE_RESET) rst_n = 1'b1;
      #(RP_RESET) rp_rst_n = 1'b1;
    join
    repeat (4) @(posedge rp_clk);
    $display("march_netlist: resets released at %0.3f ns", $realtime);

    // Check that the port answers and that no test has run
    rp_read(RP_ID, read_value);
    if (read_value !== RP_ID_VALUE) error($sformatf("ID reads %h, expected %h", read_value, RP_ID_VALUE));
    rp_read(RP_BIST_STATUS, status);
    if (status !== 32'h0) error($sformatf("BIST_STATUS reads %h before the test, expected 0", status));

    // Start the march and wait for bist_done
    started = 1'b1;
    rp_write(RP_BIST_CTRL, 32'h1);
    start_ns = ack_edge_ns;
    $display("march_netlist: BIST_CTRL written, acknowledged at %0.3f ns", start_ns);
    rp_read(RP_BIST_STATUS, status);
    if (status !== 32'h1) error($sformatf("BIST_STATUS reads %h after the start, expected busy alone", status));
    fork
      wait (done_seen);
      #(MARCH_TIMEOUT * CLK_PERIOD);
    join_any
    disable fork;
    if (!done_seen) begin
      error($sformatf("bist_done did not rise within %0d core cycles", MARCH_TIMEOUT));
      march = longint'(MARCH_TIMEOUT);
    end else begin
      march = clk_edges_until(done_edge_ns) - clk_edges_until(start_ns) + 1;
      $display("march_netlist: bist_done rose at %0.3f ns with bist_fail %b", done_edge_ns, fail_at_done);
    end
    $display("FIGURE march_cycles %0d", march);
    if (march > longint'(MARCH_LIMIT)) error($sformatf("the march took %0d core cycles, over the limit of %0d", march, MARCH_LIMIT));

    // Read back the status and the flag of every macro
    repeat (2) @(posedge rp_clk);
    rp_read(RP_BIST_STATUS, status);
    rp_read(RP_BIST_FAIL0, fail0);
    rp_read(RP_BIST_FAIL1, fail1);
    flags = {fail1, fail0};
    $display("march_netlist: BIST_STATUS %h, BIST_FAIL1 %h, BIST_FAIL0 %h", status, fail1, fail0);
    failing = 0;
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      $display("march_netlist: macro %2d %s %s%s", macro, macro_name(macro),
               flags[macro] === 1'b0 ? "pass" : flags[macro] === 1'b1 ? "fail" : "unknown",
               flags[macro] === expected[macro] ? "" : " (unexpected)");
      if (flags[macro] === 1'b1) failing++;
    end
    if (flags !== expected) begin
      error($sformatf("fail flags %h, expected %h", flags, expected));
    end
    if (status !== (expected != '0 ? 32'h6 : 32'h2)) begin
      error($sformatf("BIST_STATUS reads %h after the test, expected %h", status, expected != '0 ? 32'h6 : 32'h2));
    end

    // Check the status pins
    if (bist_done !== 1'b1) error($sformatf("bist_done is %b after the test", bist_done));
    if (bist_fail !== (expected != '0)) error($sformatf("bist_fail is %b after the test", bist_fail));
    if (fail_high_samples != 0) error($sformatf("bist_fail high in %0d cycles before bist_done", fail_high_samples));
    if (fail_unknown_samples != 0 || done_unknown_samples != 0) begin
      error($sformatf("bist_fail unknown in %0d and bist_done in %0d register-port cycles", fail_unknown_samples,
                      done_unknown_samples));
    end
    if (expected == '0 && fail_at_done) error("bist_fail rose with bist_done");
    if (expected != '0 && !fail_at_done) error("bist_fail did not rise with bist_done");
    if (pin_samples == 0) error("the status pins were never sampled");

    // Give the run's verdict
    $display("march_netlist: %s run, %0d of %0d macros pass, %0d fail, bist_fail %b, march %0d core cycles (limit %0d)",
             run_name, MACRO_COUNT - failing, MACRO_COUNT, failing, bist_fail, march, MARCH_LIMIT);
    if (errors == 0) begin
      $display("march_netlist: PASS %s", run_name);
    end else begin
      $display("march_netlist: FAIL %s, %0d errors", run_name, errors);
      $error("march_netlist: %s run failed", run_name);
    end
    $finish;
  end

endmodule
