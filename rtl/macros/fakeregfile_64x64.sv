// Simulation model of the kit's two-port 64x64 register file.
`ifdef FAKEREGFILE_64X64_CHECK
package fakeregfile_64x64_check;
  bit judge = 0;                             // set by the testbench once reset has acted
  int copies = 0;
  int reads = 0;
  int collisions = 0;
endpackage
`endif

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the entry written on the same edge returns the old word, or with
  // FAKEREGFILE_64X64_NEW_WORD defined the word as written. The kit's views
  // state neither. The new word assumes that rclk and wclk are one clock.
`ifdef FAKEREGFILE_64X64_NEW_WORD
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= (mem[raddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end
`else
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end
`endif

  // COLLISION CHECK
  // A read and a write of one entry on one edge fail the testbench, whichever
  // word the model returns. The testbench turns the check on after its
  // power-on reset, because random starts can enable both ports before it.
`ifdef FAKEREGFILE_64X64_CHECK
  import fakeregfile_64x64_check::*;

  initial copies++;

  always @(posedge rclk) begin
    if (judge && ren_in) begin
      reads++;
      assert (!(wen_in && waddr_in == raddr_in))
      else begin
        collisions++;
        if (collisions <= 20)
          $display("BENCH FAIL %m: entry %0d written on the edge of its read at %0.1f ns", raddr_in, $realtime);
      end
    end
  end
`endif

endmodule
