// Read port of an SRAM model that returns the planted stuck-at bit.
module lira_sram_fault_port #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  read,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  int                    number,
  input  logic [DATA_WIDTH-1:0] core_rdata,
  output logic [DATA_WIDTH-1:0] rdata
);

  logic [ADDR_WIDTH-1:0] read_address;

  always @(posedge clk)
    if (read)
      read_address <= addr;

  always_comb begin
    rdata = core_rdata;
    if (lira_sram_fault::target == number && read_address == ADDR_WIDTH'(lira_sram_fault::address))
      rdata[lira_sram_fault::bit_index] = lira_sram_fault::value;
  end

endmodule
