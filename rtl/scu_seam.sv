module scu_seam #(
  parameter int POSITIONS = 48
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [7:0]   seam_step,
  input  logic [7:0]   seam_temporal,
  input  logic         frame_has_prev,
  input  logic [2:0]   label_hysteresis,

  input  logic         row_start,
  input  logic [12:0]  row_start_row,

  input  logic         bin_valid,
  input  logic [14:0]  bin_cost,
  input  logic [5:0]   bin_position,
  input  logic [12:0]  bin_row,

  input  logic         frame_end,
  output logic         idle,

  output logic         label_read,
  output logic [10:0]  label_read_address,
  input  logic         label_read_valid,
  input  logic [35:0]  label_read_data,

  output logic         row_valid,
  output logic [5:0]   row_best,
  output logic [127:0] row_survivors,
  output logic         row_has_prev,
  output logic [2:0]   row_label_hysteresis,
  output logic         end_valid
);

  localparam int INDEX_BITS = $clog2(POSITIONS);
  localparam int STAGES = 6;
  localparam logic [5:0] LAST = 6'(POSITIONS - 1);

  // previous row
  logic [15:0] metric_array [POSITIONS];
  logic [15:0] window_previous;
  logic [15:0] window_next;
  logic [15:0] min_previous;
  logic [16:0] step_offset;
  logic        frame_start;

  // stored label of the row
  logic [12:0] row_count;
  logic [1:0]  label_slot;
  logic        label_waiting;
  logic [5:0]  label_next;
  logic [5:0]  label_current;

  // bin in process
  logic [STAGES-1:0]     stage_valid;
  logic [5:0]            position;
  logic [INDEX_BITS-1:0] read_index;
  logic [14:0]           cost;
  logic                  row_first;
  logic                  has_left;
  logic                  has_right;

  // pipeline registers
  logic [15:0] right_metric;
  logic [5:0]  distance;
  logic [16:0] left_sum;
  logic [15:0] center_norm;
  logic [16:0] right_sum;
  logic [10:0] product_low;
  logic [10:0] product_high;
  logic        left_wins;
  logic        right_below_center;
  logic        right_below_left;
  logic [13:0] temporal;
  logic [1:0]  survivor;
  logic [16:0] best;
  logic [15:0] cost_temporal;
  logic [15:0] metric;

  // row being gathered
  logic [15:0]            row_minimum;
  logic [5:0]             row_minimum_position;
  logic [2*POSITIONS-1:0] survivor_word;

  logic [1:0] rows_open;
  logic       end_pending;

  logic        commit;
  logic        last_bin;
  logic        frame_drained;
  logic [5:0]  label_distance;
  logic [15:0] center_metric;
  logic [15:0] left_metric;
  logic [15:0] start_minimum;
  logic        right_wins;
  logic [17:0] total;

  assign commit = stage_valid[STAGES-1];
  assign last_bin = bin_valid && bin_position == LAST;
  assign frame_drained = end_pending && stage_valid == '0 && !label_waiting;

  // label word read at row start
  always_ff @(posedge clk) begin
    if (rst) begin
      label_read <= 1'b0;
      label_waiting <= 1'b0;
      row_count <= '0;
    end else begin
      label_read <= row_start;
      if (row_start) begin
        label_waiting <= 1'b1;
      end else if (label_read_valid) begin
        label_waiting <= 1'b0;
      end
      if (frame_drained) begin
        row_count <= '0;
      end else if (label_read_valid) begin
        row_count <= row_count + 13'd1;
      end
    end
  end

  assign label_read_address = row_count[12:2];
  assign label_slot = row_count[1:0];

  always_ff @(posedge clk) begin
    if (label_read_valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (label_slot == 2'(slot)) begin
          label_next <= label_read_data[9*slot +: 6];
        end
      end
    end
  end

  // bin capture and per-row constants
  assign start_minimum = frame_start ? 16'd0 : row_minimum;

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      position <= bin_position;
      read_index <= bin_position == LAST ? '0 : INDEX_BITS'(bin_position + 6'd1);
      cost <= bin_cost;
      row_first <= frame_start;
      has_left <= bin_position != 6'd0;
      has_right <= bin_position != LAST;
    end

    // step_offset is Ws less the previous row's minimum, so a neighbour needs one add
    if (bin_valid && bin_position == 6'd0) begin
      min_previous <= start_minimum;
      step_offset <= {9'd0, seam_step} - {1'b0, start_minimum};
      label_current <= label_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], bin_valid};
    end
  end

  // the stage registers load every cycle and no valid travels with them. The bin
  // registers, the window and the array hold for the whole position because bins
  // come at least 24 cycles apart, so only the commit needs stage_valid.

  // neighbours and distance to the stored label
  assign label_distance = position >= label_current ? position - label_current : label_current - position;

  always_ff @(posedge clk) begin
    right_metric <= row_first ? 16'd0 : metric_array[read_index];

    // the label memory holds anything without a previous frame
    distance <= frame_has_prev ? label_distance : 6'd0;
  end

  // normalize and add the step penalty
  assign center_metric = position == 6'd0 ? (row_first ? 16'd0 : metric_array[0]) : window_next;

  // window_previous is unknown at position 0 after power-up, so it is masked
  assign left_metric = has_left ? window_previous : 16'd0;

  always_ff @(posedge clk) begin
    left_sum <= {1'b0, left_metric} + step_offset;
    center_norm <= center_metric - min_previous;
    right_sum <= {1'b0, right_metric} + step_offset;
    product_low <= seam_temporal * distance[2:0];
    product_high <= seam_temporal * distance[5:3];
  end

  // compare
  always_ff @(posedge clk) begin
    left_wins <= has_left && left_sum < {1'b0, center_norm};
    right_below_center <= has_right && right_sum < {1'b0, center_norm};
    right_below_left <= right_sum < left_sum;
    temporal <= {3'd0, product_low} + {product_high, 3'd0};
  end

  // select, straight first and a later candidate only when strictly smaller
  assign right_wins = right_below_center && (!left_wins || right_below_left);

  always_ff @(posedge clk) begin
    if (right_wins) begin
      survivor <= 2'd2;
      best <= right_sum;
    end else if (left_wins) begin
      survivor <= 2'd1;
      best <= left_sum;
    end else begin
      survivor <= 2'd0;
      best <= {1'b0, center_norm};
    end
    cost_temporal <= {1'b0, cost} + {2'd0, temporal};
  end

  // metric with saturation
  assign total = {2'd0, cost_temporal} + {1'b0, best};

  always_ff @(posedge clk) begin
    metric <= total[17:16] != 2'd0 ? 16'hffff : total[15:0];
  end

  // commit the position, keeping the old M[p] and M[p+1] for the next position
  always_ff @(posedge clk) begin
    if (commit) begin
      metric_array[position[INDEX_BITS-1:0]] <= metric;
      window_previous <= center_metric;
      window_next <= right_metric;
      for (int index = 0; index < POSITIONS; index++) begin
        if (position == 6'(index)) begin
          survivor_word[2*index +: 2] <= survivor;
        end
      end
      if (position == 6'd0 || metric < row_minimum) begin
        row_minimum <= metric;
        row_minimum_position <= position;
      end
    end
  end

  // row result and frame end
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      end_valid <= 1'b0;
      end_pending <= 1'b0;
      frame_start <= 1'b1;
      rows_open <= 2'd0;
    end else begin
      row_valid <= commit && position == LAST;
      end_valid <= frame_drained;
      if (frame_end) begin
        end_pending <= 1'b1;
      end else if (frame_drained) begin
        end_pending <= 1'b0;
      end
      if (frame_drained) begin
        frame_start <= 1'b1;
      end else if (commit && position == LAST) begin
        frame_start <= 1'b0;
      end
      if (frame_end) begin
        rows_open <= 2'd0;
      end else begin
        rows_open <= rows_open + {1'b0, row_start} - {1'b0, last_bin};
      end
    end
  end

  assign row_best = row_minimum_position;
  assign row_survivors = 128'(survivor_word);
  assign row_has_prev = frame_has_prev;
  assign row_label_hysteresis = label_hysteresis;

  assign idle = !(label_waiting || rows_open != 2'd0 || stage_valid != '0 || end_pending
                  || row_valid || end_valid);

  // the checks start once the reset has acted, because the state before it is arbitrary
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // interface assumptions
  row_number: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !row_start || row_start_row == row_count);
  bin_spacing: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !bin_valid || stage_valid == '0);
  bin_order: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !bin_valid || (7'(bin_position) < 7'(POSITIONS) && (bin_position == 6'd0 || bin_position == position + 6'd1)));
  bin_first_row: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(bin_valid && bin_position == 6'd0 && frame_start) || bin_row == 13'd0);
  label_before_bin: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(bin_valid && bin_position == 6'd0) || !label_waiting);
  rows_open_bound: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(rows_open == 2'd0 && last_bin && !row_start) && !(rows_open == 2'd2 && row_start && !last_bin));

endmodule
