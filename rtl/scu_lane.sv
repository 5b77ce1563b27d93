module scu_lane #(
  parameter int POSITIONS = 48
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                lane_enable,
  input  scu_pkg::frame_cfg_t cfg,

  input  logic                pix_valid,
  input  logic                pix_sof,
  input  logic                pix_eol,
  input  logic [19:0]         pix_a,
  input  logic [19:0]         pix_b,
  output logic                pix_ready,

  output logic                label_valid,
  output logic                label_sof,
  output logic                label_eof,
  output logic [5:0]          label_seam,
  input  logic                label_ready,

  output logic                count_frame,
  output logic                count_label,
  output logic                count_stall,
  output logic                count_error,
  output logic [3:0]          applied_tag,
  output logic                active
);

  typedef enum logic [1:0] {
    LANE_OFF,
    LANE_RESTART,
    LANE_RUN,
    LANE_FLUSH
  } lane_state_t;

  lane_state_t         state;
  logic [1:0]          restart_count;
  logic                quiet_before;
  logic                all_quiet;
  logic                gate_enable;
  logic                gated_clk;
  logic                unit_reset;

  // the frame height of the copy is used inside the input unit only
  /* verilator lint_off UNUSEDSIGNAL */
  scu_pkg::frame_cfg_t frame_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                frame_has_prev;
  logic                input_quiet;
  logic                units_idle;

  logic                pair_valid;
  logic                pair_end;
  logic [19:0]         pair_a;
  logic [19:0]         pair_b;
  logic [12:0]         pair_row;
  logic                pair_row_first;
  logic [3:0]          pair_segment;
  logic                pair_segment_first;
  logic                pair_segment_last;
  logic [6:0]          pair_cell_row;
  logic                pair_cell_row_first;
  logic                pair_cell_row_last;
  logic                pair_frame_last_row;
  logic                pair_moving;

  logic                background_idle;
  logic                stats0_ce;
  logic                stats0_we;
  logic [7:0]          stats0_addr;
  logic [127:0]        stats0_wdata;
  logic [127:0]        stats0_rdata;
  logic                stats1_ce;
  logic                stats1_we;
  logic [7:0]          stats1_addr;
  logic [127:0]        stats1_wdata;
  logic [127:0]        stats1_rdata;

  logic                cost_idle;
  logic                row_start;
  logic [12:0]         row_start_row;
  logic                bin_valid;
  logic [14:0]         bin_cost;
  logic [5:0]          bin_position;
  logic [12:0]         bin_row;
  logic                frame_end;

  logic                seam_idle;
  logic                label_read;
  logic [10:0]         label_read_address;
  logic                label_read_valid;
  logic [35:0]         label_read_data;
  logic                row_valid;
  logic [5:0]          row_best;
  logic [127:0]        row_survivors;
  logic                row_has_prev;
  logic [2:0]          row_label_hysteresis;
  logic                end_valid;

  logic                label_sent;
  logic [2:0]          frames_done;
  logic [12:0]         rows_written;
  logic                traceback_busy;
  logic                surv_ce;
  logic                surv_we;
  logic [7:0]          surv_addr;
  logic [127:0]        surv_wdata;
  logic [127:0]        surv_rdata;
  logic                label_ce;
  logic                label_we;
  logic [10:0]         label_addr;
  logic [38:0]         label_wdata;
  logic [38:0]         label_rdata;

  // enable, flush and restart on the ungated clock
  assign all_quiet = input_quiet & cost_idle & background_idle & seam_idle & ~traceback_busy;

  // The flush ends after two quiet cycles in a row, which covers the cycle in which the
  // end marker passes from the seam unit to the traceback.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LANE_OFF;
      restart_count <= 2'd0;
      quiet_before <= 1'b0;
    end else begin
      quiet_before <= all_quiet;
      case (state)
        LANE_OFF: begin
          if (lane_enable) begin
            state <= LANE_RESTART;
            restart_count <= 2'd3;
          end
        end
        LANE_RESTART: begin
          if (restart_count == 2'd0) begin
            state <= LANE_RUN;
          end
          restart_count <= restart_count - 2'd1;
        end
        LANE_RUN: begin
          if (!lane_enable) begin
            state <= LANE_FLUSH;
          end
        end
        default: begin
          if (all_quiet & quiet_before) begin
            if (lane_enable) begin
              state <= LANE_RESTART;
              restart_count <= 2'd3;
            end else begin
              state <= LANE_OFF;
            end
          end
        end
      endcase
    end
  end

  assign unit_reset = rst | (state == LANE_RESTART);
  assign gate_enable = rst | (state != LANE_OFF) | traceback_busy;
  assign active = state == LANE_RUN || state == LANE_RESTART;

  scu_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // units
  assign units_idle = cost_idle & background_idle & seam_idle;

  scu_lane_input u_input (
    .clk                (gated_clk),
    .rst                (unit_reset),
    .enable             (state == LANE_RUN),
    .cfg                (cfg),
    .pix_valid          (pix_valid),
    .pix_sof            (pix_sof),
    .pix_eol            (pix_eol),
    .pix_a              (pix_a),
    .pix_b              (pix_b),
    .pix_ready          (pix_ready),
    .units_idle         (units_idle),
    .label_sent         (label_sent),
    .frames_done        (frames_done),
    .rows_written       (rows_written),
    .pair_valid         (pair_valid),
    .pair_end           (pair_end),
    .pair_a             (pair_a),
    .pair_b             (pair_b),
    .pair_row           (pair_row),
    .pair_row_first     (pair_row_first),
    .pair_segment       (pair_segment),
    .pair_segment_first (pair_segment_first),
    .pair_segment_last  (pair_segment_last),
    .pair_cell_row      (pair_cell_row),
    .pair_cell_row_first(pair_cell_row_first),
    .pair_cell_row_last (pair_cell_row_last),
    .pair_frame_last_row(pair_frame_last_row),
    .frame_cfg          (frame_cfg),
    .frame_has_prev     (frame_has_prev),
    .quiet              (input_quiet),
    .frame_taken        (count_frame),
    .framing_error      (count_error)
  );

  scu_background u_background (
    .clk                (gated_clk),
    .rst                (unit_reset),
    .frame_has_prev     (frame_has_prev),
    .mean_threshold     (frame_cfg.mean_threshold),
    .spread_threshold   (frame_cfg.spread_threshold),
    .motion_set         (frame_cfg.motion_set),
    .motion_clear       (frame_cfg.motion_clear),
    .pair_valid         (pair_valid),
    .pair_luma_a        (pair_a[9:0]),
    .pair_luma_b        (pair_b[9:0]),
    .pair_segment       (pair_segment),
    .pair_segment_first (pair_segment_first),
    .pair_segment_last  (pair_segment_last),
    .pair_cell_row      (pair_cell_row),
    .pair_cell_row_first(pair_cell_row_first),
    .pair_cell_row_last (pair_cell_row_last),
    .pair_frame_last_row(pair_frame_last_row),
    .pair_moving        (pair_moving),
    .idle               (background_idle),
    .stats0_ce          (stats0_ce),
    .stats0_we          (stats0_we),
    .stats0_addr        (stats0_addr),
    .stats0_wdata       (stats0_wdata),
    .stats0_rdata       (stats0_rdata),
    .stats1_ce          (stats1_ce),
    .stats1_we          (stats1_we),
    .stats1_addr        (stats1_addr),
    .stats1_wdata       (stats1_wdata),
    .stats1_rdata       (stats1_rdata)
  );

  scu_cost #(
    .POSITIONS(POSITIONS)
  ) u_cost (
    .clk              (gated_clk),
    .rst              (unit_reset),
    .weight_difference(frame_cfg.weight_difference),
    .weight_edge      (frame_cfg.weight_edge),
    .weight_motion    (frame_cfg.weight_motion),
    .pair_valid       (pair_valid),
    .pair_end         (pair_end),
    .pair_a           (pair_a),
    .pair_b           (pair_b),
    .pair_row         (pair_row),
    .pair_row_first   (pair_row_first),
    .pair_moving      (pair_moving),
    .row_start        (row_start),
    .row_start_row    (row_start_row),
    .bin_valid        (bin_valid),
    .bin_cost         (bin_cost),
    .bin_position     (bin_position),
    .bin_row          (bin_row),
    .frame_end        (frame_end),
    .idle             (cost_idle)
  );

  scu_seam #(
    .POSITIONS(POSITIONS)
  ) u_seam (
    .clk                 (gated_clk),
    .rst                 (unit_reset),
    .seam_step           (frame_cfg.seam_step),
    .seam_temporal       (frame_cfg.seam_temporal),
    .frame_has_prev      (frame_has_prev),
    .label_hysteresis    (frame_cfg.label_hysteresis),
    .row_start           (row_start),
    .row_start_row       (row_start_row),
    .bin_valid           (bin_valid),
    .bin_cost            (bin_cost),
    .bin_position        (bin_position),
    .bin_row             (bin_row),
    .frame_end           (frame_end),
    .idle                (seam_idle),
    .label_read          (label_read),
    .label_read_address  (label_read_address),
    .label_read_valid    (label_read_valid),
    .label_read_data     (label_read_data),
    .row_valid           (row_valid),
    .row_best            (row_best),
    .row_survivors       (row_survivors),
    .row_has_prev        (row_has_prev),
    .row_label_hysteresis(row_label_hysteresis),
    .end_valid           (end_valid)
  );

  scu_traceback #(
    .POSITIONS(POSITIONS)
  ) u_traceback (
    .clk                 (gated_clk),
    .rst                 (unit_reset),
    .row_valid           (row_valid),
    .row_best            (row_best),
    .row_survivors       (row_survivors),
    .row_has_prev        (row_has_prev),
    .row_label_hysteresis(row_label_hysteresis),
    .end_valid           (end_valid),
    .label_read          (label_read),
    .label_read_address  (label_read_address),
    .label_read_valid    (label_read_valid),
    .label_read_data     (label_read_data),
    .label_valid         (label_valid),
    .label_sof           (label_sof),
    .label_eof           (label_eof),
    .label_seam          (label_seam),
    .label_ready         (label_ready),
    .label_sent          (label_sent),
    .frames_done         (frames_done),
    .rows_written        (rows_written),
    .busy                (traceback_busy),
    .surv_ce             (surv_ce),
    .surv_we             (surv_we),
    .surv_addr           (surv_addr),
    .surv_wdata          (surv_wdata),
    .surv_rdata          (surv_rdata),
    .label_ce            (label_ce),
    .label_we            (label_we),
    .label_addr          (label_addr),
    .label_wdata         (label_wdata),
    .label_rdata         (label_rdata)
  );

  // memories
  scu_sram_256x128 u_stats0 (
    .clk    (gated_clk),
    .scan_en(scan_en),
    .ce     (stats0_ce),
    .we     (stats0_we),
    .addr   (stats0_addr),
    .wdata  (stats0_wdata),
    .rdata  (stats0_rdata)
  );

  scu_sram_256x128 u_stats1 (
    .clk    (gated_clk),
    .scan_en(scan_en),
    .ce     (stats1_ce),
    .we     (stats1_we),
    .addr   (stats1_addr),
    .wdata  (stats1_wdata),
    .rdata  (stats1_rdata)
  );

  scu_sram_256x128 u_survivor (
    .clk    (gated_clk),
    .scan_en(scan_en),
    .ce     (surv_ce),
    .we     (surv_we),
    .addr   (surv_addr),
    .wdata  (surv_wdata),
    .rdata  (surv_rdata)
  );

  scu_sram_2048x39 u_labels (
    .clk    (gated_clk),
    .scan_en(scan_en),
    .ce     (label_ce),
    .we     (label_we),
    .addr   (label_addr),
    .wdata  (label_wdata),
    .rdata  (label_rdata)
  );

  // counter pulses
  assign count_label = label_valid & label_ready;
  assign count_stall = pix_valid & ~pix_ready;
  assign applied_tag = frame_cfg.tag;

  // the checks start once the reset has acted, because the state before it is arbitrary
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // the gate never closes on a pending pulse or an open pixel port
  assert property (@(posedge clk) disable iff (rst || !checks_armed) gate_enable || !(count_frame || count_error || pix_ready));

endmodule
