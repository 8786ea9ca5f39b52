// simulation model of the kit's fakeram_256x128 macro: one read or write port, read data after the edge,
// undefined output after a cycle without an access
module fakeram_256x128 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic         stuck = 1'b0;
  string        stuck_path;

  // +sram_stuck=PATH holds read bit 0 low in the instance at PATH, so that a test can plant a fault
  // in one macro of a netlist
  initial begin
    if ($value$plusargs("sram_stuck=%s", stuck_path)) stuck = (stuck_path == $sformatf("%m"));
    if (stuck) $display("SRAM FAULT %m: read bit 0 stuck at 0");
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
      if (stuck) rd_out[0] <= 1'b0;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
