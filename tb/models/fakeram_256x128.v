// Behavioural model of the 256x128 SRAM macro

// Expectations that the testbench sets for every macro. With quiet set no
// macro may be enabled, and with march set no word may be read in three
// cycles in a row without a write, which a march never does.
package fakeram_256x128_expect;
  bit quiet = 1'b0;
  bit march = 1'b0;
endpackage

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // Unlike the PDK model, a write replaces the word instead of ORing into it, and rd_out holds its value after a cycle with ce_in low instead of going to X.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // check the enable against the testbench's expectations
  reg [ADDR_WIDTH-1:0] last_addr;
  integer              reads_in_row = 0;

  always @(posedge clk) begin
    if (fakeram_256x128_expect::quiet && ce_in !== 1'b0) begin
      $error("%m: enabled while the testbench expects no access (address %0d, write %b)", addr_in, we_in);
    end
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      reads_in_row <= (reads_in_row > 0 && addr_in === last_addr) ? reads_in_row + 1 : 1;
      if (fakeram_256x128_expect::march && reads_in_row == 2 && addr_in === last_addr) begin
        $error("%m: word %0d read in three cycles in a row during BIST", addr_in);
      end
    end else begin
      reads_in_row <= 0;
    end
    last_addr <= addr_in;
  end

endmodule
