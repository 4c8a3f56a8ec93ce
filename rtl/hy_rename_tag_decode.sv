// Tag decoder
module hy_rename_tag_decode #(
  parameter int TAGS = 384,
  parameter int TAG_W = 9
) (
  input  logic             valid,
  input  logic [TAG_W-1:0] tag,
  output logic [TAGS-1:0]  hit
);

  // Write the decoder as a shift, which simulates as a few word operations
  assign hit = valid ? TAGS'(1) << tag : '0;

endmodule
