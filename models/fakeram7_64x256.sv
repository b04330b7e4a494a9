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

  logic [255:0] read_word;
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
        read_word <= 'x;
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      read_word <= 'x;
    end else if (ce_in) begin
      read_word <= mem[addr_in];
    end
  end

  // testbench fault hook
  int partition;
  initial partition = pbuf_sram_fault::partition_of($sformatf("%m"));
  assign rd_out = (partition >= 0 && pbuf_sram_fault::read_zero[partition[1:0]]) ? '0 : read_word;

endmodule
