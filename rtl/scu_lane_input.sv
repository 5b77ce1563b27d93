module scu_lane_input (
  input  logic                clk,
  input  logic                rst,
  input  logic                enable,
  input  scu_pkg::frame_cfg_t cfg,

  input  logic                pix_valid,
  input  logic                pix_sof,
  input  logic                pix_eol,
  input  logic [19:0]         pix_a,
  input  logic [19:0]         pix_b,
  output logic                pix_ready,

  input  logic                units_idle,
  input  logic                label_sent,
  input  logic [2:0]          frames_done,
  input  logic [12:0]         rows_written,

  output logic                pair_valid,
  output logic                pair_end,
  output logic [19:0]         pair_a,
  output logic [19:0]         pair_b,
  output logic [12:0]         pair_row,
  output logic                pair_row_first,
  output logic [3:0]          pair_segment,
  output logic                pair_segment_first,
  output logic                pair_segment_last,
  output logic [6:0]          pair_cell_row,
  output logic                pair_cell_row_first,
  output logic                pair_cell_row_last,
  output logic                pair_frame_last_row,

  output scu_pkg::frame_cfg_t frame_cfg,
  output logic                frame_has_prev,

  output logic                quiet,
  output logic                frame_taken,
  output logic                framing_error
);

  typedef struct packed {
    logic        sof;
    logic        eol;
    logic [19:0] a;
    logic [19:0] b;
  } entry_t;

  entry_t      incoming;
  entry_t      head;
  entry_t      second;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        push;
  logic        pop;
  logic        head_valid;

  logic        in_frame;
  logic        row_open;
  logic        error_counted;
  logic [6:0]  segment_column;
  logic [3:0]  segment;
  logic [12:0] row;
  logic [6:0]  cell_row;
  logic [5:0]  row_in_cell;

  logic [2:0]  frames_started;
  logic [2:0]  frames_earlier;
  logic [12:0] row_waiting;
  logic [6:0]  rows_outstanding;
  logic        row_counted;
  logic        row_dropped;
  logic        limit_ok;
  logic        order_ok;
  logic        idle_before;

  logic        prev_valid;
  logic [6:0]  prev_cell_rows;

  logic        column_last;
  logic        last_cell_row;
  logic        row_last;
  logic        flow_ok;
  logic        sof_ok;
  logic        start;
  logic        take;
  logic        stray;
  logic        sof_in_frame;
  logic        bad;
  logic        emit;
  logic        row_begin;
  logic        row_finish;
  logic        frame_finish;
  logic        abandon;
  logic        error_now;

  // two-entry buffer
  assign incoming = '{sof: pix_sof, eol: pix_eol, a: pix_a, b: pix_b};
  assign push = pix_valid & pix_ready;
  assign head_valid = fill != 2'd0;

  always_comb begin
    if (!enable) begin
      fill_next = 2'd0;
    end else begin
      fill_next = fill + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 2'd0;
      pix_ready <= 1'b0;
    end else begin
      fill <= fill_next;
      pix_ready <= enable & (fill_next != 2'd2);
    end
  end

  // A free entry takes the port's data whether or not a pair is offered, which keeps
  // the late valid out of the load enables.
  always_ff @(posedge clk) begin
    if (pop & fill[1]) begin
      head <= second;
    end else if (fill == 2'd0 | (fill == 2'd1 & pop)) begin
      head <= incoming;
    end
    if (!fill[1]) begin
      second <= incoming;
    end
  end

  // The last-row compare is registered and lags one cycle, which is safe because cell_row and
  // the copy change at least a row before the compare is next used.
  always_ff @(posedge clk) begin
    last_cell_row <= cell_row == frame_cfg.cell_rows - 7'd1;
  end

  // decision on the head pair
  assign row_last = row_in_cell == 6'd35 && last_cell_row;
  assign flow_ok = limit_ok & order_ok;
  assign sof_ok = flow_ok & idle_before & ~pair_valid & ~pair_end;

  assign sof_in_frame = enable & head_valid & head.sof & in_frame;
  assign start = enable & head_valid & head.sof & ~in_frame & sof_ok;
  assign take = start | (enable & head_valid & ~head.sof & in_frame & (row_open | flow_ok));
  assign stray = enable & head_valid & ~head.sof & ~in_frame;
  assign pop = take | stray;

  assign bad = take & (head.eol ^ column_last);
  assign emit = take & ~bad;
  assign row_begin = emit & ~row_open;
  assign row_finish = emit & head.eol;
  assign frame_finish = row_finish & row_last;

  // a broken frame still gets its end marker, also when only its sof pair was taken
  assign abandon = sof_in_frame | bad | (~enable & in_frame);
  assign error_now = sof_in_frame | bad | (stray & ~error_counted);

  // pair stream
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_end <= 1'b0;
    end else begin
      pair_valid <= emit;
      pair_end <= frame_finish | abandon;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pair_a <= head.a;
      pair_b <= head.b;
      pair_row <= row;
      pair_row_first <= ~row_open;
      pair_segment <= segment;
      pair_segment_first <= segment_column == 7'd0;
      pair_segment_last <= segment_column == 7'd95;
      pair_cell_row <= cell_row;
      pair_cell_row_first <= row_in_cell == 6'd0;
      pair_cell_row_last <= row_in_cell == 6'd35;
      pair_frame_last_row <= row_last;
    end
  end

  // frame position; column_last marks column 1535 as the next one
  always_ff @(posedge clk) begin
    if (rst | abandon | frame_finish) begin
      column_last <= 1'b0;
    end else if (emit) begin
      column_last <= !head.eol && segment == 4'd15 && segment_column == 7'd94;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | abandon | frame_finish) begin
      row_open <= 1'b0;
      segment_column <= 7'd0;
      segment <= 4'd0;
      row <= 13'd0;
      cell_row <= 7'd0;
      row_in_cell <= 6'd0;
    end else if (emit) begin
      row_open <= ~head.eol;
      if (head.eol) begin
        segment_column <= 7'd0;
        segment <= 4'd0;
        row <= row + 13'd1;
        if (row_in_cell == 6'd35) begin
          row_in_cell <= 6'd0;
          cell_row <= cell_row + 7'd1;
        end else begin
          row_in_cell <= row_in_cell + 6'd1;
        end
      end else if (segment_column == 7'd95) begin
        segment_column <= 7'd0;
        segment <= segment + 4'd1;
      end else begin
        segment_column <= segment_column + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      error_counted <= 1'b0;
    end else begin
      if (abandon | frame_finish) begin
        in_frame <= 1'b0;
      end else if (start) begin
        in_frame <= 1'b1;
      end
      if (error_now) begin
        error_counted <= 1'b1;
      end else if (frame_finish) begin
        error_counted <= 1'b0;
      end
    end
  end

  // flow control
  // The checks are registered, and the row count takes its row starts a cycle late, so the
  // limit lags two cycles. Every change that tightens the checks comes from a row start or
  // a frame end, and no row can start again within two cycles of either. The units are
  // idle for a sof when they were idle with an empty stream in the cycle before, since
  // nothing can reach them in between.
  // The port takes the first pair of a row into the buffer before the head counts that row,
  // so the head stops one row short of the limit to keep the count at the port within it.
  assign frames_earlier = frames_started - frames_done - {2'b0, in_frame};
  assign row_waiting = row_open ? row + 13'd1 : row;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_started <= 3'd0;
      rows_outstanding <= 7'd0;
      row_counted <= 1'b0;
      row_dropped <= 1'b0;
      limit_ok <= 1'b0;
      order_ok <= 1'b0;
      idle_before <= 1'b0;
    end else begin
      if (start) begin
        frames_started <= frames_started + 3'd1;
      end
      row_counted <= row_begin;
      row_dropped <= abandon & row_open;
      rows_outstanding <= rows_outstanding + {6'd0, row_counted} - {6'd0, label_sent} - {6'd0, row_dropped};
      limit_ok <= rows_outstanding < 7'(scu_pkg::ROW_LIMIT - 1);
      order_ok <= frames_earlier == 3'd0 || (frames_earlier == 3'd1 && rows_written > row_waiting);
      idle_before <= units_idle & ~pair_valid & ~pair_end;
    end
  end

  // frame configuration and previous frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cfg.tag <= 4'd0;
    end else if (start) begin
      frame_cfg <= cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_finish) begin
      prev_cell_rows <= frame_cfg.cell_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= 1'b0;
      frame_has_prev <= 1'b0;
    end else begin
      if (error_now) begin
        prev_valid <= 1'b0;
      end else if (frame_finish) begin
        prev_valid <= 1'b1;
      end else if (start && cfg.cell_rows != prev_cell_rows) begin
        prev_valid <= 1'b0;
      end
      if (start) begin
        frame_has_prev <= prev_valid && cfg.cell_rows == prev_cell_rows;
      end
    end
  end

  // status
  assign quiet = ~in_frame & ~pair_valid & ~pair_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_taken <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      frame_taken <= frame_finish;
      framing_error <= error_now;
    end
  end

  // the checks start once the reset has acted, because the state before it is arbitrary
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_armed) rows_outstanding <= 7'(scu_pkg::ROW_LIMIT));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !(label_sent && rows_outstanding == 7'd0));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) frames_earlier <= 3'd2);

endmodule
