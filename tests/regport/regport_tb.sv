// Register port and memory test bench

module regport_tb;
  import hy_pkg::*;

  localparam int CLK_PS = 851;
  localparam int RP_CLK_PS = 5000;

  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rp_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [11:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic bist_done;
  logic bist_fail;
  logic frontend_idle = 1'b1;
  logic rename_idle = 1'b1;
  logic recovery_idle = 1'b1;
  logic fe_valid = 1'b0;
  logic fe_ready;

  // Make the clocks, 851 ps and 5 ns
  always begin
    #(CLK_PS / 2);
    clk = 1'b1;
    #(CLK_PS - CLK_PS / 2);
    clk = 1'b0;
  end

  always #(RP_CLK_PS / 2) rp_clk = ~rp_clk;

  // Units as the top connects them
  logic core_reset;
  logic rp_reset;
  logic [1:0] control;
  logic [1:0] core_control;
  logic start_request;
  logic response;
  logic refused;
  logic [MACRO_COUNT-1:0] fail_flags;
  logic bist_active;
  logic bist_sel;
  logic bist_ce;
  logic bist_we;
  logic [5:0] bist_addr;
  logic [27:0] bist_wdata;
  logic bist_check;
  logic [27:0] bist_expect;
  logic bist_clear;
  logic [MACRO_COUNT-1:0] ram_ce = '0;
  logic [MACRO_COUNT-1:0] ram_we = '0;
  logic [5:0] ram_addr [MACRO_COUNT];
  logic [27:0] ram_wdata [MACRO_COUNT];
  logic [27:0] ram_rdata [MACRO_COUNT];

  hy_reset_sync u_reset_core (
    .clk(clk),
    .reset_n_pin(rst_n),
    .reset(core_reset)
  );

  hy_reset_sync u_reset_rp (
    .clk(rp_clk),
    .reset_n_pin(rp_rst_n),
    .reset(rp_reset)
  );

  hy_regport u_regport (
    .rp_clk(rp_clk),
    .rp_reset(rp_reset),
    .scan_en(scan_en),
    .rp_req(rp_req),
    .rp_we(rp_we),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .control(control),
    .start_request(start_request),
    .response(response),
    .refused(refused),
    .fail_flags(fail_flags),
    .core_reset(core_reset)
  );

  hy_cdc_config #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_cdc_control (
    .rp_clk(rp_clk),
    .rp_reset(rp_reset),
    .rp_value(control),
    .clk(clk),
    .reset(core_reset),
    .value(core_control)
  );

  hy_bist u_bist (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .start_request(start_request),
    .response(response),
    .refused(refused),
    .frontend_idle(frontend_idle),
    .rename_idle(rename_idle),
    .recovery_idle(recovery_idle),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .bist_active(bist_active),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

  for (genvar i = 0; i < CKPT_MACROS; i++) begin : g_ckpt_ram
    hy_sram_64x28 u_ram (
      .clk(clk),
      .ce(ram_ce[i]),
      .we(ram_we[i]),
      .addr(ram_addr[i]),
      .wdata(ram_wdata[i]),
      .rdata(ram_rdata[i]),
      .bist_sel(bist_sel),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(fail_flags[i])
    );
  end

  for (genvar l = 0; l < W; l++) begin : g_log_ram
    hy_sram_64x28 u_ram (
      .clk(clk),
      .ce(ram_ce[CKPT_MACROS + l]),
      .we(ram_we[CKPT_MACROS + l]),
      .addr(ram_addr[CKPT_MACROS + l]),
      .wdata(ram_wdata[CKPT_MACROS + l]),
      .rdata(ram_rdata[CKPT_MACROS + l]),
      .bist_sel(bist_sel),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(fail_flags[CKPT_MACROS + l])
    );
  end

  // Front end stand-in: fe_ready follows bist_active through ready_lag registers
  int ready_lag = 1;
  logic [3:0] ready_q = '0;

  always @(posedge clk) begin
    ready_q <= {ready_q[2:0], !core_reset && !bist_active};
  end

  assign fe_ready = ready_q[ready_lag - 1];

  // Record the operations of one run, as seen at the macro inputs
  int operation_count = 0;
  bit operations_ok = 1'b1;
  int expected_we [640];
  int expected_addr [640];
  int expected_data [640];

  initial begin
    int n;
    n = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 64; step++) begin
        int address;
        address = (element == 3 || element == 4) ? 63 - step : step;
        if (element == 0) begin
          expected_we[n] = 1;
          expected_addr[n] = address;
          expected_data[n] = 0;
          n++;
        end else if (element == 5) begin
          expected_we[n] = 0;
          expected_addr[n] = address;
          expected_data[n] = 0;
          n++;
        end else begin
          expected_we[n] = 0;
          expected_addr[n] = address;
          expected_data[n] = (element == 2 || element == 4) ? 1 : 0;
          n++;
          expected_we[n] = 1;
          expected_addr[n] = address;
          expected_data[n] = (element == 2 || element == 4) ? 0 : 1;
          n++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (bist_sel && bist_ce) begin
      if (operation_count < 640) begin
        if (int'(bist_we) != expected_we[operation_count] || int'(bist_addr) != expected_addr[operation_count]
            || (bist_wdata != (expected_data[operation_count] != 0 ? 28'hfffffff : 28'h0))) begin
          operations_ok = 1'b0;
        end
      end
      operation_count++;
    end
  end

  // Counters and checks
  int errors = 0;
  int checks = 0;
  longint clk_edges = 0;
  int march_cycles = 0;
  int max_march_cycles = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge rp_clk) begin
    if (!rp_reset && !rp_ack && rp_rdata != 0) begin
      $display("ERROR rp_rdata is %h without rp_ack", rp_rdata);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (!core_reset && bist_active && fe_valid && fe_ready && u_bist.state_q == u_bist.S_RUN) begin
      $display("ERROR a group was taken while the memory test ran");
      errors++;
    end
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %s", what);
    end
  endtask

  task automatic rp_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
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
    check(rp_ack === 1'b1, $sformatf("no rp_ack for address %h", addr));
    rdata = rp_rdata;
  endtask

  task automatic rp_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    rp_access(1'b1, addr, wdata, ignored);
    check(ignored == 0, "rp_rdata not zero after a write");
  endtask

  task automatic rp_read(input logic [11:0] addr, output logic [31:0] rdata);
    rp_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    rp_read(addr, data);
    check(data === value, $sformatf("%s: read %h from %h, expected %h", what, data, addr, value));
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    repeat (4) @(posedge rp_clk);
    #1000;
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    repeat (3) @(posedge rp_clk);
  endtask

  task automatic wait_status_idle(input int limit, output int waited);
    logic [31:0] status;
    waited = 0;
    do begin
      rp_read(RP_BIST_STATUS, status);
      waited += 2;
    end while (status[0] && waited < limit);
  endtask

  // Start a test, wait for its end and return the status
  task automatic run_test(output logic [31:0] status, output int cycles);
    longint start_edge;
    int waited;
    @(negedge rp_clk);
    rp_req = 1'b1;
    rp_we = 1'b1;
    rp_addr = RP_BIST_CTRL;
    rp_wdata = 32'h1;
    @(posedge rp_clk);
    start_edge = clk_edges;
    @(negedge rp_clk);
    rp_req = 1'b0;
    rp_we = 1'b0;
    cycles = -1;
    for (int edge_count = 0; edge_count < 1500 && cycles < 0; edge_count++) begin
      @(posedge clk);
      if (bist_done === 1'b1) begin
        cycles = int'(clk_edges - start_edge) + 1;
      end
    end
    wait_status_idle(40, waited);
    rp_read(RP_BIST_STATUS, status);
  endtask

  // Wait until the core copy of CONTROL equals value, and return the rp_clk cycles taken
  task automatic wait_core_control(input logic [1:0] value, output int cycles);
    cycles = 0;
    while (core_control !== value && cycles < 40) begin
      @(posedge rp_clk);
      cycles++;
    end
  endtask

  // Follow the core copy of CONTROL at every clk edge
  bit watch_on = 1'b0;
  logic [1:0] watch_old;
  logic [1:0] watch_new;
  logic [1:0] watch_last;
  int watch_changes;
  int watch_strays;
  realtime watch_taken;
  realtime last_rise = 0;
  string watch_trace;

  always @(posedge clk) begin
    if (watch_on && core_control !== watch_last) begin
      watch_changes++;
      watch_taken = last_rise;
      watch_trace = $sformatf("%s -> %0d", watch_trace, core_control);
      if (core_control !== watch_old && core_control !== watch_new) begin
        watch_strays++;
      end
      watch_last = core_control;
    end
    last_rise = $realtime;
  end

  // Start following from the present value
  task automatic watch_control(input logic [1:0] old_value, input logic [1:0] new_value);
    watch_old = old_value;
    watch_new = new_value;
    watch_last = core_control;
    watch_changes = 0;
    watch_strays = core_control !== old_value;
    watch_trace = $sformatf("%0d", core_control);
    watch_on = 1'b1;
  endtask

  // Write a value and wait until the handshake is idle again
  task automatic settle_control(input logic [1:0] value);
    int cycles;
    rp_write(RP_CONTROL, 32'(value));
    wait_core_control(value, cycles);
    repeat (8) @(posedge rp_clk);
  endtask

  // Write new_value over old_value, with rst_n low from fall to fall + length ps after the write is sampled
  task automatic write_around_core_reset(input logic [1:0] old_value, input logic [1:0] new_value, input int fall,
                                    input int length, output bit failed);
    int errors_before;
    realtime written;
    bit on_time;
    string when;
    errors_before = errors;
    settle_control(old_value);

    // Sample the write at the sixth rp_clk edge and move rst_n around it
    @(posedge rp_clk);
    written = $realtime + 6 * RP_CLK_PS;
    watch_control(old_value, new_value);
    fork
      begin
        repeat (5) @(posedge rp_clk);
        rp_write(RP_CONTROL, 32'(new_value));
        on_time = control === new_value && $realtime == written + RP_CLK_PS / 2;
      end
      begin
        #(6 * RP_CLK_PS + fall);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge rp_clk);
    watch_on = 1'b0;

    // Check the values held and the edge of the change
    when = $sformatf("rst_n low from %0.1f to %0.1f ns after the write", fall / 1000.0, (fall + length) / 1000.0);
    check(on_time, $sformatf("CONTROL not written at the rp_clk edge at %0t", written));
    check(watch_changes == 1 && watch_strays == 0 && watch_last === new_value,
          $sformatf("core copy of CONTROL went %s, expected %0d -> %0d, %s", watch_trace, old_value, new_value, when));
    check(watch_changes == 0 || watch_taken - written <= 6 * RP_CLK_PS,
          $sformatf("core copy of CONTROL took %0d %0.1f ns after rp_ack, %s", watch_last, (watch_taken - written) / 1000.0,
                    when));
    failed = errors != errors_before;
  endtask

  logic [31:0] data;
  logic [31:0] status;
  int cycles;
  int waited;
  longint mark;
  logic [1:0] pair_old [4] = '{2'd0, 2'd2, 2'd1, 2'd3};
  logic [1:0] pair_new [4] = '{2'd2, 2'd0, 2'd2, 2'd1};

  initial begin
    $display("regport_tb: reset");
    reset_both();

    $display("regport_tb: register map after reset");
    expect_read(RP_ID, 32'h4859_0100 + W, "ID");
    expect_read(RP_CONTROL, 32'h3, "CONTROL reset");
    expect_read(RP_BIST_CTRL, 32'h0, "BIST_CTRL");
    expect_read(RP_BIST_STATUS, 32'h0, "BIST_STATUS reset");
    expect_read(RP_BIST_FAIL0, 32'h0, "BIST_FAIL0 reset");
    expect_read(RP_BIST_FAIL1, 32'h0, "BIST_FAIL1 reset");
    expect_read(RP_SCRATCH, 32'h0, "SCRATCH reset");
    expect_read(12'h007, 32'h0, "unmapped 0x007");
    expect_read(12'hfff, 32'h0, "unmapped 0xfff");
    expect_read(12'h101, 32'h0, "unmapped 0x101, alias of CONTROL in 8 bits");
    check(core_control == 2'b11, "core copy of CONTROL after reset");

    $display("regport_tb: writes and read-back");
    rp_write(RP_SCRATCH, 32'hdead_beef);
    expect_read(RP_SCRATCH, 32'hdead_beef, "SCRATCH");
    rp_write(RP_ID, 32'h0);
    expect_read(RP_ID, 32'h4859_0100 + W, "ID after write");
    rp_write(12'h801, 32'h0);
    expect_read(RP_CONTROL, 32'h3, "CONTROL after write to 0x801");
    rp_write(RP_BIST_STATUS, 32'hffff_ffff);
    expect_read(RP_BIST_STATUS, 32'h0, "BIST_STATUS after write");
    rp_write(RP_CONTROL, 32'hffff_fffc);
    expect_read(RP_CONTROL, 32'h0, "CONTROL upper bits");
    wait_core_control(2'b00, cycles);
    check(cycles <= 12, $sformatf("core copy of CONTROL took %0d rp_clk cycles", cycles));
    $display("regport_tb: CONTROL reached the core domain after %0d rp_clk cycles", cycles);

    // Write in one cycle and read in the next
    @(negedge rp_clk);
    rp_req = 1'b1;
    rp_we = 1'b1;
    rp_addr = RP_SCRATCH;
    rp_wdata = 32'h1234_5678;
    @(negedge rp_clk);
    check(rp_ack === 1'b1, "ack of the first of two requests");
    rp_we = 1'b0;
    @(negedge rp_clk);
    rp_req = 1'b0;
    check(rp_ack === 1'b1 && rp_rdata == 32'h1234_5678, "read in the cycle after a write");

    // Quick changes of CONTROL end at the last value
    rp_write(RP_CONTROL, 32'h1);
    rp_write(RP_CONTROL, 32'h2);
    rp_write(RP_CONTROL, 32'h3);
    wait_core_control(2'b11, cycles);
    repeat (20) @(posedge rp_clk);
    check(core_control == 2'b11, "core copy after three quick writes");

    $display("regport_tb: functional access through the wrapper");
    @(negedge clk);
    ram_ce[3] = 1'b1;
    ram_we[3] = 1'b1;
    ram_addr[3] = 6'd17;
    ram_wdata[3] = 28'h0abc_def;
    @(negedge clk);
    ram_we[3] = 1'b0;
    @(negedge clk);
    ram_ce[3] = 1'b0;
    check(ram_rdata[3] == 28'h0abc_def, "functional read of macro 3");

    $display("regport_tb: passing memory test");
    operation_count = 0;
    operations_ok = 1'b1;
    run_test(status, cycles);
    check(operation_count == 640 && operations_ok, $sformatf("March C- sequence wrong or %0d operations", operation_count));
    check(status[4:0] == 5'b00010, $sformatf("status after a passing test is %b", status[4:0]));
    check(cycles > 0 && cycles <= 1000, $sformatf("march took %0d cycles", cycles));
    check(bist_done && !bist_fail, "bist_done and bist_fail pins after a pass");
    expect_read(RP_BIST_FAIL0, 32'h0, "FAIL0 after a pass");
    expect_read(RP_BIST_FAIL1, 32'h0, "FAIL1 after a pass");
    march_cycles = cycles;
    $display("regport_tb: march took %0d clk cycles", march_cycles);

    $display("regport_tb: stuck bits");
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      hy_bench_pkg::stuck_macro = macro;
      hy_bench_pkg::stuck_bit = (macro * 5) % 28;
      hy_bench_pkg::stuck_value = macro[0];
      run_test(status, cycles);
      if (cycles > max_march_cycles) begin
        max_march_cycles = cycles;
      end
      check(status[4:0] == 5'b00110, $sformatf("status with macro %0d stuck is %b", macro, status[4:0]));
      check(bist_done && bist_fail, "bist_done and bist_fail pins after a failure");
      rp_read(RP_BIST_FAIL0, data);
      check(macro < 32 ? data == 32'(1) << macro : data == 0, $sformatf("FAIL0 is %h with macro %0d stuck", data, macro));
      rp_read(RP_BIST_FAIL1, data);
      check(macro >= 32 ? data == 32'(1) << (macro - 32) : data == 0, $sformatf("FAIL1 is %h with macro %0d stuck", data, macro));
    end
    hy_bench_pkg::stuck_macro = -1;

    $display("regport_tb: start while a test runs");
    rp_write(RP_BIST_CTRL, 32'h1);
    rp_read(RP_BIST_STATUS, status);
    check(status[4:0] == 5'b00001, $sformatf("status right after a start is %b", status[4:0]));
    repeat (10) @(posedge rp_clk);
    rp_write(RP_BIST_CTRL, 32'h1);
    rp_read(RP_BIST_STATUS, status);
    check(status[4:0] == 5'b01001, $sformatf("status after a second start is %b", status[4:0]));
    wait_status_idle(400, waited);
    rp_read(RP_BIST_STATUS, status);
    check(status[4:0] == 5'b01010, $sformatf("status after the first test ends is %b", status[4:0]));
    rp_write(RP_BIST_CTRL, 32'h0);
    rp_read(RP_BIST_STATUS, status);
    check(status[4:0] == 5'b01010, "a write of 0 to BIST_CTRL changes nothing");

    $display("regport_tb: start while the core is busy");
    rename_idle = 1'b0;
    rp_write(RP_BIST_CTRL, 32'h1);
    wait_status_idle(40, waited);
    rp_read(RP_BIST_STATUS, status);
    check(status[4:0] == 5'b01000, $sformatf("status after a refusal by the core is %b", status[4:0]));
    check(waited <= 12, $sformatf("refusal took %0d rp_clk cycles", waited));
    rename_idle = 1'b1;

    $display("regport_tb: group taken while the core drains");
    for (int lag = 1; lag <= 3; lag++) begin
      ready_lag = lag;
      for (int offset = 0; offset < 5; offset++) begin
        operation_count = 0;
        rp_write(RP_BIST_CTRL, 32'h1);
        wait (bist_active === 1'b1);
        repeat (offset) @(posedge clk);
        @(negedge clk);
        fe_valid = 1'b1;
        @(negedge clk);
        fe_valid = 1'b0;
        wait_status_idle(400, waited);
        rp_read(RP_BIST_STATUS, status);
        if (offset < lag) begin
          check(status[4:0] == 5'b01000, $sformatf("status with a group taken at offset %0d, lag %0d is %b", offset, lag, status[4:0]));
          check(operation_count == 0, "a refused test touched the macros");
        end else begin
          check(status[4:0] == 5'b00010, $sformatf("status with fe_valid at offset %0d, lag %0d is %b", offset, lag, status[4:0]));
        end
      end
    end
    ready_lag = 1;

    $display("regport_tb: start while the core domain is in reset");
    rst_n = 1'b0;
    repeat (18) @(posedge clk);
    rp_read(RP_BIST_STATUS, status);
    check(status[4:0] == 5'b10010, $sformatf("status during a core reset after a pass is %b", status[4:0]));
    rp_write(RP_BIST_CTRL, 32'h1);
    rp_read(RP_BIST_STATUS, status);
    check(status[4:0] == 5'b11010, $sformatf("start refused at once during a core reset, status %b", status[4:0]));
    rp_write(RP_SCRATCH, 32'h0f0f_0f0f);
    expect_read(RP_SCRATCH, 32'h0f0f_0f0f, "SCRATCH written during a core reset");
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge rp_clk);

    $display("regport_tb: core reset during a test");
    for (int offset = 0; offset < 600; offset += 37) begin
      rp_write(RP_BIST_CTRL, 32'h1);
      repeat (offset) @(posedge clk);
      rst_n = 1'b0;
      repeat (18) @(posedge clk);
      rp_read(RP_BIST_STATUS, status);
      check(status[4] == 1'b1, "core_reset seen during a core reset");
      rp_write(RP_BIST_CTRL, 32'h1);
      rp_read(RP_BIST_STATUS, status);
      check(status[3] == 1'b1 && status[0] == 1'b0, $sformatf("start during a core reset, status %b", status[4:0]));
      #1;
      rst_n = 1'b1;
      repeat (4) @(posedge rp_clk);
      rp_read(RP_BIST_STATUS, status);
      check(status[4:0] == 5'b01000, $sformatf("status after a core reset at offset %0d is %b", offset, status[4:0]));
      check(!bist_active && !bist_sel, "test stopped by the core reset");
      run_test(status, cycles);
      check(status[4:0] == 5'b00010, $sformatf("status of a test after a core reset is %b", status[4:0]));
    end

    $display("regport_tb: register port reset during a test");
    for (int offset = 0; offset < 700; offset += 53) begin
      rp_write(RP_CONTROL, 32'h1);
      rp_write(RP_SCRATCH, 32'h5555_aaaa);
      rp_write(RP_BIST_CTRL, 32'h1);
      repeat (offset) @(posedge clk);
      rp_rst_n = 1'b0;
      mark = clk_edges;
      repeat (4) @(posedge rp_clk);
      #1;
      rp_rst_n = 1'b1;
      repeat (2) @(posedge rp_clk);
      check(!bist_active && !bist_sel, "test stopped by the register port reset");
      expect_read(RP_BIST_STATUS, 32'h0, "status after a register port reset");
      expect_read(RP_SCRATCH, 32'h0, "SCRATCH after a register port reset");
      wait_core_control(2'b11, cycles);
      check(core_control == 2'b11, "core copy of CONTROL after a register port reset");
      run_test(status, cycles);
      check(status[4:0] == 5'b00010, $sformatf("status of a test after a register port reset is %b", status[4:0]));
    end

    $display("regport_tb: first access after the register port reset");
    @(negedge rp_clk);
    rp_rst_n = 1'b0;
    repeat (4) @(negedge rp_clk);
    rp_rst_n = 1'b1;
    @(posedge rp_clk);
    @(negedge rp_clk);
    rp_req = 1'b1;
    rp_we = 1'b1;
    rp_addr = RP_SCRATCH;
    rp_wdata = 32'h1;
    @(negedge rp_clk);
    check(rp_ack === 1'b0, "request at edge n + 1 is dropped");
    rp_wdata = 32'h2;
    @(negedge rp_clk);
    rp_req = 1'b0;
    check(rp_ack === 1'b1, "request at edge n + 2 is acknowledged");
    expect_read(RP_SCRATCH, 32'h2, "SCRATCH written in the first cycle after reset");

    $display("regport_tb: configuration through resets at every offset");
    for (int offset = 0; offset < 16; offset++) begin
      rp_write(RP_CONTROL, 32'(offset % 3));
      repeat (offset) @(posedge clk);
      rst_n = 1'b0;
      repeat (18) @(posedge clk);
      #1;
      rst_n = 1'b1;
      wait_core_control(2'(offset % 3), cycles);
      check(core_control == 2'(offset % 3), $sformatf("core copy after a core reset at offset %0d", offset));
      rp_write(RP_CONTROL, 32'(offset % 3 + 1));
      repeat (offset) @(posedge clk);
      rp_rst_n = 1'b0;
      repeat (4) @(posedge rp_clk);
      #1;
      rp_rst_n = 1'b1;
      wait_core_control(2'b11, cycles);
      repeat (12) @(posedge rp_clk);
      check(core_control == 2'b11, $sformatf("core copy after a register port reset at offset %0d", offset));
    end

    $display("regport_tb: both resets together");
    rp_write(RP_CONTROL, 32'h2);
    rp_write(RP_BIST_CTRL, 32'h1);
    repeat (100) @(posedge clk);
    reset_both();
    repeat (12) @(posedge rp_clk);
    check(core_control == 2'b11, "core copy after both resets");
    expect_read(RP_BIST_STATUS, 32'h0, "status after both resets");
    run_test(status, cycles);
    check(status[4:0] == 5'b00010, "test after both resets");

    $display("regport_tb: CONTROL copy through a core reset during a hand-off");
    for (int pair = 0; pair < 4; pair++) begin
      logic [1:0] old_value;
      logic [1:0] new_value;
      int length;
      int failures;
      bit failed;
      old_value = pair_old[pair];
      new_value = pair_new[pair];
      failures = 0;

      // Pull rst_n low from 2.4 ns before to 12.6 ns after the write
      for (int step = 0; step <= 30; step++) begin
        write_around_core_reset(old_value, new_value, -2400 + step * 500, 16000 + (step % 5) * 1000, failed);
        failures += failed;
      end

      // End the reset while the new value is on its way
      for (int step = 0; step <= 30; step++) begin
        length = 25000 + (step % 5) * 1000;
        write_around_core_reset(old_value, new_value, step * 800 - length, length, failed);
        failures += failed;
      end
      $display("regport_tb: CONTROL %0d -> %0d, %0d of 62 core resets failed", old_value, new_value, failures);
    end

    $display("regport_tb: CONTROL copy through resets without a write");

    // Reset the core domain alone
    for (int value = 0; value < 4; value++) begin
      settle_control(2'(value));
      watch_control(2'(value), 2'(value));
      rst_n = 1'b0;
      repeat (30 + value) @(posedge clk);
      rst_n = 1'b1;
      repeat (8) @(posedge rp_clk);
      watch_on = 1'b0;
      check(watch_changes == 0 && watch_strays == 0, $sformatf("core copy of CONTROL went %s through a core reset", watch_trace));
    end

    // Reset the register port alone
    // The port runs from the third rp_clk edge after rp_rst_n rises, and a write there reaches the core domain within
    // 6 more cycles, so the bound is 9 cycles from the edge before the rise.
    for (int value = 0; value < 3; value++) begin
      realtime released;
      settle_control(2'(value));
      watch_control(2'(value), 2'b11);
      rp_rst_n = 1'b0;
      repeat (4) @(posedge rp_clk);
      released = $realtime;
      #1;
      rp_rst_n = 1'b1;
      repeat (16) @(posedge rp_clk);
      watch_on = 1'b0;
      check(watch_changes == 1 && watch_strays == 0 && watch_last === 2'b11,
            $sformatf("core copy of CONTROL went %s through a register port reset", watch_trace));
      check(watch_changes == 0 || watch_taken - released <= 9 * RP_CLK_PS,
            $sformatf("core copy of CONTROL took 3 %0.1f ns after rp_rst_n rose", (watch_taken - released) / 1000.0));
      expect_read(RP_CONTROL, 32'h3, "CONTROL after a register port reset");
    end

    // Reset both domains
    settle_control(2'b10);
    reset_both();
    repeat (12) @(posedge rp_clk);
    expect_read(RP_CONTROL, 32'h3, "CONTROL after both resets");
    check(core_control === 2'b11, $sformatf("core copy of CONTROL is %0d after both resets", core_control));
    watch_control(2'b11, 2'b11);
    repeat (20) @(posedge rp_clk);
    watch_on = 1'b0;
    check(watch_changes == 0, $sformatf("core copy of CONTROL went %s after both resets", watch_trace));

    $display("FIGURE march_cycles %0d", max_march_cycles > march_cycles ? max_march_cycles : march_cycles);
    $display("regport_tb: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #400_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
