// Coefficient SRAM model for the partition bench

// The partition's sign-off builds the top's bench without the kit model of this
// macro, so Verilator finds this one in tb/. The top's own sign-off passes the kit
// model by name and never reads this file. Pins and timing follow the kit model:
// one read or write per enabled edge, read data from the same edge, unknown while
// the macro is disabled.
module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

  logic [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
