// Two-port register file wrapper
module sram_1r1w #(
  parameter WORDS = 128,
  parameter BITS  = 64
) (
  input                      write_clk,
  input                      write_enable,
  input  [$clog2(WORDS)-1:0] write_address,
  input  [BITS-1:0]          write_data,
  input                      read_clk,
  input                      read_enable,
  input  [$clog2(WORDS)-1:0] read_address,
  output [BITS-1:0]          read_data
);

  generate
    if (WORDS == 128 && BITS == 64) begin : gen_128x64
      fakeregfile_128x64 u_macro (
        .wclk     (write_clk),
        .wen_in   (write_enable),
        .waddr_in (write_address),
        .wdata_in (write_data),
        .wmask_in ({BITS{1'b1}}),
        .rclk     (read_clk),
        .ren_in   (read_enable),
        .raddr_in (read_address),
        .rdata_out(read_data)
      );
    end else if (WORDS == 64 && BITS == 64) begin : gen_64x64
      fakeregfile_64x64 u_macro (
        .wclk     (write_clk),
        .wen_in   (write_enable),
        .waddr_in (write_address),
        .wdata_in (write_data),
        .wmask_in ({BITS{1'b1}}),
        .rclk     (read_clk),
        .ren_in   (read_enable),
        .raddr_in (read_address),
        .rdata_out(read_data)
      );
    end
  endgenerate

endmodule
