// Saale-TCL block: track selection, template fetch, window rows and results around eight fit tiles.
module saale_tcl
  import saale_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          axi_clk,
  input  logic                          axi_rst_n,
  input  logic [NUM_LANES*REC_W-1:0]    trk_in,
  output logic [NUM_LANES*REC_W-1:0]    trk_out,
  input  logic [NUM_TILES-1:0]          win_valid,
  input  logic [NUM_TILES*BEAT_W-1:0]   win_data,
  output logic [1:0]                    res_valid,
  output logic [2*RES_W-1:0]            res_data,
  input  logic [7:0]                    s_axi_awaddr,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  input  logic [7:0]                    s_axi_araddr,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [NUM_CHAINS-1:0]         scan_in,
  output logic [NUM_CHAINS-1:0]         scan_out
);

  localparam int HALF = NUM_TILES / 2;

  // RESET
  localparam int SELECT_RESET  = 0;
  localparam int WINDOW_RESET  = 1;
  localparam int NORTH_RESET   = 2;
  localparam int COLLECT_RESET = 4;
  localparam int REGS_RESET    = 5;
  localparam int NUM_RESETS    = 6;

  logic [NUM_TILES-1:0]  tile_rst_n;
  logic [NUM_RESETS-1:0] unit_rst_n;

  saale_reset #(
    .NUM_UNITS (NUM_RESETS)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_rst_n (tile_rst_n),
    .unit_rst_n (unit_rst_n)
  );

  // SELECTION
  logic                                 ctrl_enable;
  logic [SECTOR_W-1:0]                  ctrl_sector;
  logic [XING_W-1:0]                    ctrl_row_offset;
  logic                                 ctrl_written;
  logic                                 status_active;
  logic [XING_W-1:0]                    status_xing;
  logic                                 window_open;
  logic [XING_W-1:0]                    window_xing;
  logic [ORDER_W-1:0]                   window_order;
  logic                                 close_valid;
  logic [ORDER_W-1:0]                   close_order;
  logic [NUM_TILES-1:0]                 rec_valid;
  logic [NUM_TILES-1:0][SLOT_W-1:0]     rec_slot;
  logic [NUM_TILES-1:0][TADDR_W-1:0]    rec_taddr;
  logic [NUM_TILES-1:0][TRACK_ID_W-1:0] rec_id;
  logic [1:0]                           rec_bank;
  logic                                 alloc_valid;
  logic [1:0]                           alloc_bank;
  logic [XING_W-1:0]                    alloc_xing;
  logic [ORDER_W-1:0]                   alloc_order;
  logic                                 end_valid;
  logic [1:0]                           end_bank;
  logic [2:0]                           drop_count;

  saale_select u_select (
    .clk             (clk),
    .rst_n           (unit_rst_n[SELECT_RESET]),
    .trk_in          (trk_in),
    .trk_out         (trk_out),
    .ctrl_enable     (ctrl_enable),
    .ctrl_sector     (ctrl_sector),
    .ctrl_row_offset (ctrl_row_offset),
    .ctrl_written    (ctrl_written),
    .status_active   (status_active),
    .status_xing     (status_xing),
    .window_open     (window_open),
    .window_xing     (window_xing),
    .window_order    (window_order),
    .close_valid     (close_valid),
    .close_order     (close_order),
    .rec_valid       (rec_valid),
    .rec_slot        (rec_slot),
    .rec_taddr       (rec_taddr),
    .rec_id          (rec_id),
    .rec_bank        (rec_bank),
    .alloc_valid     (alloc_valid),
    .alloc_bank      (alloc_bank),
    .alloc_xing      (alloc_xing),
    .alloc_order     (alloc_order),
    .end_valid       (end_valid),
    .end_bank        (end_bank),
    .drop_count      (drop_count)
  );

  // WINDOW ROWS
  logic [NUM_TILES-1:0]             tile_win_valid;
  logic [NUM_TILES-1:0][BEAT_W-1:0] tile_win_data;
  logic [NUM_TILES-1:0]             tile_win_close;
  logic [NUM_TILES-1:0][ORDER_W-1:0] tile_win_close_order;
  logic [NUM_TILES-1:0]             tile_dup_row;
  logic [3:0]                       window_drops;
  logic [3:0]                       bad_rows;
  logic [3:0]                       dup_rows;

  saale_window u_window (
    .clk              (clk),
    .rst_n            (unit_rst_n[WINDOW_RESET]),
    .win_valid        (win_valid),
    .win_data         (win_data),
    .window_open      (window_open),
    .window_xing      (window_xing),
    .window_order     (window_order),
    .close_valid      (close_valid),
    .close_order      (close_order),
    .dup_row          (tile_dup_row),
    .tile_valid       (tile_win_valid),
    .tile_data        (tile_win_data),
    .tile_close       (tile_win_close),
    .tile_close_order (tile_win_close_order),
    .window_drops     (window_drops),
    .bad_rows         (bad_rows),
    .dup_rows         (dup_rows)
  );

  // REGISTER ACCESS
  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_full_strobe;
  logic        axi_ready;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_ready;
  logic        op_valid;
  logic        op_write;
  logic [7:0]  op_addr;
  logic [31:0] op_wdata;
  logic        op_full_strobe;
  logic        op_done;
  logic [31:0] op_rdata;
  logic        op_error;

  saale_axi_slave u_axi (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_full_strobe (req_full_strobe),
    .axi_ready       (axi_ready),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .core_ready      (core_ready)
  );

  saale_bridge_core u_bridge (
    .clk             (clk),
    .rst_n           (unit_rst_n[REGS_RESET]),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_full_strobe (req_full_strobe),
    .axi_ready       (axi_ready),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .core_ready      (core_ready),
    .op_valid        (op_valid),
    .op_write        (op_write),
    .op_addr         (op_addr),
    .op_wdata        (op_wdata),
    .op_full_strobe  (op_full_strobe),
    .op_done         (op_done),
    .op_rdata        (op_rdata),
    .op_error        (op_error)
  );

  logic [1:0]                lost_count;
  logic [1:0]                result_count;
  logic [1:0]                tpl_op_valid;
  logic                      tpl_op_read;
  logic [TADDR_W-1:0]        tpl_op_addr;
  logic [1:0]                tpl_op_hyp;
  logic [1:0]                tpl_op_done;
  logic [SRAM_W-1:0]         stage_word;
  logic [1:0]                readback_load;
  logic [1:0][SRAM_W-1:0]    readback_word;

  saale_regs u_regs (
    .clk             (clk),
    .rst_n           (unit_rst_n[REGS_RESET]),
    .test_mode       (test_mode),
    .op_valid        (op_valid),
    .op_write        (op_write),
    .op_addr         (op_addr),
    .op_wdata        (op_wdata),
    .op_full_strobe  (op_full_strobe),
    .op_done         (op_done),
    .op_rdata        (op_rdata),
    .op_error        (op_error),
    .ctrl_enable     (ctrl_enable),
    .ctrl_sector     (ctrl_sector),
    .ctrl_row_offset (ctrl_row_offset),
    .ctrl_written    (ctrl_written),
    .status_active   (status_active),
    .status_xing     (status_xing),
    .drop_count      (drop_count),
    .window_drops    (window_drops),
    .bad_rows        (bad_rows),
    .dup_rows        (dup_rows),
    .lost_count      (lost_count),
    .result_count    (result_count),
    .tpl_op_valid    (tpl_op_valid),
    .tpl_op_read     (tpl_op_read),
    .tpl_op_addr     (tpl_op_addr),
    .tpl_op_hyp      (tpl_op_hyp),
    .tpl_op_done     (tpl_op_done),
    .stage_word      (stage_word),
    .readback_load   (readback_load),
    .readback_word   (readback_word)
  );

  // TEMPLATE FETCH
  // Records, commands and answers cross half the column through one relay
  // stage; set 0 serves tiles 0 to 3 in the north, set 1 tiles 4 to 7.
  localparam int REC_DATA_W = HALF * (SLOT_W + TADDR_W + TRACK_ID_W) + 2 + 2 + XING_W + ORDER_W + 2;
  localparam int OP_DATA_W  = 1 + TADDR_W + 2;

  logic [NUM_TILES-1:0]              tile_tpl_credit;
  logic [NUM_TILES-1:0]              tile_tpl_valid;
  logic [NUM_TILES-1:0]              tile_close_valid;
  logic [NUM_TILES-1:0][ORDER_W-1:0] tile_close_order;
  logic [NUM_TILES-1:0][NUM_SLOTS-1:0] tile_close_mask;
  logic [NUM_TILES-1:0]              tile_drop_valid;
  logic [NUM_TILES-1:0][XING_W-1:0]  tile_drop_xing;
  logic [NUM_TILES-1:0][N_W-1:0]     tile_drop_n;
  logic [NUM_TILES-1:0][TRACK_ID_W-1:0] tile_drop_id;
  logic [NUM_TILES-1:0]              tile_drop_credit;
  logic [1:0][XING_W-1:0]            set_tpl_xing;
  logic [1:0][ORDER_W-1:0]           set_tpl_order;
  logic [1:0][N_W-1:0]               set_tpl_n;
  logic [1:0][TRACK_ID_W-1:0]        set_tpl_id;
  logic [1:0][NUM_HYP*TPL_W-1:0]     set_tpl_data;

  for (genvar g = 0; g < 2; g++) begin : g_set
    logic [HALF+1:0]                   relay_valid;
    logic [REC_DATA_W-1:0]             relay_data;
    logic [HALF-1:0]                   set_rec_valid;
    logic [HALF-1:0][SLOT_W-1:0]       set_rec_slot;
    logic [HALF-1:0][TADDR_W-1:0]      set_rec_taddr;
    logic [HALF-1:0][TRACK_ID_W-1:0]   set_rec_id;
    logic [1:0]                        set_rec_bank;
    logic                              set_alloc_valid;
    logic [1:0]                        set_alloc_bank;
    logic [XING_W-1:0]                 set_alloc_xing;
    logic [ORDER_W-1:0]                set_alloc_order;
    logic                              set_end_valid;
    logic [1:0]                        set_end_bank;
    logic                              op_relay_valid;
    logic [OP_DATA_W-1:0]              op_relay_data;
    logic                              set_op_read;
    logic [TADDR_W-1:0]                set_op_addr;
    logic [1:0]                        set_op_hyp;
    logic                              set_op_done;

    saale_pipe #(
      .VALID_W (HALF + 2),
      .DATA_W  (REC_DATA_W)
    ) u_record_relay (
      .clk       (clk),
      .rst_n     (unit_rst_n[NORTH_RESET + g]),
      .in_valid  ({end_valid, alloc_valid, rec_valid[HALF*g +: HALF]}),
      .in_data   ({rec_slot[HALF*g +: HALF], rec_taddr[HALF*g +: HALF], rec_id[HALF*g +: HALF],
                   rec_bank, alloc_bank, alloc_xing, alloc_order, end_bank}),
      .out_valid (relay_valid),
      .out_data  (relay_data)
    );

    assign {set_end_valid, set_alloc_valid, set_rec_valid} = relay_valid;
    assign {set_rec_slot, set_rec_taddr, set_rec_id,
            set_rec_bank, set_alloc_bank, set_alloc_xing, set_alloc_order, set_end_bank} = relay_data;

    saale_pipe #(
      .VALID_W (1),
      .DATA_W  (OP_DATA_W)
    ) u_op_relay (
      .clk       (clk),
      .rst_n     (unit_rst_n[NORTH_RESET + g]),
      .in_valid  (tpl_op_valid[g]),
      .in_data   ({tpl_op_read, tpl_op_addr, tpl_op_hyp}),
      .out_valid (op_relay_valid),
      .out_data  (op_relay_data)
    );

    assign {set_op_read, set_op_addr, set_op_hyp} = op_relay_data;

    saale_fetch #(
      .FIRST_TILE (HALF * g)
    ) u_fetch (
      .clk           (clk),
      .rst_n         (unit_rst_n[NORTH_RESET + g]),
      .test_mode     (test_mode),
      .rec_valid     (set_rec_valid),
      .rec_slot      (set_rec_slot),
      .rec_taddr     (set_rec_taddr),
      .rec_id        (set_rec_id),
      .rec_bank      (set_rec_bank),
      .alloc_valid   (set_alloc_valid),
      .alloc_bank    (set_alloc_bank),
      .alloc_xing    (set_alloc_xing),
      .alloc_order   (set_alloc_order),
      .end_valid     (set_end_valid),
      .end_bank      (set_end_bank),
      .tpl_credit    (tile_tpl_credit[HALF*g +: HALF]),
      .close_valid   (tile_close_valid[HALF*g +: HALF]),
      .close_order   (tile_close_order[HALF*g +: HALF]),
      .close_mask    (tile_close_mask[HALF*g +: HALF]),
      .drop_credit   (tile_drop_credit[HALF*g +: HALF]),
      .drop_valid    (tile_drop_valid[HALF*g +: HALF]),
      .drop_xing     (tile_drop_xing[HALF*g +: HALF]),
      .drop_n        (tile_drop_n[HALF*g +: HALF]),
      .drop_id       (tile_drop_id[HALF*g +: HALF]),
      .tpl_valid     (tile_tpl_valid[HALF*g +: HALF]),
      .tpl_xing      (set_tpl_xing[g]),
      .tpl_order     (set_tpl_order[g]),
      .tpl_n         (set_tpl_n[g]),
      .tpl_id        (set_tpl_id[g]),
      .tpl_data      (set_tpl_data[g]),
      .op_valid      (op_relay_valid),
      .op_read       (set_op_read),
      .op_addr       (set_op_addr),
      .op_hyp        (set_op_hyp),
      .stage_word    (stage_word),
      .op_done       (set_op_done),
      .readback_load (readback_load[g]),
      .readback_word (readback_word[g])
    );

    always_ff @(posedge clk) begin
      if (!unit_rst_n[REGS_RESET]) begin
        tpl_op_done[g] <= 1'b0;
      end else begin
        tpl_op_done[g] <= set_op_done;
      end
    end
  end

  // RESULTS
  // Each tile's result and its credit pass one register beside the tile, since
  // the queues stand at the south edge, up to 650 um from the tiles.
  logic [NUM_TILES-1:0]            tile_res_valid;
  logic [NUM_TILES-1:0][RES_W-1:0] tile_res_data;
  logic [NUM_TILES-1:0]            tile_res_credit;
  logic [NUM_TILES-1:0]            queue_valid;
  logic [NUM_TILES-1:0][RES_W-1:0] queue_data;
  logic [NUM_TILES-1:0]            queue_credit;

  saale_collect u_collect (
    .clk          (clk),
    .rst_n        (unit_rst_n[COLLECT_RESET]),
    .test_mode    (test_mode),
    .tile_valid   (queue_valid),
    .tile_data    (queue_data),
    .res_credit   (queue_credit),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .result_count (result_count),
    .lost_count   (lost_count)
  );

  // TILES
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!tile_rst_n[t]) begin
        queue_valid[t]     <= 1'b0;
        tile_res_credit[t] <= 1'b0;
      end else begin
        queue_valid[t]     <= tile_res_valid[t];
        tile_res_credit[t] <= queue_credit[t];
      end
    end

    always_ff @(posedge clk) begin
      queue_data[t] <= tile_res_data[t];
    end

    saale_tile u_tile (
      .clk             (clk),
      .rst_n           (tile_rst_n[t]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[TILE_CHAINS*t +: TILE_CHAINS]),
      .scan_out        (scan_out[TILE_CHAINS*t +: TILE_CHAINS]),
      .win_valid       (tile_win_valid[t]),
      .win_data        (tile_win_data[t]),
      .win_close       (tile_win_close[t]),
      .win_close_order (tile_win_close_order[t]),
      .close_valid     (tile_close_valid[t]),
      .close_order     (tile_close_order[t]),
      .close_mask      (tile_close_mask[t]),
      .tpl_valid       (tile_tpl_valid[t]),
      .tpl_xing        (set_tpl_xing[t / HALF]),
      .tpl_order       (set_tpl_order[t / HALF]),
      .tpl_n           (set_tpl_n[t / HALF]),
      .tpl_id          (set_tpl_id[t / HALF]),
      .tpl_data        (set_tpl_data[t / HALF]),
      .tpl_credit      (tile_tpl_credit[t]),
      .drop_valid      (tile_drop_valid[t]),
      .drop_xing       (tile_drop_xing[t]),
      .drop_n          (tile_drop_n[t]),
      .drop_id         (tile_drop_id[t]),
      .drop_credit     (tile_drop_credit[t]),
      .res_valid       (tile_res_valid[t]),
      .res_data        (tile_res_data[t]),
      .res_credit      (tile_res_credit[t]),
      .dup_row         (tile_dup_row[t])
    );
  end

  // The block's own chains are stitched by the flow.
  assign scan_out[NUM_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
