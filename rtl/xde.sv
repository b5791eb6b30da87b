// Orrisroot-XDE top: X-drop affine-gap seed extension
module xde
  import xde_pkg::*;
(
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,

  // Seed stream
  input  logic [255:0] seed_data,
  input  logic         seed_valid,
  output logic         seed_ready,

  // Result stream
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,

  // Register port
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  // Scan, stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int P = NUM_PE;

  // Resets
  logic         core_rst;
  logic         ctl_rst;

  // Parameter sets
  logic [14:0]  cfg_xdrop;
  logic [7:0]   cfg_open;
  logic [7:0]   cfg_extend;
  logic [199:0] cfg_sub;
  logic [14:0]  work_xdrop;
  logic [7:0]   work_open;
  logic [7:0]   work_extend;
  logic [199:0] work_sub;

  // Window loader and result
  logic         core_up;
  logic         win_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         win_bank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]  win_seed_id;
  logic [15:0]  win_h00_right;
  logic [15:0]  win_h00_left;
  logic         win_take;
  logic         win_release;
  logic         seed_waiting;
  logic         ref_rd_en;
  logic [7:0]   ref_rd_addr;
  logic [63:0]  ref_rd_data;
  logic         qry_rd_en;
  logic [7:0]   qry_rd_addr;
  logic [63:0]  qry_rd_data;
  logic         res_load;
  logic [127:0] res_word;
  logic         res_reg_empty;

  // Status and counters
  logic         st_core_init;
  logic         st_busy;
  logic [31:0]  cnt_seeds;
  logic [31:0]  cnt_cycles;
  logic [31:0]  cnt_cells;
  logic [31:0]  cnt_strips;

  // Sequencer
  logic         dir_start;
  logic         dir_left;
  logic [15:0]  h00;
  logic         phase;
  logic         col_launch;
  logic [11:0]  col_first;
  logic         col_valid;
  logic [11:0]  col_index;
  logic         col_row0;
  logic         col_read_slice;
  logic [11:0]  col_read_lo;
  logic [11:0]  col_read_hi;
  logic         s2_valid;
  logic [11:0]  s2_col;
  logic         s2_row0;
  logic         rows_go;
  logic         rows_first;
  logic         row0_dead;
  logic [15:0]  row0_h;

  // PE array
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [11:0]  in_col;
  logic [2:0]   in_ref;
  logic [15:0]  in_up_h;
  logic [15:0]  in_up_f;
  logic         in_strip;
  logic         in_above_dead;
  logic         row_shift;
  logic         row_in_valid;
  logic [11:0]  row_in_index;
  logic [39:0]  row_in_sub;
  logic [15:0]  thr;
  logic [P-1:0]       cell_live;
  logic [P-1:0][15:0] cell_h;
  logic [P-1:0][COORD_W-1:0] cell_row;
  logic [P-1:0][COORD_W-1:0] cell_col;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [11:0]  out_col;
  logic [15:0]  out_h;
  logic [15:0]  out_f;
  logic         out_strip;
  logic         out_tail;

  // X-drop unit
  logic [15:0]  best_h;
  logic [11:0]  best_row;
  logic [11:0]  best_col;
  logic         band_lb_known;
  logic [11:0]  band_lb;
  logic         band_done;
  logic [11:0]  band_w;
  logic         band_tail;

  assign scan_out = '0;

  // Resets
  xde_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  xde_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n_pin (ctl_rst_n),
    .rst       (ctl_rst)
  );

  // Register port
  xde_control u_control (
    .clk             (ctl_clk),
    .rst             (ctl_rst),
    .rst_n_pin       (ctl_rst_n),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .cfg_xdrop       (cfg_xdrop),
    .cfg_open        (cfg_open),
    .cfg_extend      (cfg_extend),
    .cfg_sub         (cfg_sub),
    .st_core_init    (st_core_init),
    .st_busy         (st_busy),
    .st_seed_waiting (seed_waiting),
    .st_res_valid    (res_valid),
    .cnt_seeds       (cnt_seeds),
    .cnt_cycles      (cnt_cycles),
    .cnt_cells       (cnt_cells),
    .cnt_strips      (cnt_strips)
  );

  // Seed stream and windows
  xde_window_loader u_window_loader (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_n_pin     (core_rst_n),
    .scan_en       (scan_en),
    .seed_data     (seed_data),
    .seed_valid    (seed_valid),
    .seed_ready    (seed_ready),
    .core_up       (core_up),
    .win_ready     (win_ready),
    .win_bank      (win_bank),
    .win_seed_id   (win_seed_id),
    .win_h00_right (win_h00_right),
    .win_h00_left  (win_h00_left),
    .win_take      (win_take),
    .win_release   (win_release),
    .seed_waiting  (seed_waiting),
    .ref_rd_en     (ref_rd_en),
    .ref_rd_addr   (ref_rd_addr),
    .ref_rd_data   (ref_rd_data),
    .qry_rd_en     (qry_rd_en),
    .qry_rd_addr   (qry_rd_addr),
    .qry_rd_data   (qry_rd_data)
  );

  // Seed, direction and strip control
  xde_sequencer u_sequencer (
    .clk            (core_clk),
    .rst            (core_rst),
    .cfg_xdrop      (cfg_xdrop),
    .cfg_open       (cfg_open),
    .cfg_extend     (cfg_extend),
    .cfg_sub        (cfg_sub),
    .work_xdrop     (work_xdrop),
    .work_open      (work_open),
    .work_extend    (work_extend),
    .work_sub       (work_sub),
    .core_up        (core_up),
    .win_ready      (win_ready),
    .win_seed_id    (win_seed_id),
    .win_h00_right  (win_h00_right),
    .win_h00_left   (win_h00_left),
    .win_take       (win_take),
    .win_release    (win_release),
    .res_reg_empty  (res_reg_empty),
    .res_load       (res_load),
    .res_word       (res_word),
    .dir_start      (dir_start),
    .dir_left       (dir_left),
    .h00            (h00),
    .phase          (phase),
    .best_h         (best_h),
    .best_row       (best_row),
    .best_col       (best_col),
    .band_lb_known  (band_lb_known),
    .band_lb        (band_lb),
    .band_done      (band_done),
    .band_w         (band_w),
    .band_tail      (band_tail),
    .row0_dead      (row0_dead),
    .col_launch     (col_launch),
    .col_first      (col_first),
    .col_valid      (col_valid),
    .col_index      (col_index),
    .col_row0       (col_row0),
    .col_read_slice (col_read_slice),
    .col_read_lo    (col_read_lo),
    .col_read_hi    (col_read_hi),
    .s2_valid       (s2_valid),
    .s2_col         (s2_col),
    .s2_row0        (s2_row0),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_col         (in_col),
    .in_strip       (in_strip),
    .in_above_dead  (in_above_dead),
    .rows_go        (rows_go),
    .rows_first     (rows_first),
    .st_core_init   (st_core_init),
    .st_busy        (st_busy),
    .cnt_seeds      (cnt_seeds),
    .cnt_cycles     (cnt_cycles),
    .cnt_cells      (cnt_cells),
    .cnt_strips     (cnt_strips)
  );

  // Reference stream, query rows and row 0
  xde_strip_loader u_strip_loader (
    .clk          (core_clk),
    .rst          (core_rst),
    .dir_left     (dir_left),
    .work_sub     (work_sub),
    .work_open    (work_open),
    .work_extend  (work_extend),
    .work_xdrop   (work_xdrop),
    .h00          (h00),
    .col_launch   (col_launch),
    .col_first    (col_first),
    .col_valid    (col_valid),
    .ref_rd_en    (ref_rd_en),
    .ref_rd_addr  (ref_rd_addr),
    .ref_rd_data  (ref_rd_data),
    .in_ref       (in_ref),
    .rows_go      (rows_go),
    .rows_first   (rows_first),
    .qry_rd_en    (qry_rd_en),
    .qry_rd_addr  (qry_rd_addr),
    .qry_rd_data  (qry_rd_data),
    .row_shift    (row_shift),
    .row_in_valid (row_in_valid),
    .row_in_index (row_in_index),
    .row_in_sub   (row_in_sub),
    .s2_valid     (s2_valid),
    .s2_col       (s2_col),
    .s2_row0      (s2_row0),
    .row0_h       (row0_h),
    .row0_dead    (row0_dead)
  );

  // Bottom rows between strips
  xde_slice_store u_slice_store (
    .clk       (core_clk),
    .rst       (core_rst),
    .phase     (phase),
    .rd_valid  (col_valid),
    .rd_col    (col_index),
    .rd_slice  (col_read_slice),
    .rd_row0   (col_row0),
    .rd_lo     (col_read_lo),
    .rd_hi     (col_read_hi),
    .row0_h    (row0_h),
    .up_h      (in_up_h),
    .up_f      (in_up_f),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_col   (out_col),
    .out_h     (out_h),
    .out_f     (out_f),
    .out_strip (out_strip)
  );

  // PE chain
  xde_pe_array u_pe_array (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_col        (in_col),
    .in_ref        (in_ref),
    .in_up_h       (in_up_h),
    .in_up_f       (in_up_f),
    .in_strip      (in_strip),
    .in_above_dead (in_above_dead),
    .row_shift     (row_shift),
    .row_in_valid  (row_in_valid),
    .row_in_index  (row_in_index),
    .row_in_sub    (row_in_sub),
    .gap_open      (work_open),
    .gap_extend    (work_extend),
    .thr           (thr),
    .cell_live     (cell_live),
    .cell_h        (cell_h),
    .cell_row      (cell_row),
    .cell_col      (cell_col),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_col       (out_col),
    .out_h         (out_h),
    .out_f         (out_f),
    .out_strip     (out_strip),
    .out_tail      (out_tail)
  );

  // Max tree, running best, threshold and band tracker
  xde_xdrop u_xdrop (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .dir_start     (dir_start),
    .h00           (h00),
    .xdrop         (work_xdrop),
    .cell_live     (cell_live),
    .cell_h        (cell_h),
    .cell_row      (cell_row),
    .cell_col      (cell_col),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_col       (out_col),
    .out_h         (out_h),
    .out_tail      (out_tail),
    .thr           (thr),
    .best_h        (best_h),
    .best_row      (best_row),
    .best_col      (best_col),
    .band_lb_known (band_lb_known),
    .band_lb       (band_lb),
    .band_done     (band_done),
    .band_w        (band_w),
    .band_tail     (band_tail)
  );

  // Result and output registers
  xde_result u_result (
    .clk           (core_clk),
    .rst           (core_rst),
    .res_load      (res_load),
    .res_word      (res_word),
    .res_reg_empty (res_reg_empty),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready)
  );

endmodule
