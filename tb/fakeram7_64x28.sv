// Macro model for simulation
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] mem [0:63];
  int number = -1;

  // Find the macro number from the instance path
  // The top names checkpoint macros g_ckpt_ram[i] and log macros g_log_ram[l]; a netlist may
  // flatten or escape these names, so only the first digits after the key are read.
  function automatic int number_after(string path, string key, int base);
    int value;
    int found;
    value = -1;
    found = -1;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (found < 0 && path.substr(i, i + key.len() - 1) == key) begin
        found = i + key.len();
      end
    end
    if (found >= 0) begin
      for (int i = found; i < path.len(); i++) begin
        if (path[i] >= "0" && path[i] <= "9") begin
          value = (value < 0 ? 0 : value * 10) + int'(path[i]) - int'("0");
        end else if (value >= 0) begin
          break;
        end
      end
    end
    return value < 0 ? -1 : base + value;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    number = number_after(path, "ckpt_ram", 0);
    if (number < 0) begin
      number = number_after(path, "log_ram", 26);
    end
  end

  // Apply the bench's stuck bit
  function automatic logic [27:0] faulty(input logic [27:0] word);
    logic [27:0] result;
    result = word;
    if (number >= 0 && number == hy_bench_pkg::stuck_macro && hy_bench_pkg::stuck_bit inside {[0:27]}) begin
      result[hy_bench_pkg::stuck_bit] = hy_bench_pkg::stuck_value;
    end
    return result;
  endfunction

  // Write or read on the rising edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= faulty(wd_in);
      end else begin
        rd_out <= faulty(mem[addr_in]);
      end
    end
  end

endmodule
