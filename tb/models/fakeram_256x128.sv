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
  string        stuck_name;
  string        path;

  // +sram_stuck=NAME holds read bit 0 low in every instance whose path contains NAME, so that a test
  // can plant a fault in one macro of a netlist
  initial begin
    if ($value$plusargs("sram_stuck=%s", stuck_name) && stuck_name.len() > 0) begin
      path = $sformatf("%m");
      for (int i = 0; i + stuck_name.len() <= path.len(); i++) begin
        if (path.substr(i, i + stuck_name.len() - 1) == stuck_name) stuck = 1'b1;
      end
      if (stuck) $display("SRAM FAULT %s: read bit 0 stuck at 0", path);
    end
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
