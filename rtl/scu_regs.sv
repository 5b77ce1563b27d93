module scu_regs (
  input  logic                hclk,
  input  logic                rst,
  input  logic                core_reset_n,

  input  logic                hsel,
  input  logic [11:0]         haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          htrans,
  input  logic [31:0]         hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,

  output logic                config_request,
  input  logic                config_acknowledge,
  output logic [3:0]          config_enable,
  output scu_pkg::frame_cfg_t config_frame,

  output logic                snapshot_request,
  input  logic                snapshot_acknowledge,
  input  logic [15:0][31:0]   held_counters,
  input  logic [3:0][3:0]     held_tags,
  input  logic [3:0]          held_active
);

  import scu_pkg::*;

  localparam logic [2:0] ENABLE = 3'd0;
  localparam logic [2:0] COMMIT = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] FRAME_HEIGHT = 3'd3;
  localparam logic [2:0] COST_WEIGHTS = 3'd4;
  localparam logic [2:0] SEAM_WEIGHTS = 3'd5;
  localparam logic [2:0] MOTION_THRESH = 3'd6;
  localparam logic [2:0] HYSTERESIS = 3'd7;

  // synchronizers
  logic config_acknowledge_seen;
  logic snapshot_acknowledge_seen;
  logic core_reset_n_seen;

  scu_sync u_config_acknowledge_sync (
    .clk     (hclk),
    .async_in(config_acknowledge),
    .sync_out(config_acknowledge_seen)
  );

  scu_sync u_snapshot_acknowledge_sync (
    .clk     (hclk),
    .async_in(snapshot_acknowledge),
    .sync_out(snapshot_acknowledge_seen)
  );

  scu_sync u_core_reset_sync (
    .clk     (hclk),
    .async_in(core_reset_n),
    .sync_out(core_reset_n_seen)
  );

  // data phase record
  // not reset, because an address phase taken during the fabric reset must be
  // carried out once the reset ends
  logic       phase_valid;
  logic       phase_write;
  logic       phase_legal;
  logic       phase_counter;
  logic [3:0] phase_index;

  logic address_legal;

  assign address_legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && (haddr[11:5] == 7'd0 || haddr[11:6] == 6'b000100);

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_valid <= hsel & htrans[1];
      phase_write <= hwrite;
      phase_legal <= address_legal;
      phase_counter <= haddr[8];
      phase_index <= haddr[5:2];
    end
  end

  // frame height check
  // the write data comes too late to decide ERROR in the first data cycle, so a
  // FRAME_HEIGHT write takes one wait state for the range check
  logic height_write;
  logic height_wait;
  logic height_checked;
  logic height_bad;
  logic error_second;

  assign height_write = phase_valid & phase_write & phase_legal & ~phase_counter & phase_index[2:0] == FRAME_HEIGHT;
  assign height_wait = height_write & ~height_checked & ~error_second;

  always_ff @(posedge hclk) begin
    if (rst) begin
      height_checked <= 1'b0;
    end else begin
      height_checked <= height_wait;
    end
  end

  always_ff @(posedge hclk) begin
    if (height_wait) begin
      height_bad <= hwdata[6:0] == 7'd0 || hwdata[6:0] > 7'(MAX_CELL_ROWS);
    end
  end

  // response
  // the second ERROR cycle is not reset, to avoid a reset cutting an ERROR
  // response in two
  always_comb begin
    hreadyout = 1'b1;
    hresp = 1'b0;
    if (error_second) begin
      hresp = 1'b1;
    end else if (rst) begin
      hreadyout = ~phase_valid;
    end else if (phase_valid & ~phase_legal | height_checked & height_bad) begin
      hreadyout = 1'b0;
      hresp = 1'b1;
    end else if (height_wait) begin
      hreadyout = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    error_second <= hresp & ~hreadyout;
  end

  // register writes
  logic write_strobe;
  logic commit;

  assign write_strobe = ~rst & phase_valid & phase_write & phase_legal & ~phase_counter & (phase_index[2:0] != FRAME_HEIGHT | height_checked & ~height_bad);
  assign commit = write_strobe & phase_index[2:0] == COMMIT;

  logic [3:0] enable;
  logic [6:0] frame_height;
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

  always_ff @(posedge hclk) begin
    if (rst) begin
      enable <= '0;
      frame_height <= FRAME_CFG_RESET.cell_rows;
      weight_difference <= FRAME_CFG_RESET.weight_difference;
      weight_edge <= FRAME_CFG_RESET.weight_edge;
      weight_motion <= FRAME_CFG_RESET.weight_motion;
      seam_step <= FRAME_CFG_RESET.seam_step;
      seam_temporal <= FRAME_CFG_RESET.seam_temporal;
      mean_threshold <= FRAME_CFG_RESET.mean_threshold;
      spread_threshold <= FRAME_CFG_RESET.spread_threshold;
      motion_set <= FRAME_CFG_RESET.motion_set;
      motion_clear <= FRAME_CFG_RESET.motion_clear;
      label_hysteresis <= FRAME_CFG_RESET.label_hysteresis;
    end else if (write_strobe) begin
      case (phase_index[2:0])
        ENABLE: begin
          enable <= hwdata[3:0];
        end
        FRAME_HEIGHT: begin
          frame_height <= hwdata[6:0];
        end
        COST_WEIGHTS: begin
          weight_difference <= hwdata[7:0];
          weight_edge <= hwdata[15:8];
          weight_motion <= hwdata[23:16];
        end
        SEAM_WEIGHTS: begin
          seam_step <= hwdata[7:0];
          seam_temporal <= hwdata[15:8];
        end
        MOTION_THRESH: begin
          mean_threshold <= hwdata[7:0];
          spread_threshold <= hwdata[13:8];
        end
        HYSTERESIS: begin
          motion_set <= hwdata[2:0];
          motion_clear <= hwdata[6:4];
          label_hysteresis <= hwdata[10:8];
        end
        default: begin
        end
      endcase
    end
  end

  // committed set, whose tag is the commit sequence number
  logic [3:0] committed_enable;
  frame_cfg_t committed;
  frame_cfg_t written;

  assign written = '{
    tag: committed.tag + 4'd1,
    cell_rows: frame_height,
    weight_difference: weight_difference,
    weight_edge: weight_edge,
    weight_motion: weight_motion,
    seam_step: seam_step,
    seam_temporal: seam_temporal,
    mean_threshold: mean_threshold,
    spread_threshold: spread_threshold,
    motion_set: motion_set,
    motion_clear: motion_clear,
    label_hysteresis: label_hysteresis
  };

  always_ff @(posedge hclk) begin
    if (rst) begin
      committed_enable <= '0;
      committed <= FRAME_CFG_RESET;
    end else if (commit) begin
      committed_enable <= enable;
      committed <= written;
    end
  end

  // core reset end
  logic core_reset_n_previous;
  logic core_reset_ended;

  always_ff @(posedge hclk) begin
    core_reset_n_previous <= core_reset_n_seen;
  end

  assign core_reset_ended = core_reset_n_seen & ~core_reset_n_previous;

  // configuration send
  logic send_pending;
  logic send_start;
  logic sending;

  assign send_start = ~rst & send_pending & ~config_request & ~config_acknowledge_seen;
  assign sending = send_pending | config_request | config_acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (rst) begin
      send_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      send_pending <= commit | core_reset_ended | send_pending & ~send_start;
      if (send_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_seen) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (send_start) begin
      config_enable <= committed_enable;
      config_frame <= committed;
    end
  end

  // counter snapshot
  logic              snapshot_load;
  logic              snapshot_valid;
  logic [15:0][31:0] snapshot_counters;
  logic [3:0][3:0]   snapshot_tags;
  logic [3:0]        snapshot_active;

  assign snapshot_load = ~rst & snapshot_request & snapshot_acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (rst) begin
      snapshot_request <= 1'b0;
      snapshot_valid <= 1'b0;
    end else if (snapshot_request) begin
      if (snapshot_acknowledge_seen) begin
        snapshot_request <= 1'b0;
        snapshot_valid <= 1'b1;
      end
    end else if (~snapshot_acknowledge_seen) begin
      snapshot_request <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (snapshot_load) begin
      snapshot_counters <= held_counters;
      snapshot_tags <= held_tags;
      snapshot_active <= held_active;
    end
  end

  // status
  // lane bits read as zero until the first refresh after the fabric reset
  logic [3:0]  applied;
  logic [10:0] status;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      applied[lane] = snapshot_valid & ~sending & snapshot_tags[lane] == committed.tag;
    end
  end

  assign status = {snapshot_valid, sending, ~core_reset_n_seen, snapshot_active & {4{snapshot_valid}}, applied};

  // read data
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    case (phase_index[2:0])
      ENABLE: begin
        register_data[3:0] = enable;
      end
      STATUS: begin
        register_data[10:0] = status;
      end
      FRAME_HEIGHT: begin
        register_data[6:0] = frame_height;
      end
      COST_WEIGHTS: begin
        register_data[23:0] = {weight_motion, weight_edge, weight_difference};
      end
      SEAM_WEIGHTS: begin
        register_data[15:0] = {seam_temporal, seam_step};
      end
      MOTION_THRESH: begin
        register_data[13:0] = {spread_threshold, mean_threshold};
      end
      HYSTERESIS: begin
        register_data[10:0] = {label_hysteresis, 1'b0, motion_clear, 1'b0, motion_set};
      end
      default: begin
      end
    endcase
  end

  assign hrdata = phase_counter ? snapshot_counters[phase_index] : register_data;

  // the checks start once the reset has acted, because the state before it is arbitrary
  logic checks_armed = 1'b0;

  always_ff @(posedge hclk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // invariants
  always_ff @(posedge hclk) begin
    if (checks_armed && send_start) begin
      send_copy_held: assert (!config_request && !config_acknowledge_seen);
    end
    if (checks_armed && snapshot_load) begin
      snapshot_on_request: assert (snapshot_request);
    end
    if (checks_armed && phase_valid && !phase_legal) begin
      error_never_okay: assert (hresp | ~hreadyout);
    end
    if (checks_armed && hresp) begin
      error_in_two_cycles: assert (~hreadyout | error_second);
    end
  end

endmodule
