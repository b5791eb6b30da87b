// Strip loader. It streams the reference base of every issued column to the
// PE array, reading the extending bank's reference window one request per
// column, and before each strip it shifts the strip's P query rows into the PE
// shadow registers, last row first, each with its substitution row taken from
// the working matrix. It also generates row 0 of a direction for strip 0, with
// the exact gap penalties from the start score down to the threshold T0.
module xde_strip_loader
  import xde_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         dir_left,
  input  logic [199:0] work_sub,
  input  logic [7:0]   work_open,
  input  logic [7:0]   work_extend,
  input  logic [14:0]  work_xdrop,
  input  logic [15:0]  h00,

  // Reference stream
  input  logic         col_launch,
  input  logic [11:0]  col_first,
  input  logic         col_valid,
  output logic         ref_rd_en,
  output logic [7:0]   ref_rd_addr,
  input  logic [63:0]  ref_rd_data,
  output logic [2:0]   in_ref,

  // Query rows
  input  logic         rows_go,
  input  logic         rows_first,
  output logic         qry_rd_en,
  output logic [7:0]   qry_rd_addr,
  input  logic [63:0]  qry_rd_data,
  output logic         row_shift,
  output logic         row_in_valid,
  output logic [11:0]  row_in_index,
  output logic [39:0]  row_in_sub,

  // Row 0, one pipeline stage ahead of the array input
  input  logic         s2_valid,
  input  logic [11:0]  s2_col,
  input  logic         s2_row0,
  output logic [15:0]  row0_h,
  output logic         row0_dead
);

  localparam int P = NUM_PE;
  localparam logic [11:0] P12 = 12'(P);
  localparam logic [11:0] ROW_COUNT_END = 12'(P - 1);
  localparam logic [11:0] ROW_LIMIT = 12'(ROWS);

  // Reference stream
  logic [11:0] ref_nibble;
  logic [3:0]  ref_nibble_s1;
  logic [3:0]  ref_nibble_s2;
  logic [2:0]  ref_code;

  // Query rows
  logic        row_request;
  logic [11:0] row_count;
  logic [11:0] row_top;
  logic [11:0] row_next_top;
  logic [11:0] row_index;
  logic [11:0] row_nibble;
  logic        row_s1;
  logic [11:0] row_index_s1;
  logic [3:0]  row_nibble_s1;
  logic        row_s2;
  logic [11:0] row_index_s2;
  logic [3:0]  row_nibble_s2;
  logic [2:0]  qry_code;
  logic [2:0]  qry_base;

  // Row 0
  logic [16:0] h00_wide;
  logic [16:0] margin_start;
  logic [17:0] row0_value;
  logic [17:0] row0_margin;
  logic        row0_live;
  logic        row0_open;
  logic [17:0] row0_penalty;
  logic [17:0] row0_value_next;
  logic [17:0] row0_margin_next;
  logic        row0_live_next;

  // Reference nibble of column c: 2048 + c - 1 to the right, 2048 - c to
  // the left. One request per issued column, its data two cycles later.
  always_ff @(posedge clk) begin
    if (col_launch) begin
      ref_nibble <= dir_left ? 12'd2048 - col_first : 12'd2047 + col_first;
    end else if (col_valid) begin
      ref_nibble <= dir_left ? ref_nibble - 12'd1 : ref_nibble + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_rd_en <= 1'b0;
    end else begin
      ref_rd_en <= col_launch | col_valid;
    end
  end

  assign ref_rd_addr = ref_nibble[11:4];

  always_ff @(posedge clk) begin
    ref_nibble_s1 <= ref_nibble[3:0];
    ref_nibble_s2 <= ref_nibble_s1;
  end

  assign ref_code = ref_rd_data[4 * ref_nibble_s2 +: 3];

  // Codes 4 to 7 all score as N
  always_ff @(posedge clk) begin
    in_ref <= ref_code[2] ? 3'd4 : ref_code[2:0];
  end

  // Query rows. A load presents rows top - m for m = 0 to P-1, so the first
  // row ends in PE P-1. Requests run from the cycle after rows_go and each
  // row is shifted three cycles after its request.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_request <= 1'b0;
    end else if (rows_go | (row_count == ROW_COUNT_END)) begin
      row_request <= rows_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rows_go) begin
      row_count <= '0;
    end else if (row_request) begin
      row_count <= row_count + 12'd1;
    end
  end

  assign row_top = rows_first ? P12 : row_next_top;

  always_ff @(posedge clk) begin
    if (rows_go) begin
      row_next_top <= row_top + P12;
    end
  end

  // Query nibble of row i: 2048 + i - 1 to the right, 2048 - i to the left
  always_ff @(posedge clk) begin
    if (rows_go) begin
      row_index <= row_top;
      row_nibble <= dir_left ? 12'd2048 - row_top : 12'd2047 + row_top;
    end else if (row_request) begin
      row_index <= row_index - 12'd1;
      row_nibble <= dir_left ? row_nibble + 12'd1 : row_nibble - 12'd1;
    end
  end

  assign qry_rd_en = row_request;
  assign qry_rd_addr = row_nibble[11:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      row_s1 <= 1'b0;
      row_s2 <= 1'b0;
      row_shift <= 1'b0;
    end else begin
      row_s1 <= row_request;
      row_s2 <= row_s1;
      row_shift <= row_s2;
    end
  end

  always_ff @(posedge clk) begin
    row_index_s1 <= row_index;
    row_nibble_s1 <= row_nibble[3:0];
    row_index_s2 <= row_index_s1;
    row_nibble_s2 <= row_nibble_s1;
  end

  assign qry_code = qry_rd_data[4 * row_nibble_s2 +: 3];
  assign qry_base = qry_code[2] ? 3'd4 : qry_code[2:0];

  always_ff @(posedge clk) begin
    if (row_s2) begin
      row_in_index <= row_index_s2;
      row_in_valid <= row_index_s2 <= ROW_LIMIT;
      row_in_sub <= work_sub[40 * qry_base +: 40];
    end
  end

  // Row 0. The value runs down from H00 by open and then extend per column,
  // and the margin above T0 = max(H00 - X, -32767) runs down with it, so a
  // column is live while the margin is not negative. Both freeze at the first
  // dead column, which keeps them in range.
  assign h00_wide = {h00[15], h00};

  always_ff @(posedge clk) begin
    if ($signed(h00_wide) + 17'sd32767 < $signed({2'b00, work_xdrop})) begin
      margin_start <= h00_wide + 17'd32767;
    end else begin
      margin_start <= {2'b00, work_xdrop};
    end
  end

  assign row0_penalty = row0_open ? {10'd0, work_open} : {10'd0, work_extend};
  assign row0_value_next = row0_value - row0_penalty;
  assign row0_margin_next = row0_margin - row0_penalty;
  assign row0_live_next = row0_live & !row0_margin_next[17];

  always_ff @(posedge clk) begin
    if (s2_valid & s2_row0) begin
      if (s2_col == 12'd0) begin
        row0_value <= {{2{h00[15]}}, h00};
        row0_margin <= {1'b0, margin_start};
        row0_live <= 1'b1;
        row0_open <= 1'b1;
        row0_h <= h00;
      end else begin
        row0_open <= 1'b0;
        row0_live <= row0_live_next;
        row0_h <= row0_live_next ? row0_value_next[15:0] : DEAD;
        if (row0_live_next) begin
          row0_value <= row0_value_next;
          row0_margin <= row0_margin_next;
        end
      end
    end
  end

  // Row 0 never revives, so a dead column is the start of its dead tail
  assign row0_dead = !row0_live;

endmodule
