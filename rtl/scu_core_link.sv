module scu_core_link (
  input  logic                clk,
  input  logic                rst,

  input  logic                config_request,
  output logic                config_acknowledge,
  input  logic [3:0]          config_enable,
  input  scu_pkg::frame_cfg_t config_frame,
  output logic [3:0]          lane_enable,
  output scu_pkg::frame_cfg_t lane_cfg,

  input  logic [3:0]          count_frame,
  input  logic [3:0]          count_label,
  input  logic [3:0]          count_stall,
  input  logic [3:0]          count_error,
  input  logic [3:0][3:0]     lane_tag,
  input  logic [3:0]          lane_active,

  input  logic                snapshot_request,
  output logic                snapshot_acknowledge,
  output logic [15:0][31:0]   held_counters,
  output logic [3:0][3:0]     held_tags,
  output logic [3:0]          held_active
);

  import scu_pkg::*;

  // synchronizers
  logic config_request_seen;
  logic snapshot_request_seen;

  scu_sync u_config_request_sync (
    .clk     (clk),
    .async_in(config_request),
    .sync_out(config_request_seen)
  );

  scu_sync u_snapshot_request_sync (
    .clk     (clk),
    .async_in(snapshot_request),
    .sync_out(snapshot_request_seen)
  );

  // applied configuration
  logic config_load;

  assign config_load = ~rst & config_request_seen & ~config_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '0;
      lane_cfg <= FRAME_CFG_RESET;
    end else if (config_load) begin
      lane_enable <= config_enable;
      lane_cfg <= config_frame;
    end
  end

  // lane events
  // registered first, because they come from lanes across the die
  logic [15:0] event_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        event_seen[4 * lane] <= count_frame[lane];
        event_seen[4 * lane + 1] <= count_label[lane];
        event_seen[4 * lane + 2] <= count_stall[lane];
        event_seen[4 * lane + 3] <= count_error[lane];
      end
    end
  end

  // counters
  logic [15:0][31:0] counters;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (rst) begin
        counters[index] <= '0;
      end else if (event_seen[index]) begin
        counters[index] <= counters[index] + 32'd1;
      end
    end
  end

  // held copy for the snapshot
  logic snapshot_take;

  assign snapshot_take = ~rst & snapshot_request_seen & ~snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      held_counters <= counters;
      held_tags <= lane_tag;
      held_active <= lane_active;
    end
  end

  // the checks start once the reset has acted, because the state before it is arbitrary
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (checks_armed && config_load) begin
      config_on_new_request: assert (!config_acknowledge);
    end
    if (checks_armed && snapshot_take) begin
      held_copy_on_new_request: assert (!snapshot_acknowledge);
    end
  end

endmodule
