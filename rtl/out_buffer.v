// East output buffers
module out_buffer (
  input          write_clk,
  input          write_rst_sn,
  input          write_valid,
  input  [255:0] write_data,
  output         write_ready,
  input          read_clk,
  input          read_rst_sn,
  input          read_enable,
  output [6:0]   read_count,
  output [255:0] read_data
);

  function [6:0] gray_to_binary;
    input [6:0] gray;
    integer b;
    begin
      gray_to_binary[6] = gray[6];
      for (b = 5; b >= 0; b = b - 1)
        gray_to_binary[b] = gray_to_binary[b+1] ^ gray[b];
    end
  endfunction

  // Write side, clk_core
  reg [6:0] write_pointer;
  reg [6:0] write_gray;
  reg [6:0] read_pointer_seen;
  reg       flush_ack;
  reg       holding;
  reg       room;

  wire [6:0] read_gray_synced;
  wire       flush_request_synced;

  wire write_enable = write_valid && !holding;
  wire [6:0] write_pointer_next = write_pointer + 7'd1;
  wire [6:0] write_used = write_pointer - read_pointer_seen;

  // Clear the buffers and hold the writer while the reader flushes
  always @(posedge write_clk) begin
    if (!write_rst_sn) begin
      flush_ack <= 1'b0;
      holding <= 1'b1;
    end else if (flush_request_synced && !flush_ack) begin
      flush_ack <= 1'b1;
      holding <= 1'b1;
    end else if (!flush_request_synced && flush_ack) begin
      flush_ack <= 1'b0;
      holding <= 1'b0;
    end
  end

  always @(posedge write_clk) begin
    if (!write_rst_sn || holding) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Keep room for every word still in the final halfband
  always @(posedge write_clk) begin
    if (!write_rst_sn) begin
      read_pointer_seen <= 7'd0;
      room <= 1'b0;
    end else begin
      read_pointer_seen <= gray_to_binary(read_gray_synced);
      room <= !holding && !flush_request_synced && write_used < 7'd48;
    end
  end

  assign write_ready = room;

  // Read side, clk_jesd
  reg [6:0] read_pointer;
  reg [6:0] read_gray;
  reg [6:0] write_pointer_seen;
  reg       flush_request;
  reg       running;

  wire [6:0] write_gray_synced;
  wire       flush_ack_synced;

  // Request a flush after every reset and wait until the acknowledge is gone
  always @(posedge read_clk) begin
    if (!read_rst_sn) begin
      flush_request <= 1'b1;
      running <= 1'b0;
    end else if (flush_request && flush_ack_synced) begin
      flush_request <= 1'b0;
    end else if (!flush_request && !flush_ack_synced) begin
      running <= 1'b1;
    end
  end

  wire [6:0] read_pointer_next = read_pointer + 7'd1;

  always @(posedge read_clk) begin
    if (!read_rst_sn) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
      write_pointer_seen <= 7'd0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      write_pointer_seen <= gray_to_binary(write_gray_synced);
    end
  end

  assign read_count = running ? write_pointer_seen - read_pointer : 7'd0;

  // Cross the pointers and the flush handshake
  genvar b;

  generate
    for (b = 0; b < 7; b = b + 1) begin : gen_pointer_sync
      sync_bit u_write_gray (
        .clk   (read_clk),
        .rst_sn(read_rst_sn),
        .d     (write_gray[b]),
        .q     (write_gray_synced[b])
      );

      sync_bit u_read_gray (
        .clk   (write_clk),
        .rst_sn(write_rst_sn),
        .d     (read_gray[b]),
        .q     (read_gray_synced[b])
      );
    end
  endgenerate

  sync_bit u_flush_request (
    .clk   (write_clk),
    .rst_sn(write_rst_sn),
    .d     (flush_request),
    .q     (flush_request_synced)
  );

  sync_bit u_flush_ack (
    .clk   (read_clk),
    .rst_sn(read_rst_sn),
    .d     (flush_ack),
    .q     (flush_ack_synced)
  );

  // One register file per antenna
  genvar a;

  generate
    for (a = 0; a < 4; a = a + 1) begin : gen_antenna
      sram_1r1w #(
        .WORDS(64),
        .BITS (64)
      ) u_buffer (
        .write_clk    (write_clk),
        .write_enable (write_enable),
        .write_address(write_pointer[5:0]),
        .write_data   (write_data[64*a +: 64]),
        .read_clk     (read_clk),
        .read_enable  (read_enable),
        .read_address (read_pointer[5:0]),
        .read_data    (read_data[64*a +: 64])
      );
    end
  endgenerate

endmodule
