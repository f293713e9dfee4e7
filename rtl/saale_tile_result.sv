// Result queue and result credits of the tile.
module saale_tile_result
  import saale_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   issue,
  input  logic                   fit_valid,
  input  logic [RES_W-1:0]       fit_result,
  input  logic                   lost_valid,
  input  logic [XING_W-1:0]      lost_xing,
  input  logic [N_W-1:0]         lost_n,
  input  logic [TRACK_ID_W-1:0]  lost_id,
  input  logic                   res_credit,
  output logic                   room,
  output logic                   res_valid,
  output logic [RES_W-1:0]       res_data
);

  localparam int DEPTH   = 4;                 // results held in the tile
  localparam int CREDITS = 2;                 // result credits of the block after reset
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // LOST RECORD
  logic [RES_W-1:0] lost_result;

  always_comb begin
    lost_result                         = '0;
    lost_result[RES_LOST]               = 1'b1;
    lost_result[RES_XING_LSB +: XING_W] = lost_xing;
    lost_result[RES_N_LSB +: N_W]       = lost_n;
    lost_result[RES_ID_LSB +: RES_ID_W] = lost_id[RES_ID_W-1:0];
  end

  // QUEUE
  // A fit and a lost track can finish in the same cycle, so the queue takes two writes.
  logic [DEPTH-1:0]             full_q;
  logic [PTR_W-1:0]             head_q;
  logic [PTR_W-1:0]             tail_q;
  logic [PTR_W-1:0]             lost_slot;
  logic [DEPTH-1:0]             write;
  logic [DEPTH-1:0][RES_W-1:0]  queue;
  logic                         send;

  assign lost_slot = tail_q + PTR_W'(fit_valid);

  always_comb begin
    write = '0;
    if (fit_valid) begin
      write[tail_q] = 1'b1;
    end
    if (lost_valid) begin
      write[lost_slot] = 1'b1;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [RES_W-1:0] entry_q;

    saale_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[e]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= (fit_valid && tail_q == PTR_W'(e)) ? fit_result : lost_result;
    end

    assign queue[e] = entry_q;
  end

  // CREDITS AND RESERVATION
  // An item is counted from its issue until it is sent, so the queue never overflows
  // and the fit pipeline never has to stall.
  logic [1:0]         credits_q;
  logic [COUNT_W-1:0] reserved_q;

  assign send = full_q[head_q] && credits_q != '0;
  assign room = reserved_q < COUNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q     <= '0;
      head_q     <= '0;
      tail_q     <= '0;
      credits_q  <= 2'(CREDITS);
      reserved_q <= '0;
    end else begin
      full_q     <= (full_q & ~(DEPTH'(send) << head_q)) | write;
      head_q     <= head_q + PTR_W'(send);
      tail_q     <= tail_q + PTR_W'(fit_valid) + PTR_W'(lost_valid);
      credits_q  <= credits_q + 2'(res_credit) - 2'(send);
      reserved_q <= reserved_q + COUNT_W'(issue) - COUNT_W'(send);
    end
  end

  // OUTPUT
  // The queue head leaves without an output register, to keep the latency
  // bound's margin. The record is zero between results.
  assign res_valid = send;
  assign res_data  = send ? queue[head_q] : '0;

endmodule
