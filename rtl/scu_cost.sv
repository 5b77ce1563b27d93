module scu_cost #(
  parameter int POSITIONS = 48
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  weight_difference,
  input  logic [7:0]  weight_edge,
  input  logic [7:0]  weight_motion,

  input  logic        pair_valid,
  input  logic        pair_end,
  input  logic [19:0] pair_a,
  input  logic [19:0] pair_b,
  input  logic [11:0] pair_row,
  input  logic        pair_row_first,
  input  logic        pair_moving,

  output logic        row_start,
  output logic [11:0] row_start_row,
  output logic        bin_valid,
  output logic [14:0] bin_cost,
  output logic [5:0]  bin_position,
  output logic [11:0] bin_row,
  output logic        frame_end,
  output logic        idle
);

  localparam int BIN_COLUMNS = 1536 / POSITIONS;
  localparam int DEPTH = 6;

  logic [DEPTH:1]  stage_valid;
  logic [DEPTH:1]  stage_row_first;
  logic [DEPTH-1:1] stage_moving;
  logic [DEPTH+4:1] stage_end;

  logic [9:0]  luma_a;
  logic [9:0]  luma_b;
  logic [9:0]  chroma_a;
  logic [9:0]  chroma_b;
  logic [9:0]  last_luma_a;
  logic [9:0]  last_luma_b;
  logic [11:0] row_held;

  logic [9:0]  luma_difference;
  logic [8:0]  chroma_half;
  logic [9:0]  edge_a;
  logic [9:0]  edge_b;

  logic [10:0] difference;
  logic [9:0]  edge_strength;

  logic [14:0] difference_low;
  logic [14:0] difference_high;
  logic [13:0] edge_low;
  logic [13:0] edge_high;

  logic [18:0] weighted_difference;
  logic [17:0] weighted_edge;

  logic [13:0] weighted_sum;

  logic [7:0]  base;
  logic [8:0]  score;

  logic [5:0]  bin_column;
  logic [5:0]  column_in_bin;
  logic [5:0]  position;
  logic [5:0]  position_now;
  logic [14:0] bin_sum;
  logic [14:0] bin_sum_next;

  function automatic logic [9:0] absolute_difference(input logic [9:0] x, input logic [9:0] y);
    return x >= y ? x - y : y - x;
  endfunction

  assign luma_a = pair_a[9:0];
  assign chroma_a = pair_a[19:10];
  assign luma_b = pair_b[9:0];
  assign chroma_b = pair_b[19:10];

  // control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], pair_valid};
      stage_end <= {stage_end[DEPTH+3:1], pair_end};
    end
  end

  always_ff @(posedge clk) begin
    stage_row_first <= {stage_row_first[DEPTH-1:1], pair_row_first};
    stage_moving <= {stage_moving[DEPTH-2:1], pair_moving};
  end

  // stage 1: absolute differences
  always_ff @(posedge clk) begin
    luma_difference <= absolute_difference(luma_a, luma_b);
    chroma_half <= 9'(absolute_difference(chroma_a, chroma_b) >> 1);
    edge_a <= pair_row_first ? 10'd0 : absolute_difference(luma_a, last_luma_a);
    edge_b <= pair_row_first ? 10'd0 : absolute_difference(luma_b, last_luma_b);
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      last_luma_a <= luma_a;
      last_luma_b <= luma_b;
    end
    if (pair_valid & pair_row_first) begin
      row_held <= pair_row;
    end
  end

  // stage 2: difference and edge
  always_ff @(posedge clk) begin
    difference <= {1'b0, luma_difference} + {2'b0, chroma_half};
    edge_strength <= 10'(({1'b0, edge_a} + {1'b0, edge_b}) >> 1);
  end

  // stage 3: weight products by nibble
  always_ff @(posedge clk) begin
    difference_low <= difference * weight_difference[3:0];
    difference_high <= difference * weight_difference[7:4];
    edge_low <= edge_strength * weight_edge[3:0];
    edge_high <= edge_strength * weight_edge[7:4];
  end

  // stage 4: weighted terms
  always_ff @(posedge clk) begin
    weighted_difference <= {4'd0, difference_low} + {difference_high, 4'd0};
    weighted_edge <= {4'd0, edge_low} + {edge_high, 4'd0};
  end

  // stage 5: sum over 64
  always_ff @(posedge clk) begin
    weighted_sum <= 14'(({1'b0, weighted_difference} + {2'b0, weighted_edge}) >> 6);
  end

  // stage 6: score
  assign base = weighted_sum[13:8] != 6'd0 ? 8'd255 : weighted_sum[7:0];

  always_ff @(posedge clk) begin
    score <= {1'b0, base} + (stage_moving[5] ? {1'b0, weight_motion} : 9'd0);
  end

  // bins
  assign column_in_bin = stage_row_first[DEPTH] ? 6'd0 : bin_column;
  assign position_now = stage_row_first[DEPTH] ? 6'd0 : position;
  assign bin_sum_next = (column_in_bin == 6'd0 ? 15'd0 : bin_sum) + {6'd0, score};

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      row_start <= 1'b0;
      bin_column <= 6'd0;
      position <= 6'd0;
    end else begin
      bin_valid <= stage_valid[DEPTH] && column_in_bin == 6'(BIN_COLUMNS - 1);
      row_start <= stage_valid[DEPTH] & stage_row_first[DEPTH];
      if (stage_valid[DEPTH]) begin
        if (column_in_bin == 6'(BIN_COLUMNS - 1)) begin
          bin_column <= 6'd0;
          position <= position_now + 6'd1;
        end else begin
          bin_column <= column_in_bin + 6'd1;
          position <= position_now;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[DEPTH]) begin
      bin_sum <= bin_sum_next;
    end
    if (stage_valid[DEPTH] && column_in_bin == 6'(BIN_COLUMNS - 1)) begin
      bin_cost <= bin_sum_next;
      bin_position <= position_now;
    end
    if (stage_valid[DEPTH] & stage_row_first[DEPTH]) begin
      bin_row <= row_held;
    end
  end

  assign row_start_row = bin_row;

  // The end marker leaves one cycle after the last bin, and idle stays low two cycles
  // longer so that the seam has taken the marker before a new frame may start.
  assign frame_end = stage_end[DEPTH+2];
  assign idle = stage_valid == '0 && stage_end == '0;

endmodule
