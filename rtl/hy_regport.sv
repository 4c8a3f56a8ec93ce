// Register port
module hy_regport
  import hy_pkg::*;
(
  input  logic                   rp_clk,
  input  logic                   rp_reset,
  input  logic                   scan_en,
  input  logic                   rp_req,
  input  logic                   rp_we,
  input  logic [11:0]            rp_addr,
  input  logic [31:0]            rp_wdata,
  output logic                   rp_ack,
  output logic [31:0]            rp_rdata,
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic [1:0]             control,
  output logic                   start_request,
  input  logic                   response,
  input  logic                   refused,
  input  logic [MACRO_COUNT-1:0] fail_flags,
  input  logic                   core_reset
);

  logic                   response_sync;
  logic                   core_reset_sync;
  logic                   write;
  logic                   read;
  logic                   start;
  logic                   accept;
  logic                   reject;
  logic                   result;
  logic                   abort;
  logic [31:0]            read_value;
  logic [63:0]            fail_wide;
  logic                   ack_q;
  logic [31:0]            rdata_q;
  logic [1:0]             control_q;
  logic [31:0]            scratch_q;
  logic                   busy_q;
  logic                   done_q;
  logic                   refused_q;
  logic                   request_q;
  logic [MACRO_COUNT-1:0] fail_q;
  logic                   fail_flag_q;
  logic                   data_clk;
  logic                   register_clk;
  logic                   result_clk;

  hy_sync u_sync_response (
    .clk(rp_clk),
    .async_in(response),
    .sync_out(response_sync)
  );

  hy_sync u_sync_core_reset (
    .clk(rp_clk),
    .async_in(core_reset),
    .sync_out(core_reset_sync)
  );

  // Decode the request
  assign write = rp_req & rp_we;
  assign read = rp_req & ~rp_we;
  assign start = write && rp_addr == RP_BIST_CTRL && rp_wdata[0];
  assign accept = start & ~busy_q & ~core_reset_sync;
  assign reject = start & ~accept;
  assign result = busy_q & request_q & response_sync;
  assign abort = busy_q & core_reset_sync & ~result;

  // Select read data
  assign fail_wide = 64'(fail_q);

  always_comb begin
    case (rp_addr)
      RP_ID: read_value = RP_ID_VALUE;
      RP_CONTROL: read_value = {30'd0, control_q};
      RP_BIST_STATUS: read_value = {27'd0, core_reset_sync, refused_q, fail_flag_q, done_q, busy_q};
      RP_BIST_FAIL0: read_value = fail_wide[31:0];
      RP_BIST_FAIL1: read_value = fail_wide[63:32];
      RP_SCRATCH: read_value = scratch_q;
      default: read_value = '0;
    endcase
  end

  // Gate the wide registers
  hy_clock_gate u_gate_data (
    .clk(rp_clk),
    .enable(rp_reset | rp_req | ack_q),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  hy_clock_gate u_gate_register (
    .clk(rp_clk),
    .enable(rp_reset | write),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  hy_clock_gate u_gate_result (
    .clk(rp_clk),
    .enable(rp_reset | accept | result),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // Acknowledge every request
  always_ff @(posedge rp_clk) begin
    if (rp_reset) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= rp_req;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rp_reset || !read) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_value;
    end
  end

  // Write the read-write registers
  always_ff @(posedge register_clk) begin
    if (rp_reset) begin
      control_q <= 2'b11;
      scratch_q <= '0;
    end else if (rp_addr == RP_CONTROL) begin
      control_q <= rp_wdata[1:0];
    end else if (rp_addr == RP_SCRATCH) begin
      scratch_q <= rp_wdata;
    end
  end

  // Track the memory test
  always_ff @(posedge rp_clk) begin
    if (rp_reset) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      refused_q <= 1'b0;
    end else if (accept) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      if (result || abort) begin
        busy_q <= 1'b0;
      end
      if (result && !refused) begin
        done_q <= 1'b1;
      end
      if (reject || abort || (result && refused)) begin
        refused_q <= 1'b1;
      end
    end
  end

  // Hold the request until the result is copied
  // A new request waits for the previous response to fall, so the core always sees the request low in between.
  always_ff @(posedge rp_clk) begin
    if (rp_reset || result || abort) begin
      request_q <= 1'b0;
    end else if (busy_q && !response_sync && !core_reset_sync) begin
      request_q <= 1'b1;
    end
  end

  // Copy the result when the synchronized response arrives
  always_ff @(posedge result_clk) begin
    if (rp_reset || accept || (result && refused)) begin
      fail_q <= '0;
      fail_flag_q <= 1'b0;
    end else begin
      fail_q <= fail_flags;
      fail_flag_q <= |fail_flags;
    end
  end

  assign rp_ack = ack_q;
  assign rp_rdata = rdata_q;
  assign bist_done = done_q;
  assign bist_fail = fail_flag_q;
  assign control = control_q;
  assign start_request = request_q;

endmodule
