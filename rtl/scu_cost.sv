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
  input  logic [12:0] pair_row,
  input  logic        pair_row_first,
  input  logic        pair_moving,

  output logic        row_start,
  output logic [12:0] row_start_row,
  output logic        bin_valid,
  output logic [14:0] bin_cost,
  output logic [5:0]  bin_position,
  output logic [12:0] bin_row,
  output logic        frame_end,
  output logic        idle
);

  localparam int BIN_COLUMNS = 1536 / POSITIONS;
  localparam int DEPTH = 8;

  logic [DEPTH:1]   stage_valid;
  logic [DEPTH:1]   stage_row_first;
  logic [DEPTH-1:1] stage_moving;
  logic [DEPTH+5:1] stage_end;

  logic [9:0]  luma_a;
  logic [9:0]  luma_b;
  logic [9:0]  chroma_a;
  logic [9:0]  chroma_b;
  logic [9:0]  last_luma_a;
  logic [9:0]  last_luma_b;
  logic [12:0] row_held;

  logic [10:0] luma_forward;
  logic [9:0]  luma_backward;
  logic [10:0] chroma_forward;
  logic [9:0]  chroma_backward;
  logic [10:0] edge_a_forward;
  logic [9:0]  edge_a_backward;
  logic [10:0] edge_b_forward;
  logic [9:0]  edge_b_backward;
  logic [9:0]  luma_difference;
  logic [8:0]  chroma_half;
  logic [9:0]  edge_a;
  logic [9:0]  edge_b;

  logic [10:0] difference;
  logic [9:0]  edge_strength;

  logic [12:0] difference_digit [4];
  logic [11:0] edge_digit [4];

  logic [14:0] difference_pair [2];
  logic [13:0] edge_pair [2];

  logic [19:0] term_difference_low;
  logic [19:0] term_difference_high;
  logic [19:0] term_edge_low;
  logic [19:0] term_edge_high;
  logic [19:0] partial_sum;
  logic [19:0] partial_carry;
  logic [19:0] sum_row;
  logic [19:0] carry_row;

  logic [4:0]  low_total;
  logic [3:0]  low_bits;
  logic        low_carry;
  logic [9:0]  high_sum_row;
  logic [9:0]  high_carry_row;
  logic [13:0] weighted_total;

  logic [7:0]  base;
  logic [8:0]  score;

  logic [5:0]  bin_column;
  logic [5:0]  column_in_bin;
  logic [5:0]  position;
  logic [5:0]  position_now;
  logic        bin_first;
  logic        bin_last;
  logic [5:0]  bin_position_now;
  logic [9:0]  bin_low_next;
  logic [5:0]  bin_high_next;
  logic [8:0]  bin_low;
  logic        bin_carry;
  logic [5:0]  bin_high;
  logic        emit_valid;
  logic        emit_row_start;
  logic [8:0]  emit_low;
  logic        emit_carry;
  logic [5:0]  emit_high;
  logic [5:0]  emit_position;

  function automatic logic [9:0] absolute_value(input logic [10:0] forward, input logic [9:0] backward);
    return forward[10] ? backward : forward[9:0];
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
      stage_end <= {stage_end[DEPTH+4:1], pair_end};
    end
  end

  always_ff @(posedge clk) begin
    stage_row_first <= {stage_row_first[DEPTH-1:1], pair_row_first};
    stage_moving <= {stage_moving[DEPTH-2:1], pair_moving};
  end

  // Stage 1 keeps both differences, and stage 2 picks the positive one, because a
  // compare and a subtract in one stage are built one after the other.
  always_ff @(posedge clk) begin
    luma_forward <= {1'b0, luma_a} - {1'b0, luma_b};
    luma_backward <= luma_b - luma_a;
    chroma_forward <= {1'b0, chroma_a} - {1'b0, chroma_b};
    chroma_backward <= chroma_b - chroma_a;
    edge_a_forward <= pair_row_first ? 11'd0 : {1'b0, luma_a} - {1'b0, last_luma_a};
    edge_a_backward <= last_luma_a - luma_a;
    edge_b_forward <= pair_row_first ? 11'd0 : {1'b0, luma_b} - {1'b0, last_luma_b};
    edge_b_backward <= last_luma_b - luma_b;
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
  assign luma_difference = absolute_value(luma_forward, luma_backward);
  assign chroma_half = 9'(absolute_value(chroma_forward, chroma_backward) >> 1);
  assign edge_a = absolute_value(edge_a_forward, edge_a_backward);
  assign edge_b = absolute_value(edge_b_forward, edge_b_backward);

  always_ff @(posedge clk) begin
    difference <= {1'b0, luma_difference} + {2'b0, chroma_half};
    edge_strength <= 10'(({1'b0, edge_a} + {1'b0, edge_b}) >> 1);
  end

  // stage 3: products with each 2-bit digit of the weights
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      difference_digit[k] <= difference * weight_difference[2 * k +: 2];
      edge_digit[k] <= edge_strength * weight_edge[2 * k +: 2];
    end
  end

  // stage 4: pairs of digits
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      difference_pair[m] <= {2'd0, difference_digit[2 * m]} + {difference_digit[2 * m + 1], 2'd0};
      edge_pair[m] <= {2'd0, edge_digit[2 * m]} + {edge_digit[2 * m + 1], 2'd0};
    end
  end

  // stage 5: four terms to two rows by carry-save
  assign term_difference_low = {5'd0, difference_pair[0]};
  assign term_difference_high = {1'b0, difference_pair[1], 4'd0};
  assign term_edge_low = {6'd0, edge_pair[0]};
  assign term_edge_high = {2'd0, edge_pair[1], 4'd0};
  assign partial_sum = term_difference_low ^ term_difference_high ^ term_edge_low;
  assign partial_carry = {(term_difference_low[18:0] & term_difference_high[18:0])
                        | (term_difference_low[18:0] & term_edge_low[18:0])
                        | (term_difference_high[18:0] & term_edge_low[18:0]), 1'b0};

  always_ff @(posedge clk) begin
    sum_row <= partial_sum ^ partial_carry ^ term_edge_high;
    carry_row <= {(partial_sum[18:0] & partial_carry[18:0])
                | (partial_sum[18:0] & term_edge_high[18:0])
                | (partial_carry[18:0] & term_edge_high[18:0]), 1'b0};
  end

  // stages 6 and 7: the two rows added in halves, keeping the sum over 64
  assign low_total = 5'(({1'b0, sum_row[9:0]} + {1'b0, carry_row[9:0]}) >> 6);

  always_ff @(posedge clk) begin
    low_bits <= low_total[3:0];
    low_carry <= low_total[4];
    high_sum_row <= sum_row[19:10];
    high_carry_row <= carry_row[19:10];
  end

  always_ff @(posedge clk) begin
    weighted_total <= {high_sum_row + high_carry_row + {9'd0, low_carry}, low_bits};
  end

  // stage 8: score
  assign base = weighted_total[13:8] != 6'd0 ? 8'd255 : weighted_total[7:0];

  always_ff @(posedge clk) begin
    score <= {1'b0, base} + (stage_moving[DEPTH - 1] ? {1'b0, weight_motion} : 9'd0);
  end

  // bin position, counted one stage ahead of the sums
  assign column_in_bin = stage_row_first[DEPTH - 1] ? 6'd0 : bin_column;
  assign position_now = stage_row_first[DEPTH - 1] ? 6'd0 : position;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_column <= 6'd0;
      position <= 6'd0;
    end else if (stage_valid[DEPTH - 1]) begin
      if (column_in_bin == 6'(BIN_COLUMNS - 1)) begin
        bin_column <= 6'd0;
        position <= position_now + 6'd1;
      end else begin
        bin_column <= column_in_bin + 6'd1;
        position <= position_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    bin_first <= column_in_bin == 6'd0;
    bin_last <= column_in_bin == 6'(BIN_COLUMNS - 1);
    bin_position_now <= position_now;
  end

  // Bin sums are kept with the carry out of the low 9 bits pending for one cycle, so
  // the loop adds 9 bits, and the carry is folded in when the bin leaves.
  assign bin_low_next = (bin_first ? 10'd0 : {1'b0, bin_low}) + {1'b0, score};
  assign bin_high_next = bin_first ? 6'd0 : bin_high + {5'd0, bin_carry};

  always_ff @(posedge clk) begin
    if (stage_valid[DEPTH]) begin
      bin_low <= bin_low_next[8:0];
      bin_carry <= bin_low_next[9];
      bin_high <= bin_high_next;
    end
    if (stage_valid[DEPTH] & bin_last) begin
      emit_low <= bin_low_next[8:0];
      emit_carry <= bin_low_next[9];
      emit_high <= bin_high_next;
      emit_position <= bin_position_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
      emit_row_start <= 1'b0;
      bin_valid <= 1'b0;
      row_start <= 1'b0;
    end else begin
      emit_valid <= stage_valid[DEPTH] & bin_last;
      emit_row_start <= stage_valid[DEPTH] & stage_row_first[DEPTH];
      bin_valid <= emit_valid;
      row_start <= emit_row_start;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      bin_cost <= {emit_high + {5'd0, emit_carry}, emit_low};
      bin_position <= emit_position;
    end
    if (emit_row_start) begin
      bin_row <= row_held;
    end
  end

  assign row_start_row = bin_row;

  // The end marker leaves one cycle after the last bin, and idle stays low two cycles
  // longer so that the seam has taken the marker before a new frame may start.
  assign frame_end = stage_end[DEPTH+3];
  assign idle = stage_valid == '0 && stage_end == '0;

endmodule
