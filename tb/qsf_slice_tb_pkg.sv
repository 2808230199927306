// ============================================================================
// qsf_slice_tb_pkg.sv  Fields, hashes and records of the slice testbench
// ============================================================================

`timescale 1ns/1ps

package qsf_slice_tb_pkg;

  // ==========================================================================
  // Opcodes, status and registers
  // ==========================================================================

  localparam logic [2:0] OP_LOOKUP      = 3'd0;
  localparam logic [2:0] OP_READ_SHARED = 3'd1;
  localparam logic [2:0] OP_READ_OWN    = 3'd2;
  localparam logic [2:0] OP_RELEASE     = 3'd3;
  localparam logic [2:0] OP_INVALIDATE  = 3'd4;

  localparam logic [2:0] ST_MISS   = 3'd0;
  localparam logic [2:0] ST_SHARED = 3'd1;
  localparam logic [2:0] ST_OWNED  = 3'd2;
  localparam logic [2:0] ST_RETRY  = 3'd3;
  localparam logic [2:0] ST_ERROR  = 3'd4;

  localparam logic [1:0] RING_OK          = 2'd0;
  localparam logic [1:0] RING_REJECTED    = 2'd1;
  localparam logic [1:0] RING_NO_TARGET   = 2'd2;
  localparam logic [1:0] RING_RESET_ABORT = 2'd3;

  localparam logic [7:0] REG_SEED0      = 8'h00;
  localparam logic [7:0] REG_WALK       = 8'h04;
  localparam logic [7:0] REG_INJECT     = 8'h05;
  localparam logic [7:0] REG_ECC_CORR   = 8'h08;
  localparam logic [7:0] REG_ECC_UNCORR = 8'h09;
  localparam logic [7:0] REG_STALE_CMP  = 8'h0A;
  localparam logic [7:0] REG_REJECTED   = 8'h0B;
  localparam logic [7:0] REG_VALID      = 8'h0C;
  localparam logic [7:0] REG_EVICTIONS  = 8'h0D;

  localparam logic [27:0] RESET_SEED [4] = '{28'h5A3C96E, 28'hB1E4D27, 28'h2D7F0B9, 28'hE6918C5};

  // ==========================================================================
  // Vector records
  // ==========================================================================

  localparam logic [3:0]  REC_HEADER = 4'd0;
  localparam logic [3:0]  REC_REQ    = 4'd1;
  localparam logic [3:0]  REC_SNP    = 4'd2;
  localparam logic [3:0]  REC_RING   = 4'd3;
  localparam logic [3:0]  REC_RESET  = 4'd4;
  localparam logic [3:0]  REC_LOOSE  = 4'd5;
  localparam logic [3:0]  REC_BURST  = 4'd6;
  localparam logic [3:0]  REC_END    = 4'd15;
  localparam logic [31:0] REC_MAGIC  = 32'h51534631;

  // completion plans of a snoop
  localparam logic [3:0] CMP_NORMAL           = 4'd0;
  localparam logic [3:0] CMP_DUPLICATE        = 4'd1;
  localparam logic [3:0] CMP_WRONG_HOST       = 4'd2;
  localparam logic [3:0] CMP_WRONG_GENERATION = 4'd3;
  localparam logic [3:0] CMP_FREE_ENTRY       = 4'd4;

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic logic [57:0] request_word(logic [39:0] addr, logic [2:0] op,
                                               logic [3:0] host, logic [10:0] tag);
    return {addr, op, host, tag};
  endfunction

  function automatic logic [27:0] rotl28(logic [27:0] value, int amount);
    logic [55:0] doubled;
    doubled = {value, value} << (amount % 28);
    return doubled[55:28];
  endfunction

  function automatic logic [8:0] way_hash(logic [27:0] seed, logic [27:0] tag);
    logic [8:0] result;
    for (int i = 0; i < 9; i++) begin
      result[i] = ^(tag & rotl28(seed, 3 * i));
    end
    return result;
  endfunction

  function automatic logic [8:0] way_index(logic [27:0] seed, logic [39:0] addr);
    return addr[11:3] ^ way_hash(seed, addr[39:12]);
  endfunction

  function automatic int popcount16(logic [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_LOOKUP:      return "LOOKUP";
      OP_READ_SHARED: return "READ_SHARED";
      OP_READ_OWN:    return "READ_OWN";
      OP_RELEASE:     return "RELEASE";
      OP_INVALIDATE:  return "INVALIDATE";
      default:        return "RESERVED";
    endcase
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      ST_MISS:   return "MISS";
      ST_SHARED: return "SHARED";
      ST_OWNED:  return "OWNED";
      ST_RETRY:  return "RETRY";
      ST_ERROR:  return "ERROR";
      default:   return "RESERVED";
    endcase
  endfunction

endpackage
