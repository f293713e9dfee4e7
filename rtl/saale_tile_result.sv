// Result queue and result credits of the tile.
module saale_tile_result
  import saale_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   issue,
  input  logic                   issue_fit,
  input  logic                   fit_valid,
  input  logic [RES_W-1:0]       fit_result,
  input  logic                   lost_valid,
  input  logic [XING_W-1:0]      lost_xing,
  input  logic [N_W-1:0]         lost_n,
  input  logic [TRACK_ID_W-1:0]  lost_id,
  input  logic                   res_credit,
  output logic                   fit_room,
  output logic                   lost_room,
  output logic                   res_valid,
  output logic [RES_W-1:0]       res_data
);

  localparam int DEPTH   = 4;                 // results held in the tile
  localparam int CREDITS = 2;                 // result credits of the block after reset
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // FIT QUEUE
  logic [DEPTH-1:0]             fit_full_q;
  logic [PTR_W-1:0]             fit_head_q;
  logic [PTR_W-1:0]             fit_tail_q;
  logic [DEPTH-1:0][RES_W-1:0]  fit_queue;

  for (genvar e = 0; e < DEPTH; e++) begin : g_fit
    logic             entry_clk;
    logic [RES_W-1:0] entry_q;

    saale_clock_gate u_gate (
      .clk       (clk),
      .enable    (fit_valid && fit_tail_q == PTR_W'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= fit_result;
    end

    assign fit_queue[e] = entry_q;
  end

  // LOST QUEUE
  // Lost tracks finish within a cycle of their pick, fits 15 cycles after
  // theirs, so the two are held apart and sent in the order of their picks.
  localparam int LOST_W = XING_W + N_W + RES_ID_W;

  logic [DEPTH-1:0]             lost_full_q;
  logic [PTR_W-1:0]             lost_head_q;
  logic [PTR_W-1:0]             lost_tail_q;
  logic [DEPTH-1:0][LOST_W-1:0] lost_queue;

  always_ff @(posedge clk) begin
    if (lost_valid) begin
      lost_queue[lost_tail_q] <= {lost_xing, lost_n, lost_id[RES_ID_W-1:0]};
    end
  end

  // FITS AHEAD OF A LOST TRACK
  // A lost track leaves after the fits started before its pick and ahead of
  // every later one. Sent as soon as it is known, the lost tracks of crossing
  // c+1 would take the credits and block queue places that the last fits of c
  // need 15 cycles later. Held behind every waiting fit instead, the lost
  // tracks of c would wait for the fits of c+1.
  logic [COUNT_W-1:0]              unsent_q;       // fits started and not yet loaded
  logic [DEPTH-1:0][COUNT_W-1:0]   ahead_q;        // of these, the ones ahead of each lost entry
  logic                            lost_free;
  logic                            arrival_free;
  logic                            send_fit;

  assign arrival_free = unsent_q == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent_q <= '0;
      ahead_q  <= '0;
    end else begin
      unsent_q <= unsent_q + COUNT_W'(issue_fit) - COUNT_W'(send_fit);
      for (int e = 0; e < DEPTH; e++) begin
        if (lost_valid && lost_tail_q == PTR_W'(e)) begin
          ahead_q[e] <= unsent_q - COUNT_W'(send_fit);
        end else if (ahead_q[e] != '0) begin
          ahead_q[e] <= ahead_q[e] - COUNT_W'(send_fit);
        end
      end
    end
  end

  assign lost_free = ahead_q[lost_head_q] == '0;

  logic [XING_W-1:0]   head_xing;
  logic [N_W-1:0]      head_n;
  logic [RES_ID_W-1:0] head_id;
  logic [RES_W-1:0]    lost_result;

  assign {head_xing, head_n, head_id} = lost_queue[lost_head_q];

  always_comb begin
    lost_result                         = '0;
    lost_result[RES_LOST]               = 1'b1;
    lost_result[RES_XING_LSB +: XING_W] = head_xing;
    lost_result[RES_N_LSB +: N_W]       = head_n;
    lost_result[RES_ID_LSB +: RES_ID_W] = head_id;
  end

  // CREDITS AND RESERVATION
  // Fits and lost tracks are counted apart from their issue until they are
  // sent, so neither queue overflows and the fit pipeline never has to stall.
  logic [1:0]         credits_q;
  logic [COUNT_W-1:0] fit_reserved_q;
  logic [COUNT_W-1:0] lost_reserved_q;
  logic               credit_next;
  logic               sent_fit;
  logic               sent_lost;

  assign fit_room  = fit_reserved_q < COUNT_W'(DEPTH);
  assign lost_room = lost_reserved_q < COUNT_W'(DEPTH);
  assign sent_fit  = res_valid && !res_data[RES_LOST];
  assign sent_lost = res_valid && res_data[RES_LOST];

  // A credit that returns in this cycle is usable for the result loaded now,
  // which keeps the credit loop at three cycles.
  assign credit_next = credits_q > 2'(res_valid) || res_credit;

  // NEXT RESULT
  // The output register is loaded one cycle ahead, with the result that the
  // queue heads would send next. An arrival that passes straight on is still
  // written to its queue and skipped by the head, which keeps res_credit out
  // of the entries' clock gates. A lost arrival passes only when no fit is
  // unsent, so it never overtakes an earlier fit.
  logic               fit_waiting;
  logic               lost_waiting;
  logic               lost_first;
  logic               lost_arrival_free;
  logic               any_result;
  logic               load;
  logic               send_lost;
  logic [RES_W-1:0]   lost_arrival;
  logic [RES_W-1:0]   choice;
  logic [RES_W-1:0]   next_result;

  assign fit_waiting       = fit_full_q[fit_head_q];
  assign lost_waiting      = lost_full_q[lost_head_q];
  assign lost_first        = lost_waiting && lost_free;
  assign lost_arrival_free = lost_valid && arrival_free;
  assign any_result        = lost_first || fit_waiting || fit_valid || lost_arrival_free;
  assign load              = credit_next && any_result;
  assign send_lost         = load && (lost_first || lost_arrival_free);
  assign send_fit          = load && !send_lost;

  always_comb begin
    lost_arrival                         = '0;
    lost_arrival[RES_LOST]               = 1'b1;
    lost_arrival[RES_XING_LSB +: XING_W] = lost_xing;
    lost_arrival[RES_N_LSB +: N_W]       = lost_n;
    lost_arrival[RES_ID_LSB +: RES_ID_W] = lost_id[RES_ID_W-1:0];
  end

  always_comb begin
    if (lost_first) begin
      choice = lost_result;
    end else if (fit_waiting) begin
      choice = fit_queue[fit_head_q];
    end else if (fit_valid) begin
      choice = fit_result;
    end else begin
      choice = lost_arrival;
    end
  end

  assign next_result = load ? choice : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_full_q      <= '0;
      fit_head_q      <= '0;
      fit_tail_q      <= '0;
      lost_full_q     <= '0;
      lost_head_q     <= '0;
      lost_tail_q     <= '0;
      credits_q       <= 2'(CREDITS);
      fit_reserved_q  <= '0;
      lost_reserved_q <= '0;
      res_valid       <= 1'b0;
    end else begin
      fit_full_q      <= (fit_full_q | (DEPTH'(fit_valid) << fit_tail_q)) & ~(DEPTH'(send_fit) << fit_head_q);
      fit_head_q      <= fit_head_q + PTR_W'(send_fit);
      fit_tail_q      <= fit_tail_q + PTR_W'(fit_valid);
      lost_full_q     <= (lost_full_q | (DEPTH'(lost_valid) << lost_tail_q)) & ~(DEPTH'(send_lost) << lost_head_q);
      lost_head_q     <= lost_head_q + PTR_W'(send_lost);
      lost_tail_q     <= lost_tail_q + PTR_W'(lost_valid);
      credits_q       <= credits_q + 2'(res_credit) - 2'(res_valid);
      fit_reserved_q  <= fit_reserved_q + COUNT_W'(issue_fit) - COUNT_W'(sent_fit);
      lost_reserved_q <= lost_reserved_q + COUNT_W'(issue && !issue_fit) - COUNT_W'(sent_lost);
      res_valid       <= load;
    end
  end

  // OUTPUT REGISTER
  // The record is zero between results.
  logic output_clk;

  saale_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (any_result || res_valid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= next_result;
    end
  end

endmodule
