// Register map and egress check rules for the slice testbench
package pbuf_tb_pkg;

  // register offsets
  localparam logic [11:0] CTRL             = 12'h000;
  localparam logic [11:0] SCRUB_INTERVAL   = 12'h004;
  localparam logic [11:0] FAIL_MASK        = 12'h008;
  localparam logic [11:0] INJECT           = 12'h00C;
  localparam logic [11:0] CORR_COUNT       = 12'h010;
  localparam logic [11:0] UNCORR_COUNT     = 12'h014;
  localparam logic [11:0] EGRESS_ERR_COUNT = 12'h018;
  localparam logic [11:0] LAST_ERR         = 12'h01C;
  localparam logic [11:0] STATUS           = 12'h020;
  localparam logic [11:0] IRQ_ENABLE       = 12'h024;
  localparam logic [11:0] IRQ_STATUS       = 12'h028;

  // writable fields
  localparam logic [31:0] CTRL_FIELDS           = 32'h0000_0001;
  localparam logic [31:0] SCRUB_INTERVAL_FIELDS = 32'h0000_FFFF;
  localparam logic [31:0] FAIL_MASK_FIELDS      = 32'h0000_000F;
  localparam logic [31:0] INJECT_FIELDS         = 32'h800F_01FF;
  localparam logic [31:0] IRQ_FIELDS            = 32'h0000_0007;

  localparam logic [31:0] INJECT_ARM = 32'h8000_0000;

  // LAST_ERR kinds and the bits fixed for each
  localparam int KIND_CORRECTED     = 1;
  localparam int KIND_UNCORRECTABLE = 2;
  localparam int KIND_EGRESS        = 3;
  localparam logic [31:0] LAST_ERR_STORE_BITS  = 32'h0000_37FF;
  localparam logic [31:0] LAST_ERR_NOSTORE_BITS = 32'h0000_30FF;

  // interrupt bits
  localparam logic [2:0] IRQ_UNCORR = 3'b001;
  localparam logic [2:0] IRQ_CORR   = 3'b010;
  localparam logic [2:0] IRQ_EGRESS = 3'b100;

  // INJECT targets
  localparam int TARGET_ROW_PARITY = 4;
  localparam int TARGET_COLUMN     = 8;

  typedef logic [511:0] beat_t;
  typedef logic [3:0][511:0] cell_t;
  typedef logic [4:0][511:0] row_t;

  function automatic logic [31:0] last_err_value(int row, int store, int kind);
    return 32'(row & 8'hFF) | 32'(store & 3'h7) << 8 | 32'(kind & 2'h3) << 12;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++) begin
      mask[8*b +: 8] = {8{strobe[b]}};
    end
    return mask;
  endfunction

  // the words a row holds when it is written without error
  function automatic row_t clean_row(cell_t data_cell);
    row_t row;
    for (int p = 0; p < 4; p++) begin
      row[p] = data_cell[p];
    end
    row[4] = data_cell[0] ^ data_cell[1] ^ data_cell[2] ^ data_cell[3];
    return row;
  endfunction

  // egress check of a row read with a given FAIL_MASK
  function automatic void egress_expect(input row_t row, input logic [3:0] mask,
                                        output cell_t beats, output bit error);
    beat_t syndrome;
    syndrome = row[0] ^ row[1] ^ row[2] ^ row[3] ^ row[4];
    for (int p = 0; p < 4; p++) begin
      beats[p] = row[p];
    end
    case ($countones(mask))
      0: error = (syndrome != '0);
      1: begin
        for (int p = 0; p < 4; p++) begin
          if (mask[p]) begin
            beats[p] = row[p] ^ syndrome;
          end
        end
        error = 1'b0;
      end
      default: error = 1'b1;
    endcase
  endfunction

  // Reproducible random numbers from +seed. A class keeps one copy of this code in the build.
  // Data on idle input cycles has a stream of its own, so the cells and gaps of a test do not depend on it.
  class random_source;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
    static longint unsigned idle_state = 64'hD1B5_4A32_D192_ED03;

    static function void seed(int unsigned value);
      state ^= 64'(value) * 64'h2545_F491_4F6C_DD1D;
      idle_state ^= 64'(value) * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function longint unsigned shift(longint unsigned value);
      value ^= value << 13;
      value ^= value >> 7;
      value ^= value << 17;
      return value;
    endfunction

    static function int unsigned word();
      state = shift(state);
      return state[31:0];
    endfunction

    static function int unsigned idle_word();
      idle_state = shift(idle_state);
      return idle_state[31:0];
    endfunction

    static function beat_t idle_beat();
      beat_t value;
      for (int w = 0; w < 8; w++) begin
        idle_state = shift(idle_state);
        value[64*w +: 64] = idle_state;
      end
      return value;
    endfunction

    static function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    static function beat_t beat();
      beat_t value;
      for (int w = 0; w < 16; w++) begin
        value[32*w +: 32] = word();
      end
      return value;
    endfunction

    static function cell_t data_cell();
      cell_t value;
      for (int p = 0; p < 4; p++) begin
        value[p] = beat();
      end
      return value;
    endfunction
  endclass

endpackage
