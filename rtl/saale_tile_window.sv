// Window row bookkeeping for the two crossing banks of the window buffer.
module saale_tile_window
  import saale_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     win_valid,
  input  logic [BEAT_W-1:BEAT_ROW_LSB]             win_header,
  input  logic                                     win_close,
  input  logic [ORDER_W-1:0]                       win_close_order,
  output logic                                     write_enable,
  output logic [5:0]                               write_address,
  output logic                                     dup_row,
  output logic [1:0]                               bank_valid,
  output logic [1:0][ORDER_W-1:0]                  bank_order,
  output logic [1:0][NUM_SLOTS*NUM_ROWS-1:0]       bank_present,
  output logic [1:0]                               bank_closed,
  output logic                                     close_valid,
  output logic [ORDER_W-1:0]                       close_order,
  output logic [NUM_SLOTS-1:0]                     close_mask      // slots without all five rows
);

  localparam int ENTRY_W = $clog2(NUM_SLOTS * NUM_ROWS);

  // BEAT FIELDS
  logic [ROW_W-1:0]   row;
  logic [N_W-1:0]     track;
  logic [ORDER_W-1:0] row_order;       // the block sends the crossing's order in the crossing field
  logic [SLOT_W-1:0]  slot;
  logic [ENTRY_W-1:0] entry;
  logic               row_bank;

  assign row      = win_header[BEAT_ROW_LSB +: ROW_W];
  assign track    = win_header[BEAT_N_LSB +: N_W];
  assign row_order = win_header[BEAT_XING_LSB +: ORDER_W];
  assign slot     = SLOT_W'(track >> $clog2(NUM_TILES));
  assign entry    = ENTRY_W'(slot * NUM_ROWS + row);
  assign row_bank = row_order[0];

  // BANK STATE
  logic [1:0]                         valid_q;
  logic [1:0][ORDER_W-1:0]            order_q;
  logic [1:0][NUM_SLOTS*NUM_ROWS-1:0] present_q;
  logic [1:0]                         closed_q;
  logic [1:0]                         valid_d;
  logic [1:0][ORDER_W-1:0]            order_d;
  logic [1:0][NUM_SLOTS*NUM_ROWS-1:0] present_d;
  logic [1:0]                         closed_d;
  logic                               duplicate;

  assign duplicate = win_valid && valid_q[row_bank] && order_q[row_bank] == row_order && present_q[row_bank][entry];

  // Rows of a crossing come before its close, so a row and a close of one bank in the
  // same cycle are applied in that order.
  always_comb begin
    valid_d   = valid_q;
    order_d   = order_q;
    present_d = present_q;
    closed_d  = closed_q;
    for (int b = 0; b < 2; b++) begin
      if (win_valid && row_bank == b[0]) begin
        if (!(valid_d[b] && order_d[b] == row_order)) begin
          valid_d[b]   = 1'b1;
          order_d[b]   = row_order;
          present_d[b] = '0;
          closed_d[b]  = 1'b0;
        end
        present_d[b][entry] = 1'b1;
      end
      if (win_close && win_close_order[0] == b[0]) begin
        if (!(valid_d[b] && order_d[b] == win_close_order)) begin
          valid_d[b]   = 1'b1;
          order_d[b]   = win_close_order;
          present_d[b] = '0;
        end
        closed_d[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= '0;
      order_q   <= '0;
      present_q <= '0;
      closed_q  <= '0;
      dup_row   <= 1'b0;
    end else begin
      valid_q   <= valid_d;
      order_q   <= order_d;
      present_q <= present_d;
      closed_q  <= closed_d;
      dup_row   <= duplicate;
    end
  end

  // CLOSE REPORT
  // The slots still incomplete at the close go back to the block, so that
  // records not yet fetched for them leave as lost without a template.
  logic [NUM_SLOTS-1:0] incomplete;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      incomplete[s] = !(&present_d[win_close_order[0]][s * NUM_ROWS +: NUM_ROWS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= win_close;
    end
  end

  always_ff @(posedge clk) begin
    if (win_close) begin
      close_order <= win_close_order;
      close_mask  <= incomplete;
    end
  end

  // BUFFER WRITE
  assign write_enable  = win_valid && !duplicate;
  assign write_address = {row_bank, entry};

  assign bank_valid   = valid_q;
  assign bank_order   = order_q;
  assign bank_present = present_q;
  assign bank_closed  = closed_q;

endmodule
