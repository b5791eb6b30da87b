// Sequencer. It takes each loaded seed, runs the right and then the left
// extension, and loads the result. Within a direction it starts the strips
// under the four start rules, issues one column a cycle from b and carries
// each column down a three-stage pipeline to the PE array input, so that
// column c of a strip is issued in cycle tau + c - b. A stream ends when the
// last PE's tail flag of the strip is seen, or after column 2048, and the
// direction ends P + 9 cycles after the last issue.
module xde_sequencer
  import xde_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Committed and working parameter sets
  input  logic [14:0]  cfg_xdrop,
  input  logic [7:0]   cfg_open,
  input  logic [7:0]   cfg_extend,
  input  logic [199:0] cfg_sub,
  output logic [14:0]  work_xdrop,
  output logic [7:0]   work_open,
  output logic [7:0]   work_extend,
  output logic [199:0] work_sub,

  // Window loader
  output logic         core_up,
  input  logic         win_ready,
  input  logic [23:0]  win_seed_id,
  input  logic [15:0]  win_h00_right,
  input  logic [15:0]  win_h00_left,
  output logic         win_take,
  output logic         win_release,

  // Result unit
  input  logic         res_reg_empty,
  output logic         res_load,
  output logic [127:0] res_word,

  // Direction
  output logic         dir_start,
  output logic         dir_left,
  output logic [15:0]  h00,
  output logic         phase,

  // X-drop unit
  input  logic [15:0]  best_h,
  input  logic [11:0]  best_row,
  input  logic [11:0]  best_col,
  input  logic         band_lb_known,
  input  logic [11:0]  band_lb,
  input  logic         band_done,
  input  logic [11:0]  band_w,
  input  logic         band_tail,

  // Row 0
  input  logic         row0_dead,

  // Issue stage
  output logic         col_launch,
  output logic [11:0]  col_first,
  output logic         col_valid,
  output logic [11:0]  col_index,
  output logic         col_row0,
  output logic         col_read_slice,
  output logic [11:0]  col_read_lo,
  output logic [11:0]  col_read_hi,

  // Stage 2, for the row-0 generator
  output logic         s2_valid,
  output logic [11:0]  s2_col,
  output logic         s2_row0,

  // PE array input
  output logic         in_valid,
  output logic         in_first,
  output logic         in_last,
  output logic [11:0]  in_col,
  output logic         in_strip,
  output logic         in_above_dead,

  // Query row loads
  output logic         rows_go,
  output logic         rows_first,

  // Status and counters
  output logic         st_core_init,
  output logic         st_busy,
  output logic [31:0]  cnt_seeds,
  output logic [31:0]  cnt_cycles,
  output logic [31:0]  cnt_cells,
  output logic [31:0]  cnt_strips
);

  localparam int P = NUM_PE;
  localparam int LAST_STRIP = (ROWS + P - 1) / P - 1;
  localparam int STRIP_W = 7;
  localparam logic [STRIP_W-1:0] LAST_STRIP_INDEX = STRIP_W'(LAST_STRIP);
  localparam logic [STRIP_W-1:0] BEFORE_LAST_INDEX = STRIP_W'(LAST_STRIP - 1);
  localparam int SINCE_W = 8;
  localparam logic [SINCE_W-1:0] SINCE_MAX = '1;
  localparam logic [SINCE_W-1:0] ROWS_DUE = SINCE_W'(P);
  localparam logic [SINCE_W-1:0] TRACKER_DUE = SINCE_W'(P + 5);
  localparam logic [SINCE_W-1:0] LOAD_DONE = SINCE_W'(2 * P - 1);
  localparam logic [SINCE_W-1:0] STREAM_GAP_DONE = SINCE_W'(3);
  localparam logic [SINCE_W-1:0] END_DUE = SINCE_W'(P + 8);
  localparam logic [19:0] COUNT_MAX = '1;
  localparam logic [11:0] TAIL_LAG = 12'(P + 6);

  // Seed control
  logic         start;
  logic         busy;
  logic [23:0]  seed_id;
  logic [15:0]  h00_left;
  logic [19:0]  seed_cycles;
  logic         dir_end;
  logic         next_dir;

  // Strip control
  logic         first_pending;
  logic [SINCE_W-1:0] since;
  logic [SINCE_W-1:0] since_end;
  logic [STRIP_W-1:0] strip;
  logic         strip_parity;
  logic         want_next;
  logic         tracker_current;
  logic         lb_seen;
  logic [11:0]  next_first;
  logic         next_first_zero;
  logic         launch_first;
  logic         launch_next;
  logic         launch;
  logic         ending;
  logic         ending_last;
  logic         band_empty;

  // Issue stage
  logic         issuing;
  logic         issue_first;
  logic [11:0]  candidate;
  logic         candidate_over;
  logic         tail_seen;
  logic         above_known;
  logic [11:0]  above_from;
  logic         valid0;
  logic         stream_end;
  logic [11:0]  strip_first;
  logic [11:0]  strip_last;

  // Pipeline stages 1 and 2
  logic         s1_valid;
  logic         s1_first;
  logic [11:0]  s1_col;
  logic         s1_strip;
  logic         s1_row0;
  logic         s1_last;
  logic         s1_above;
  logic         s2_first;
  logic         s2_last;
  logic         s2_strip;
  logic         s2_above;
  logic         in_row0;
  logic         in_above_end;

  // Results of the two directions
  logic [15:0]  right_best;
  logic [11:0]  right_row;
  logic [11:0]  right_col;
  logic [1:0]   right_stop;
  logic [15:0]  left_best;
  logic [11:0]  left_row;
  logic [11:0]  left_col;
  logic [1:0]   left_stop;

  // Counters
  logic         done_seen;
  logic         strip_done;
  logic         cells_pending;
  logic [17:0]  cells_add;

  // Core startup
  always_ff @(posedge clk) begin
    if (rst) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  assign st_core_init = !core_up;
  assign st_busy = busy;

  // Extension start. The working set and the seed's record follow their
  // sources in every idle cycle, so they hold the values of cycle S once the
  // extension runs. This keeps the wide loads off the start decision.
  assign start = core_up & !busy & win_ready & res_reg_empty;
  assign win_take = start;

  always_ff @(posedge clk) begin
    if (!busy) begin
      work_xdrop <= cfg_xdrop;
      work_open <= cfg_open;
      work_extend <= cfg_extend;
      work_sub <= cfg_sub;
      seed_id <= win_seed_id;
      h00_left <= win_h00_left;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start | res_load) begin
      busy <= start;
    end
  end

  // Seed cycles, R - S at the result load
  always_ff @(posedge clk) begin
    if (!busy) begin
      seed_cycles <= 20'd1;
    end else if (seed_cycles != COUNT_MAX) begin
      seed_cycles <= seed_cycles + 20'd1;
    end
  end

  // Directions. A direction starts in the cycle after the extension start or
  // after the right direction's end, and phase is odd in the slice read cycles.
  assign next_dir = start | (dir_end & !dir_left);

  always_ff @(posedge clk) begin
    if (rst) begin
      dir_start <= 1'b0;
    end else begin
      dir_start <= next_dir;
    end
  end

  always_ff @(posedge clk) begin
    if (next_dir) begin
      dir_left <= !start;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      h00 <= win_h00_right;
    end else if (next_dir) begin
      h00 <= h00_left;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | next_dir) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Strip timer. since counts the cycles from the latest strip start. Before
  // strip 0 it runs from t_d - P, so the query rows of strip 0 load from t_d
  // and strip 0 starts at t_d + P by the same rules as the row loads of any
  // later strip.
  always_ff @(posedge clk) begin
    if (rst) begin
      since <= SINCE_MAX;
    end else if (next_dir) begin
      since <= ROWS_DUE;
    end else if (launch) begin
      since <= '0;
    end else if (since != SINCE_MAX) begin
      since <= since + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
    end else if (next_dir | launch) begin
      first_pending <= next_dir;
    end
  end

  assign rows_go = busy & (since == ROWS_DUE) & (first_pending | want_next);
  assign rows_first = first_pending;

  // The tracker describes the latest strip from P + 6 cycles after its start.
  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_current <= 1'b0;
    end else if (next_dir | launch) begin
      tracker_current <= 1'b0;
    end else if (!first_pending & (since == TRACKER_DUE)) begin
      tracker_current <= 1'b1;
    end
  end

  // Start of the next strip: band start seen in the latest strip's bottom row
  always_ff @(posedge clk) begin
    if (rst) begin
      lb_seen <= 1'b0;
    end else if (next_dir | launch) begin
      lb_seen <= 1'b0;
    end else if (tracker_current & band_lb_known) begin
      lb_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tracker_current & band_lb_known & !lb_seen) begin
      next_first <= (band_lb[0] | (band_lb == 12'd0)) ? band_lb : band_lb - 12'd1;
      next_first_zero <= band_lb == 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      want_next <= 1'b0;
    end else if (next_dir | dir_end) begin
      want_next <= 1'b0;
    end else if (launch) begin
      want_next <= launch_first | (strip != BEFORE_LAST_INDEX);
    end
  end

  // Launch in the cycle before tau. For a later strip the four rules are:
  // stream end + 4, band start seen + 2, tau_s + 2P, and the read parity of b.
  assign launch_first = busy & first_pending & (since == LOAD_DONE);
  assign launch_next = want_next & !issuing & (since_end >= STREAM_GAP_DONE) & lb_seen & (since >= LOAD_DONE) & (phase != next_first_zero);
  assign launch = launch_first | launch_next;

  assign col_launch = launch;
  assign col_first = launch_first ? 12'd0 : next_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      strip <= '0;
    end else if (launch) begin
      strip <= launch_first ? '0 : strip + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_parity <= 1'b0;
      col_row0 <= 1'b0;
    end else if (launch) begin
      strip_parity <= launch_first ? 1'b0 : !strip_parity;
      col_row0 <= launch_first;
    end
  end

  // Issue stage. The candidate column is issued until the last PE's tail flag
  // of this strip is seen or the candidate passes 2048.
  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (launch | stream_end | next_dir) begin
      issuing <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch | valid0) begin
      issue_first <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      candidate <= col_first;
    end else if (valid0) begin
      candidate <= candidate + 12'd1;
    end
  end

  assign candidate_over = candidate[11] & (candidate[10:0] != 11'd0);
  assign tail_seen = tracker_current & band_tail;
  assign valid0 = issuing & !candidate_over & !tail_seen;
  assign stream_end = issuing & !valid0;

  // Dead tail of this bottom row for the next strip's PE 0. The flag seen
  // now belongs to the column P + 6 before the candidate. A stream that ends
  // at 2048 before the flag is seen leaves the next strip without one.
  always_ff @(posedge clk) begin
    if (stream_end) begin
      above_known <= tail_seen;
      above_from <= candidate - TAIL_LAG;
    end
  end

  assign col_valid = valid0;
  assign col_index = candidate;
  assign col_read_slice = !strip_parity;

  // Written range of the previous strip, for the slice read check
  always_ff @(posedge clk) begin
    if (launch) begin
      strip_first <= col_first;
      col_read_lo <= strip_first;
      col_read_hi <= strip_last;
    end
  end

  always_ff @(posedge clk) begin
    if (valid0) begin
      strip_last <= candidate;
    end
  end

  // Direction end, P + 9 cycles after the last issue
  always_ff @(posedge clk) begin
    if (rst) begin
      since_end <= SINCE_MAX;
    end else if (stream_end) begin
      since_end <= 8'd1;
    end else if (since_end != SINCE_MAX) begin
      since_end <= since_end + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ending <= 1'b0;
    end else if (stream_end | next_dir | (since_end == END_DUE)) begin
      ending <= stream_end;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_end) begin
      ending_last <= strip == LAST_STRIP_INDEX;
    end
  end

  assign band_empty = band_done & !band_lb_known;
  assign dir_end = ending & (since_end == END_DUE) & (ending_last | band_empty);

  always_ff @(posedge clk) begin
    if (dir_end & !dir_left) begin
      right_best <= best_h;
      right_row <= best_row;
      right_col <= best_col;
      right_stop <= ending_last ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (dir_end & dir_left) begin
      left_best <= best_h;
      left_row <= best_row;
      left_col <= best_col;
      left_stop <= ending_last ? 2'd2 : 2'd1;
    end
  end

  // Result load in R = E_left + 1
  always_ff @(posedge clk) begin
    if (rst) begin
      res_load <= 1'b0;
    end else begin
      res_load <= dir_end & dir_left;
    end
  end

  assign win_release = res_load;

  assign res_word = {seed_cycles, left_stop, right_stop, left_col, left_row, right_col, right_row, left_best, right_best, seed_id};

  // Pipeline to the array input
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      s1_valid <= valid0;
      s2_valid <= s1_valid;
      in_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= issue_first;
    s1_col <= candidate;
    s1_strip <= strip_parity;
    s1_row0 <= col_row0;
    s1_above <= above_known & (candidate >= above_from);
  end

  assign s1_last = s1_valid & !valid0;

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_col <= s1_col;
    s2_strip <= s1_strip;
    s2_row0 <= s1_row0;
    s2_above <= s1_above;
  end

  always_ff @(posedge clk) begin
    in_first <= s2_first;
    in_last <= s2_last;
    in_col <= s2_col;
    in_strip <= s2_strip;
    in_row0 <= s2_row0;
    in_above_end <= s2_above;
  end

  // Strip 0 sees row 0, which is dead from its first dead column on
  assign in_above_dead = in_row0 ? row0_dead : in_above_end;

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 1'b1;
    end else begin
      done_seen <= band_done;
    end
  end

  assign strip_done = band_done & !done_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      cells_pending <= 1'b0;
    end else begin
      cells_pending <= strip_done;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_done) begin
      cells_add <= 18'(band_w) * 18'(P);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_cells <= '0;
    end else if (cells_pending) begin
      cnt_cells <= cnt_cells + 32'(cells_add);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_strips <= '0;
    end else if (strip_done) begin
      cnt_strips <= cnt_strips + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_seeds <= '0;
    end else if (res_load) begin
      cnt_seeds <= cnt_seeds + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_cycles <= '0;
    end else if (res_load) begin
      cnt_cycles <= cnt_cycles + 32'(seed_cycles);
    end
  end

  // An empty band is only declared once the last column has passed the tracker
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ending & (since_end == END_DUE)) | band_done | ending_last);
    end
  end

endmodule
