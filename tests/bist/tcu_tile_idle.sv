// stand-in for the hardened tile in the top's BIST run, which never reaches the tiles
module tcu_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         act_valid,
  input  logic [255:0] act_data,
  input  logic [7:0]   act_scale,
  input  logic [2:0]   act_row,
  input  logic         act_first,
  input  logic         act_last,
  input  logic         wgt_valid,
  input  logic [95:0]  wgt_data,
  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_ready,
  output logic         res_overwrite,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  assign res_valid = 1'b0;
  assign res_data = '0;
  assign res_overwrite = 1'b0;
  assign scan_out = '0;

endmodule
