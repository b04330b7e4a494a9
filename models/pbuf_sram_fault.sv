// Fault hook of the SRAM models for the testbench
`ifndef PBUF_SRAM_FAULT
`define PBUF_SRAM_FAULT
`timescale 1ns/1ps

// The testbench sets read_zero[p] to make every SRAM inside partition p (instance u_bank_p) read all zeros,
// as a failed partition would. Writes still land, so the stored words are intact when the bit clears.
package pbuf_sram_fault;

  bit [3:0] read_zero = '0;

  // partition of an instance path, or -1 outside the partitions
  function automatic int partition_of(string path);
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_bank_") begin
        return int'(path[i + 7]) - int'("0");
      end
    end
    return -1;
  endfunction

endpackage

`endif
