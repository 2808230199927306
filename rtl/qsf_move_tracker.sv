// ============================================================================
// qsf_move_tracker.sv  Pending-move tracker and decided-write lanes
// ============================================================================

module qsf_move_tracker (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // decision from the walker, lane 0 to 2 in chain order
  input  logic [2:0]           alloc_valid,
  input  logic [2:0][11:0]     alloc_low,
  input  logic [2:0][56:0]     alloc_data,
  input  logic [2:0][1:0]      alloc_way,
  input  logic [2:0][8:0]      alloc_idx,
  output logic                 ready,

  // write-back from S4, which always wins its way
  input  logic                 s4_valid,
  input  logic [1:0]           s4_way,
  input  logic [8:0]           s4_idx,
  input  logic [56:0]          s4_data,

  // banks with a decided write still to land, closed to reads
  output logic [7:0]           bank_pending,

  // writes landing at the end of this cycle, one a way
  output logic [3:0]           wb_valid,
  output logic [3:0][8:0]      wb_idx,
  output logic [3:0][56:0]     wb_data,

  // entries for the S0 compare and the S3 forward
  output logic [7:0]           entry_forward,
  output logic [7:0][39:0]     entry_line,
  output logic [7:0][56:0]     entry_data,
  output logic [7:0][1:0]      entry_way,
  input  logic [7:0]           entry_held,
  output logic                 empty
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The tag of an entry's line is the tag in its data, so only the index
  // base and slice bits are kept apart.
  logic [7:0]       valid;
  logic [7:0]       landed;
  logic [7:0][11:0] line_low;
  logic [7:0][56:0] data;
  logic [7:0][1:0]  way;

  assign entry_forward = valid & ~landed;
  assign entry_data    = data;
  assign entry_way     = way;
  assign empty         = ~|valid;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_line[e] = {data[e][56:29], line_low[e]};
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [2:0]       lane_pending;
  logic [2:0][2:0]  lane_entry;
  logic [2:0][1:0]  lane_way;
  logic [2:0][8:0]  lane_idx;
  logic [2:0][56:0] lane_data;

  // Free entries for the three lanes
  logic [2:0][2:0]  pick;
  logic [2:0]       pick_ok;

  always_comb begin
    logic [7:0] taken;
    taken   = valid;
    pick    = '0;
    pick_ok = '0;
    for (int l = 0; l < 3; l++) begin
      for (int e = 7; e >= 0; e--) begin
        if (!taken[e]) begin
          pick[l]    = 3'(e);
          pick_ok[l] = 1'b1;
        end
      end
      if (pick_ok[l]) begin
        taken[pick[l]] = 1'b1;
      end
    end
  end

  assign ready = &pick_ok & ~|lane_pending;

  // Lane grants, one write a way
  logic [2:0] lane_grant;
  logic [2:0] lane_cancel;

  always_comb begin
    logic [3:0] way_used;
    way_used    = '0;
    lane_grant  = '0;
    lane_cancel = '0;
    if (s4_valid) begin
      way_used[s4_way] = 1'b1;
    end
    for (int l = 0; l < 3; l++) begin
      lane_cancel[l] = lane_pending[l] & s4_valid & (s4_way == lane_way[l]) & (s4_idx == lane_idx[l]);
      if (lane_pending[l] && !way_used[lane_way[l]]) begin
        lane_grant[l]          = 1'b1;
        way_used[lane_way[l]]  = 1'b1;
      end
    end
  end

  // A decided write can wait a cycle behind the S4 write to the other bank
  // of its way, so its bank stays closed to reads until it lands.
  always_comb begin
    bank_pending = '0;
    for (int l = 0; l < 3; l++) begin
      if (lane_pending[l]) begin
        bank_pending[{lane_way[l], lane_idx[l][0]}] = 1'b1;
      end
    end
  end

  // Write bus
  always_comb begin
    wb_valid = '0;
    wb_idx   = '0;
    wb_data  = '0;
    for (int l = 0; l < 3; l++) begin
      if (lane_grant[l]) begin
        wb_valid[lane_way[l]] = 1'b1;
        wb_idx[lane_way[l]]   = lane_idx[l];
        wb_data[lane_way[l]]  = lane_data[l];
      end
    end
    if (s4_valid) begin
      wb_valid[s4_way] = 1'b1;
      wb_idx[s4_way]   = s4_idx;
      wb_data[s4_way]  = s4_data;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  logic take;

  assign take = |alloc_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid        <= '0;
      landed       <= '0;
      lane_pending <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (valid[e] && landed[e] && !entry_held[e]) begin
          valid[e] <= 1'b0;
        end
      end
      for (int l = 0; l < 3; l++) begin
        if (lane_grant[l] || lane_cancel[l]) begin
          lane_pending[l]        <= 1'b0;
          landed[lane_entry[l]]  <= 1'b1;
        end
      end
      if (take) begin
        for (int l = 0; l < 3; l++) begin
          if (alloc_valid[l]) begin
            valid[pick[l]]  <= 1'b1;
            landed[pick[l]] <= 1'b0;
            lane_pending[l] <= 1'b1;
          end
        end
      end
    end
  end

  // The offered words go into the free entries and idle lanes every cycle,
  // so only the valid bits wait for the decision, which comes late.
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 3; l++) begin
      if (pick_ok[l]) begin
        line_low[pick[l]] <= alloc_low[l];
        data[pick[l]]     <= alloc_data[l];
        way[pick[l]]      <= alloc_way[l];
      end
      if (!lane_pending[l]) begin
        lane_entry[l] <= pick[l];
        lane_way[l]   <= alloc_way[l];
        lane_idx[l]   <= alloc_idx[l];
        lane_data[l]  <= alloc_data[l];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS

  // The checks wait for the first reset. In a gate-level run of the top the
  // slice's registers start from any value, and its reset arrives some edges
  // later through the top's reset pipeline and the slice's input register.
  logic checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  // A decision is taken only with every lane idle and three entries free
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on) take |-> ready);

  // An entry matched by a request that has not left S3 is never freed
  for (genvar e = 0; e < 8; e++) begin : g_check
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_on) valid[e] && entry_held[e] |=> valid[e]);
  end

`endif

endmodule
