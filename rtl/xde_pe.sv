// Processing element for one query row of a strip, computing one cell a cycle. The five
// candidates of H, E and F are formed in parallel, all their pairwise comparisons are made
// at once on the unclamped sums, and the prune test compares each candidate's operand with a
// bound prepared from the threshold a cycle earlier. The diagonal candidate is itself
// prepared a cycle early, from the upper H and the substitution score of the next column.
// A tail flag, one cycle behind the cell, records that this row and every row above it in
// the strip are dead from the current column on.
module xde_pe (
  input  logic               clk,
  input  logic               rst,

  // Column of the next cycle, as seen by the PE above
  input  logic               next_valid,
  input  logic               next_first,
  input  logic [2:0]         next_ref,

  // Column of this cycle, from the PE above
  input  logic               up_valid,
  input  logic               up_first,
  input  logic               up_last,
  input  logic               up_strip,
  input  logic [11:0]        up_col,
  input  logic [2:0]         up_ref,
  input  logic signed [15:0] up_h,
  input  logic signed [15:0] up_f,

  // Query row shift chain
  input  logic               row_shift,
  input  logic               row_left_valid,
  input  logic [11:0]        row_left_index,
  input  logic [39:0]        row_left_sub,
  output logic               row_shadow_valid,
  output logic [11:0]        row_shadow_index,
  output logic [39:0]        row_shadow_sub,

  // Gap costs and prune bounds, registered by the array
  input  logic [7:0]         gap_open,
  input  logic [7:0]         gap_extend,
  input  logic signed [15:0] bound_diag,
  input  logic signed [15:0] bound_open,
  input  logic signed [15:0] bound_extend,

  // Tail flag of the row above, for the column in the output registers
  input  logic               above_tail,

  // Cell of this cycle, registered
  output logic               cell_live,
  output logic [11:0]        cell_row,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_strip,
  output logic [11:0]        out_col,
  output logic [2:0]         out_ref,
  output logic signed [15:0] out_h,
  output logic signed [15:0] out_f,
  output logic               tail
);

  localparam logic signed [15:0] DEAD = xde_pkg::DEAD;
  localparam logic signed [15:0] SAT_MIN = xde_pkg::SAT_MIN;
  localparam logic signed [15:0] SAT_MAX = xde_pkg::SAT_MAX;
  localparam logic signed [17:0] WIDE_MIN = 18'(SAT_MIN);
  localparam logic signed [17:0] WIDE_MAX = 18'(SAT_MAX);

  // A dead operand is moved below -65,536, so every sum formed from it loses to every live
  // sum and is recognised again by its top two bits.
  function automatic logic signed [17:0] widen(input logic signed [15:0] score, input logic live);
    return {score[15] | !live, score[15] & live, score[15] | !live, score[14:0]};
  endfunction

  function automatic logic signed [15:0] clamp(input logic signed [17:0] sum);
    if (sum[17:16] == 2'b10) begin
      return DEAD;
    end else if (sum < WIDE_MIN) begin
      return SAT_MIN;
    end else begin
      return sum[15:0];
    end
  endfunction

  logic               row_valid;
  logic [11:0]        row_index;
  logic [39:0]        row_sub;
  logic               take_row;
  logic               row_live;
  logic [39:0]        lookup_sub;

  logic signed [7:0]  next_sub;
  logic signed [17:0] diag_sum;
  logic signed [15:0] diag_next;
  logic signed [15:0] diag_h;

  logic signed [15:0] h_reg;
  logic signed [15:0] e_reg;
  logic signed [15:0] f_reg;

  logic               left_live;
  logic signed [17:0] left_h_wide;
  logic signed [17:0] left_e_wide;
  logic signed [17:0] up_h_wide;
  logic signed [17:0] up_f_wide;
  logic signed [17:0] diag_wide;

  logic signed [17:0] e_open_sum;
  logic signed [17:0] e_extend_sum;
  logic signed [17:0] f_open_sum;
  logic signed [17:0] f_extend_sum;

  logic               take_e_open;
  logic               take_f_open;
  logic               e_open_over_f_open;
  logic               e_open_over_f_extend;
  logic               e_extend_over_f_open;
  logic               e_extend_over_f_extend;
  logic               take_diag;
  logic               e_over_f;

  logic signed [15:0] e_open;
  logic signed [15:0] e_extend;
  logic signed [15:0] f_open;
  logic signed [15:0] f_extend;
  logic signed [15:0] e_best;
  logic signed [15:0] f_best;
  logic signed [15:0] h_best;
  logic               survive;

  // Shadow row
  always_ff @(posedge clk) begin
    if (row_shift) begin
      row_shadow_valid <= row_left_valid;
      row_shadow_index <= row_left_index;
      row_shadow_sub <= row_left_sub;
    end
  end

  // Active row
  // The row is taken at the end of the strip's first column, while the shadow still holds
  // it. In that column the shadow row stands in for the active one.
  assign take_row = up_valid & up_first;

  always_ff @(posedge clk) begin
    if (take_row) begin
      row_valid <= row_shadow_valid;
      row_index <= row_shadow_index;
      row_sub <= row_shadow_sub;
    end
  end

  assign row_live = up_first ? row_shadow_valid : row_valid;
  assign lookup_sub = up_first ? row_shadow_sub : row_sub;
  assign cell_row = row_index;

  // Substitution score of the next column
  always_comb begin
    case (next_ref)
      3'd0: next_sub = lookup_sub[7:0];
      3'd1: next_sub = lookup_sub[15:8];
      3'd2: next_sub = lookup_sub[23:16];
      3'd3: next_sub = lookup_sub[31:24];
      default: next_sub = lookup_sub[39:32];
    endcase
  end

  // Diagonal candidate of the next column
  assign diag_sum = 18'(up_h) + 18'(next_sub);

  always_comb begin
    if (next_first || up_h == DEAD) begin
      diag_next = DEAD;
    end else if (diag_sum > WIDE_MAX) begin
      diag_next = SAT_MAX;
    end else if (diag_sum < WIDE_MIN) begin
      diag_next = SAT_MIN;
    end else begin
      diag_next = diag_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      diag_h <= diag_next;
    end
  end

  // Widened operands
  assign left_live = !up_first;
  assign left_h_wide = widen(h_reg, left_live && h_reg != DEAD);
  assign left_e_wide = widen(e_reg, left_live && e_reg != DEAD);
  assign up_h_wide = widen(up_h, up_h != DEAD);
  assign up_f_wide = widen(up_f, up_f != DEAD);
  assign diag_wide = widen(diag_h, diag_h != DEAD);

  // Gap candidates
  assign e_open_sum = left_h_wide - 18'(gap_open);
  assign e_extend_sum = left_e_wide - 18'(gap_extend);
  assign f_open_sum = up_h_wide - 18'(gap_open);
  assign f_extend_sum = up_f_wide - 18'(gap_extend);

  // Order of the candidates
  // The clamp is monotonic, so comparing the unclamped sums orders the clamped values. The
  // two comparisons between candidates of equal cost skip the adders.
  assign take_e_open = e_open_sum >= e_extend_sum;
  assign take_f_open = f_open_sum >= f_extend_sum;
  assign e_open_over_f_open = left_h_wide >= up_h_wide;
  assign e_open_over_f_extend = e_open_sum >= f_extend_sum;
  assign e_extend_over_f_open = e_extend_sum >= f_open_sum;
  assign e_extend_over_f_extend = left_e_wide >= up_f_wide;

  assign take_diag = diag_wide >= e_open_sum
                  && diag_wide >= e_extend_sum
                  && diag_wide >= f_open_sum
                  && diag_wide >= f_extend_sum;

  assign e_over_f = take_e_open ? e_open_over_f_open && e_open_over_f_extend
                                : e_extend_over_f_open && e_extend_over_f_extend;

  // Selection
  assign e_open = clamp(e_open_sum);
  assign e_extend = clamp(e_extend_sum);
  assign f_open = clamp(f_open_sum);
  assign f_extend = clamp(f_extend_sum);

  assign e_best = take_e_open ? e_open : e_extend;
  assign f_best = take_f_open ? f_open : f_extend;
  assign h_best = take_diag ? diag_h : e_over_f ? e_best : f_best;

  // Prune test
  // Each operand is tested against its own bound, so H is never compared after the select.
  // A bound is one below the lowest surviving operand, which also makes dead operands fail.
  assign survive = row_live
                 && (diag_h > bound_diag
                     || (left_live && h_reg > bound_open)
                     || (left_live && e_reg > bound_extend)
                     || up_h > bound_open
                     || up_f > bound_extend);

  // Cell registers
  // The scores are reset so that a four-state simulation sees no unknown left operand
  // in a PE's first column and no unknown H in the max tree.
  always_ff @(posedge clk) begin
    if (rst) begin
      h_reg <= DEAD;
      e_reg <= DEAD;
      f_reg <= DEAD;
    end else if (up_valid) begin
      h_reg <= survive ? h_best : DEAD;
      e_reg <= survive ? e_best : DEAD;
      f_reg <= survive ? f_best : DEAD;
    end
  end

  always_ff @(posedge clk) begin
    if (up_valid) begin
      out_first <= up_first;
      out_last <= up_last;
      out_strip <= up_strip;
      out_col <= up_col;
      out_ref <= up_ref;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      cell_live <= 1'b0;
    end else begin
      out_valid <= up_valid;
      cell_live <= up_valid & survive;
    end
  end

  assign out_h = h_reg;
  assign out_f = f_reg;

  // Dead tail
  // Dead cells stay dead, so once this cell is dead and the row above is dead from here on,
  // so is this row. The flag is taken from the registered cell, off the prune loop.
  always_ff @(posedge clk) begin
    if (out_valid) begin
      tail <= (tail & !out_first) | (!cell_live & above_tail);
    end
  end

endmodule
