module scu_traceback
  import scu_pkg::*;
#(
  parameter int POSITIONS = 48
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         row_valid,
  input  logic [5:0]   row_best,
  input  logic [127:0] row_survivors,
  input  logic         row_has_prev,
  input  logic [2:0]   row_label_hysteresis,
  input  logic         end_valid,

  input  logic         label_read,
  input  logic [10:0]  label_read_address,
  output logic         label_read_valid,
  output logic [35:0]  label_read_data,

  output logic         label_valid,
  output logic         label_sof,
  output logic         label_eof,
  output logic [5:0]   label_seam,
  input  logic         label_ready,

  output logic         label_sent,
  output logic [2:0]   frames_done,
  output logic [12:0]  rows_written,
  output logic         busy,

  output logic         surv_ce,
  output logic         surv_we,
  output logic [7:0]   surv_addr,
  output logic [127:0] surv_wdata,
  input  logic [127:0] surv_rdata,

  output logic         label_ce,
  output logic         label_we,
  output logic [10:0]  label_addr,
  output logic [38:0]  label_wdata,
  input  logic [38:0]  label_rdata
);

  // the input keeps rows taken less labels sent within ROW_LIMIT, and while row e
  // waits here at most e - TRACE_DEPTH labels of its frame can have been sent, so
  // the queue holds at most ROW_LIMIT - TRACE_DEPTH rows and two end markers.
  localparam int QUEUE_BOUND = ROW_LIMIT - TRACE_DEPTH + 2;
  localparam int QUEUE_DEPTH = 40;
  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic       frame_end;
    logic [5:0] best;
    logic       has_prev;
    logic [2:0] hysteresis;
  } queue_entry_t;

  typedef enum logic [1:0] {
    TRACE_IDLE,
    TRACE_RUN,
    TRACE_DONE
  } trace_state_t;

  typedef enum logic [2:0] {
    LABEL_IDLE,
    LABEL_LOAD,
    LABEL_WAIT,
    LABEL_UPDATE,
    LABEL_COMMIT
  } label_state_t;

  // row queue
  queue_entry_t queue [QUEUE_DEPTH];
  logic [5:0]   queue_write;
  logic [5:0]   queue_read;
  logic [5:0]   queue_count;
  queue_entry_t queue_head;
  logic         queue_pop;

  // survivor memory pointers
  logic [7:0] survivor_write;
  logic [7:0] row_address;

  // trace engine
  trace_state_t trace_state;
  logic [12:0]  frame_rows;
  logic [5:0]   last_best;
  logic [6:0]   issue_left;
  logic [6:0]   consume_left;
  logic [7:0]   read_address;
  logic [5:0]   trace_position;
  logic         trace_prime;
  logic         trace_flush;
  logic [12:0]  trace_row;
  logic [6:0]   trace_count;
  logic         trace_has_prev;
  logic [2:0]   trace_hysteresis;
  logic         read_grant;
  logic         read_delay1;
  logic         read_delay2;
  logic         word_valid;
  logic [2*POSITIONS-1:0] survivor_word;
  logic [1:0]   step;
  logic [5:0]   next_position;
  logic [6:0]   flush_count;

  // end of frame buffer
  logic [5:0] flush_buffer [TRACE_DEPTH];
  logic [5:0] buffer_index;
  logic       buffer_busy;

  // label stage
  label_state_t label_state;
  logic [12:0]  label_row;
  logic [6:0]   labels_left;
  logic [5:0]   label_index;
  logic         label_flush;
  logic         label_has_prev;
  logic [2:0]   label_limit;
  logic [5:0]   label_traced;
  logic [35:0]  label_word;
  logic [5:0]   label_result;
  logic [1:0]   label_slot;
  logic         label_last;
  logic         write_needed;
  logic         own_read;
  logic         own_write;
  logic         commit;
  logic         job_take;
  logic         frame_finish;

  // label hysteresis
  logic [5:0] old_label;
  logic [2:0] old_count;
  logic [3:0] count_plus;
  logic [3:0] limit;
  logic [8:0] new_entry;

  // label memory port
  logic       seam_delay1;
  logic       seam_delay2;
  logic       own_delay1;
  logic       own_delay2;
  logic       own_data_valid;
  logic       write_delay;
  logic [35:0] read_data;

  // label fifo
  logic [7:0] fifo_data [FIFO_DEPTH];
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] fifo_count;
  logic       fifo_push;
  logic       fifo_pop;

  // row queue
  // the pointers wrap at QUEUE_DEPTH, but the index is wider than the array, so the
  // read is guarded to keep synthesis from filling the unused codes with any value
  assign queue_head = queue_read < 6'(QUEUE_DEPTH) ? queue[queue_read] : '0;

  always_ff @(posedge clk) begin
    if (row_valid || end_valid) begin
      queue[queue_write] <= '{frame_end: end_valid, best: row_best, has_prev: row_has_prev,
                              hysteresis: row_label_hysteresis};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (row_valid || end_valid) begin
        queue_write <= queue_write == 6'(QUEUE_DEPTH - 1) ? '0 : queue_write + 6'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == 6'(QUEUE_DEPTH - 1) ? '0 : queue_read + 6'd1;
      end
      queue_count <= queue_count + {5'd0, row_valid || end_valid} - {5'd0, queue_pop};
    end
  end

  // survivor memory, writes first
  assign read_grant = trace_state == TRACE_RUN && issue_left != '0 && !row_valid;

  assign surv_ce = row_valid || read_grant;
  assign surv_we = row_valid;
  assign surv_addr = row_valid ? survivor_write : read_address;
  assign surv_wdata = row_survivors;

  always_ff @(posedge clk) begin
    if (rst) begin
      survivor_write <= '0;
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (row_valid) begin
        survivor_write <= survivor_write + 8'd1;
      end
      read_delay1 <= read_grant;
      read_delay2 <= read_delay1;
      word_valid <= read_delay2;
    end
  end

  always_ff @(posedge clk) begin
    survivor_word <= surv_rdata[2*POSITIONS-1:0];
  end

  // trace step
  // positions past POSITIONS - 1 never occur and select straight
  always_comb begin
    step = 2'd0;
    for (int index = 0; index < POSITIONS; index++) begin
      if (trace_position == 6'(index)) begin
        step = survivor_word[2*index +: 2];
      end
    end
  end

  always_comb begin
    next_position = trace_position;
    if (word_valid) begin
      if (step == 2'd1) begin
        next_position = trace_position - 6'd1;
      end else if (step == 2'd2) begin
        next_position = trace_position + 6'd1;
      end
    end
  end

  // queue head to the trace engine; an end marker with rows waits until the label
  // stage has finished reading the previous flush out of the buffer
  assign queue_pop = trace_state == TRACE_IDLE && queue_count != '0
                     && !(queue_head.frame_end && frame_rows != '0 && buffer_busy);
  assign flush_count = frame_rows >= 13'(TRACE_DEPTH) ? 7'(TRACE_DEPTH) : frame_rows[6:0];
  assign job_take = trace_state == TRACE_DONE && label_state == LABEL_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_state <= TRACE_IDLE;
      frame_rows <= '0;
      row_address <= '0;
      issue_left <= '0;
      consume_left <= '0;
      trace_prime <= 1'b0;
      buffer_busy <= 1'b0;
    end else begin
      if (queue_pop && !queue_head.frame_end) begin
        frame_rows <= frame_rows + 13'd1;
        row_address <= row_address + 8'd1;
        if (frame_rows >= 13'(TRACE_DEPTH)) begin
          trace_state <= TRACE_RUN;
          issue_left <= 7'(TRACE_DEPTH);
          consume_left <= 7'(TRACE_DEPTH);
        end
      end

      if (queue_pop && queue_head.frame_end) begin
        frame_rows <= '0;
        if (frame_rows == '0) begin
          trace_state <= TRACE_DONE;
        end else begin
          trace_state <= TRACE_RUN;
          issue_left <= flush_count - 7'd1;
          consume_left <= flush_count - 7'd1;
          trace_prime <= 1'b1;
          buffer_busy <= 1'b1;
        end
      end

      if (trace_state == TRACE_RUN) begin
        trace_prime <= 1'b0;
        if (read_grant) begin
          issue_left <= issue_left - 7'd1;
        end
        if (word_valid) begin
          consume_left <= consume_left - 7'd1;
        end
        if (!trace_prime && consume_left == '0) begin
          trace_state <= TRACE_DONE;
        end
      end

      if (job_take) begin
        trace_state <= TRACE_IDLE;
      end

      if (commit && label_last) begin
        buffer_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && !queue_head.frame_end) begin
      last_best <= queue_head.best;
      trace_has_prev <= queue_head.has_prev;
      trace_hysteresis <= queue_head.hysteresis;
      trace_position <= queue_head.best;
      read_address <= row_address;
      trace_flush <= 1'b0;
      trace_row <= frame_rows - 13'(TRACE_DEPTH);
    end else if (queue_pop) begin
      trace_position <= last_best;
      read_address <= row_address - 8'd1;
      trace_flush <= 1'b1;
      trace_row <= frame_rows - 13'(flush_count);
      trace_count <= flush_count;
      buffer_index <= 6'(flush_count - 7'd1);
    end else if (trace_state == TRACE_RUN) begin
      trace_position <= next_position;
      if (read_grant) begin
        read_address <= read_address - 8'd1;
      end
      // the first flush entry is the best end itself, written before any word returns
      if (trace_flush && (trace_prime || word_valid)) begin
        flush_buffer[buffer_index] <= next_position;
        buffer_index <= buffer_index - 6'd1;
      end
    end
  end

  // label stage
  assign label_slot = label_row[1:0];
  assign label_last = label_flush && labels_left == 7'd1;
  assign write_needed = label_slot == 2'd3 || label_last;
  assign own_read = label_state == LABEL_LOAD && label_slot == 2'd0 && label_has_prev;
  assign own_write = label_state == LABEL_COMMIT && write_needed && fifo_count != 3'(FIFO_DEPTH);
  assign commit = label_state == LABEL_COMMIT && fifo_count != 3'(FIFO_DEPTH)
                  && !(write_needed && label_read);
  assign frame_finish = (commit && label_last) || (job_take && trace_flush && trace_count == '0);

  always_comb begin
    old_label = '0;
    old_count = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (label_slot == 2'(slot)) begin
        old_label = label_word[9*slot +: 6];
        old_count = label_word[9*slot + 6 +: 3];
      end
    end
  end
  assign count_plus = {1'b0, old_count} + 4'd1;
  assign limit = label_limit == 3'd0 ? 4'd1 : {1'b0, label_limit};

  always_comb begin
    if (!label_has_prev) begin
      new_entry = {3'd0, label_traced};
    end else if (label_traced == old_label) begin
      new_entry = {3'd0, old_label};
    end else if (count_plus >= limit) begin
      new_entry = {3'd0, label_traced};
    end else begin
      new_entry = {count_plus[2:0], old_label};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      label_state <= LABEL_IDLE;
    end else begin
      if (label_state == LABEL_IDLE) begin
        if (job_take && !(trace_flush && trace_count == '0)) begin
          label_state <= LABEL_LOAD;
        end
      end else if (label_state == LABEL_LOAD) begin
        if (!own_read) begin
          label_state <= LABEL_UPDATE;
        end else if (!label_read) begin
          label_state <= LABEL_WAIT;
        end
      end else if (label_state == LABEL_WAIT) begin
        if (own_data_valid) begin
          label_state <= LABEL_UPDATE;
        end
      end else if (label_state == LABEL_UPDATE) begin
        label_state <= LABEL_COMMIT;
      end else if (commit) begin
        label_state <= labels_left == 7'd1 ? LABEL_IDLE : LABEL_LOAD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      label_row <= trace_row;
      labels_left <= trace_flush ? trace_count : 7'd1;
      label_index <= '0;
      label_flush <= trace_flush;
      label_has_prev <= trace_has_prev;
      label_limit <= trace_hysteresis;
      label_traced <= trace_position;
    end
    if (label_state == LABEL_LOAD) begin
      if (label_flush) begin
        label_traced <= flush_buffer[label_index];
      end
      if (label_slot == 2'd0 && !label_has_prev) begin
        label_word <= '0;
      end
    end
    if (label_state == LABEL_WAIT && own_data_valid) begin
      label_word <= read_data;
    end
    if (label_state == LABEL_UPDATE) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (label_slot == 2'(slot)) begin
          label_word[9*slot +: 9] <= new_entry;
        end
      end
      label_result <= new_entry[5:0];
    end
    if (commit) begin
      label_row <= label_row + 13'd1;
      labels_left <= labels_left - 7'd1;
      label_index <= label_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_done <= '0;
      rows_written <= '0;
    end else begin
      if (frame_finish) begin
        frames_done <= frames_done + 3'd1;
        rows_written <= '0;
      end else if (commit && write_needed) begin
        rows_written <= label_row + 13'd1;
      end
    end
  end

  // label memory, seam reads first
  assign label_ce = label_read || own_read || own_write;
  assign label_we = !label_read && own_write;
  assign label_addr = label_read ? label_read_address : label_row[12:2];
  assign label_wdata = {3'd0, label_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      seam_delay1 <= 1'b0;
      seam_delay2 <= 1'b0;
      label_read_valid <= 1'b0;
      own_delay1 <= 1'b0;
      own_delay2 <= 1'b0;
      own_data_valid <= 1'b0;
      write_delay <= 1'b0;
    end else begin
      seam_delay1 <= label_read;
      seam_delay2 <= seam_delay1;
      label_read_valid <= seam_delay2;
      own_delay1 <= own_read && !label_read;
      own_delay2 <= own_delay1;
      own_data_valid <= own_delay2;
      write_delay <= label_we;
    end
  end

  always_ff @(posedge clk) begin
    if (seam_delay2 || own_delay2) begin
      read_data <= label_rdata[35:0];
    end
  end

  assign label_read_data = read_data;

  // label fifo and output register
  assign fifo_push = commit;
  assign fifo_pop = fifo_count != '0 && (!label_valid || label_ready);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= {label_result, label_row == '0, label_last};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      label_valid <= 1'b0;
      label_sof <= 1'b0;
      label_eof <= 1'b0;
      label_seam <= '0;
      label_sent <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
        {label_seam, label_sof, label_eof} <= fifo_data[fifo_read];
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
      if (fifo_pop) begin
        label_valid <= 1'b1;
      end else if (label_ready) begin
        label_valid <= 1'b0;
      end
      label_sent <= label_valid && label_ready;
    end
  end

  assign busy = queue_count != '0 || trace_state != TRACE_IDLE || label_state != LABEL_IDLE
                || fifo_count != '0 || label_valid || row_valid || end_valid || label_read
                || seam_delay1 || seam_delay2 || write_delay;

  // the checks start once the reset has acted, because the state before it is arbitrary
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // internal invariants
  queue_bound: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    queue_count <= 6'(QUEUE_BOUND));
  survivor_read_written: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !read_grant || (survivor_write - read_address != 8'd0 && survivor_write - read_address <= 8'd128));
  trace_in_range: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !word_valid || 7'(next_position) < 7'(POSITIONS));
  fifo_no_overflow: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !fifo_push || fifo_count != 3'(FIFO_DEPTH));
  one_result: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(row_valid && end_valid));

endmodule
