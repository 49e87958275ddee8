// Behavioural model of the kit's fakeram_256x128 for simulation

`timescale 1ns/1ps

module fakeram_256x128 #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter int corrupt_mem_on_X_p = 1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [0:WORD_DEPTH-1];

  // An unknown enable, write enable or address in an enabled cycle corrupts
  // the whole array, as the kit's model does. Unlike the kit's model, a write
  // stores the data as given, and read data after a cycle without chip
  // enable is unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        if (corrupt_mem_on_X_p != 0)
          for (int index = 0; index < WORD_DEPTH; index++)
            mem[index] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      if (we_in !== 1'b0 && corrupt_mem_on_X_p != 0)
        for (int index = 0; index < WORD_DEPTH; index++)
          mem[index] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
