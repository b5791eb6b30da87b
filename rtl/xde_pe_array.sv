// Systolic chain of NUM_PE processing elements. PE 0 takes the column registered at the
// array input, and every later PE takes the registered column and scores of the PE above.
// The prune bounds and gap costs are registered once per group of PEs from the threshold of
// the next cycle, which keeps the fan-out of the threshold broadcast local. Tail flags run
// down the chain a cycle behind the cells.
module xde_pe_array
  import xde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  // Clock gates are inferred in synthesis, which connects their test enables.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // Column input of PE 0
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [11:0]              in_col,
  input  logic [2:0]               in_ref,
  input  logic [15:0]              in_up_h,
  input  logic [15:0]              in_up_f,
  input  logic                     in_strip,
  input  logic                     in_above_dead,

  // Query row shift
  input  logic                     row_shift,
  input  logic                     row_in_valid,
  input  logic [11:0]              row_in_index,
  input  logic [39:0]              row_in_sub,

  // Scoring
  input  logic [7:0]               gap_open,
  input  logic [7:0]               gap_extend,
  input  logic [15:0]              thr,

  // Cells to the max tree
  output logic [NUM_PE-1:0]        cell_live,
  output logic [NUM_PE-1:0][15:0]  cell_h,
  output logic [NUM_PE-1:0][11:0]  cell_row,
  output logic [NUM_PE-1:0][11:0]  cell_col,

  // Bottom row
  output logic                     out_valid,
  output logic                     out_first,
  output logic                     out_last,
  output logic [11:0]              out_col,
  output logic [15:0]              out_h,
  output logic [15:0]              out_f,
  output logic                     out_strip,
  output logic                     out_tail
);

  localparam int GROUP = 4;
  localparam int GROUPS = (NUM_PE + GROUP - 1) / GROUP;

  // Stage 0 is the array input register and stage k+1 the output of PE k.
  logic [NUM_PE:0]        stage_valid;
  logic [NUM_PE:0]        stage_first;
  logic [NUM_PE:0]        stage_last;
  logic [NUM_PE:0]        stage_strip;
  logic [NUM_PE:0][11:0]  stage_col;
  logic [NUM_PE:0][15:0]  stage_h;
  logic [NUM_PE:0][15:0]  stage_f;
  logic                   stage_above;
  logic                   head_tail;
  logic [NUM_PE-1:0]      tail;
  logic [NUM_PE-1:0]      above_tail;

  logic [NUM_PE-1:0]       next_valid;
  logic [NUM_PE-1:0]       next_first;
  logic [NUM_PE-1:0][2:0]  next_ref;

  // Entry 0 is the row input and entry k+1 the shadow row of PE k. The last PE's ref and
  // shadow row have no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PE:0][2:0]    stage_ref;
  logic [NUM_PE:0]         chain_valid;
  logic [NUM_PE:0][11:0]   chain_index;
  logic [NUM_PE:0][39:0]   chain_sub;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                    thr_floor;
  logic signed [17:0]      open_bound_sum;
  logic signed [17:0]      extend_bound_sum;
  logic signed [15:0]      diag_bound_next;
  logic signed [15:0]      open_bound_next;
  logic signed [15:0]      extend_bound_next;

  logic [GROUPS-1:0]       group_load;
  logic [GROUPS-1:0][7:0]  group_open;
  logic [GROUPS-1:0][7:0]  group_extend;
  logic [GROUPS-1:0][15:0] group_diag_bound;
  logic [GROUPS-1:0][15:0] group_open_bound;
  logic [GROUPS-1:0][15:0] group_extend_bound;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_first[0] <= in_first;
      stage_last[0] <= in_last;
      stage_strip[0] <= in_strip;
      stage_col[0] <= in_col;
      stage_ref[0] <= in_ref;
      stage_h[0] <= in_up_h;
      stage_f[0] <= in_up_f;
      stage_above <= in_above_dead;
    end
  end

  // PE 0 updates its tail flag a cycle after it computes the cell, so the flag of the row
  // above is held one more cycle.
  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      head_tail <= stage_above;
    end
  end

  // Prune bounds for the next cycle
  // An operand survives when it is above its bound. At the floor threshold every live cell
  // survives, even one whose unclamped sum lies below -32,767, so the bounds drop to dead.
  assign thr_floor = thr == 16'(SAT_MIN) || thr == 16'(DEAD);
  assign open_bound_sum = 18'($signed(thr)) + 18'(gap_open) - 18'sd1;
  assign extend_bound_sum = 18'($signed(thr)) + 18'(gap_extend) - 18'sd1;

  assign diag_bound_next = thr_floor ? DEAD : $signed(thr) - 16'sd1;
  assign open_bound_next = thr_floor ? DEAD
                         : (open_bound_sum > 18'(SAT_MAX)) ? SAT_MAX : open_bound_sum[15:0];
  assign extend_bound_next = thr_floor ? DEAD
                           : (extend_bound_sum > 18'(SAT_MAX)) ? SAT_MAX : extend_bound_sum[15:0];

  // Broadcast registers, one set per group of PEs
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP;
    localparam int HIGH = (LOW + GROUP < NUM_PE) ? LOW + GROUP - 1 : NUM_PE - 1;

    assign group_load[g] = |next_valid[HIGH:LOW];

    always_ff @(posedge clk) begin
      if (group_load[g]) begin
        group_open[g] <= gap_open;
        group_extend[g] <= gap_extend;
        group_diag_bound[g] <= diag_bound_next;
        group_open_bound[g] <= open_bound_next;
        group_extend_bound[g] <= extend_bound_next;
      end
    end
  end

  // PE chain
  assign chain_valid[0] = row_in_valid;
  assign chain_index[0] = row_in_index;
  assign chain_sub[0] = row_in_sub;

  for (genvar k = 0; k < NUM_PE; k++) begin : g_pe
    if (k == 0) begin : g_head
      assign next_valid[k] = in_valid;
      assign next_first[k] = in_first;
      assign next_ref[k] = in_ref;
      assign above_tail[k] = head_tail;
    end else begin : g_body
      assign next_valid[k] = stage_valid[k-1];
      assign next_first[k] = stage_first[k-1];
      assign next_ref[k] = stage_ref[k-1];
      assign above_tail[k] = tail[k-1];
    end

    xde_pe u_pe (
      .clk              (clk),
      .rst              (rst),
      .next_valid       (next_valid[k]),
      .next_first       (next_first[k]),
      .next_ref         (next_ref[k]),
      .up_valid         (stage_valid[k]),
      .up_first         (stage_first[k]),
      .up_last          (stage_last[k]),
      .up_strip         (stage_strip[k]),
      .up_col           (stage_col[k]),
      .up_ref           (stage_ref[k]),
      .up_h             (stage_h[k]),
      .up_f             (stage_f[k]),
      .row_shift        (row_shift),
      .row_left_valid   (chain_valid[k]),
      .row_left_index   (chain_index[k]),
      .row_left_sub     (chain_sub[k]),
      .row_shadow_valid (chain_valid[k+1]),
      .row_shadow_index (chain_index[k+1]),
      .row_shadow_sub   (chain_sub[k+1]),
      .gap_open         (group_open[k / GROUP]),
      .gap_extend       (group_extend[k / GROUP]),
      .bound_diag       (group_diag_bound[k / GROUP]),
      .bound_open       (group_open_bound[k / GROUP]),
      .bound_extend     (group_extend_bound[k / GROUP]),
      .above_tail       (above_tail[k]),
      .cell_live        (cell_live[k]),
      .cell_row         (cell_row[k]),
      .out_valid        (stage_valid[k+1]),
      .out_first        (stage_first[k+1]),
      .out_last         (stage_last[k+1]),
      .out_strip        (stage_strip[k+1]),
      .out_col          (stage_col[k+1]),
      .out_ref          (stage_ref[k+1]),
      .out_h            (stage_h[k+1]),
      .out_f            (stage_f[k+1]),
      .tail             (tail[k])
    );

    assign cell_h[k] = stage_h[k+1];
    assign cell_col[k] = stage_col[k+1];
  end

  // Bottom row
  assign out_valid = stage_valid[NUM_PE];
  assign out_first = stage_first[NUM_PE];
  assign out_last = stage_last[NUM_PE];
  assign out_strip = stage_strip[NUM_PE];
  assign out_col = stage_col[NUM_PE];
  assign out_h = stage_h[NUM_PE];
  assign out_f = stage_f[NUM_PE];
  assign out_tail = tail[NUM_PE-1];

endmodule
