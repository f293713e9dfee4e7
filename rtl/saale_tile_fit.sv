// Template fit datapath, from the window rows to the result record.
module saale_tile_fit
  import saale_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_mode,
  input  logic                                          read_enable,
  input  logic                                          read_first,
  input  logic                                          read_last,
  input  logic [NUM_HYP-1:0][NUM_COLS-1:0][FRAC_W-1:0]  read_frac,
  input  logic [NUM_HYP-1:0][RECIP_W-1:0]               read_recip,
  input  logic [NUM_HYP-1:0][THRESH_W-1:0]              read_thresh,
  input  logic [XING_W-1:0]                             read_xing,
  input  logic [N_W-1:0]                                read_n,
  input  logic [RES_ID_W-1:0]                           read_id,
  input  logic [NUM_COLS*ET_W-1:0]                      read_et,
  output logic                                          result_valid,
  output logic [RES_W-1:0]                              result
);

  localparam int TE_W     = FRAC_W + ET_W;
  localparam int EE_W     = 2 * ET_W;
  localparam int ROW_EE_W = EE_W + 3;
  localparam int ROW_E_W  = ET_W + 3;
  localparam int HALF_R   = RECIP_W / 2;
  localparam int HALF_S   = SUM_TE_W / 2;
  localparam int SR_W     = SUM_TE_W + RECIP_W + 1;
  localparam int DIFF_W   = SUM_EE_W + 12;
  localparam int LINK_W   = AMP_W - 1;

  // FETCH
  // The macro's read register is the first stage; its fractions travel beside it.
  logic                                          fetch_valid;
  logic                                          fetch_first;
  logic                                          fetch_last;
  logic [NUM_HYP-1:0][NUM_COLS-1:0][FRAC_W-1:0]  fetch_frac;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_first <= read_first;
    fetch_last  <= read_last;
    fetch_frac  <= read_frac;
  end

  // TRACK FIELDS
  logic                              track_clk;
  logic [NUM_HYP-1:0][RECIP_W-1:0]   track_recip;
  logic [NUM_HYP-1:0][THRESH_W-1:0]  track_thresh;
  logic [XING_W-1:0]                 track_xing;
  logic [N_W-1:0]                    track_n;
  logic [RES_ID_W-1:0]               track_id;

  saale_clock_gate u_track_gate (
    .clk       (clk),
    .enable    (read_enable && read_last),
    .test_mode (test_mode),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk) begin
    track_recip  <= read_recip;
    track_thresh <= read_thresh;
    track_xing   <= read_xing;
    track_n      <= read_n;
    track_id     <= read_id;
  end

  // ROW BUFFER
  logic                                          buffer_valid;
  logic                                          buffer_first;
  logic                                          buffer_last;
  logic [NUM_HYP-1:0][NUM_COLS-1:0][FRAC_W-1:0]  buffer_frac;
  logic [NUM_COLS-1:0][ET_W-1:0]                 buffer_et;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    buffer_first <= fetch_first;
    buffer_last  <= fetch_last;
    buffer_frac  <= fetch_frac;
    buffer_et    <= read_et;
  end

  // PRODUCTS
  logic                                        product_valid;
  logic                                        product_first;
  logic                                        product_last;
  logic [NUM_HYP-1:0][NUM_COLS-1:0][TE_W-1:0]  product_te;
  logic [NUM_COLS-1:0][EE_W-1:0]               product_ee;
  logic [ROW_E_W-1:0]                          product_e;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= buffer_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= buffer_first;
    product_last  <= buffer_last;
    for (int c = 0; c < NUM_COLS; c++) begin
      for (int h = 0; h < NUM_HYP; h++) begin
        product_te[h][c] <= buffer_frac[h][c] * buffer_et[c];
      end
      product_ee[c] <= buffer_et[c] * buffer_et[c];
    end
    product_e <= ROW_E_W'(buffer_et[0]) + ROW_E_W'(buffer_et[1]) + ROW_E_W'(buffer_et[2])
                 + ROW_E_W'(buffer_et[3]) + ROW_E_W'(buffer_et[4]);
  end

  // ROW SUMS
  logic                               row_valid;
  logic                               row_first;
  logic                               row_last;
  logic [NUM_HYP-1:0][SUM_TE_W-1:0]   row_te;
  logic [ROW_EE_W-1:0]                row_ee;
  logic [ROW_E_W-1:0]                 row_e;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_first <= product_first;
    row_last  <= product_last;
    for (int h = 0; h < NUM_HYP; h++) begin
      row_te[h] <= SUM_TE_W'(product_te[h][0]) + SUM_TE_W'(product_te[h][1]) + SUM_TE_W'(product_te[h][2])
                   + SUM_TE_W'(product_te[h][3]) + SUM_TE_W'(product_te[h][4]);
    end
    row_ee <= ROW_EE_W'(product_ee[0]) + ROW_EE_W'(product_ee[1]) + ROW_EE_W'(product_ee[2])
              + ROW_EE_W'(product_ee[3]) + ROW_EE_W'(product_ee[4]);
    row_e  <= product_e;
  end

  // ACCUMULATE
  logic                               sum_clk;
  logic                               sum_done;
  logic [NUM_HYP-1:0][SUM_TE_W-1:0]   sum_te;
  logic [SUM_EE_W-1:0]                sum_ee;
  logic [SUM_E_W-1:0]                 sum_e;

  saale_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (row_valid),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int h = 0; h < NUM_HYP; h++) begin
      sum_te[h] <= row_first ? row_te[h] : sum_te[h] + row_te[h];
    end
    sum_ee <= row_first ? SUM_EE_W'(row_ee) : sum_ee + SUM_EE_W'(row_ee);
    sum_e  <= row_first ? SUM_E_W'(row_e) : sum_e + SUM_E_W'(row_e);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= row_valid && row_last;
    end
  end

  // POST-FIT OPERANDS
  // Tracks are at least five cycles apart, so the sums and track fields are held here
  // for the whole post-fit instead of travelling stage by stage.
  logic                              post_clk;
  logic [NUM_HYP-1:0][SUM_TE_W-1:0]  post_te;
  logic [SUM_EE_W-1:0]               post_ee;
  logic [SUM_E_W-1:0]                post_e;
  logic [NUM_HYP-1:0][THRESH_W-1:0]  post_thresh;
  logic [XING_W-1:0]                 post_xing;
  logic [N_W-1:0]                    post_n;
  logic [RES_ID_W-1:0]               post_id;

  saale_clock_gate u_post_gate (
    .clk       (clk),
    .enable    (sum_done),
    .test_mode (test_mode),
    .gated_clk (post_clk)
  );

  always_ff @(posedge post_clk) begin
    post_te     <= sum_te;
    post_ee     <= sum_ee;
    post_e      <= sum_e;
    post_thresh <= track_thresh;
    post_xing   <= track_xing;
    post_n      <= track_n;
    post_id     <= track_id;
  end

  // AMPLITUDE, PARTIAL PRODUCTS
  logic                                          scale_valid;
  logic [NUM_HYP-1:0][SUM_TE_W+HALF_R-1:0]       scale_low;
  logic [NUM_HYP-1:0][SUM_TE_W+HALF_R-1:0]       scale_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= sum_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < NUM_HYP; h++) begin
      scale_low[h]  <= sum_te[h] * track_recip[h][HALF_R-1:0];
      scale_high[h] <= sum_te[h] * track_recip[h][RECIP_W-1:HALF_R];
    end
  end

  // AMPLITUDE, ROUND AND SATURATE
  logic                              amp_clk;
  logic                              amp_valid;
  logic [NUM_HYP-1:0][AMP_W-1:0]     amp;

  saale_clock_gate u_amp_gate (
    .clk       (clk),
    .enable    (scale_valid),
    .test_mode (test_mode),
    .gated_clk (amp_clk)
  );

  always_ff @(posedge amp_clk) begin
    for (int h = 0; h < NUM_HYP; h++) begin
      logic [SR_W-18:0] rounded;
      rounded = (SR_W-17)'((SR_W'(scale_low[h]) + (SR_W'(scale_high[h]) << HALF_R) + (SR_W'(1) << 16)) >> 17);
      amp[h] <= |rounded[SR_W-18:AMP_W] ? {AMP_W{1'b1}} : rounded[AMP_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amp_valid <= 1'b0;
    end else begin
      amp_valid <= scale_valid;
    end
  end

  // RESIDUAL, PARTIAL PRODUCTS AND LINKED ENERGY
  logic                                        model_valid;
  logic [NUM_HYP-1:0][AMP_W+HALF_S-1:0]        model_low;
  logic [NUM_HYP-1:0][AMP_W+HALF_S-1:0]        model_high;
  logic [NUM_HYP-1:0][SUM_E_W-1:0]             link_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_valid <= 1'b0;
    end else begin
      model_valid <= amp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < NUM_HYP; h++) begin
      logic [LINK_W-1:0] quarter;
      quarter = LINK_W'(((AMP_W + 1)'(amp[h]) + (AMP_W + 1)'(2)) >> 2);
      model_low[h]   <= amp[h] * post_te[h][HALF_S-1:0];
      model_high[h]  <= amp[h] * post_te[h][SUM_TE_W-1:HALF_S];
      link_energy[h] <= quarter < post_e ? quarter : post_e;
    end
  end

  // RESIDUAL, ROUND AND SATURATE
  // The rounding constant 512 is folded into the subtraction, and a negative difference
  // covers D <= 0 since (D + 512) / 1024 is then below one.
  logic                              resid_valid;
  logic [NUM_HYP-1:0][RESID_W-1:0]   resid;
  logic [NUM_HYP-1:0][SUM_E_W-1:0]   link_share;      // linked energy if this hypothesis links
  logic [NUM_HYP-1:0][SUM_E_W-1:0]   neutral_share;   // neutral energy if it links

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resid_valid <= 1'b0;
    end else begin
      resid_valid <= model_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < NUM_HYP; h++) begin
      link_share[h]    <= link_energy[h];
      neutral_share[h] <= post_e - link_energy[h];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < NUM_HYP; h++) begin
      logic [DIFF_W-1:0] diff;
      diff = {2'b00, post_ee, 10'd512} - DIFF_W'(model_low[h]) - (DIFF_W'(model_high[h]) << HALF_S);
      if (diff[DIFF_W-1]) begin
        resid[h] <= '0;
      end else if (|diff[DIFF_W-2:10+RESID_W]) begin
        resid[h] <= {RESID_W{1'b1}};
      end else begin
        resid[h] <= diff[10 +: RESID_W];
      end
    end
  end

  // PICK, LINK AND SPLIT
  // Each hypothesis' link decision and energy split are ready before the pick, so the
  // pick only selects among them.
  logic [HYP_W-1:0]    best;
  logic [NUM_HYP-1:0]  links;
  logic                linked;

  always_comb begin
    best = '0;
    for (int h = 1; h < NUM_HYP; h++) begin
      if (resid[h] < resid[best]) begin
        best = HYP_W'(h);
      end
    end
  end

  always_comb begin
    for (int h = 0; h < NUM_HYP; h++) begin
      links[h] = resid[h] <= {post_thresh[h], 8'd0};
    end
  end

  assign linked = links[best];

  always_comb begin
    result                                = '0;
    result[RES_LINKED]                    = linked;
    result[RES_XING_LSB +: XING_W]        = post_xing;
    result[RES_N_LSB +: N_W]              = post_n;
    result[RES_AMP_LSB +: AMP_W]          = amp[best];
    result[RES_RESID_LSB +: RESID_W]      = resid[best];
    result[RES_LINK_E_LSB +: SUM_E_W]     = linked ? link_share[best] : '0;
    result[RES_NEUT_E_LSB +: SUM_E_W]     = linked ? neutral_share[best] : post_e;
    result[RES_ID_LSB +: RES_ID_W]        = post_id;
    result[RES_HYP_LSB +: HYP_W]          = best;
  end

  assign result_valid = resid_valid;

endmodule
