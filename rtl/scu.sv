module scu #(
  parameter int SEAM_POSITIONS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hrst_n,

  input  logic        pix0_valid,
  output logic        pix0_ready,
  input  logic        pix0_sof,
  input  logic        pix0_eol,
  input  logic [19:0] pix0_a,
  input  logic [19:0] pix0_b,

  input  logic        pix1_valid,
  output logic        pix1_ready,
  input  logic        pix1_sof,
  input  logic        pix1_eol,
  input  logic [19:0] pix1_a,
  input  logic [19:0] pix1_b,

  input  logic        pix2_valid,
  output logic        pix2_ready,
  input  logic        pix2_sof,
  input  logic        pix2_eol,
  input  logic [19:0] pix2_a,
  input  logic [19:0] pix2_b,

  input  logic        pix3_valid,
  output logic        pix3_ready,
  input  logic        pix3_sof,
  input  logic        pix3_eol,
  input  logic [19:0] pix3_a,
  input  logic [19:0] pix3_b,

  output logic        label0_valid,
  input  logic        label0_ready,
  output logic        label0_sof,
  output logic        label0_eof,
  output logic [5:0]  label0_seam,

  output logic        label1_valid,
  input  logic        label1_ready,
  output logic        label1_sof,
  output logic        label1_eof,
  output logic [5:0]  label1_seam,

  output logic        label2_valid,
  input  logic        label2_ready,
  output logic        label2_sof,
  output logic        label2_eof,
  output logic [5:0]  label2_seam,

  output logic        label3_valid,
  input  logic        label3_ready,
  output logic        label3_sof,
  output logic        label3_eof,
  output logic [5:0]  label3_seam,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic fabric_reset;

  scu_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_pin(rst_n),
    .reset      (core_reset)
  );

  scu_reset_sync u_fabric_reset (
    .clk        (hclk),
    .reset_n_pin(hrst_n),
    .reset      (fabric_reset)
  );

  // register file
  logic                config_request;
  logic                config_acknowledge;
  logic [3:0]          config_enable;
  scu_pkg::frame_cfg_t config_frame;
  logic                snapshot_request;
  logic                snapshot_acknowledge;
  logic [15:0][31:0]   held_counters;
  logic [3:0][3:0]     held_tags;
  logic [3:0]          held_active;

  scu_regs u_regs (
    .hclk                (hclk),
    .rst                 (fabric_reset),
    .core_reset_n        (rst_n),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwdata              (ahb_hwdata),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hready              (ahb_hready),
    .hrdata              (ahb_hrdata),
    .hreadyout           (ahb_hreadyout),
    .hresp               (ahb_hresp),
    .config_request      (config_request),
    .config_acknowledge  (config_acknowledge),
    .config_enable       (config_enable),
    .config_frame        (config_frame),
    .snapshot_request    (snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .held_counters       (held_counters),
    .held_tags           (held_tags),
    .held_active         (held_active)
  );

  // core side of the crossings
  logic [3:0]          lane_enable;
  scu_pkg::frame_cfg_t lane_cfg;
  logic [3:0]          count_frame;
  logic [3:0]          count_label;
  logic [3:0]          count_stall;
  logic [3:0]          count_error;
  logic [3:0][3:0]     lane_tag;
  logic [3:0]          lane_active;

  scu_core_link u_core_link (
    .clk                 (clk),
    .rst                 (core_reset),
    .config_request      (config_request),
    .config_acknowledge  (config_acknowledge),
    .config_enable       (config_enable),
    .config_frame        (config_frame),
    .lane_enable         (lane_enable),
    .lane_cfg            (lane_cfg),
    .count_frame         (count_frame),
    .count_label         (count_label),
    .count_stall         (count_stall),
    .count_error         (count_error),
    .lane_tag            (lane_tag),
    .lane_active         (lane_active),
    .snapshot_request    (snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .held_counters       (held_counters),
    .held_tags           (held_tags),
    .held_active         (held_active)
  );

  // lanes
  scu_lane #(
    .POSITIONS(SEAM_POSITIONS)
  ) u_lane0 (
    .clk        (clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .lane_enable(lane_enable[0]),
    .cfg        (lane_cfg),
    .pix_valid  (pix0_valid),
    .pix_sof    (pix0_sof),
    .pix_eol    (pix0_eol),
    .pix_a      (pix0_a),
    .pix_b      (pix0_b),
    .pix_ready  (pix0_ready),
    .label_valid(label0_valid),
    .label_sof  (label0_sof),
    .label_eof  (label0_eof),
    .label_seam (label0_seam),
    .label_ready(label0_ready),
    .count_frame(count_frame[0]),
    .count_label(count_label[0]),
    .count_stall(count_stall[0]),
    .count_error(count_error[0]),
    .applied_tag(lane_tag[0]),
    .active     (lane_active[0])
  );

  scu_lane #(
    .POSITIONS(SEAM_POSITIONS)
  ) u_lane1 (
    .clk        (clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .lane_enable(lane_enable[1]),
    .cfg        (lane_cfg),
    .pix_valid  (pix1_valid),
    .pix_sof    (pix1_sof),
    .pix_eol    (pix1_eol),
    .pix_a      (pix1_a),
    .pix_b      (pix1_b),
    .pix_ready  (pix1_ready),
    .label_valid(label1_valid),
    .label_sof  (label1_sof),
    .label_eof  (label1_eof),
    .label_seam (label1_seam),
    .label_ready(label1_ready),
    .count_frame(count_frame[1]),
    .count_label(count_label[1]),
    .count_stall(count_stall[1]),
    .count_error(count_error[1]),
    .applied_tag(lane_tag[1]),
    .active     (lane_active[1])
  );

  scu_lane #(
    .POSITIONS(SEAM_POSITIONS)
  ) u_lane2 (
    .clk        (clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .lane_enable(lane_enable[2]),
    .cfg        (lane_cfg),
    .pix_valid  (pix2_valid),
    .pix_sof    (pix2_sof),
    .pix_eol    (pix2_eol),
    .pix_a      (pix2_a),
    .pix_b      (pix2_b),
    .pix_ready  (pix2_ready),
    .label_valid(label2_valid),
    .label_sof  (label2_sof),
    .label_eof  (label2_eof),
    .label_seam (label2_seam),
    .label_ready(label2_ready),
    .count_frame(count_frame[2]),
    .count_label(count_label[2]),
    .count_stall(count_stall[2]),
    .count_error(count_error[2]),
    .applied_tag(lane_tag[2]),
    .active     (lane_active[2])
  );

  scu_lane #(
    .POSITIONS(SEAM_POSITIONS)
  ) u_lane3 (
    .clk        (clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .lane_enable(lane_enable[3]),
    .cfg        (lane_cfg),
    .pix_valid  (pix3_valid),
    .pix_sof    (pix3_sof),
    .pix_eol    (pix3_eol),
    .pix_a      (pix3_a),
    .pix_b      (pix3_b),
    .pix_ready  (pix3_ready),
    .label_valid(label3_valid),
    .label_sof  (label3_sof),
    .label_eof  (label3_eof),
    .label_seam (label3_seam),
    .label_ready(label3_ready),
    .count_frame(count_frame[3]),
    .count_label(count_label[3]),
    .count_stall(count_stall[3]),
    .count_error(count_error[3]),
    .applied_tag(lane_tag[3]),
    .active     (lane_active[3])
  );

endmodule
