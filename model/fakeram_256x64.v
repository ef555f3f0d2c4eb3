// ----------------------------------------------------------------------
// fakeram_256x64.v    Simulation model of the 256x64 SRAM macro
// ----------------------------------------------------------------------

// A write replaces the word; the kit's model ORs it into the old one.
// Read data is X after any cycle without a read, as on the macro.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer    index;

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1)
          mem[index] <= 64'bx;
        rd_out <= 64'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out       <= 64'bx;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
