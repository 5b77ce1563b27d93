package scu_pkg;

  localparam int LANES = 4;
  localparam int COLUMNS = 1536;
  localparam int SEGMENT_COLUMNS = 96;
  localparam int SUBCELLS = 16;
  localparam int CELL_ROWS = 36;
  localparam int MAX_CELL_ROWS = 120;
  localparam int TRACE_DEPTH = 64;
  localparam int ROW_LIMIT = 96;

  // frame configuration, copied by a lane at sof
  typedef struct packed {
    logic [3:0] tag;
    logic [6:0] cell_rows;
    logic [7:0] weight_difference;
    logic [7:0] weight_edge;
    logic [7:0] weight_motion;
    logic [7:0] seam_step;
    logic [7:0] seam_temporal;
    logic [7:0] mean_threshold;
    logic [5:0] spread_threshold;
    logic [2:0] motion_set;
    logic [2:0] motion_clear;
    logic [2:0] label_hysteresis;
  } frame_cfg_t;

  // reset values of the frame configuration
  localparam frame_cfg_t FRAME_CFG_RESET = '{
    tag: 4'd0,
    cell_rows: 7'd120,
    weight_difference: 8'd16,
    weight_edge: 8'd8,
    weight_motion: 8'd64,
    seam_step: 8'd32,
    seam_temporal: 8'd4,
    mean_threshold: 8'd4,
    spread_threshold: 6'd3,
    motion_set: 3'd2,
    motion_clear: 3'd3,
    label_hysteresis: 3'd2
  };

endpackage
