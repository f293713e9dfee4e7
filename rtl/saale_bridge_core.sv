// Core side of the register handshake: takes a held request from the AXI clock and answers it.
module saale_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,              // AXI clock
  input  logic        req_write,        // held while req is high
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_full_strobe,
  input  logic        axi_ready,        // AXI clock, AXI side out of reset
  output logic        ack,
  output logic [31:0] ack_rdata,        // held while ack is high
  output logic        ack_error,
  output logic        core_ready,       // core out of reset, handshake seen idle, no dropped request in service
  output logic        op_valid,
  output logic        op_write,
  output logic [7:0]  op_addr,
  output logic [31:0] op_wdata,
  output logic        op_full_strobe,
  input  logic        op_done,
  input  logic [31:0] op_rdata,
  input  logic        op_error
);

  // SYNCHRONISERS
  logic req_seen;
  logic axi_seen;

  saale_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_seen)
  );

  saale_sync u_axi_sync (
    .clk      (clk),
    .async_in (axi_ready),
    .sync_out (axi_seen)
  );

  // HANDSHAKE
  // After a core reset a request still high from before is not served: the
  // core waits to see the request low first. A request that falls while the
  // core still serves it (an AXI reset) drops core_ready until the answer,
  // so that the AXI side starts nothing new and never takes this answer for
  // a later request.
  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ANSWER
  } state_t;

  state_t state;
  logic   take;

  assign take = core_ready && (state == IDLE) && req_seen && axi_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      core_ready <= 1'b0;
      op_valid   <= 1'b0;
      ack        <= 1'b0;
    end else begin
      op_valid <= take;
      if (!req_seen) begin
        core_ready <= (state != BUSY);
      end
      case (state)
        IDLE: begin
          if (take) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (op_done) begin
            ack   <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD DATA
  always_ff @(posedge clk) begin
    if (take) begin
      op_write       <= req_write;
      op_addr        <= req_addr;
      op_wdata       <= req_wdata;
      op_full_strobe <= req_full_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == BUSY) && op_done) begin
      ack_rdata <= op_rdata;
      ack_error <= op_error;
    end
  end

endmodule
