// Scan shift through every chain
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MOST_CYCLES = 8192;
  localparam int LEAST_COMPARED = 64;

  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [MOST_CYCLES];
  logic [CHAINS-1:0] seen [MOST_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int failures;

  // Shift at 100 MHz, both clocks on the same edges
  always #5 clk = ~clk;
  always #5 rp_clk = ~rp_clk;

  hylia_drn dut (
    .clk(clk),
    .rst_n(1'b1),
    .rp_clk(rp_clk),
    .rp_rst_n(1'b1),
    .fe_valid(1'b0),
    .fe_group('0),
    .fe_ready(),
    .disp_valid(),
    .disp_uop(),
    .disp_credit('0),
    .cmt_free('0),
    .rdr_valid(1'b0),
    .rdr_target('0),
    .rp_req(1'b0),
    .rp_we(1'b0),
    .rp_addr('0),
    .rp_wdata('0),
    .rp_ack(),
    .rp_rdata(),
    .bist_done(),
    .bist_fail(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Find the delay and polarity at which a chain's output repeats its input
  function automatic void measure(input int chain, output int length, output int inverted);
    length = -1;
    inverted = 0;
    for (int delay = 1; delay + LEAST_COMPARED <= cycles && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        bit match = 1'b1;
        for (int k = delay; k < cycles && match; k++) begin
          match = (seen[k][chain] == (sent[k - delay][chain] ^ polarity[0]));
        end
        if (match) begin
          length = delay;
          inverted = polarity;
        end
      end
    end
  endfunction

  initial begin
    int length;
    int inverted;

    cycles = 2048;
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MOST_CYCLES) cycles = MOST_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Drive a new bit after each falling edge, and sample the outputs just before the rising edge
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[k] = scan_in;
      #4;
      seen[k] = scan_out;
      if (k % 500 == 0) $display("scan_shift: cycle %0d", k);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, length, inverted);
      if (length < 0) begin
        $display("CHAIN %0d broken", chain);
        failures++;
      end else begin
        $display("CHAIN %0d length %0d inverted %0d", chain, length, inverted);
      end
    end
    if (failures == 0) $display("scan_shift: PASS");
    else $display("scan_shift: FAIL, %0d chains broken", failures);
    $finish;
  end

endmodule
