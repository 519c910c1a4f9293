// Lane handoff to the combiner
module lane_handoff (
  input clk,
  input rst_sn,
  input mixed_valid,
  input [1:0] mixed_stream,
  input [17:0] mixed_i,
  input [17:0] mixed_q,
  output [3:0] word_count,
  output hand_valid,
  output [3:0] hand_index,
  output [143:0] hand_data,
  input [3:0] hand_next_index
);

  integer row;
  integer stream;

  // Eight words under assembly, one write count per antenna column
  reg [143:0] word_row [0:7];
  reg [3:0] column_count [0:3];
  reg [3:0] read_count;

  reg presented;
  reg [3:0] presented_index;
  reg [143:0] presented_data;

  wire complete = column_count[0] != read_count && column_count[1] != read_count && column_count[2] != read_count && column_count[3] != read_count;

  // Compare with the read count, which is already hand_index + 1, so the
  // path from the clk_core register holds a single comparator.
  wire taken = presented && hand_next_index == read_count;
  wire load = complete && (!presented || taken);

  always @(posedge clk) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      if (!rst_sn)
        column_count[stream] <= 4'd0;
      else if (mixed_valid && mixed_stream == stream[1:0])
        column_count[stream] <= column_count[stream] + 4'd1;
    end
  end

  always @(posedge clk) begin
    for (row = 0; row < 8; row = row + 1) begin
      for (stream = 0; stream < 4; stream = stream + 1) begin
        if (mixed_valid && mixed_stream == stream[1:0] && column_count[stream][2:0] == row[2:0])
          word_row[row][36 * stream +: 36] <= {mixed_i, mixed_q};
      end
    end
  end

  // Present the words in index order, one at a time
  always @(posedge clk) begin
    if (!rst_sn) begin
      read_count <= 4'd0;
      presented <= 1'b0;
    end else if (load) begin
      read_count <= read_count + 4'd1;
      presented <= 1'b1;
    end else if (taken) begin
      presented <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      presented_index <= read_count;
      presented_data <= word_row[read_count[2:0]];
    end
  end

  assign word_count = read_count;
  assign hand_valid = presented;
  assign hand_index = presented_index;
  assign hand_data = presented_data;

endmodule
