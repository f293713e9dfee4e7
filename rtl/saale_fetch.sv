// Template fetch for four tiles from one set of template SRAMs, with template writes and read-back in idle cycles.
module saale_fetch
  import saale_pkg::*;
#(
  parameter  int FIRST_TILE    = 0,
  localparam int TILES_PER_SET = NUM_TILES / 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  input  logic [TILES_PER_SET-1:0]               rec_valid,
  input  logic [TILES_PER_SET-1:0][SLOT_W-1:0]   rec_slot,
  input  logic [TILES_PER_SET-1:0][TADDR_W-1:0]  rec_taddr,
  input  logic [TILES_PER_SET-1:0][TRACK_ID_W-1:0] rec_id,
  input  logic [1:0]                             rec_bank,
  input  logic                                   alloc_valid,
  input  logic [1:0]                             alloc_bank,
  input  logic [XING_W-1:0]                      alloc_xing,
  input  logic [ORDER_W-1:0]                     alloc_order,
  input  logic                                   end_valid,
  input  logic [1:0]                             end_bank,
  input  logic [TILES_PER_SET-1:0]               tpl_credit,
  input  logic [TILES_PER_SET-1:0]               close_valid,
  input  logic [TILES_PER_SET-1:0][ORDER_W-1:0]  close_order,
  input  logic [TILES_PER_SET-1:0][NUM_SLOTS-1:0] close_mask,
  input  logic [TILES_PER_SET-1:0]               drop_credit,
  output logic [TILES_PER_SET-1:0]               drop_valid,
  output logic [TILES_PER_SET-1:0][XING_W-1:0]   drop_xing,
  output logic [TILES_PER_SET-1:0][N_W-1:0]      drop_n,
  output logic [TILES_PER_SET-1:0][TRACK_ID_W-1:0] drop_id,
  output logic [TILES_PER_SET-1:0]               tpl_valid,
  output logic [XING_W-1:0]                      tpl_xing,
  output logic [ORDER_W-1:0]                     tpl_order,
  output logic [N_W-1:0]                         tpl_n,
  output logic [TRACK_ID_W-1:0]                  tpl_id,
  output logic [NUM_HYP*TPL_W-1:0]               tpl_data,
  input  logic                                   op_valid,
  input  logic                                   op_read,
  input  logic [TADDR_W-1:0]                     op_addr,
  input  logic [1:0]                             op_hyp,
  input  logic [SRAM_W-1:0]                      stage_word,
  output logic                                   op_done,
  output logic                                   readback_load,
  output logic [SRAM_W-1:0]                      readback_word
);

  localparam int TILE_W        = $clog2(TILES_PER_SET);

  // CROSSING OF EACH BANK
  logic [3:0][XING_W-1:0]  bank_xing;
  logic [3:0][ORDER_W-1:0] bank_order;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      bank_xing[alloc_bank]  <= alloc_xing;
      bank_order[alloc_bank] <= alloc_order;
    end
  end

  // RECORD STORES
  logic [TILES_PER_SET-1:0]                  credit;
  logic [TILES_PER_SET-1:0]                  request;
  logic [TILES_PER_SET-1:0]                  grant;
  logic [TILES_PER_SET-1:0][TADDR_W-1:0]     head_taddr;
  logic [TILES_PER_SET-1:0][TRACK_ID_W-1:0]  head_id;
  logic [TILES_PER_SET-1:0][N_W-1:0]         head_n;
  logic [TILES_PER_SET-1:0][1:0]             head_bank;
  logic [TILES_PER_SET-1:0]                  drop;

  assign credit = tpl_credit;

  for (genvar t = 0; t < TILES_PER_SET; t++) begin : g_store
    saale_record_store #(
      .TILE (FIRST_TILE + t)
    ) u_store (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .write_valid (rec_valid[t]),
      .write_slot  (rec_slot[t]),
      .write_bank  (rec_bank),
      .write_taddr (rec_taddr[t]),
      .write_id    (rec_id[t]),
      .end_valid   (end_valid),
      .end_bank    (end_bank),
      .alloc_valid (alloc_valid),
      .alloc_bank  (alloc_bank),
      .bank_order  (bank_order),
      .close_valid (close_valid[t]),
      .close_order (close_order[t]),
      .close_mask  (close_mask[t]),
      .credit      (credit[t]),
      .drop_credit (drop_credit[t]),
      .grant       (grant[t]),
      .request     (request[t]),
      .drop        (drop[t]),
      .head_taddr  (head_taddr[t]),
      .head_id     (head_id[t]),
      .head_n      (head_n[t]),
      .head_bank   (head_bank[t])
    );
  end

  // DROPPED RECORDS
  // Lost records flagged at the close go to their tile without a fetch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= '0;
    end else begin
      drop_valid <= drop;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES_PER_SET; t++) begin
      if (drop[t]) begin
        drop_xing[t] <= bank_xing[head_bank[t]];
        drop_n[t]    <= head_n[t];
        drop_id[t]   <= head_id[t];
      end
    end
  end

  // ROUND ROBIN
  logic [TILE_W-1:0] last;
  logic [TILE_W-1:0] chosen;
  logic [TILE_W-1:0] candidate;
  logic              fetch;

  always_comb begin
    grant     = '0;
    chosen    = last;
    candidate = last;
    fetch     = 1'b0;
    for (int k = 1; k <= TILES_PER_SET; k++) begin
      candidate = last + TILE_W'(k);
      if (!fetch && request[candidate]) begin
        chosen = candidate;
        fetch  = 1'b1;
      end
    end
    grant[chosen] = fetch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else if (fetch) begin
      last <= chosen;
    end
  end

  // TEMPLATE WRITE AND READ-BACK
  // Taken in a cycle without a fetch. The staging word is held by the
  // register file until the operation is answered.
  logic              op_pending;
  logic              pending_read;
  logic [TADDR_W-1:0] pending_addr;
  logic [1:0]        pending_hyp;
  logic              maintain;

  assign maintain = op_pending && !fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
    end else if (op_valid) begin
      op_pending <= 1'b1;
    end else if (maintain) begin
      op_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      pending_read <= op_read;
      pending_addr <= op_addr;
      pending_hyp  <= op_hyp;
    end
  end

  // SRAM ACCESS
  logic [NUM_HYP-1:0]      ram_enable;
  logic                    ram_write;
  logic [TADDR_W-1:0]      ram_addr;
  logic                    issue_fetch;
  logic                    issue_read;
  logic                    issue_write;
  logic [TILE_W-1:0]       issue_tile;
  logic [N_W-1:0]          issue_n;
  logic [TRACK_ID_W-1:0]   issue_id;
  logic [XING_W-1:0]       issue_xing;
  logic [ORDER_W-1:0]      issue_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable  <= '0;
      ram_write   <= 1'b0;
      issue_fetch <= 1'b0;
      issue_read  <= 1'b0;
      issue_write <= 1'b0;
    end else begin
      issue_fetch <= fetch;
      issue_read  <= maintain && pending_read;
      issue_write <= maintain && !pending_read;
      ram_write   <= maintain && !pending_read;
      for (int h = 0; h < NUM_HYP; h++) begin
        ram_enable[h] <= fetch || (maintain && (pending_read || (pending_hyp == 2'(h))));
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_addr   <= fetch ? head_taddr[chosen] : pending_addr;
    issue_tile <= chosen;
    issue_n    <= head_n[chosen];
    issue_id   <= head_id[chosen];
    issue_xing  <= bank_xing[head_bank[chosen]];
    issue_order <= bank_order[head_bank[chosen]];
  end

  logic [NUM_HYP-1:0][SRAM_W-1:0] ram_word;

  for (genvar h = 0; h < NUM_HYP; h++) begin : g_ram
    saale_tpl_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable[h]),
      .write      (ram_write),
      .address    (ram_addr),
      .write_word (stage_word),
      .read_word  (ram_word[h])
    );
  end

  // READ STAGE
  logic                  read_fetch;
  logic                  read_back;
  logic [TILE_W-1:0]     read_tile;
  logic [XING_W-1:0]     read_xing;
  logic [ORDER_W-1:0]    read_order;
  logic [N_W-1:0]        read_n;
  logic [TRACK_ID_W-1:0] read_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fetch <= 1'b0;
      read_back  <= 1'b0;
    end else begin
      read_fetch <= issue_fetch;
      read_back  <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    read_tile  <= issue_tile;
    read_xing  <= issue_xing;
    read_order <= issue_order;
    read_n     <= issue_n;
    read_id    <= issue_id;
  end

  // OUTPUT REGISTER
  // Beside the macros; drives the four tiles and the read-back.
  logic [NUM_HYP-1:0][SRAM_W-1:0] word;
  logic                           word_clk;

  saale_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_fetch || read_back),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= ram_word;
  end

  always_ff @(posedge word_clk) begin
    tpl_xing  <= read_xing;
    tpl_order <= read_order;
    tpl_n     <= read_n;
    tpl_id    <= read_id;
  end

  for (genvar h = 0; h < NUM_HYP; h++) begin : g_data
    assign tpl_data[TPL_W*h +: TPL_W] = word[h][TPL_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tpl_valid     <= '0;
      readback_load <= 1'b0;
      op_done       <= 1'b0;
    end else begin
      for (int t = 0; t < TILES_PER_SET; t++) begin
        tpl_valid[t] <= read_fetch && (read_tile == TILE_W'(t));
      end
      readback_load <= read_back;
      op_done       <= read_back || issue_write;
    end
  end

  assign readback_word = word[pending_hyp[HYP_W-1:0]];

endmodule
