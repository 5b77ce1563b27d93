module scu_background (
  input  logic         clk,
  input  logic         rst,

  input  logic         frame_has_prev,
  input  logic [7:0]   mean_threshold,
  input  logic [5:0]   spread_threshold,
  input  logic [2:0]   motion_set,
  input  logic [2:0]   motion_clear,

  input  logic         pair_valid,
  input  logic [9:0]   pair_luma_a,
  input  logic [9:0]   pair_luma_b,
  input  logic [3:0]   pair_segment,
  input  logic         pair_segment_first,
  input  logic         pair_segment_last,
  input  logic [6:0]   pair_cell_row,
  input  logic         pair_cell_row_first,
  input  logic         pair_cell_row_last,
  input  logic         pair_frame_last_row,

  output logic         pair_moving,
  output logic         idle,

  output logic         stats0_ce,
  output logic         stats0_we,
  output logic [7:0]   stats0_addr,
  output logic [127:0] stats0_wdata,
  input  logic [127:0] stats0_rdata,

  output logic         stats1_ce,
  output logic         stats1_we,
  output logic [7:0]   stats1_addr,
  output logic [127:0] stats1_wdata,
  input  logic [127:0] stats1_rdata
);

  // close job steps; a product is ready five steps after its operand
  localparam logic [4:0] STEP_READ = 5'd0;
  localparam logic [4:0] STEP_CAPTURE = 5'd2;
  localparam logic [4:0] STEP_TOTAL_LOW = 5'd3;
  localparam logic [4:0] STEP_TOTAL_HIGH = 5'd4;
  localparam logic [4:0] STEP_REFERENCE_A = 5'd5;
  localparam logic [4:0] STEP_REFERENCE_B = 5'd6;
  localparam logic [4:0] STEP_SUMS_WRITE = 5'd7;
  localparam logic [4:0] STEP_MEAN_A = 5'd10;
  localparam logic [4:0] STEP_MEAN_B = 5'd11;
  localparam logic [4:0] STEP_SPREAD_A = 5'd12;
  localparam logic [4:0] STEP_SPREAD_B = 5'd13;
  localparam logic [4:0] STEP_DIFFERENCE = 5'd14;
  localparam logic [4:0] STEP_COMPARE = 5'd15;
  localparam logic [4:0] STEP_STATS_WRITE = 5'd16;

  // segment reference and flag
  logic         segment_start;
  logic [9:0]   reference_a;
  logic [9:0]   reference_b;
  logic         segment_moving;

  // prefetched words for the next segment
  logic [7:0]   next_mean_a;
  logic [7:0]   next_mean_b;
  logic         next_flag;
  logic [9:0]   next_row_reference_a;
  logic [9:0]   next_row_reference_b;

  logic [3:0]   next_segment;
  logic [6:0]   next_cell_row;
  logic         next_cell_row_first;
  logic         fetch_stats_pending;
  logic         fetch_sums_pending;
  logic [1:0]   fetch_stats_flight;
  logic [1:0]   fetch_sums_flight;
  logic         fetch_stats_issue;
  logic         fetch_sums_issue;
  logic         fetch_busy;
  logic         fetch_bank;
  logic [7:0]   fetch_stats_address;
  logic [3:0]   fetch_sums_word;
  logic [1:0]   fetch_slot;
  logic [127:0] fetch_stats_data;
  // only some fields of these words are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  fetch_slot_data;
  logic [127:0] fetch_sums_data;
  logic [127:0] close_sums_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // pair pipeline
  logic         valid1;
  logic         first1;
  logic         last1;
  logic [9:0]   reference_now_a;
  logic [9:0]   reference_now_b;
  logic [9:0]   reference_select_a;
  logic [9:0]   reference_select_b;
  logic [9:0]   luma_a1;
  logic [9:0]   luma_b1;
  logic [10:0]  forward_a1;
  logic [9:0]   backward_a1;
  logic [10:0]  forward_b1;
  logic [9:0]   backward_b1;
  logic         valid2;
  logic         first2;
  logic         last2;
  logic [9:0]   luma_a2;
  logic [9:0]   luma_b2;
  logic [9:0]   deviation_a2;
  logic [9:0]   deviation_b2;

  logic [16:0]  segment_sum_a;
  logic [16:0]  segment_sum_b;
  logic [16:0]  segment_deviation_a;
  logic [16:0]  segment_deviation_b;
  logic [16:0]  segment_sum_a_next;
  logic [16:0]  segment_sum_b_next;
  logic [16:0]  segment_deviation_a_next;
  logic [16:0]  segment_deviation_b_next;

  // close job
  logic         close_start;
  logic         close_busy;
  logic [4:0]   close_step;
  logic [16:0]  step_active;
  logic [3:0]   close_segment;
  logic [6:0]   close_cell_row;
  logic         close_first_row;
  logic         close_last_row;
  logic [16:0]  close_sum_a;
  logic [16:0]  close_sum_b;
  logic [16:0]  close_deviation_a;
  logic [16:0]  close_deviation_b;

  logic         sums_bank;
  logic         stats_bank;
  logic [7:0]   close_stats_address;
  logic [7:0]   close_sums_address;
  logic         close_sums_read;
  logic         close_stats_read;
  logic         close_sums_write;
  logic         close_stats_write;
  logic         close_sums_access;
  logic         close_stats_access;
  logic [1:0]   close_uses;

  logic [127:0] close_stats_data;
  logic [87:0]  read_sums;
  logic [127:0] read_stats;
  logic [21:0]  total_sum_a;
  logic [21:0]  total_sum_b;
  logic [21:0]  total_deviation_a;
  logic [21:0]  total_deviation_b;
  logic [3:0]   total_carry;
  logic [9:0]   row_reference_a;
  logic [9:0]   row_reference_b;
  logic [127:0] sums_write_word;

  // shared constant multiplier
  logic         multiply_small;
  logic [21:0]  multiply_operand;
  logic [21:0]  operand;
  logic [21:0]  operand_small;
  logic [21:0]  operand_large;
  logic [32:0]  term [9];
  logic [32:0]  level1_sum [3];
  logic [32:0]  level1_carry [3];
  logic [32:0]  level2_sum [2];
  logic [32:0]  level2_carry [2];
  logic [32:0]  level3_sum;
  logic [32:0]  level3_carry;
  logic [32:0]  product_sum;
  logic [32:0]  product_carry;
  logic         low_total;
  logic         low_carry;
  logic [32:11] upper_sum;
  logic [32:11] upper_carry;
  logic [6:0]   middle_total;
  logic [5:0]   middle_bits;
  logic         middle_carry;
  logic [32:22] top_sum;
  logic [32:22] top_carry;
  logic [32:16] product;

  // finalization
  logic [7:0]   mean_a;
  logic [7:0]   mean_b;
  logic [5:0]   spread_a;
  logic [5:0]   spread_b;
  logic [5:0]   spread_now;
  logic [31:0]  old_slot;
  logic [8:0]   mean_delta_a;
  logic [8:0]   mean_delta_b;
  logic [6:0]   spread_delta_a;
  logic [6:0]   spread_delta_b;
  logic         old_flag;
  logic [2:0]   old_count;
  logic [2:0]   limit;
  logic [3:0]   count_plus;
  logic         raw_moving;
  logic         limit_reached;
  logic         differs;
  logic         new_flag;
  logic [2:0]   new_count;
  logic [31:0]  new_slot;
  logic [127:0] stats_write_word;

  // |delta| > threshold, from two sums side by side rather than a compare after a negation
  function automatic logic mean_over(input logic [8:0] delta, input logic [7:0] threshold);
    logic [9:0] extended;
    extended = {delta[8], delta};
    return 1'((({2'd0, threshold} - extended) | ({2'd0, threshold} + extended)) >> 9);
  endfunction

  function automatic logic spread_over(input logic [6:0] delta, input logic [5:0] threshold);
    logic [7:0] extended;
    extended = {delta[6], delta};
    return 1'((({2'd0, threshold} - extended) | ({2'd0, threshold} + extended)) >> 7);
  endfunction

  function automatic logic [31:0] majority(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // reference and moving flag, fixed at the first pair of a segment
  assign segment_start = pair_valid & pair_segment_first;

  always_comb begin
    if (frame_has_prev) begin
      reference_select_a = {next_mean_a, 2'b00};
      reference_select_b = {next_mean_b, 2'b00};
    end else if (pair_cell_row_first) begin
      reference_select_a = pair_luma_a;
      reference_select_b = pair_luma_b;
    end else begin
      reference_select_a = next_row_reference_a;
      reference_select_b = next_row_reference_b;
    end
  end

  assign reference_now_a = segment_start ? reference_select_a : reference_a;
  assign reference_now_b = segment_start ? reference_select_b : reference_b;

  always_ff @(posedge clk) begin
    if (segment_start) begin
      reference_a <= reference_select_a;
      reference_b <= reference_select_b;
      segment_moving <= frame_has_prev & next_flag;
    end
  end

  assign pair_moving = pair_segment_first ? frame_has_prev & next_flag : segment_moving;

  // prefetch for the next segment, which may lie in the next row or the next frame
  assign next_segment = pair_segment + 4'd1;

  always_comb begin
    if (pair_segment != 4'd15) begin
      next_cell_row = pair_cell_row;
      next_cell_row_first = pair_cell_row_first;
    end else if (pair_frame_last_row) begin
      next_cell_row = 7'd0;
      next_cell_row_first = 1'b1;
    end else if (pair_cell_row_last) begin
      next_cell_row = pair_cell_row + 7'd1;
      next_cell_row_first = 1'b1;
    end else begin
      next_cell_row = pair_cell_row;
      next_cell_row_first = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_start) begin
      fetch_bank <= next_cell_row[0];
      fetch_stats_address <= {next_cell_row[6:1], next_segment[3:2]};
      fetch_sums_word <= next_segment;
      fetch_slot <= next_segment[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_stats_pending <= 1'b0;
      fetch_sums_pending <= 1'b0;
      fetch_stats_flight <= 2'd0;
      fetch_sums_flight <= 2'd0;
    end else begin
      if (segment_start) begin
        fetch_stats_pending <= 1'b1;
        fetch_sums_pending <= ~next_cell_row_first & ~frame_has_prev;
      end else begin
        if (fetch_stats_issue) begin
          fetch_stats_pending <= 1'b0;
        end
        if (fetch_sums_issue) begin
          fetch_sums_pending <= 1'b0;
        end
      end
      fetch_stats_flight <= {fetch_stats_flight[0], fetch_stats_issue};
      fetch_sums_flight <= {fetch_sums_flight[0], fetch_sums_issue};
    end
  end

  assign fetch_busy = fetch_stats_pending | fetch_sums_pending | (|fetch_stats_flight) | (|fetch_sums_flight);

  // The statistics and running-sum words of one sub-cell row are in opposite banks.
  assign fetch_stats_data = fetch_bank ? stats1_rdata : stats0_rdata;
  assign fetch_sums_data = fetch_bank ? stats0_rdata : stats1_rdata;

  always_comb begin
    fetch_slot_data = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (fetch_slot == 2'(slot)) begin
        fetch_slot_data = fetch_stats_data[32*slot +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_stats_flight[1]) begin
      next_mean_a <= fetch_slot_data[7:0];
      next_mean_b <= fetch_slot_data[15:8];
      next_flag <= fetch_slot_data[28];
    end
    if (fetch_sums_flight[1]) begin
      next_row_reference_a <= fetch_sums_data[97:88];
      next_row_reference_b <= fetch_sums_data[107:98];
    end
  end

  // pair pipeline: deviation, then segment sums
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= pair_valid;
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    first1 <= pair_segment_first;
    last1 <= pair_segment_last;
    luma_a1 <= pair_luma_a;
    luma_b1 <= pair_luma_b;
    forward_a1 <= {1'b0, pair_luma_a} - {1'b0, reference_now_a};
    backward_a1 <= reference_now_a - pair_luma_a;
    forward_b1 <= {1'b0, pair_luma_b} - {1'b0, reference_now_b};
    backward_b1 <= reference_now_b - pair_luma_b;
    first2 <= first1;
    last2 <= last1;
    luma_a2 <= luma_a1;
    luma_b2 <= luma_b1;
    deviation_a2 <= forward_a1[10] ? backward_a1 : forward_a1[9:0];
    deviation_b2 <= forward_b1[10] ? backward_b1 : forward_b1[9:0];
  end

  assign segment_sum_a_next = (first2 ? 17'd0 : segment_sum_a) + {7'd0, luma_a2};
  assign segment_sum_b_next = (first2 ? 17'd0 : segment_sum_b) + {7'd0, luma_b2};
  assign segment_deviation_a_next = (first2 ? 17'd0 : segment_deviation_a) + {7'd0, deviation_a2};
  assign segment_deviation_b_next = (first2 ? 17'd0 : segment_deviation_b) + {7'd0, deviation_b2};
  assign close_start = valid2 & last2;

  always_ff @(posedge clk) begin
    if (valid2) begin
      segment_sum_a <= segment_sum_a_next;
      segment_sum_b <= segment_sum_b_next;
      segment_deviation_a <= segment_deviation_a_next;
      segment_deviation_b <= segment_deviation_b_next;
    end
    if (close_start) begin
      close_sum_a <= segment_sum_a_next;
      close_sum_b <= segment_sum_b_next;
      close_deviation_a <= segment_deviation_a_next;
      close_deviation_b <= segment_deviation_b_next;
    end
  end

  // The segment's place is taken from its last pair on the stream, two cycles before the
  // close job starts. The previous close job has ended by then.
  always_ff @(posedge clk) begin
    if (pair_valid & pair_segment_last) begin
      close_segment <= pair_segment;
      close_cell_row <= pair_cell_row;
      close_first_row <= pair_cell_row_first;
      close_last_row <= pair_cell_row_last;
    end
  end

  // close job sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      close_busy <= 1'b0;
      close_step <= 5'd0;
    end else if (close_start) begin
      close_busy <= 1'b1;
      close_step <= 5'd0;
    end else if (close_busy) begin
      if (close_step == (close_last_row ? STEP_STATS_WRITE : STEP_SUMS_WRITE)) begin
        close_busy <= 1'b0;
      end
      close_step <= close_step + 5'd1;
    end
  end

  assign step_active = close_busy ? 17'd1 << close_step : 17'd0;

  // bank accesses; the close job has fixed steps and the prefetch takes the free cycles
  assign stats_bank = close_cell_row[0];
  assign sums_bank = ~close_cell_row[0];
  assign close_stats_address = {close_cell_row[6:1], close_segment[3:2]};
  assign close_sums_address = {4'hf, close_segment};

  assign close_sums_read = step_active[STEP_READ] & ~close_first_row;
  assign close_stats_read = step_active[STEP_READ] & close_last_row;
  assign close_sums_write = step_active[STEP_SUMS_WRITE] & ~close_last_row;
  assign close_stats_write = step_active[STEP_STATS_WRITE] & close_last_row;
  assign close_sums_access = close_sums_read | close_sums_write;
  assign close_stats_access = close_stats_read | close_stats_write;

  assign close_uses[0] = (close_sums_access & ~sums_bank) | (close_stats_access & ~stats_bank);
  assign close_uses[1] = (close_sums_access & sums_bank) | (close_stats_access & stats_bank);
  assign fetch_stats_issue = fetch_stats_pending & ~close_uses[fetch_bank];
  assign fetch_sums_issue = fetch_sums_pending & ~close_uses[~fetch_bank];

  assign stats0_ce = close_uses[0] | (fetch_stats_issue & ~fetch_bank) | (fetch_sums_issue & fetch_bank);
  assign stats1_ce = close_uses[1] | (fetch_stats_issue & fetch_bank) | (fetch_sums_issue & ~fetch_bank);
  assign stats0_we = (close_sums_write & ~sums_bank) | (close_stats_write & ~stats_bank);
  assign stats1_we = (close_sums_write & sums_bank) | (close_stats_write & stats_bank);

  always_comb begin
    if (close_stats_access & ~stats_bank) begin
      stats0_addr = close_stats_address;
    end else if (close_sums_access & ~sums_bank) begin
      stats0_addr = close_sums_address;
    end else if (~fetch_bank) begin
      stats0_addr = fetch_stats_address;
    end else begin
      stats0_addr = {4'hf, fetch_sums_word};
    end
  end

  always_comb begin
    if (close_stats_access & stats_bank) begin
      stats1_addr = close_stats_address;
    end else if (close_sums_access & sums_bank) begin
      stats1_addr = close_sums_address;
    end else if (fetch_bank) begin
      stats1_addr = fetch_stats_address;
    end else begin
      stats1_addr = {4'hf, fetch_sums_word};
    end
  end

  assign stats0_wdata = stats_bank ? sums_write_word : stats_write_word;
  assign stats1_wdata = stats_bank ? stats_write_word : sums_write_word;

  // read data of the close job
  assign close_sums_data = sums_bank ? stats1_rdata : stats0_rdata;
  assign close_stats_data = stats_bank ? stats1_rdata : stats0_rdata;

  always_ff @(posedge clk) begin
    if (step_active[STEP_CAPTURE] & ~close_first_row) begin
      read_sums <= close_sums_data[87:0];
    end
    if (step_active[STEP_CAPTURE] & close_last_row) begin
      read_stats <= close_stats_data;
    end
  end

  // running sums in two halves; the first row of a sub-cell row starts them afresh
  always_ff @(posedge clk) begin
    if (step_active[STEP_TOTAL_LOW]) begin
      {total_carry[0], total_sum_a[10:0]} <= (close_first_row ? 12'd0 : {1'b0, read_sums[10:0]}) + {1'b0, close_sum_a[10:0]};
      {total_carry[1], total_sum_b[10:0]} <= (close_first_row ? 12'd0 : {1'b0, read_sums[32:22]}) + {1'b0, close_sum_b[10:0]};
      {total_carry[2], total_deviation_a[10:0]} <= (close_first_row ? 12'd0 : {1'b0, read_sums[54:44]})
                                                 + {1'b0, close_deviation_a[10:0]};
      {total_carry[3], total_deviation_b[10:0]} <= (close_first_row ? 12'd0 : {1'b0, read_sums[76:66]})
                                                 + {1'b0, close_deviation_b[10:0]};
    end
    if (step_active[STEP_TOTAL_HIGH]) begin
      total_sum_a[21:11] <= (close_first_row ? 11'd0 : read_sums[21:11]) + {5'd0, close_sum_a[16:11]}
                          + {10'd0, total_carry[0]};
      total_sum_b[21:11] <= (close_first_row ? 11'd0 : read_sums[43:33]) + {5'd0, close_sum_b[16:11]}
                          + {10'd0, total_carry[1]};
      total_deviation_a[21:11] <= (close_first_row ? 11'd0 : read_sums[65:55]) + {5'd0, close_deviation_a[16:11]}
                                + {10'd0, total_carry[2]};
      total_deviation_b[21:11] <= (close_first_row ? 11'd0 : read_sums[87:77]) + {5'd0, close_deviation_b[16:11]}
                                + {10'd0, total_carry[3]};
    end
  end

  assign sums_write_word = {20'd0, row_reference_b, row_reference_a, total_deviation_b, total_deviation_a,
                            total_sum_b, total_sum_a};

  // multiplier operands: 683 for the next row's references, 1214 for the finalization
  always_comb begin
    multiply_small = 1'b0;
    case (close_step)
      5'd0: begin
        multiply_small = 1'b1;
        multiply_operand = {5'd0, close_sum_a};
      end
      5'd1: begin
        multiply_small = 1'b1;
        multiply_operand = {5'd0, close_sum_b};
      end
      5'd5: multiply_operand = total_sum_a;
      5'd6: multiply_operand = total_sum_b;
      5'd7: multiply_operand = total_deviation_a;
      default: multiply_operand = total_deviation_b;
    endcase
  end

  // The operand is kept once for each constant, zero for the other, so that the terms
  // need no select.
  always_ff @(posedge clk) begin
    operand <= multiply_operand;
    operand_small <= multiply_small ? multiply_operand : 22'd0;
    operand_large <= multiply_small ? 22'd0 : multiply_operand;
  end

  // 683 = 512 + 128 + 32 + 8 + 2 + 1 and 1214 = 1024 + 128 + 64 - 2, where the negated
  // term is inverted and its 1 enters as the low carry
  assign term[0] = {2'd0, operand_small, 9'd0};
  assign term[1] = {4'd0, operand, 7'd0};
  assign term[2] = {6'd0, operand_small, 5'd0};
  assign term[3] = {8'd0, operand_small, 3'd0};
  assign term[4] = {10'd0, operand_small, 1'b0};
  assign term[5] = {11'd0, operand_small};
  assign term[6] = {1'b0, operand_large, 10'd0};
  assign term[7] = {5'd0, operand_large, 6'd0};
  assign term[8] = ~{10'd0, operand_large, 1'b0};

  // carry-save reduction of the nine terms to two rows
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level1_sum[k] = term[3 * k] ^ term[3 * k + 1] ^ term[3 * k + 2];
      level1_carry[k] = {majority(term[3 * k][31:0], term[3 * k + 1][31:0], term[3 * k + 2][31:0]), 1'b0};
    end
    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = {majority(level1_sum[0][31:0], level1_carry[0][31:0], level1_sum[1][31:0]), 1'b0};
    level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    level2_carry[1] = {majority(level1_carry[1][31:0], level1_sum[2][31:0], level1_carry[2][31:0]), 1'b0};
    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = {majority(level2_sum[0][31:0], level2_carry[0][31:0], level2_sum[1][31:0]), 1'b0};
  end

  always_ff @(posedge clk) begin
    product_sum <= level3_sum ^ level3_carry ^ level2_carry[1];
    product_carry <= {majority(level3_sum[31:0], level3_carry[31:0], level2_carry[1][31:0]), 1'b1};
  end

  // the rows are added in three 11-bit pieces, keeping bits 32 to 16
  assign low_total = 1'(({1'b0, product_sum[10:0]} + {1'b0, product_carry[10:0]}) >> 11);

  always_ff @(posedge clk) begin
    low_carry <= low_total;
    upper_sum <= product_sum[32:11];
    upper_carry <= product_carry[32:11];
  end

  assign middle_total = 7'(({1'b0, upper_sum[21:11]} + {1'b0, upper_carry[21:11]} + {11'd0, low_carry}) >> 5);

  always_ff @(posedge clk) begin
    middle_bits <= middle_total[5:0];
    middle_carry <= middle_total[6];
    top_sum <= upper_sum[32:22];
    top_carry <= upper_carry[32:22];
  end

  always_ff @(posedge clk) begin
    product <= {top_sum + top_carry + {10'd0, middle_carry}, middle_bits};
  end

  always_ff @(posedge clk) begin
    if (step_active[STEP_REFERENCE_A]) begin
      row_reference_a <= product[25:16];
    end
    if (step_active[STEP_REFERENCE_B]) begin
      row_reference_b <= product[25:16];
    end
  end

  // finalization of a closed sub-cell
  assign spread_now = product[32:29] != 4'd0 ? 6'd63 : product[28:23];

  always_ff @(posedge clk) begin
    if (step_active[STEP_MEAN_A]) begin
      mean_a <= product[31:24];
    end
    if (step_active[STEP_MEAN_B]) begin
      mean_b <= product[31:24];
    end
    if (step_active[STEP_SPREAD_A]) begin
      spread_a <= spread_now;
    end
    if (step_active[STEP_SPREAD_B]) begin
      spread_b <= spread_now;
    end
  end

  always_ff @(posedge clk) begin
    if (step_active[STEP_TOTAL_LOW]) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (close_segment[1:0] == 2'(slot)) begin
          old_slot <= read_stats[32*slot +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_active[STEP_DIFFERENCE]) begin
      mean_delta_a <= {1'b0, mean_a} - {1'b0, old_slot[7:0]};
      mean_delta_b <= {1'b0, mean_b} - {1'b0, old_slot[15:8]};
      spread_delta_a <= {1'b0, spread_a} - {1'b0, old_slot[21:16]};
      spread_delta_b <= {1'b0, spread_b} - {1'b0, old_slot[27:22]};
      old_flag <= old_slot[28];
      old_count <= old_slot[31:29];
    end
  end

  // a hysteresis count of 0 acts as 1
  assign limit = old_flag ? motion_clear : motion_set;
  assign count_plus = {1'b0, old_count} + 4'd1;

  always_ff @(posedge clk) begin
    if (step_active[STEP_COMPARE]) begin
      raw_moving <= mean_over(mean_delta_a, mean_threshold) | mean_over(mean_delta_b, mean_threshold)
                  | spread_over(spread_delta_a, spread_threshold) | spread_over(spread_delta_b, spread_threshold);
      limit_reached <= count_plus >= {1'b0, limit} || limit == 3'd0;
    end
  end

  assign differs = raw_moving ^ old_flag;
  assign new_flag = frame_has_prev && (differs && limit_reached ? raw_moving : old_flag);
  assign new_count = frame_has_prev && differs && !limit_reached ? count_plus[2:0] : 3'd0;
  assign new_slot = {new_count, new_flag, spread_b, spread_a, mean_b, mean_a};

  always_comb begin
    stats_write_word = read_stats;
    for (int slot = 0; slot < 4; slot++) begin
      if (close_segment[1:0] == 2'(slot)) begin
        stats_write_word[32*slot +: 32] = new_slot;
      end
    end
  end

  assign idle = ~valid1 & ~valid2 & ~close_busy & ~fetch_busy;

  // the checks start once the reset has acted, because the state before it is arbitrary
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Segments are at least 96 cycles apart, so these two state the engine's budget.
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(close_start && close_busy));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(segment_start && fetch_busy));

endmodule
