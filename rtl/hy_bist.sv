// Memory test controller
module hy_bist (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start_request,
  output logic        response,
  output logic        refused,
  input  logic        frontend_idle,
  input  logic        rename_idle,
  input  logic        recovery_idle,
  input  logic        fe_valid,
  input  logic        fe_ready,
  output logic        bist_active,
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [5:0]  bist_addr,
  output logic [27:0] bist_wdata,
  output logic        bist_check,
  output logic [27:0] bist_expect,
  output logic        bist_clear
);

  localparam int ARM_CYCLES = 4;
  localparam int FLUSH_CYCLES = 3;

  typedef enum logic [1:0] {
    S_IDLE,
    S_ARM,
    S_RUN,
    S_RESPOND
  } state_t;

  state_t      state_q;
  logic        request_sync;
  logic        bist_clk;
  logic        clock_enable;
  logic        core_empty;
  logic        fe_taken_q;
  logic        slipped_q;
  logic [1:0]  count_q;
  logic        response_q;
  logic        refused_q;
  logic        active_q;
  logic        bist_sel_q;
  logic        clear_q;
  logic        ce_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic        data_q;
  logic        check_q;
  logic        expect_q;
  logic [2:0]  element_q;
  logic [5:0]  index_q;
  logic        phase_q;
  logic        sequence_done_q;
  logic        two_operations;
  logic        read;
  logic        read_value;
  logic        descending;
  logic        word_done;

  hy_sync u_sync_request (
    .clk(clk),
    .async_in(start_request),
    .sync_out(request_sync)
  );

  // Run the controller clock only while a test is requested or running
  assign clock_enable = reset | request_sync | (state_q != S_IDLE);

  hy_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

  assign core_empty = frontend_idle & rename_idle & recovery_idle;

  // Decode the March C- operation
  assign two_operations = element_q != 3'd0 && element_q != 3'd5;
  assign read = element_q == 3'd5 || (two_operations && !phase_q);
  assign read_value = element_q == 3'd2 || element_q == 3'd4;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign word_done = !two_operations || phase_q;

  // Watch the north port while the core drains
  always_ff @(posedge bist_clk) begin
    fe_taken_q <= fe_valid & fe_ready;
  end

  // Step the test
  always_ff @(posedge bist_clk) begin
    if (reset) begin
      state_q <= S_IDLE;
      active_q <= 1'b0;
      bist_sel_q <= 1'b0;
      response_q <= 1'b0;
      clear_q <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      count_q <= '0;
      slipped_q <= 1'b0;
      element_q <= '0;
      index_q <= '0;
      phase_q <= 1'b0;
      sequence_done_q <= 1'b0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (request_sync && core_empty) begin
            state_q <= S_ARM;
            active_q <= 1'b1;
            count_q <= '0;
            slipped_q <= 1'b0;
          end else if (request_sync) begin
            state_q <= S_RESPOND;
            response_q <= 1'b1;
            refused_q <= 1'b1;
          end
        end

        S_ARM: begin
          slipped_q <= slipped_q | fe_taken_q;
          count_q <= count_q + 2'd1;
          if (!request_sync) begin
            state_q <= S_IDLE;
            active_q <= 1'b0;
          end else if (count_q == 2'(ARM_CYCLES - 1)) begin
            if (core_empty && !slipped_q && !fe_taken_q) begin
              state_q <= S_RUN;
              bist_sel_q <= 1'b1;
              clear_q <= 1'b1;
              element_q <= '0;
              index_q <= '0;
              phase_q <= 1'b0;
              sequence_done_q <= 1'b0;
              count_q <= '0;
            end else begin
              state_q <= S_RESPOND;
              active_q <= 1'b0;
              response_q <= 1'b1;
              refused_q <= 1'b1;
            end
          end
        end

        S_RUN: begin
          clear_q <= 1'b0;
          if (!request_sync) begin
            state_q <= S_IDLE;
            active_q <= 1'b0;
            bist_sel_q <= 1'b0;
            ce_q <= 1'b0;
            we_q <= 1'b0;
          end else if (!sequence_done_q) begin
            ce_q <= 1'b1;
            we_q <= !read;
            if (!word_done) begin
              phase_q <= 1'b1;
            end else begin
              phase_q <= 1'b0;
              index_q <= index_q + 6'd1;
              if (index_q == 6'd63) begin
                element_q <= element_q + 3'd1;
                sequence_done_q <= element_q == 3'd5;
              end
            end
          end else begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
            count_q <= count_q + 2'd1;
            if (count_q == 2'(FLUSH_CYCLES - 1)) begin
              state_q <= S_RESPOND;
              active_q <= 1'b0;
              bist_sel_q <= 1'b0;
              response_q <= 1'b1;
              refused_q <= 1'b0;
            end
          end
        end

        default: begin
          if (!request_sync) begin
            state_q <= S_IDLE;
            response_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Drive the macros one cycle after the decision, and check one cycle later
  always_ff @(posedge bist_clk) begin
    if (state_q == S_RUN && !sequence_done_q) begin
      addr_q <= descending ? ~index_q : index_q;
      data_q <= read ? read_value : (element_q != 3'd0 && !read_value);
    end
    expect_q <= data_q;
  end

  // Stop checking at once when a test is abandoned, since the clock stops with it
  always_ff @(posedge bist_clk) begin
    if (reset || (state_q == S_RUN && !request_sync)) begin
      check_q <= 1'b0;
    end else begin
      check_q <= ce_q & !we_q;
    end
  end

  assign response = response_q;
  assign refused = refused_q;
  assign bist_active = active_q;
  assign bist_sel = bist_sel_q;
  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = addr_q;
  assign bist_wdata = {28{data_q}};
  assign bist_check = check_q;
  assign bist_expect = {28{expect_q}};
  assign bist_clear = clear_q;

endmodule
