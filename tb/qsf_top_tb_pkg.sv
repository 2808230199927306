// ============================================================================
// qsf_top_tb_pkg.sv  Field codes, hashes and solver for the top testbench
// ============================================================================

`timescale 1ns/1ps

package qsf_top_tb_pkg;

  // ==========================================================================
  // Codes
  // ==========================================================================

  // opcodes
  localparam bit [2:0] OP_LOOKUP      = 3'd0;
  localparam bit [2:0] OP_READ_SHARED = 3'd1;
  localparam bit [2:0] OP_READ_OWN    = 3'd2;
  localparam bit [2:0] OP_RELEASE     = 3'd3;
  localparam bit [2:0] OP_INVALIDATE  = 3'd4;

  // response status
  localparam bit [2:0] ST_MISS   = 3'd0;
  localparam bit [2:0] ST_SHARED = 3'd1;
  localparam bit [2:0] ST_OWNED  = 3'd2;
  localparam bit [2:0] ST_RETRY  = 3'd3;
  localparam bit [2:0] ST_ERROR  = 3'd4;

  // entry state
  localparam bit [1:0] STATE_INVALID = 2'd0;
  localparam bit [1:0] STATE_SHARED  = 2'd1;
  localparam bit [1:0] STATE_OWNED   = 2'd2;

  // ring reply status
  localparam bit [1:0] RING_OK          = 2'd0;
  localparam bit [1:0] RING_REJECTED    = 2'd1;
  localparam bit [1:0] RING_NO_TARGET   = 2'd2;
  localparam bit [1:0] RING_RESET_ABORT = 2'd3;

  // stations
  localparam bit [3:0] STATION_TOP = 4'd8;

  // slice registers
  localparam bit [7:0] REG_SEED0      = 8'h00;
  localparam bit [7:0] REG_WALK       = 8'h04;
  localparam bit [7:0] REG_INJECT     = 8'h05;
  localparam bit [7:0] REG_ECC_CORR   = 8'h08;
  localparam bit [7:0] REG_ECC_UNCORR = 8'h09;
  localparam bit [7:0] REG_STALE_CMP  = 8'h0A;
  localparam bit [7:0] REG_REJECTED   = 8'h0B;
  localparam bit [7:0] REG_VALID      = 8'h0C;
  localparam bit [7:0] REG_EVICTIONS  = 8'h0D;

  // top register
  localparam bit [7:0]  REG_ID  = 8'h00;
  localparam bit [23:0] TOP_ID  = 24'h515346;

  // reset seeds
  localparam bit [27:0] RESET_SEED [4] = '{28'h5A3C96E, 28'hB1E4D27, 28'h2D7F0B9, 28'hE6918C5};

  // directory size of one slice
  localparam int SLICE_ENTRIES = 2048;
  localparam int INIT_ROWS     = 256;

  // reset timing in ring cycles after core_rst_n or ring_rst_n rises
  localparam int SLICE_HOLD    = 9;     // slices still in core reset
  localparam int RING_HOLD     = 16;    // ring still in the reset that a core reset starts
  localparam int RING_STATIONS = 9;     // one ring cycle for each station to pass the reset on

  // ==========================================================================
  // Names
  // ==========================================================================

  function automatic string op_name(bit [2:0] op);
    case (op)
      OP_LOOKUP:      return "LOOKUP";
      OP_READ_SHARED: return "READ_SHARED";
      OP_READ_OWN:    return "READ_OWN";
      OP_RELEASE:     return "RELEASE";
      OP_INVALIDATE:  return "INVALIDATE";
      default:        return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_MISS:   return "MISS";
      ST_SHARED: return "SHARED";
      ST_OWNED:  return "OWNED";
      ST_RETRY:  return "RETRY";
      ST_ERROR:  return "ERROR";
      default:   return $sformatf("ST%0d", status);
    endcase
  endfunction

  function automatic string ring_status_name(bit [1:0] status);
    case (status)
      RING_OK:          return "OK";
      RING_REJECTED:    return "REJECTED";
      RING_NO_TARGET:   return "NO_TARGET";
      default:          return "RESET_ABORT";
    endcase
  endfunction

  // ==========================================================================
  // Way hashes
  // ==========================================================================

  // The hash and solver functions are kept out of line, because inlined
  // copies at every call site multiply the compiled size of the bench.

  function automatic bit [27:0] rotate_left28(bit [27:0] value, int amount);
    bit [55:0] wide;
    wide = {value, value} << amount;
    return wide[55:28];
  endfunction

  function automatic bit [8:0] way_hash(bit [27:0] seed, bit [27:0] tag);
    /*verilator no_inline_task*/
    bit [8:0] hash;
    for (int i = 0; i < 9; i++) hash[i] = ^(tag & rotate_left28(seed, 3 * i));
    return hash;
  endfunction

  function automatic bit [8:0] way_index(bit [27:0] seed, bit [39:0] line);
    return line[11:3] ^ way_hash(seed, line[39:12]);
  endfunction

  // ==========================================================================
  // Line solver
  // ==========================================================================

  // One equation over the unknowns {base[8:0], tag[27:0]}: the parity of the
  // unknowns under the mask equals the value. Index bit k of way w is base[k]
  // xor the tag under the rotated seed, so every index bit is one equation.
  localparam int MAX_EQUATIONS = 40;

  typedef struct {
    bit [36:0] mask [MAX_EQUATIONS];
    bit        value [MAX_EQUATIONS];
    int        count;
  } equations_t;

  function automatic void equations_clear(ref equations_t eq);
    eq.count = 0;
  endfunction

  function automatic void equations_add_index(ref equations_t eq, input bit [27:0] seed,
                                              input int low_bit, input bit [8:0] index);
    /*verilator no_inline_task*/
    for (int k = low_bit; k < 9; k++) begin
      eq.mask[eq.count]  = {9'd1 << k, rotate_left28(seed, 3 * k)};
      eq.value[eq.count] = index[k];
      eq.count++;
    end
  endfunction

  // Gauss-Jordan elimination over GF(2). Free unknowns take the bits of
  // fill, so different fills give different lines of the same solution set.
  function automatic bit equations_solve(input equations_t eq, input bit [36:0] fill,
                                         output bit [36:0] solution);
    /*verilator no_inline_task*/
    bit [36:0] mask  [MAX_EQUATIONS];
    bit        value [MAX_EQUATIONS];
    int        pivot [MAX_EQUATIONS];
    bit [36:0] pivot_columns;
    int        rank;
    int        columns;

    for (int row = 0; row < eq.count; row++) begin
      mask[row]  = eq.mask[row];
      value[row] = eq.value[row];
    end
    rank          = 0;
    pivot_columns = '0;
    columns       = eq.count > 0 ? 37 : 0;

    // elimination, over a bound the compiler cannot unroll
    for (int column = 0; column < columns; column++) begin
      int found;
      found = -1;
      for (int row = rank; row < eq.count; row++) begin
        if (found < 0 && mask[row][column]) found = row;
      end
      if (found < 0) continue;

      begin
        bit [36:0] swap_mask;
        bit        swap_value;
        swap_mask     = mask[found];
        swap_value    = value[found];
        mask[found]   = mask[rank];
        value[found]  = value[rank];
        mask[rank]    = swap_mask;
        value[rank]   = swap_value;
      end

      for (int row = 0; row < eq.count; row++) begin
        if (row != rank && mask[row][column]) begin
          mask[row]  ^= mask[rank];
          value[row] ^= value[rank];
        end
      end
      pivot[rank]           = column;
      pivot_columns[column] = 1'b1;
      rank++;
    end

    // inconsistent rows
    for (int row = rank; row < eq.count; row++) begin
      if (value[row]) return 1'b0;
    end

    // back substitution
    solution = fill & ~pivot_columns;
    for (int row = 0; row < rank; row++) begin
      solution[pivot[row]] = value[row] ^ (^(mask[row] & solution & ~(37'd1 << pivot[row])));
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Entry model
  // ==========================================================================

  typedef struct packed {
    bit [1:0]  state;
    bit [15:0] sharers;
  } entry_t;

  // Effect of one request on the line's entry, Table 3-1.
  function automatic entry_t apply_request(entry_t entry, bit [2:0] op, bit [3:0] host);
    entry_t next;
    bit [15:0] bit_host;
    next     = entry;
    bit_host = 16'd1 << host;
    case (op)
      OP_READ_SHARED: begin
        if (entry.state == STATE_INVALID) begin
          next.state   = STATE_SHARED;
          next.sharers = bit_host;
        end else if (!(entry.state == STATE_OWNED && entry.sharers == bit_host)) begin
          next.state   = STATE_SHARED;
          next.sharers = entry.sharers | bit_host;
        end
      end
      OP_READ_OWN: begin
        next.state   = STATE_OWNED;
        next.sharers = bit_host;
      end
      OP_RELEASE: begin
        if (entry.state != STATE_INVALID) begin
          next.sharers = entry.sharers & ~bit_host;
          if (next.sharers == 16'd0) next.state = STATE_INVALID;
        end
      end
      OP_INVALIDATE: begin
        next.state   = STATE_INVALID;
        next.sharers = 16'd0;
      end
      default: ;
    endcase
    return next;
  endfunction

  // Status and sharers that a request must see on the entry.
  function automatic bit [2:0] expected_status(entry_t entry);
    case (entry.state)
      STATE_SHARED: return ST_SHARED;
      STATE_OWNED:  return ST_OWNED;
      default:      return ST_MISS;
    endcase
  endfunction

  function automatic int popcount16(bit [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) count += value[i];
    return count;
  endfunction

endpackage
