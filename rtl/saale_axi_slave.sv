// AXI4-Lite slave on the AXI clock, one transfer at a time, passed to the core by a four-phase handshake.
module saale_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,        // pin, asynchronous
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic        req_full_strobe,
  output logic        axi_ready,
  input  logic        ack,              // core clock
  input  logic [31:0] ack_rdata,        // held while ack is high
  input  logic        ack_error,
  input  logic        core_ready        // core clock
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // SYNCHRONISERS
  logic rst_sync_n;
  logic ack_seen;
  logic core_seen;

  saale_sync u_reset_sync (
    .clk      (axi_clk),
    .async_in (axi_rst_n),
    .sync_out (rst_sync_n)
  );

  saale_sync u_ack_sync (
    .clk      (axi_clk),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  saale_sync u_core_sync (
    .clk      (axi_clk),
    .async_in (core_ready),
    .sync_out (core_seen)
  );

  // TRANSFER STATE
  // Readies are registered and raised for one cycle once the valids are
  // seen, so that no input reaches an output in the same cycle. The request
  // goes to the core only if the valids are still high at the edge that ends
  // the ready cycle. A master in reset drops them, and this side sees its own
  // reset only through the synchroniser, some cycles later.
  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   free;

  assign free = core_seen && !ack_seen && !req;

  always_ff @(posedge axi_clk) begin
    if (!rst_sync_n) begin
      state         <= IDLE;
      axi_ready     <= 1'b0;
      req           <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_bresp   <= OKAY;
      s_axi_rresp   <= OKAY;
      s_axi_rdata   <= '0;
    end else begin
      axi_ready <= 1'b1;
      case (state)
        IDLE: begin
          if (free && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            state         <= TAKE_WRITE;
          end else if (free && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state         <= TAKE_READ;
          end
        end
        TAKE_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          req           <= s_axi_awvalid && s_axi_wvalid;
          state         <= (s_axi_awvalid && s_axi_wvalid) ? WAIT : IDLE;
        end
        TAKE_READ: begin
          s_axi_arready <= 1'b0;
          req           <= s_axi_arvalid;
          state         <= s_axi_arvalid ? WAIT : IDLE;
        end
        WAIT: begin
          // A core reset before the answer ends the transfer with SLVERR.
          if (ack_seen || !core_seen) begin
            req   <= 1'b0;
            state <= RESPOND;
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= (ack_seen && !ack_error) ? OKAY : SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= (ack_seen && !ack_error) ? OKAY : SLVERR;
              s_axi_rdata  <= ack_seen ? ack_rdata : '0;
            end
          end
        end
        default: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= OKAY;
            state        <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= OKAY;
            s_axi_rdata  <= '0;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  always_ff @(posedge axi_clk) begin
    if (state == TAKE_WRITE) begin
      req_write       <= 1'b1;
      req_addr        <= s_axi_awaddr;
      req_wdata       <= s_axi_wdata;
      req_full_strobe <= (s_axi_wstrb == 4'hF);
    end else if (state == TAKE_READ) begin
      req_write       <= 1'b0;
      req_addr        <= s_axi_araddr;
      req_wdata       <= '0;
      req_full_strobe <= 1'b0;
    end
  end

endmodule
