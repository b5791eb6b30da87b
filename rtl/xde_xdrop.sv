// X-drop unit. A three-stage max tree reduces each cycle's cells to the highest H and its
// position, with ties going to the lower PE, and the next stage raises the running best and
// the threshold together when that H is strictly greater. A cell computed in cycle u thus
// reaches the threshold register at the end of u+4, and the PEs use it in cycle u+6. The
// band tracker follows the live columns of the bottom row passing the last PE, and the last
// PE's tail flag, which trails its cell by a cycle, is registered beside it.
module xde_xdrop
  import xde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // Direction start
  input  logic                     dir_start,
  input  logic [15:0]              h00,
  input  logic [14:0]              xdrop,

  // Cells of the PE array
  input  logic [NUM_PE-1:0]        cell_live,
  input  logic [NUM_PE-1:0][15:0]  cell_h,
  input  logic [NUM_PE-1:0][11:0]  cell_row,
  input  logic [NUM_PE-1:0][11:0]  cell_col,

  // Bottom row from the last PE
  input  logic                     out_valid,
  input  logic                     out_first,
  input  logic                     out_last,
  input  logic [11:0]              out_col,
  input  logic [15:0]              out_h,
  input  logic                     out_tail,

  // Threshold and running best
  output logic [15:0]              thr,
  output logic [15:0]              best_h,
  output logic [11:0]              best_row,
  output logic [11:0]              best_col,

  // Band of the bottom row
  output logic                     band_lb_known,
  output logic [11:0]              band_lb,
  output logic                     band_done,
  output logic [11:0]              band_w,
  output logic                     band_tail
);

  // The tree always has six levels, two per stage, so the loop lag does not depend on
  // NUM_PE. Leaves past NUM_PE are empty and synthesis removes their comparators.
  localparam int LEAVES = 64;

  // A node is {live, key, row, column}, with H in offset binary as the key, so one unsigned
  // compare of {live, key} orders live cells by H and puts every empty slot last. H of an
  // empty slot is left as it is, since masking it would cost a gate per bit and leaf.
  typedef logic [40:0] node_t;

  function automatic node_t pick(input node_t left, input node_t right);
    return (left[40:24] >= right[40:24]) ? left : right;
  endfunction

  function automatic logic [15:0] threshold(input logic [15:0] score, input logic [14:0] drop);
    logic signed [16:0] difference;
    difference = 17'($signed(score)) - 17'(drop);
    return (difference < 17'(SAT_MIN)) ? 16'(SAT_MIN) : difference[15:0];
  endfunction

  node_t              leaf [LEAVES];
  node_t              level1 [LEAVES/2];
  node_t              level2 [LEAVES/4];
  node_t              stage1 [LEAVES/4];
  node_t              level3 [LEAVES/8];
  node_t              level4 [LEAVES/16];
  node_t              stage2 [LEAVES/16];
  node_t              level5 [LEAVES/32];
  node_t              level6;
  node_t              stage3;

  logic [15:0]        start_h;
  logic [15:0]        tree_h;
  logic               raise;

  logic               bottom_valid;
  logic               bottom_first;
  logic               bottom_last;
  logic [11:0]        bottom_col;
  logic               bottom_live;
  logic               known_before;

  // Leaves
  for (genvar k = 0; k < LEAVES; k++) begin : g_leaf
    if (k < NUM_PE) begin : g_cell
      assign leaf[k] = {cell_live[k], ~cell_h[k][15], cell_h[k][14:0], cell_row[k], cell_col[k]};
    end else begin : g_empty
      assign leaf[k] = '0;
    end
  end

  // Tree stage 1
  always_comb begin
    for (int n = 0; n < LEAVES / 2; n++) begin
      level1[n] = pick(leaf[2*n], leaf[2*n+1]);
    end
    for (int n = 0; n < LEAVES / 4; n++) begin
      level2[n] = pick(level1[2*n], level1[2*n+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LEAVES / 4; n++) begin
      if (rst || dir_start) begin
        stage1[n][40] <= 1'b0;
      end else begin
        stage1[n][40] <= level2[n][40];
      end
      stage1[n][39:0] <= level2[n][39:0];
    end
  end

  // Tree stage 2
  always_comb begin
    for (int n = 0; n < LEAVES / 8; n++) begin
      level3[n] = pick(stage1[2*n], stage1[2*n+1]);
    end
    for (int n = 0; n < LEAVES / 16; n++) begin
      level4[n] = pick(level3[2*n], level3[2*n+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LEAVES / 16; n++) begin
      if (rst || dir_start) begin
        stage2[n][40] <= 1'b0;
      end else begin
        stage2[n][40] <= level4[n][40];
      end
      stage2[n][39:0] <= level4[n][39:0];
    end
  end

  // Tree stage 3
  always_comb begin
    for (int n = 0; n < LEAVES / 32; n++) begin
      level5[n] = pick(stage2[2*n], stage2[2*n+1]);
    end
    level6 = pick(level5[0], level5[1]);
  end

  always_ff @(posedge clk) begin
    if (rst || dir_start) begin
      stage3[40] <= 1'b0;
    end else begin
      stage3[40] <= level6[40];
    end
    stage3[39:0] <= level6[39:0];
  end

  // Running best and threshold
  // The threshold only rises, so it is taken from the new best itself rather than after a
  // second register.
  assign start_h = (h00 == 16'(DEAD)) ? 16'(SAT_MIN) : h00;
  assign tree_h = {~stage3[39], stage3[38:24]};
  assign raise = stage3[40] && $signed(tree_h) > $signed(best_h);

  always_ff @(posedge clk) begin
    if (rst) begin
      best_h <= 16'(SAT_MIN);
      best_row <= '0;
      best_col <= '0;
      thr <= 16'(SAT_MIN);
    end else if (dir_start) begin
      best_h <= start_h;
      best_row <= '0;
      best_col <= '0;
      thr <= threshold(start_h, xdrop);
    end else if (raise) begin
      best_h <= tree_h;
      best_row <= stage3[23:12];
      best_col <= stage3[11:0];
      thr <= threshold(tree_h, xdrop);
    end
  end

  // Bottom row register
  // This register delays the tracker by one cycle, to the visibility that the sequencer's
  // start rules count on.
  always_ff @(posedge clk) begin
    if (rst) begin
      bottom_valid <= 1'b0;
    end else begin
      bottom_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      bottom_first <= out_first;
      bottom_last <= out_last;
      bottom_col <= out_col;
      bottom_live <= out_h != 16'(DEAD);
    end
  end

  // Band tracker
  assign known_before = band_lb_known & !bottom_first;

  always_ff @(posedge clk) begin
    if (rst || dir_start) begin
      band_lb_known <= 1'b0;
      band_done <= 1'b0;
      band_lb <= '0;
      band_w <= '0;
    end else if (bottom_valid) begin
      band_lb_known <= known_before | bottom_live;
      band_done <= bottom_last;
      if (bottom_live) begin
        if (known_before) begin
          band_w <= bottom_col - band_lb + 12'd1;
        end else begin
          band_lb <= bottom_col;
          band_w <= 12'd1;
        end
      end else if (!known_before) begin
        band_w <= '0;
      end
    end
  end

  // Tail flag of the last PE, for the column in the bottom row register
  always_ff @(posedge clk) begin
    if (bottom_valid) begin
      band_tail <= out_tail;
    end
  end

endmodule
