// Single-port SRAM wrapper
module sram_sp #(
  parameter WORDS = 256,
  parameter BITS  = 32
) (
  input                      clk,
  input                      enable,
  input                      write,
  input  [$clog2(WORDS)-1:0] address,
  input  [BITS-1:0]          write_data,
  output [BITS-1:0]          read_data
);

  generate
    if (WORDS == 256 && BITS == 64) begin : gen_256x64
      fakeram_256x64 u_macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
      );
    end else if (WORDS == 256 && BITS == 32) begin : gen_256x32
      fakeram7_256x32 u_macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
      );
    end else if (WORDS == 64 && BITS == 256) begin : gen_64x256
      fakeram7_64x256 u_macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
      );
    end
  endgenerate

endmodule
