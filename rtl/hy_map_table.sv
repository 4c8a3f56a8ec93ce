// Map tables
module hy_map_table
  import hy_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          restore_valid,
  input  logic [MAP_BITS-1:0]           restore_map,
  input  logic [W-1:0]                  rn_wr_en,
  input  logic [W-1:0][1:0]             rn_wr_cls,
  input  logic [W-1:0][4:0]             rn_wr_arch,
  input  logic [W-1:0][TAG_BITS-1:0]    rn_wr_tag,
  input  logic [W-1:0]                  undo_en,
  input  logic [W-1:0][1:0]             undo_cls,
  input  logic [W-1:0][4:0]             undo_arch,
  input  logic [W-1:0][TAG_BITS-1:0]    undo_tag,
  output logic [MAP_BITS-1:0]           map_q
);

  localparam int ENTRIES = INT_ARCH + VEC_ARCH + PRED_ARCH;

  logic                       gclk;
  logic                       enable;
  logic                       undo_any;
  logic [W-1:0]               wr_en;
  logic [W-1:0][1:0]          wr_cls;
  logic [W-1:0][4:0]          wr_arch;
  logic [W-1:0][TAG_BITS-1:0] wr_tag;
  logic [MAP_BITS-1:0]        map_d;
  logic [MAP_BITS-1:0]        reset_map;
  logic [W-1:0][ENTRIES-1:0]  lane_entry;

  // Share the lane write ports between the walk and rename
  assign undo_any = |undo_en;
  assign wr_en = undo_any ? undo_en : rn_wr_en;
  assign wr_cls = undo_any ? undo_cls : rn_wr_cls;
  assign wr_arch = undo_any ? undo_arch : rn_wr_arch;
  assign wr_tag = undo_any ? undo_tag : rn_wr_tag;

  // Decode each lane's entry
  always_comb begin
    for (int i = 0; i < W; i++) begin
      logic [6:0] index;
      case (wr_cls[i])
        CLS_INT:  index = 7'(wr_arch[i]);
        CLS_VEC:  index = 7'(INT_ARCH) + 7'(wr_arch[i]);
        default:  index = 7'(INT_ARCH + VEC_ARCH) + 7'(wr_arch[i]);
      endcase
      lane_entry[i] = wr_en[i] && wr_cls[i] != CLS_NONE ? ENTRIES'(1) << index : '0;
    end
  end

  // Write each entry from its lane, or from the restore register
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int WIDTH = e < INT_ARCH + VEC_ARCH ? TAG_BITS : PRED_TAG_BITS;
    localparam int LSB = e < INT_ARCH + VEC_ARCH ? TAG_BITS * e : TAG_BITS * (INT_ARCH + VEC_ARCH) + PRED_TAG_BITS * (e - INT_ARCH - VEC_ARCH);
    localparam int ARCH = e < INT_ARCH ? e : (e < INT_ARCH + VEC_ARCH ? e - INT_ARCH : e - INT_ARCH - VEC_ARCH);
    localparam int BANKS = e < INT_ARCH ? INT_BANKS : (e < INT_ARCH + VEC_ARCH ? VEC_BANKS : PRED_BANKS);
    localparam int BANK_TAGS = e < INT_ARCH ? INT_BANK_TAGS : (e < INT_ARCH + VEC_ARCH ? VEC_BANK_TAGS : PRED_BANK_TAGS);
    localparam int RESET_TAG = (ARCH % BANKS) * BANK_TAGS + ARCH / BANKS;

    logic               hit;
    logic [WIDTH-1:0]   tag;

    always_comb begin
      hit = 1'b0;
      tag = '0;
      for (int i = 0; i < W; i++) begin
        hit = hit || lane_entry[i][e];
        tag = tag | (lane_entry[i][e] ? wr_tag[i][WIDTH-1:0] : '0);
      end
    end

    assign map_d[LSB +: WIDTH] = restore_valid ? restore_map[LSB +: WIDTH] : (hit ? tag : map_q[LSB +: WIDTH]);
    // Spread the reset mappings over the banks, so that every bank starts with nearly as many free tags
    assign reset_map[LSB +: WIDTH] = WIDTH'(RESET_TAG);
  end

  assign enable = rst || restore_valid || |wr_en;

  hy_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      map_q <= reset_map;
    end else begin
      map_q <= map_d;
    end
  end

  // Check that the walk and rename never write in one cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(undo_any && |rn_wr_en));
    end
  end

endmodule
