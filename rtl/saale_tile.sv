// Fit tile: window buffer, template buffer, sequencer, fit datapath and result queue.
module saale_tile
  import saale_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TILE_CHAINS-1:0]        scan_in,
  output logic [TILE_CHAINS-1:0]        scan_out,
  input  logic                          win_valid,
  input  logic [BEAT_W-1:0]             win_data,
  input  logic                          win_close,
  input  logic [ORDER_W-1:0]            win_close_order,
  output logic                          close_valid,
  output logic [ORDER_W-1:0]            close_order,
  output logic [NUM_SLOTS-1:0]          close_mask,
  input  logic                          tpl_valid,
  input  logic [XING_W-1:0]             tpl_xing,
  input  logic [ORDER_W-1:0]            tpl_order,
  input  logic [N_W-1:0]                tpl_n,
  input  logic [TRACK_ID_W-1:0]         tpl_id,
  input  logic [NUM_HYP*TPL_W-1:0]      tpl_data,
  output logic                          tpl_credit,
  input  logic                          drop_valid,
  input  logic [XING_W-1:0]             drop_xing,
  input  logic [N_W-1:0]                drop_n,
  input  logic [TRACK_ID_W-1:0]         drop_id,
  output logic                          drop_credit,
  output logic                          res_valid,
  output logic [RES_W-1:0]              res_data,
  input  logic                          res_credit,
  output logic                          dup_row
);

  // SCAN
  // Chains are stitched by the flow, so the scan pins only pass through here.
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out    = '0;

  // WINDOW ROWS
  logic                                write_enable;
  logic [5:0]                          write_address;
  logic [1:0]                          bank_valid;
  logic [1:0][ORDER_W-1:0]             bank_order;
  logic [1:0][NUM_SLOTS*NUM_ROWS-1:0]  bank_present;
  logic [1:0]                          bank_closed;

  saale_tile_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .win_valid       (win_valid),
    .win_header      (win_data[BEAT_W-1:BEAT_ROW_LSB]),
    .win_close       (win_close),
    .win_close_order (win_close_order),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .dup_row         (dup_row),
    .bank_valid      (bank_valid),
    .bank_order      (bank_order),
    .bank_present    (bank_present),
    .bank_closed     (bank_closed),
    .close_valid     (close_valid),
    .close_order     (close_order),
    .close_mask      (close_mask)
  );

  // WINDOW BUFFER
  logic                            read_enable;
  logic [5:0]                      read_address;
  logic [NUM_COLS*ET_W-1:0]        read_et;
  logic [BEAT_W-1:NUM_COLS*ET_W]   read_header_unused;   // row headers are stored with the ETs, never read

  saale_win_ram u_win_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (win_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     ({read_header_unused, read_et})
  );

  // TEMPLATES
  logic [TPL_ENTRIES-1:0]                      release_mask;
  logic [TPL_ENTRIES-1:0]                      entry_valid;
  logic [TPL_ENTRIES-1:0][TPL_ENTRIES-1:0]     entry_older;
  logic [TPL_ENTRIES-1:0][XING_W-1:0]          entry_xing;
  logic [TPL_ENTRIES-1:0][ORDER_W-1:0]         entry_order;
  logic [TPL_ENTRIES-1:0][N_W-1:0]             entry_n;
  logic [TPL_ENTRIES-1:0][TRACK_ID_W-1:0]      entry_id;
  logic [TPL_ENTRIES-1:0][NUM_HYP*TPL_W-1:0]   entry_data;

  saale_tile_template u_template (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .tpl_valid    (tpl_valid),
    .tpl_xing     (tpl_xing),
    .tpl_order    (tpl_order),
    .tpl_n        (tpl_n),
    .tpl_id       (tpl_id),
    .tpl_data     (tpl_data),
    .release_mask (release_mask),
    .tpl_credit   (tpl_credit),
    .entry_valid  (entry_valid),
    .entry_older  (entry_older),
    .entry_xing   (entry_xing),
    .entry_order  (entry_order),
    .entry_n      (entry_n),
    .entry_id     (entry_id),
    .entry_data   (entry_data)
  );

  // SEQUENCER
  logic                                          fit_room;
  logic                                          lost_room;
  logic                                          issue;
  logic                                          issue_fit;
  logic                                          read_first;
  logic                                          read_last;
  logic [NUM_HYP-1:0][NUM_COLS-1:0][FRAC_W-1:0]  read_frac;
  logic [NUM_HYP-1:0][RECIP_W-1:0]               read_recip;
  logic [NUM_HYP-1:0][THRESH_W-1:0]              read_thresh;
  logic [XING_W-1:0]                             read_xing;
  logic [N_W-1:0]                                read_n;
  logic [TRACK_ID_W-1:0]                         read_id;
  logic                                          lost_valid;
  logic [XING_W-1:0]                             lost_xing;
  logic [N_W-1:0]                                lost_n;
  logic [TRACK_ID_W-1:0]                         lost_id;

  saale_tile_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank_valid   (bank_valid),
    .bank_order   (bank_order),
    .bank_present (bank_present),
    .bank_closed  (bank_closed),
    .entry_valid  (entry_valid),
    .entry_older  (entry_older),
    .entry_xing   (entry_xing),
    .entry_order  (entry_order),
    .entry_n      (entry_n),
    .entry_id     (entry_id),
    .entry_data   (entry_data),
    .fit_room     (fit_room),
    .lost_room    (lost_room),
    .drop_valid   (drop_valid),
    .drop_xing    (drop_xing),
    .drop_n       (drop_n),
    .drop_id      (drop_id),
    .drop_credit  (drop_credit),
    .release_mask (release_mask),
    .issue        (issue),
    .issue_fit    (issue_fit),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_first   (read_first),
    .read_last    (read_last),
    .read_frac    (read_frac),
    .read_recip   (read_recip),
    .read_thresh  (read_thresh),
    .read_xing    (read_xing),
    .read_n       (read_n),
    .read_id      (read_id),
    .lost_valid   (lost_valid),
    .lost_xing    (lost_xing),
    .lost_n       (lost_n),
    .lost_id      (lost_id)
  );

  // FIT
  logic             fit_valid;
  logic [RES_W-1:0] fit_result;

  saale_tile_fit u_fit (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .read_enable  (read_enable),
    .read_first   (read_first),
    .read_last    (read_last),
    .read_frac    (read_frac),
    .read_recip   (read_recip),
    .read_thresh  (read_thresh),
    .read_xing    (read_xing),
    .read_n       (read_n),
    .read_id      (read_id[RES_ID_W-1:0]),
    .read_et      (read_et),
    .result_valid (fit_valid),
    .result       (fit_result)
  );

  // RESULTS
  saale_tile_result u_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .issue      (issue),
    .issue_fit  (issue_fit),
    .fit_valid  (fit_valid),
    .fit_result (fit_result),
    .lost_valid (lost_valid),
    .lost_xing  (lost_xing),
    .lost_n     (lost_n),
    .lost_id    (lost_id),
    .res_credit (res_credit),
    .fit_room   (fit_room),
    .lost_room  (lost_room),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

endmodule
