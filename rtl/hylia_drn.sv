// Hylia-DRN decode, fusion and rename
module hylia_drn
  import hy_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               rp_clk,
  input  logic                               rp_rst_n,
  input  logic                               fe_valid,
  input  logic [FE_GROUP_BITS-1:0]           fe_group,
  output logic                               fe_ready,
  output logic [W-1:0]                       disp_valid,
  output logic [W*UOP_BITS-1:0]              disp_uop,
  input  logic [3:0]                         disp_credit,
  input  logic [CMT_SLOTS*CMT_SLOT_BITS-1:0] cmt_free,
  input  logic                               rdr_valid,
  input  logic [15:0]                        rdr_target,
  input  logic                               rp_req,
  input  logic                               rp_we,
  input  logic [11:0]                        rp_addr,
  input  logic [31:0]                        rp_wdata,
  output logic                               rp_ack,
  output logic [31:0]                        rp_rdata,
  output logic                               bist_done,
  output logic                               bist_fail,
  input  logic                               scan_en,
  // Scan stitching after synthesis connects scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                        scan_out
);

  localparam int COUNT_BITS = $clog2(W + 1);

  // Resets
  logic rst;
  logic rp_reset;

  // Front end to rename
  logic                  fe_squash;
  logic                  cfg_fusion_en;
  logic                  cfg_move_elim_en;
  logic                  bist_active;
  logic                  cp_valid;
  arch_uop_t [W-1:0]     cp_uops;
  logic                  rd_ready;
  logic                  frontend_idle;

  // Rename to recovery
  logic [LOG_PTR_BITS-1:0]        log_head;
  logic [LOG_PTR_BITS:0]          log_free;
  logic                           rn_enter;
  logic [COUNT_BITS-1:0]          rn_count;
  logic                           ckpt_avail;
  logic [CKPT_IDX_BITS-1:0]       ckpt_next;
  logic                           ckpt_take;
  logic [W-1:0]                   log_wr_valid;
  // Recovery places log writes from its own head, so the positions that rename sends are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [W-1:0][LOG_PTR_BITS-1:0] log_wr_pos;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [W-1:0][MACRO_WIDTH-1:0]  log_wr_entry;
  logic                           ckpt_wr_valid;
  logic [CKPT_IDX_BITS-1:0]       ckpt_wr_idx;
  logic [MAP_BITS-1:0]            ckpt_wr_map;
  logic [LOG_PTR_BITS-1:0]        ckpt_wr_ptr;
  // Recovery restores through the walk and needs no copy of the map tables
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MAP_BITS-1:0]            map_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                           restore_valid;
  logic [MAP_BITS-1:0]            restore_map;
  logic [W-1:0]                   walk_valid;
  logic [W-1:0][1:0]              walk_cls;
  logic [W-1:0][4:0]              walk_arch;
  logic [W-1:0][TAG_BITS-1:0]     walk_new_tag;
  logic [W-1:0][TAG_BITS-1:0]     walk_old_tag;
  logic [W-1:0]                   walk_elim;
  logic [W-1:0]                   walk_undo;
  logic                           walk_ready;
  logic                           rn_squash;
  logic                           rn_hold;
  logic [3:0]                     cmt_count;
  logic                           rename_idle;
  logic                           recovery_idle;
  cmt_slot_t [CMT_SLOTS-1:0]      cmt_reports;
  logic                           rdr_accepted;

  // Recovery to the macros
  logic [CKPT_MACROS-1:0]                  ckpt_ce;
  logic [CKPT_MACROS-1:0]                  ckpt_we;
  logic [CKPT_MACROS-1:0][5:0]             ckpt_addr;
  logic [CKPT_MACROS-1:0][MACRO_WIDTH-1:0] ckpt_wdata;
  logic [CKPT_MACROS-1:0][MACRO_WIDTH-1:0] ckpt_rdata;
  logic [W-1:0]                            log_ce;
  logic                                    log_we;
  logic [W-1:0][5:0]                       log_addr;
  logic [W-1:0][MACRO_WIDTH-1:0]           log_wdata;
  logic [W-1:0][MACRO_WIDTH-1:0]           log_rdata;

  // Memory test
  logic [1:0]             control;
  logic                   start_request;
  logic                   response;
  logic                   refused;
  logic [MACRO_COUNT-1:0] fail_flags;
  logic                   bist_sel;
  logic                   bist_ce;
  logic                   bist_we;
  logic [5:0]             bist_addr;
  logic [27:0]            bist_wdata;
  logic                   bist_check;
  logic [27:0]            bist_expect;
  logic                   bist_clear;

  hy_reset_sync u_reset_core (
    .clk(clk),
    .reset_n_pin(rst_n),
    .reset(rst)
  );

  hy_reset_sync u_reset_rp (
    .clk(rp_clk),
    .reset_n_pin(rp_rst_n),
    .reset(rp_reset)
  );

  // Pipeline
  hy_frontend u_frontend (.*);

  // Drop commit reports while the memory test holds the core
  always_comb begin
    cmt_reports = cmt_free;
    for (int slot = 0; slot < CMT_SLOTS; slot++) begin
      cmt_reports[slot].valid = cmt_free[slot * CMT_SLOT_BITS] & ~bist_active;
    end
  end

  hy_rename_core u_rename_core (
    .cmt_free(cmt_reports),
    .*
  );

  // Drop redirects while the memory test holds the core
  assign rdr_accepted = rdr_valid & ~bist_active;

  hy_recovery_core u_recovery_core (
    .rdr_valid(rdr_accepted),
    .*
  );

  // Checkpoint and log macros
  for (genvar i = 0; i < CKPT_MACROS; i++) begin : g_ckpt_ram
    hy_sram_64x28 u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(ckpt_ce[i]),
      .we(ckpt_we[i]),
      .addr(ckpt_addr[i]),
      .wdata(ckpt_wdata[i]),
      .rdata(ckpt_rdata[i]),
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
      .scan_en(scan_en),
      .ce(log_ce[l]),
      .we(log_we),
      .addr(log_addr[l]),
      .wdata(log_wdata[l]),
      .rdata(log_rdata[l]),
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

  hy_bist u_bist (
    .clk(clk),
    .reset(rst),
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

  // Register port and configuration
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
    .core_reset(rst)
  );

  hy_cdc_config #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_cdc_control (
    .rp_clk(rp_clk),
    .rp_reset(rp_reset),
    .rp_value(control),
    .clk(clk),
    .reset(rst),
    .value({cfg_move_elim_en, cfg_fusion_en})
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
