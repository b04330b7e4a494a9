// Behavioural model of the kit SRAM fakeram7_64x256: plain overwrite, contents unknown until written
`timescale 1ns/1ps

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];

  always @(posedge clk) begin
    if ((^{ce_in, we_in, addr_in}) === 1'bx) begin
      // An unknown enable or address may have written any word
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (int i = 0; i < 64; i++) begin
          mem[i] <= 'x;
        end
      end
      if (ce_in !== 1'b0) begin
        rd_out <= 'x;
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
