module scu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int COLUMNS = 1536;
  localparam int ROW_TIME = 1536;
  localparam int ROW_LIMIT = 96;
  localparam int MAX_ROWS = 4320;
  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_NODES = 512;
  localparam int MAX_FRAMES = 64;
  localparam int RESULT_SLOTS = 1024;
  localparam int RING = 4096;
  localparam int COUNTERS = 16;
  localparam int STATUS_LOG = 16384;

  localparam logic [31:0] ROOT_PARENT = 32'hFFFF_FFFF;
  localparam logic [31:0] ANY_PARENT = 32'hFFFF_FFFE;
  localparam int TRUNCATED = 1;
  localparam int EVENT = 2;
  localparam int CHOICE = 4;
  localparam int CHOICE_NEW = 8;

  localparam int NO_ERROR = 0;
  localparam int EOL_EARLY = 1;
  localparam int EOL_MISSING = 2;
  localparam int SOF_INSIDE = 3;

  localparam int GATE = 0;
  localparam int SEND = 1;
  localparam int STRAY = 2;
  localparam int DONE = 3;

  localparam logic [11:0] ENABLE = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAME_HEIGHT = 12'h00C;
  localparam logic [11:0] COST_WEIGHTS = 12'h010;
  localparam logic [11:0] SEAM_WEIGHTS = 12'h014;
  localparam logic [11:0] MOTION_THRESH = 12'h018;
  localparam logic [11:0] HYSTERESIS = 12'h01C;
  localparam logic [11:0] COUNTER_BASE = 12'h100;

  localparam logic [31:0] DUMMY_BASE = 32'h0000_1000;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // A read may show counters this old: a refresh, plus a sof or a framing error that
  // waits up to 64 cycles in the input buffer before the lane acts on it.
  localparam realtime SNAPSHOT_AGE = 160.0;
  localparam int FOREVER = 32'h7FFF_FFFF;


  // clocks and resets
  real clk_period;
  int clk_high_ps;
  int clk_low_ps;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit clk_running = 1'b1;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.941;
    end
    clk_high_ps = int'(clk_period * 1000.0) / 2;
    clk_low_ps = int'(clk_period * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0);
      clk = clk_running;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #0.938 hclk = ~hclk;
    end
  end

  // design ports
  logic [LANES-1:0] pix_valid = '0;
  logic [LANES-1:0] pix_sof = '0;
  logic [LANES-1:0] pix_eol = '0;
  logic [LANES-1:0][19:0] pix_a = '0;
  logic [LANES-1:0][19:0] pix_b = '0;
  wire [LANES-1:0] pix_ready;
  wire [LANES-1:0] label_valid;
  wire [LANES-1:0] label_sof;
  wire [LANES-1:0] label_eof;
  wire [5:0] label_seam [LANES];
  logic [LANES-1:0] label_ready = '0;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  scu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .pix0_valid   (pix_valid[0]),
    .pix0_ready   (pix_ready[0]),
    .pix0_sof     (pix_sof[0]),
    .pix0_eol     (pix_eol[0]),
    .pix0_a       (pix_a[0]),
    .pix0_b       (pix_b[0]),
    .pix1_valid   (pix_valid[1]),
    .pix1_ready   (pix_ready[1]),
    .pix1_sof     (pix_sof[1]),
    .pix1_eol     (pix_eol[1]),
    .pix1_a       (pix_a[1]),
    .pix1_b       (pix_b[1]),
    .pix2_valid   (pix_valid[2]),
    .pix2_ready   (pix_ready[2]),
    .pix2_sof     (pix_sof[2]),
    .pix2_eol     (pix_eol[2]),
    .pix2_a       (pix_a[2]),
    .pix2_b       (pix_b[2]),
    .pix3_valid   (pix_valid[3]),
    .pix3_ready   (pix_ready[3]),
    .pix3_sof     (pix_sof[3]),
    .pix3_eol     (pix_eol[3]),
    .pix3_a       (pix_a[3]),
    .pix3_b       (pix_b[3]),
    .label0_valid (label_valid[0]),
    .label0_ready (label_ready[0]),
    .label0_sof   (label_sof[0]),
    .label0_eof   (label_eof[0]),
    .label0_seam  (label_seam[0]),
    .label1_valid (label_valid[1]),
    .label1_ready (label_ready[1]),
    .label1_sof   (label_sof[1]),
    .label1_eof   (label_eof[1]),
    .label1_seam  (label_seam[1]),
    .label2_valid (label_valid[2]),
    .label2_ready (label_ready[2]),
    .label2_sof   (label_sof[2]),
    .label2_eof   (label_eof[2]),
    .label2_seam  (label_seam[2]),
    .label3_valid (label_valid[3]),
    .label3_ready (label_ready[3]),
    .label3_sof   (label_sof[3]),
    .label3_eof   (label_eof[3]),
    .label3_seam  (label_seam[3]),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // run selection and failure
  string test_name;
  int seed;
  bit failed = 1'b0;
  int cycle = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0t)", message, test_name, $realtime);
      $finish;
    end
  endtask

  // expected results
  logic [31:0] case_word [CASE_WORDS];
  int scene_seed;
  int plan_base [LANES];
  int plan_total [LANES];
  int node_base [LANES][MAX_NODES];
  int node_total [LANES];

  function automatic int word(input int index);
    return int'(case_word[index]);
  endfunction

  function automatic int param(input int index);
    return word(word(5) + index);
  endfunction

  function automatic int config_word(input int index, input int field);
    return word(word(3) + 5 * index + field);
  endfunction

  function automatic int plan_field(input int lane, input int frame, input int field);
    return word(plan_base[lane] + 8 * frame + field);
  endfunction

  function automatic int node_field(input int lane, input int node, input int field);
    return word(node_base[lane][node] + field);
  endfunction

  function automatic int node_frame(input int lane, input int node);
    return node_field(lane, node, 0);
  endfunction

  function automatic int node_count(input int lane, input int node);
    return node_field(lane, node, 5);
  endfunction

  function automatic logic [7:0] node_label(input int lane, input int node, input int row);
    return case_word[node_base[lane][node] + 6 + row][7:0];
  endfunction

  task automatic load_case();
    string folder;
    string path;
    int position;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    path = {folder, "/", test_name, ".hex"};
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_word[index] = '0;
    end
    $readmemh(path, case_word);
    if (word(0) != 1 || word(14) == 0) begin
      fail({"cannot read ", path});
    end
    scene_seed = word(1);
    for (int k = 0; k < LANES; k++) begin
      plan_total[k] = word(word(6 + k));
      plan_base[k] = word(6 + k) + 1;
      node_total[k] = word(word(10 + k));
      position = word(10 + k) + 1;
      for (int node = 0; node < node_total[k]; node++) begin
        node_base[k][node] = position;
        position += 6 + word(position + 5);
      end
    end
  endtask

  // test scene
  function automatic logic [31:0] hash32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic void scene(input int lane, input int frame, input int row, input int col,
                                output logic [19:0] word_a, output logic [19:0] word_b);
    logic [31:0] key;
    int luma_a;
    int chroma_a;
    int luma_b;
    int chroma_b;
    int corridor;
    int box_row;
    int box_col;
    key = hash32((32'(scene_seed) << 24) ^ (32'(lane) << 22) ^ (32'(row) << 11) ^ 32'(col));
    luma_a = ((col >> 2) + (row >> 1) + int'(key & 63)) & 1023;
    chroma_a = (512 + ((col ^ row) & 127)) & 1023;
    corridor = 200 + ((3 * row + 150 * lane + 37 * scene_seed + 40 * frame) % 1100);
    if (col - corridor < 64 && corridor - col < 64) begin
      luma_b = luma_a;
      chroma_b = chroma_a;
    end else begin
      luma_b = (luma_a + 64 + int'((key >> 8) & 255)) & 1023;
      chroma_b = chroma_a ^ int'((key >> 16) & 63);
    end
    box_row = (29 * frame + 7 * lane) % 64;
    box_col = (150 * frame + 300 * lane) % 1300;
    if (row >= box_row && row < box_row + 40 && col >= box_col && col < box_col + 200) begin
      luma_a = 1000 - int'(key & 31);
      luma_b = luma_a;
      chroma_a = 512;
      chroma_b = 512;
    end
    word_a = {10'(chroma_a), 10'(luma_a)};
    word_b = {10'(chroma_b), 10'(luma_b)};
  endfunction

  // reset tracking on the core clock
  int core_fall_edges = FOREVER;
  int core_rise_edges = FOREVER;
  bit core_reset_seen = 1'b0;
  bit fabric_reset_seen = 1'b0;
  int stall_tolerance = 0;

  function automatic bit core_quiet_window();
    return (!rst_n && core_fall_edges >= 4) || (rst_n && core_rise_edges < 3);
  endfunction

  function automatic bit core_counting();
    return rst_n && core_rise_edges >= 3;
  endfunction

  // counter model, index 4 x lane + (frames, labels, stalls, errors)
  int unsigned counter_model [COUNTERS];
  int counter_epoch = 0;
  realtime ring_time [RING];
  int ring_epoch [RING];
  int unsigned ring_value [RING][COUNTERS];
  int ring_next = 0;
  int ring_filled = 0;
  realtime blackout_start = 0.0;
  realtime blackout_end = 0.0;
  bit blackout_active = 1'b1;

  function automatic void ring_push();
    ring_time[ring_next] = $realtime;
    ring_epoch[ring_next] = counter_epoch;
    for (int index = 0; index < COUNTERS; index++) begin
      ring_value[ring_next][index] = counter_model[index];
    end
    ring_next = (ring_next + 1) % RING;
    if (ring_filled < RING) begin
      ring_filled++;
    end
  endfunction

  function automatic void blackout_begin();
    if (!blackout_active) begin
      blackout_start = $realtime;
    end
    blackout_active = 1'b1;
  endfunction

  function automatic void blackout_finish(input realtime settle);
    blackout_active = 1'b0;
    blackout_end = $realtime + settle;
  endfunction

  function automatic bit counter_held(input int index, input int unsigned value);
    realtime earliest;
    int epochs;
    int epoch_id [8];
    longint low [8];
    longint high [8];
    int slot;
    int tolerance;
    int position;
    earliest = $realtime - SNAPSHOT_AGE;
    if (blackout_active || blackout_end > $realtime - 2 * SNAPSHOT_AGE) begin
      if (blackout_start - SNAPSHOT_AGE < earliest) begin
        earliest = blackout_start - SNAPSHOT_AGE;
      end
    end
    tolerance = index % 4 == 2 ? stall_tolerance : 0;
    epochs = 1;
    epoch_id[0] = counter_epoch;
    low[0] = counter_model[index];
    high[0] = counter_model[index];
    position = ring_next;
    for (int step = 0; step < ring_filled; step++) begin
      position = (position + RING - 1) % RING;
      slot = -1;
      for (int e = 0; e < epochs; e++) begin
        if (epoch_id[e] == ring_epoch[position]) begin
          slot = e;
        end
      end
      if (slot < 0 && epochs < 8) begin
        slot = epochs;
        epochs++;
        epoch_id[slot] = ring_epoch[position];
        low[slot] = ring_value[position][index];
        high[slot] = ring_value[position][index];
      end
      if (slot >= 0) begin
        if (ring_value[position][index] < low[slot]) begin
          low[slot] = ring_value[position][index];
        end
        if (ring_value[position][index] > high[slot]) begin
          high[slot] = ring_value[position][index];
        end
      end
      if (ring_time[position] < earliest) begin
        break;
      end
    end
    for (int e = 0; e < epochs; e++) begin
      if (longint'(value) >= low[e] - tolerance && longint'(value) <= high[e] + tolerance) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // lane drivers
  int drive_state [LANES];
  int drive_frame [LANES];
  int drive_row [LANES];
  int drive_col [LANES];
  int stray_left [LANES];
  int stray_index [LANES];
  int go_frame [LANES];
  bit abort_request [LANES];
  int gap_permille [LANES];
  int mute_until [LANES];
  bit offered_stray [LANES];
  bit offered_sof_error [LANES];
  bit offered_error [LANES];
  int rows_started [LANES];
  int rows_complete [LANES];
  int labels_sent [LANES];
  int max_outstanding [LANES];
  int frame_rows_done [LANES][MAX_FRAMES];
  realtime sof_time [LANES][MAX_FRAMES];
  int row_end_cycle [LANES][2][MAX_ROWS];
  int frame_end_cycle [LANES][2];
  longint pairs_taken = 0;
  int first_pair_cycle = -1;
  int last_pair_cycle = -1;
  int last_activity_cycle = 0;
  int sof_waits [LANES];
  int sof_wait_longest [LANES];
  bit sof_pending [LANES];
  int last_sof_frame [LANES];

  function automatic int frame_height(input int lane, input int frame);
    return plan_field(lane, frame, 0);
  endfunction

  function automatic void frame_finished(input int lane);
    int frame;
    frame = drive_frame[lane];
    drive_frame[lane] = frame + 1;
    if (plan_field(lane, frame, 4) > 0) begin
      drive_state[lane] = STRAY;
      stray_left[lane] = plan_field(lane, frame, 4);
      stray_index[lane] = 0;
    end else begin
      drive_state[lane] = GATE;
    end
  endfunction

  function automatic void row_abandoned(input int lane);
    if (drive_state[lane] == SEND && drive_col[lane] > 0) begin
      rows_started[lane]--;
    end
  endfunction

  task automatic pair_taken(input int lane);
    int frame;
    int row;
    int col;
    int height;
    frame = drive_frame[lane];
    row = drive_row[lane];
    col = drive_col[lane];
    pairs_taken++;
    if (first_pair_cycle < 0) begin
      first_pair_cycle = cycle;
    end
    last_pair_cycle = cycle;
    last_activity_cycle = cycle;

    if (offered_stray[lane]) begin
      if (stray_index[lane] == 0) begin
        counter_model[4 * lane + 3]++;
      end
      stray_index[lane]++;
      stray_left[lane]--;
      if (stray_left[lane] == 0) begin
        drive_state[lane] = GATE;
      end
      return;
    end

    height = frame_height(lane, frame);
    if (offered_sof_error[lane]) begin
      counter_model[4 * lane + 3]++;
    end
    if (row == 0 && col == 0) begin
      sof_time[lane][frame % MAX_FRAMES] = $realtime;
      frame_rows_done[lane][frame % MAX_FRAMES] = 0;
      sof_pending[lane] = 1'b0;
      last_sof_frame[lane] = frame;
    end
    if (col == 0) begin
      rows_started[lane]++;
      if (rows_started[lane] - labels_sent[lane] > max_outstanding[lane]) begin
        max_outstanding[lane] = rows_started[lane] - labels_sent[lane];
      end
      if (rows_started[lane] - labels_sent[lane] > ROW_LIMIT) begin
        fail($sformatf("lane %0d frame %0d row %0d: %0d rows taken ahead of the labels sent, limit %0d",
                       lane, frame, row, rows_started[lane] - labels_sent[lane], ROW_LIMIT));
      end
    end

    if (offered_error[lane]) begin
      counter_model[4 * lane + 3]++;
      rows_started[lane]--;
      frame_finished(lane);
      return;
    end

    if (col == COLUMNS - 1) begin
      rows_complete[lane]++;
      frame_rows_done[lane][frame % MAX_FRAMES]++;
      row_end_cycle[lane][frame % 2][row] = cycle;
      if (row == height - 1) begin
        counter_model[4 * lane]++;
        frame_end_cycle[lane][frame % 2] = cycle;
        frame_finished(lane);
        return;
      end
      drive_row[lane] = row + 1;
      drive_col[lane] = 0;
    end else begin
      drive_col[lane] = col + 1;
    end
  endtask

  function automatic void offer(input int lane, output bit valid, output bit sof, output bit eol,
                                output logic [19:0] word_a, output logic [19:0] word_b);
    int frame;
    int error;
    int error_row;
    int error_col;
    valid = 1'b0;
    sof = 1'b0;
    eol = 1'b0;
    word_a = pix_a[lane];
    word_b = pix_b[lane];
    offered_stray[lane] = 1'b0;
    offered_error[lane] = 1'b0;

    if (drive_state[lane] == GATE) begin
      frame = drive_frame[lane];
      if (frame >= plan_total[lane]) begin
        drive_state[lane] = DONE;
        return;
      end
      if (plan_field(lane, frame, 5) != 0 && go_frame[lane] < frame) begin
        return;
      end
      if (cycle < mute_until[lane]) begin
        return;
      end
      drive_state[lane] = SEND;
      drive_row[lane] = 0;
      drive_col[lane] = 0;
      offered_sof_error[lane] = 1'b0;
      sof_pending[lane] = 1'b1;
    end

    if (drive_state[lane] == SEND) begin
      frame = drive_frame[lane];
      error = plan_field(lane, frame, 1);
      error_row = plan_field(lane, frame, 2);
      error_col = plan_field(lane, frame, 3);
      if (error == SOF_INSIDE && drive_row[lane] == error_row && drive_col[lane] == error_col) begin
        row_abandoned(lane);
        drive_frame[lane] = frame + 1;
        drive_row[lane] = 0;
        drive_col[lane] = 0;
        offered_sof_error[lane] = 1'b1;
        sof_pending[lane] = 1'b1;
        frame = frame + 1;
        error = plan_field(lane, frame, 1);
        error_row = plan_field(lane, frame, 2);
        error_col = plan_field(lane, frame, 3);
      end
      if (cycle < mute_until[lane]) begin
        return;
      end
      if (gap_permille[lane] > 0 && int'($urandom % 1000) < gap_permille[lane]) begin
        return;
      end
      valid = 1'b1;
      sof = drive_row[lane] == 0 && drive_col[lane] == 0;
      eol = drive_col[lane] == COLUMNS - 1;
      if (error == EOL_EARLY && drive_row[lane] == error_row && drive_col[lane] == error_col) begin
        eol = 1'b1;
        offered_error[lane] = 1'b1;
      end
      if (error == EOL_MISSING && drive_row[lane] == error_row && drive_col[lane] == COLUMNS - 1) begin
        eol = 1'b0;
        offered_error[lane] = 1'b1;
      end
      if (!sof) begin
        offered_sof_error[lane] = 1'b0;
      end
      scene(lane, frame, drive_row[lane], drive_col[lane], word_a, word_b);
      return;
    end

    if (drive_state[lane] == STRAY) begin
      if (gap_permille[lane] > 0 && int'($urandom % 1000) < gap_permille[lane]) begin
        return;
      end
      valid = 1'b1;
      offered_stray[lane] = 1'b1;
      scene(lane, drive_frame[lane] - 1, 0, stray_index[lane], word_a, word_b);
    end
  endfunction

  function automatic void abort_frame(input int lane);
    if (drive_state[lane] == SEND) begin
      row_abandoned(lane);
      drive_frame[lane]++;
    end
    if (drive_state[lane] == SEND || drive_state[lane] == STRAY) begin
      drive_state[lane] = GATE;
    end
    sof_pending[lane] = 1'b0;
  endfunction

  // label monitors
  int ready_permille_low [LANES];
  int ready_hold_until [LANES];
  bit label_waiting [LANES];
  logic [7:0] label_waiting_word [LANES];
  int label_offer_cycle [LANES];
  bit check_latency = 1'b0;
  int latency_longest = 0;

  // expected label tree walk
  // A candidate is a node of the tree and the position of its next label. Once all
  // its labels are seen it brings in its children, so one label can open the next frame.
  typedef struct packed {
    int node;
    int position;
    int event_frame;
    int event_rows;
    int unsigned path;
  } candidate_t;

  candidate_t candidates [LANES][$];
  bit lane_complete [LANES];
  int matched_frame [LANES];
  int matched_row [LANES];

  function automatic bit is_child(input int lane, input int child, input int parent);
    logic [31:0] link;
    link = case_word[node_base[lane][child] + 1];
    if (parent < 0) begin
      return link == ROOT_PARENT || (link == ANY_PARENT && node_frame(lane, child) == 0);
    end
    return link == 32'(parent) || (link == ANY_PARENT && node_frame(lane, child) == node_frame(lane, parent) + 1);
  endfunction

  candidate_t insert_list [$];

  function automatic void candidate_insert(input int lane, input candidate_t start, input bit cut);
    candidate_t pending [$];
    candidate_t item;
    candidate_t child_item;
    int flags;
    bit known;
    pending.push_back(start);
    while (pending.size() > 0) begin
      item = pending.pop_back();
      flags = node_field(lane, item.node, 4);
      if (item.position == 0) begin
        if ((flags & EVENT) != 0) begin
          item.event_frame = node_frame(lane, item.node);
          item.event_rows = node_field(lane, item.node, 3);
        end
        if ((flags & CHOICE) != 0 && (flags & CHOICE_NEW) != 0) begin
          item.path = item.path | (32'd1 << ((flags >> 8) & 31));
        end
      end
      known = 1'b0;
      foreach (insert_list[index]) begin
        if (insert_list[index] == item) begin
          known = 1'b1;
        end
      end
      if (known) begin
        continue;
      end
      insert_list.push_back(item);
      if (item.position == node_count(lane, item.node) || (cut && (flags & TRUNCATED) != 0)) begin
        for (int child = 0; child < node_total[lane]; child++) begin
          if (is_child(lane, child, item.node)) begin
            child_item = item;
            child_item.node = child;
            child_item.position = 0;
            pending.push_back(child_item);
          end
        end
      end
    end
  endfunction

  function automatic void tree_start(input int lane);
    candidate_t item;
    insert_list.delete();
    for (int node = 0; node < node_total[lane]; node++) begin
      if (is_child(lane, node, -1)) begin
        item.node = node;
        item.position = 0;
        item.event_frame = -1;
        item.event_rows = -1;
        item.path = 0;
        candidate_insert(lane, item, 1'b0);
      end
    end
    candidates[lane] = insert_list;
    tree_update_complete(lane);
  endfunction

  function automatic void tree_update_complete(input int lane);
    lane_complete[lane] = 1'b0;
    for (int index = 0; index < candidates[lane].size(); index++) begin
      if (node_frame(lane, candidates[lane][index].node) == plan_total[lane] - 1
          && candidates[lane][index].position == node_count(lane, candidates[lane][index].node)) begin
        lane_complete[lane] = 1'b1;
      end
    end
  endfunction

  function automatic string label_text(input logic [7:0] value);
    return $sformatf("seam %0d sof %0d eof %0d", value[5:0], value[6], value[7]);
  endfunction

  task automatic tree_label(input int lane, input logic [7:0] seen);
    candidate_t item;
    string expected;
    int shown;
    insert_list.delete();
    for (int index = 0; index < candidates[lane].size(); index++) begin
      item = candidates[lane][index];
      if (item.position < node_count(lane, item.node) && node_label(lane, item.node, item.position) == seen) begin
        if (insert_list.size() == 0) begin
          matched_frame[lane] = node_frame(lane, item.node);
          matched_row[lane] = item.position;
        end
        item.position++;
        candidate_insert(lane, item, 1'b0);
      end
    end
    if (insert_list.size() == 0) begin
      expected = "";
      shown = 0;
      for (int index = 0; index < candidates[lane].size(); index++) begin
        item = candidates[lane][index];
        if (item.position < node_count(lane, item.node) && shown < 3) begin
          expected = {expected, shown == 0 ? "" : " or ",
                      $sformatf("frame %0d row %0d %s", node_frame(lane, item.node), item.position,
                                label_text(node_label(lane, item.node, item.position)))};
          shown++;
        end
      end
      if (shown == 0) begin
        expected = "no label";
      end
      fail($sformatf("lane %0d label %0d: expected %s, seen %s", lane, labels_sent[lane], expected,
                     label_text(seen)));
    end
    candidates[lane] = insert_list;
    tree_update_complete(lane);
  endtask

  // core reset: frames marked as cut may end anywhere
  task automatic tree_cut(input int lane);
    candidate_t item;
    insert_list.delete();
    for (int index = 0; index < candidates[lane].size(); index++) begin
      item = candidates[lane][index];
      if (item.position == node_count(lane, item.node)
          || (node_field(lane, item.node, 4) & TRUNCATED) != 0
          || (item.position == 0 && node_frame(lane, item.node) > last_sof_frame[lane])) begin
        candidate_insert(lane, item, 1'b1);
      end
    end
    if (insert_list.size() == 0) begin
      fail($sformatf("lane %0d: core reset in frame %0d, where the case has no cut", lane, drive_frame[lane]));
    end
    candidates[lane] = insert_list;
    tree_update_complete(lane);
  endtask

  // disable or fabric reset: the flushed rows lie between the bounds seen at the pixel port
  task automatic tree_restrict(input int lane, input int frame, input int low, input int high);
    candidate_t next [$];
    for (int index = 0; index < candidates[lane].size(); index++) begin
      if (candidates[lane][index].event_frame != frame
          || (candidates[lane][index].event_rows >= low && candidates[lane][index].event_rows <= high)) begin
        next.push_back(candidates[lane][index]);
      end
    end
    if (next.size() == 0) begin
      fail($sformatf("lane %0d frame %0d: labels flushed fit no count of complete rows from %0d to %0d",
                     lane, frame, low, high));
    end
    candidates[lane] = next;
    tree_update_complete(lane);
  endtask

  function automatic int tree_path(input int lane, output bit unique_path);
    int unsigned path;
    bit found;
    found = 1'b0;
    unique_path = 1'b1;
    path = 0;
    for (int index = 0; index < candidates[lane].size(); index++) begin
      if (node_frame(lane, candidates[lane][index].node) == plan_total[lane] - 1
          && candidates[lane][index].position == node_count(lane, candidates[lane][index].node)) begin
        if (found && candidates[lane][index].path != path) begin
          unique_path = 1'b0;
        end
        path = candidates[lane][index].path;
        found = 1'b1;
      end
    end
    return int'(path);
  endfunction

  // core clock processes
  bit ports_checked = 1'b0;
  logic [LANES-1:0] next_valid = '0;
  logic [LANES-1:0] next_sof = '0;
  logic [LANES-1:0] next_eol = '0;
  logic [LANES-1:0][19:0] next_a = '0;
  logic [LANES-1:0][19:0] next_b = '0;
  logic [LANES-1:0] next_ready = '0;

  // Inputs are decided at the rising edge and driven at the falling one, so that
  // flip-flops behind the lane clock gates never take a value driven at their own edge.
  always @(negedge clk) begin
    pix_valid <= next_valid;
    pix_sof <= next_sof;
    pix_eol <= next_eol;
    pix_a <= next_a;
    pix_b <= next_b;
    label_ready <= next_ready;
  end

  always @(posedge clk) begin
    bit valid;
    bit sof;
    bit eol;
    logic [19:0] word_a;
    logic [19:0] word_b;
    logic [7:0] seen;
    bit ready;

    cycle++;
    if (!rst_n) begin
      if (core_fall_edges < FOREVER) begin
        core_fall_edges++;
      end
    end else if (core_rise_edges < FOREVER) begin
      core_rise_edges++;
    end

    // nothing at the ports is judged before the first reset has acted
    for (int k = 0; k < LANES && !ports_checked; k++) begin
      next_valid[k] = 1'b0;
      next_ready[k] = 1'b0;
    end

    for (int k = 0; k < LANES && ports_checked; k++) begin
      // pixel port
      if (ports_checked && $isunknown(pix_ready[k])) begin
        fail($sformatf("lane %0d: pix_ready unknown", k));
      end
      if (pix_valid[k] && !pix_ready[k] && core_counting()) begin
        counter_model[4 * k + 2]++;
        if (sof_pending[k]) begin
          sof_waits[k]++;
        end
      end
      if (pix_valid[k] && pix_ready[k]) begin
        if (core_quiet_window()) begin
          fail($sformatf("lane %0d: pair taken during the core reset", k));
        end
        if (sof_pending[k] && drive_frame[k] > 0 && sof_waits[k] > sof_wait_longest[k]) begin
          sof_wait_longest[k] = sof_waits[k];
        end
        if (drive_row[k] == 0 && drive_col[k] == 0) begin
          sof_waits[k] = 0;
        end
        pair_taken(k);
      end
      if (abort_request[k]) begin
        abort_frame(k);
        abort_request[k] = 1'b0;
      end
      offer(k, valid, sof, eol, word_a, word_b);
      next_valid[k] = valid;
      next_sof[k] = sof;
      next_eol[k] = eol;
      next_a[k] = word_a;
      next_b[k] = word_b;

      // label port
      if (ports_checked && ($isunknown(label_valid[k])
          || (label_valid[k] && $isunknown({label_sof[k], label_eof[k], label_seam[k]})))) begin
        fail($sformatf("lane %0d: label port unknown", k));
      end
      seen = {label_eof[k], label_sof[k], label_seam[k]};
      if (label_waiting[k] && rst_n && core_rise_edges > 3) begin
        if (!label_valid[k]) begin
          fail($sformatf("lane %0d: label_valid fell before the label was taken", k));
        end else if (seen != label_waiting_word[k]) begin
          fail($sformatf("lane %0d: label changed before it was taken, %s became %s", k,
                         label_text(label_waiting_word[k]), label_text(seen)));
        end
      end
      if (core_quiet_window() && label_valid[k]) begin
        fail($sformatf("lane %0d: label_valid during the core reset", k));
      end
      if (label_valid[k] && label_offer_cycle[k] < 0) begin
        label_offer_cycle[k] = cycle;
      end
      if (label_valid[k] && label_ready[k]) begin
        last_activity_cycle = cycle;
        labels_sent[k]++;
        if (core_counting()) begin
          counter_model[4 * k + 1]++;
        end
        if (labels_sent[k] > rows_complete[k]) begin
          fail($sformatf("lane %0d: label %0d sent with only %0d complete rows taken", k, labels_sent[k],
                         rows_complete[k]));
        end
        tree_label(k, seen);
        if (check_latency) begin
          latency_check(k);
        end
        label_offer_cycle[k] = -1;
      end
      label_waiting[k] = label_valid[k] && !label_ready[k];
      label_waiting_word[k] = seen;

      if (cycle < ready_hold_until[k]) begin
        ready = 1'b0;
      end else if (ready_permille_low[k] > 0) begin
        ready = int'($urandom % 1000) >= ready_permille_low[k];
      end else begin
        ready = 1'b1;
      end
      next_ready[k] = ready;
    end

    if (cycle % 16 == 0) begin
      ring_push();
    end
  end

  // label offer time against the last pair of its row
  task automatic latency_check(input int lane);
    int frame;
    int row;
    int height;
    int offered;
    frame = matched_frame[lane];
    row = matched_row[lane];
    height = frame_height(lane, frame);
    offered = label_offer_cycle[lane] < 0 ? cycle : label_offer_cycle[lane];
    if (offered - row_end_cycle[lane][frame % 2][row] > latency_longest) begin
      latency_longest = offered - row_end_cycle[lane][frame % 2][row];
    end
    if (offered - row_end_cycle[lane][frame % 2][row] > 65 * ROW_TIME) begin
      fail($sformatf("lane %0d frame %0d row %0d: label offered %0d cycles after its row", lane, frame, row,
                     offered - row_end_cycle[lane][frame % 2][row]));
    end
    if (row >= height - 64 && offered - frame_end_cycle[lane][frame % 2] > 2 * ROW_TIME) begin
      fail($sformatf("lane %0d frame %0d row %0d: label offered %0d cycles after the frame's last row", lane,
                     frame, row, offered - frame_end_cycle[lane][frame % 2]));
    end
  endtask

  // AHB-Lite master, decoder, dummy slave and default slave
  typedef struct {
    logic [31:0] address;
    bit write;
    logic [2:0] size;
    logic [1:0] transfer;
    logic [31:0] data;
    int id;
  } command_t;

  command_t command_queue [$];
  int command_next_id = 0;
  bit result_done [RESULT_SLOTS];
  bit result_started [RESULT_SLOTS];
  bit result_error [RESULT_SLOTS];
  logic [31:0] result_data [RESULT_SLOTS];
  int result_waits [RESULT_SLOTS];
  realtime result_time [RESULT_SLOTS];

  logic [31:0] bus_address = '0;
  logic [1:0] bus_transfer = IDLE;
  logic bus_write = 1'b0;
  logic [2:0] bus_size = 3'b010;
  logic [31:0] bus_write_data = '0;
  logic bus_ready;
  logic bus_response;
  logic [31:0] bus_read_data;

  bit address_valid = 1'b0;
  command_t address_command;
  bit data_valid = 1'b0;
  command_t data_command;
  int data_waits = 0;
  bit data_error_first = 1'b0;
  realtime data_start = 0.0;

  localparam int OWNER_NONE = 0;
  localparam int OWNER_DESIGN = 1;
  localparam int OWNER_DUMMY = 2;
  localparam int OWNER_DEFAULT = 3;
  int owner = OWNER_NONE;
  int dummy_wait = 0;
  int dummy_left = 0;
  int default_state = 0;
  realtime fabric_reset_end = 0.0;

  logic [31:0] bus_address_next = '0;
  logic [1:0] bus_transfer_next = IDLE;
  logic bus_write_next = 1'b0;
  logic [2:0] bus_size_next = 3'b010;
  logic [31:0] bus_write_data_next = '0;
  int owner_next = OWNER_NONE;
  int dummy_left_next = 0;
  int default_state_next = 0;

  always @(negedge hclk) begin
    bus_address <= bus_address_next;
    bus_transfer <= bus_transfer_next;
    bus_write <= bus_write_next;
    bus_size <= bus_size_next;
    bus_write_data <= bus_write_data_next;
    owner <= owner_next;
    dummy_left <= dummy_left_next;
    default_state <= default_state_next;
  end

  function automatic int decode(input logic [31:0] address);
    if (address[31:12] == 20'h00000) begin
      return OWNER_DESIGN;
    end
    if (address[31:12] == DUMMY_BASE[31:12]) begin
      return OWNER_DUMMY;
    end
    return OWNER_DEFAULT;
  endfunction

  assign ahb_hsel = decode(bus_address) == OWNER_DESIGN;
  assign ahb_haddr = bus_address[11:0];
  assign ahb_htrans = bus_transfer;
  assign ahb_hwrite = bus_write;
  assign ahb_hsize = bus_size;
  assign ahb_hwdata = bus_write_data;
  assign ahb_hready = bus_ready;

  always_comb begin
    case (owner)
      OWNER_DESIGN: begin
        bus_ready = ahb_hreadyout;
        bus_response = ahb_hresp;
        bus_read_data = ahb_hrdata;
      end
      OWNER_DUMMY: begin
        bus_ready = dummy_left == 0;
        bus_response = 1'b0;
        bus_read_data = 32'hD0D0_0000 | data_command.address;
      end
      OWNER_DEFAULT: begin
        bus_ready = default_state == 2;
        bus_response = 1'b1;
        bus_read_data = '0;
      end
      default: begin
        bus_ready = 1'b1;
        bus_response = 1'b0;
        bus_read_data = '0;
      end
    endcase
  end

  function automatic bit in_fabric_reset_window(input realtime start);
    return !hrst_n || fabric_reset_end >= start;
  endfunction

  // the bus and the slaves' readiness are decided at the rising edge and driven at the falling one
  always @(posedge hclk) begin
    command_t next;
    int slot;
    if (ports_checked && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail("ahb_hreadyout or ahb_hresp unknown");
    end

    if (bus_ready) begin
      if (data_valid) begin
        slot = data_command.id % RESULT_SLOTS;
        result_error[slot] = bus_response;
        result_data[slot] = bus_read_data;
        result_waits[slot] = data_waits;
        result_time[slot] = $realtime;
        result_done[slot] = 1'b1;
        if (decode(data_command.address) == OWNER_DESIGN) begin
          design_transfer_done(data_command, bus_response, bus_read_data, data_waits, data_error_first);
        end
      end

      data_valid = address_valid;
      data_command = address_command;
      data_waits = 0;
      data_error_first = 1'b0;
      data_start = $realtime;
      if (address_valid) begin
        bus_write_data_next = address_command.write ? address_command.data : 32'hDEAD_BEEF;
        owner_next = decode(address_command.address);
        dummy_left_next = dummy_wait;
        default_state_next = 1;
      end else begin
        owner_next = OWNER_NONE;
      end

      address_valid = 1'b0;
      if (command_queue.size() > 0) begin
        next = command_queue.pop_front();
        slot = next.id % RESULT_SLOTS;
        result_started[slot] = 1'b1;
        result_time[slot] = $realtime;
        bus_address_next = next.address;
        bus_transfer_next = next.transfer;
        bus_write_next = next.write;
        bus_size_next = next.size;
        if (next.transfer[1]) begin
          address_valid = 1'b1;
          address_command = next;
        end else begin
          result_done[slot] = 1'b1;
          result_error[slot] = 1'b0;
          result_waits[slot] = 0;
        end
      end else begin
        bus_transfer_next = IDLE;
      end
    end else if (data_valid) begin
      data_waits++;
      data_error_first = bus_response;
      if (owner == OWNER_DUMMY && dummy_left > 0) begin
        dummy_left_next = dummy_left - 1;
      end
      if (owner == OWNER_DEFAULT) begin
        default_state_next = 2;
      end
    end
  end

  // The snapshot has no reset, so counter values are judged only once STATUS has
  // shown a refresh after power-up.
  bit snapshot_trusted = 1'b0;

  // every transfer to the design: response shape, counter values and status
  int commit_count = 0;
  int commit_id [64];
  int commit_config [64];
  realtime commit_done_time [int];
  int status_log_count = 0;
  realtime status_log_time [STATUS_LOG];
  logic [31:0] status_log_value [STATUS_LOG];

  task automatic design_transfer_done(input command_t command, input logic response, input logic [31:0] data,
                                      input int waits, input bit error_first);
    int index;
    logic [11:0] address;
    bit height_write;
    address = command.address[11:0];
    // a 32-bit write of FRAME_HEIGHT takes one wait state for its range check
    height_write = command.write && command.address == {20'h0, FRAME_HEIGHT} && command.size == 3'b010;
    if (!in_fabric_reset_window(data_start)) begin
      if (!response && waits != (height_write ? 1 : 0)) begin
        fail($sformatf("OKAY transfer at 0x%03h (%s) took %0d wait states", address,
                       command.write ? "write" : "read", waits));
      end
      if (response && (waits != (height_write ? 2 : 1) || !error_first)) begin
        fail($sformatf("ERROR response at 0x%03h is not two cycles (%0d wait states)", address, waits));
      end
    end
    if (command.write && address == COMMIT && !response) begin
      commit_done_time[command.id] = $realtime;
    end
    if (command.write || response) begin
      return;
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of 0x%03h returned unknown bits", address));
    end
    if (address >= COUNTER_BASE && address < COUNTER_BASE + 12'h040 && snapshot_trusted) begin
      index = (address - COUNTER_BASE) / 4;
      if (!counter_held(index, data)) begin
        fail($sformatf("lane %0d counter %0d read %0d, a value it never held (now %0d)", index / 4, index % 4,
                       data, counter_model[index]));
      end
    end
    if (address == STATUS) begin
      if (data[31:11] != 0) begin
        fail($sformatf("STATUS reads 0x%08h, bits 31:11 set", data));
      end
      if (status_log_count < STATUS_LOG) begin
        status_log_time[status_log_count] = $realtime;
        status_log_value[status_log_count] = data;
        status_log_count++;
      end
      status_check(data);
    end
  endtask

  realtime core_reset_fall_time = 0.0;
  realtime core_reset_rise_time = 0.0;

  task automatic status_check(input logic [31:0] data);
    realtime settle;
    settle = 6 * 1.876;
    if (data[10] && hrst_n && ports_checked) begin
      snapshot_trusted = 1'b1;
    end
    if (!rst_n && $realtime - core_reset_fall_time > settle && !data[8]) begin
      fail("STATUS.CORE_RESET low while rst_n is held low");
    end
    if (rst_n && $realtime - core_reset_rise_time > settle && core_reset_seen && data[8]) begin
      fail("STATUS.CORE_RESET high after rst_n rose");
    end
    if (hrst_n && fabric_reset_seen && $realtime - fabric_reset_end > 200 * 1.876 && !data[10]) begin
      fail("STATUS.SNAPSHOT_VALID still low long after the fabric reset");
    end
  endtask

  task automatic ahb_issue(input logic [31:0] address, input bit write, input logic [31:0] data,
                           output int id, input logic [2:0] size = 3'b010, input logic [1:0] transfer = NONSEQ);
    command_t command;
    id = command_next_id;
    command_next_id++;
    command.address = address;
    command.write = write;
    command.size = size;
    command.transfer = transfer;
    command.data = data;
    command.id = id;
    result_done[id % RESULT_SLOTS] = 1'b0;
    result_started[id % RESULT_SLOTS] = 1'b0;
    command_queue.push_back(command);
  endtask

  task automatic ahb_wait(input int id);
    while (!result_done[id % RESULT_SLOTS]) begin
      @(posedge hclk);
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int id;
    ahb_issue({20'h0, address}, 1'b1, data, id);
    ahb_wait(id);
    if (result_error[id % RESULT_SLOTS]) begin
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int id;
    ahb_issue({20'h0, address}, 1'b0, '0, id);
    ahb_wait(id);
    if (result_error[id % RESULT_SLOTS]) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
    data = result_data[id % RESULT_SLOTS];
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic reg_expect_error(input logic [31:0] address, input bit write, input logic [2:0] size,
                                  input string what, input logic [31:0] data);
    int id;
    ahb_issue(address, write, data, id, size);
    ahb_wait(id);
    if (!result_error[id % RESULT_SLOTS]) begin
      fail($sformatf("%s: %s of 0x%08h with size %0d got OKAY, expected ERROR", what, write ? "write" : "read",
                     address, size));
    end
  endtask

  task automatic bus_drain();
    while (command_queue.size() > 0 || address_valid || data_valid) begin
      @(posedge hclk);
    end
  endtask

  // background counter and status reads
  bit poll_enable = 1'b0;
  int poll_interval = 24;

  initial begin
    int id;
    logic [11:0] address;
    forever begin
      repeat (1 + $urandom % poll_interval) @(posedge hclk);
      if (poll_enable && !failed) begin
        address = $urandom % 3 == 0 ? STATUS : COUNTER_BASE + 12'(4 * ($urandom % COUNTERS));
        ahb_issue({20'h0, address}, 1'b0, '0, id);
        ahb_wait(id);
      end
    end
  end

  // configuration

  task automatic write_config(input int index, input logic [3:0] enables);
    int id;
    ahb_issue({20'h0, FRAME_HEIGHT}, 1'b1, config_word(index, 0), id);
    ahb_issue({20'h0, COST_WEIGHTS}, 1'b1, config_word(index, 1), id);
    ahb_issue({20'h0, SEAM_WEIGHTS}, 1'b1, config_word(index, 2), id);
    ahb_issue({20'h0, MOTION_THRESH}, 1'b1, config_word(index, 3), id);
    ahb_issue({20'h0, HYSTERESIS}, 1'b1, config_word(index, 4), id);
    ahb_issue({20'h0, ENABLE}, 1'b1, {28'h0, enables}, id);
    ahb_wait(id);
  endtask

  task automatic issue_commit(input int index, output int id);
    ahb_issue({20'h0, COMMIT}, 1'b1, 32'h1, id);
    commit_config[commit_count % 64] = index;
    commit_id[commit_count % 64] = id;
    commit_count++;
  endtask

  task automatic finish_commit(input int id);
    ahb_wait(id);
    if (result_error[id % RESULT_SLOTS]) begin
      fail("COMMIT write got ERROR");
    end
  endtask

  task automatic wait_sent();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(STATUS, status);
      if (!status[9]) begin
        return;
      end
    end
    fail("STATUS.SENDING stayed high for 100 reads after a commit");
  endtask

  task automatic program_config(input int index, input logic [3:0] enables);
    int id;
    write_config(index, enables);
    issue_commit(index, id);
    finish_commit(id);
    wait_sent();
  endtask

  task automatic expect_idle_status(input logic [3:0] enables);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[9] || status[8] || status[7:4] != enables) begin
      fail($sformatf("STATUS reads 0x%08h after a reset, expected lanes %04b active and nothing pending", status,
                     enables));
    end
  endtask

  task automatic expect_active(input logic [3:0] enables);
    logic [31:0] status;
    repeat (60) @(posedge hclk);
    reg_read(STATUS, status);
    if (status[7:4] != enables) begin
      fail($sformatf("STATUS.ACTIVE is %04b, expected %04b", status[7:4], enables));
    end
  endtask

  // helpers for the sequences
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic bit passed(input int lane, input int frame, input int row, input int col);
    if (drive_frame[lane] != frame) begin
      return drive_frame[lane] > frame;
    end
    if (drive_state[lane] != SEND) begin
      return 1'b0;
    end
    return drive_row[lane] > row || (drive_row[lane] == row && drive_col[lane] >= col);
  endfunction

  task automatic wait_passed(input int lane, input int frame, input int row, input int col);
    while (!passed(lane, frame, row, col)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_all_passed(input int frame, input int row, input int col);
    for (int k = 0; k < LANES; k++) begin
      wait_passed(k, frame, row, col);
    end
  endtask

  task automatic wait_sent_frame(input int lane, input int frame);
    while (drive_frame[lane] <= frame || drive_state[lane] == STRAY) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_labels(input int lane, input int frame);
    bit reached;
    reached = 1'b0;
    while (!reached) begin
      @(posedge clk);
      for (int index = 0; index < candidates[lane].size(); index++) begin
        if (node_frame(lane, candidates[lane][index].node) > frame
            || (node_frame(lane, candidates[lane][index].node) == frame
                && candidates[lane][index].position == node_count(lane, candidates[lane][index].node))) begin
          reached = 1'b1;
        end
      end
    end
  endtask

  task automatic set_go(input int lane, input int frame);
    @(negedge clk);
    go_frame[lane] = frame;
  endtask

  task automatic set_go_all(input int frame);
    @(negedge clk);
    for (int k = 0; k < LANES; k++) begin
      go_frame[k] = frame;
    end
  endtask

  task automatic abort_lane(input int lane);
    @(negedge clk);
    abort_request[lane] = 1'b1;
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic hold_ready(input int lane, input int cycles);
    @(negedge clk);
    ready_hold_until[lane] = cycles == FOREVER ? FOREVER : cycle + cycles;
  endtask

  task automatic wait_all_done();
    bit done;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      done = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        if (drive_state[k] != DONE || !lane_complete[k]) begin
          done = 1'b0;
        end
      end
    end
  endtask

  // resets at their minimum length: 16 clk and 8 hclk edges
  task automatic core_reset_begin();
    @(negedge clk);
    #0.010;
    next_valid = '0;
    next_ready = '0;
    pix_valid = '0;
    label_ready = '0;
    core_reset_seen = 1'b1;
    core_reset_fall_time = $realtime;
    rst_n = 1'b0;
    core_fall_edges = 0;
    blackout_begin();
    ring_push();
    counter_epoch++;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_model[index] = 0;
    end
    for (int k = 0; k < LANES; k++) begin
      tree_cut(k);
      if (drive_state[k] == SEND || drive_state[k] == STRAY) begin
        abort_request[k] = 1'b1;
      end
      mute_until[k] = cycle + 5;
      ready_hold_until[k] = FOREVER;
      rows_started[k] = labels_sent[k];
      rows_complete[k] = labels_sent[k];
    end
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_rise_edges = 0;
    core_reset_rise_time = $realtime;
    blackout_finish(100.0);
    fork
      begin
        wait_clk(3);
        @(negedge clk);
        for (int k = 0; k < LANES; k++) begin
          ready_hold_until[k] = 0;
        end
      end
    join_none
  endtask

  task automatic fabric_reset_begin();
    fabric_reset_seen = 1'b1;
    hrst_n = 1'b0;
    blackout_begin();
  endtask

  task automatic fabric_reset_end_now();
    hrst_n = 1'b1;
    fabric_reset_end = $realtime + 4 * 1.876;
    blackout_finish(100 * 1.876);
  endtask

  task automatic wait_reset_length();
    fork
      repeat (16) @(posedge clk);
      repeat (8) @(posedge hclk);
    join
  endtask

  // The release comes just after an hclk edge, so an access queued before it is on the
  // bus in the first cycle after the reset.
  task automatic core_reset_pulse(input logic [11:0] first_read);
    int id;
    core_reset_begin();
    wait_reset_length();
    @(negedge hclk);
    ahb_issue({20'h0, first_read}, 1'b0, '0, id);
    @(posedge hclk);
    #0.010;
    core_reset_end();
    stall_tolerance = 3;
    ahb_wait(id);
    if (result_waits[id % RESULT_SLOTS] != 0 || result_error[id % RESULT_SLOTS]) begin
      fail("access in the first cycle after the core reset was not completed at once");
    end
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    hrst_n = 1'b0;
    core_fall_edges = 0;
    wait_reset_length();
    @(posedge hclk);
    #0.010;
    rst_n = 1'b1;
    hrst_n = 1'b1;
    core_rise_edges = 0;
    blackout_finish(100 * 1.876);
    fabric_reset_end = $realtime;
    wait_clk(4);
    ports_checked = 1'b1;
  endtask

  // runs
  task automatic run_workload();
    program_config(0, 4'hF);
    wait_all_done();
    for (int k = 0; k < LANES; k++) begin
      if (sof_wait_longest[k] > 64) begin
        fail($sformatf("lane %0d: a sof waited %0d cycles", k, sof_wait_longest[k]));
      end
    end
    $display("FIGURE pairs_per_cycle %0.4f", real'(pairs_taken) / real'(last_pair_cycle - first_pair_cycle + 1));
    $display("FIGURE label_latency_rows %0.2f", real'(latency_longest) / real'(ROW_TIME));
  endtask

  task automatic run_commit_frames();
    int frames;
    for (int k = 0; k < LANES; k++) begin
      gap_permille[k] = 100;
      ready_permille_low[k] = 300;
    end
    program_config(0, 4'hF);
    set_go_all(0);
    frames = param(0);
    for (int frame = 0; frame < frames - 1; frame++) begin
      wait_all_passed(frame, param(1 + 2 * frame), param(2 + 2 * frame));
      program_config(frame + 1, 4'hF);
      set_go_all(frame + 1);
    end
    wait_all_done();
  endtask

  task automatic stall_lane(input int lane);
    int length;
    for (int frame = 0; frame < 3; frame++) begin
      length = param(2 + 3 * lane + frame);
      if (length > 0) begin
        wait_passed(lane, frame, param(0), 0);
        hold_ready(lane, length * ROW_TIME);
      end
    end
  endtask

  task automatic run_stalls();
    ready_permille_low[3] = 400;
    for (int k = 0; k < LANES; k++) begin
      fork
        automatic int lane = k;
        stall_lane(lane);
      join_none
    end
    random_stalls(3);
    program_config(0, 4'hF);
    set_go_all(0);
    wait_all_passed(0, param(1), 0);
    program_config(1, 4'hF);
    set_go_all(2);
    wait_all_done();
    for (int k = 0; k < 3; k++) begin
      expect_row_limit(k);
    end
  endtask

  // label_ready low for a number of cycles, once the driver has passed a row or once
  // the lane has sent a number of labels, in the order given for each lane
  task automatic stall_entries(input int lane, input int first);
    int frame;
    int row;
    int labels;
    int length;
    for (int entry = 0; entry < param(first); entry++) begin
      if (param(first + 1 + 5 * entry) == lane) begin
        frame = param(first + 2 + 5 * entry);
        row = param(first + 3 + 5 * entry);
        labels = param(first + 4 + 5 * entry);
        length = param(first + 5 + 5 * entry);
        if (labels >= 0) begin
          while (labels_sent[lane] < labels) begin
            @(posedge clk);
          end
        end else begin
          wait_passed(lane, frame, row, 0);
        end
        hold_ready(lane, length);
      end
    end
  endtask

  task automatic stall_plan(input int first);
    if (word(4) <= first) begin
      return;
    end
    for (int k = 0; k < LANES; k++) begin
      fork
        automatic int lane = k;
        stall_entries(lane, first);
      join_none
    end
  endtask

  task automatic random_stalls(input int lane);
    fork
      forever begin
        wait_clk(ROW_TIME * (1 + $urandom % 4));
        hold_ready(lane, $urandom % 2000);
      end
    join_none
  endtask

  // Frames of one configuration run back to back. The next configuration is committed
  // once every lane has taken the last sof of the one before.
  task automatic run_groups();
    int frame;
    int last;
    frame = 0;
    while (frame < plan_total[0]) begin
      last = frame;
      while (last + 1 < plan_total[0] && plan_field(0, last + 1, 6) == plan_field(0, frame, 6)) begin
        last++;
      end
      if (frame > 0) begin
        wait_all_passed(frame - 1, 1, 0);
      end
      program_config(plan_field(0, frame, 6), 4'hF);
      set_go_all(last);
      frame = last + 1;
    end
    wait_all_done();
  endtask

  task automatic expect_row_limit(input int lane);
    if (max_outstanding[lane] != ROW_LIMIT) begin
      fail($sformatf("lane %0d: held back at %0d rows ahead of its labels, expected %0d", lane,
                     max_outstanding[lane], ROW_LIMIT));
    end
  endtask

  task automatic run_label_wait();
    gap_permille[1] = 100;
    ready_permille_low[2] = 400;
    random_stalls(2);
    stall_plan(0);
    run_groups();
    expect_row_limit(0);
    expect_row_limit(1);
  endtask

  task automatic run_long_stall();
    ready_permille_low[3] = 400;
    random_stalls(3);
    stall_plan(0);
    program_config(0, 4'hF);
    wait_all_done();
    for (int k = 0; k < 3; k++) begin
      expect_row_limit(k);
    end
  endtask

  task automatic run_framing();
    gap_permille[2] = 50;
    gap_permille[3] = 50;
    ready_permille_low[2] = 200;
    ready_permille_low[3] = 200;
    stall_plan(0);
    program_config(0, 4'hF);
    wait_all_done();
  endtask

  task automatic disable_event(input int lane, input int frame, input int low);
    wait_clk(150);
    abort_lane(lane);
    tree_restrict(lane, frame, low, frame_rows_done[lane][frame]);
  endtask

  task automatic run_enable();
    int low;
    int id;
    logic [31:0] baseline [COUNTERS];
    logic [31:0] data;

    program_config(0, 4'hF);

    // lane 0 mid-frame, with configuration commits while it is off
    wait_passed(0, 1, param(0), param(1));
    low = frame_rows_done[0][1];
    program_config(0, 4'b1110);
    disable_event(0, 1, low);
    expect_active(4'b1110);
    program_config(1, 4'b1110);
    wait_clk(3000);
    program_config(1, 4'b1111);
    expect_active(4'b1111);
    set_go(0, 2);

    // lane 1 at sof, with its previous frame still flushing
    wait_sent_frame(1, 2);
    write_config(1, 4'b1101);
    issue_commit(1, id);
    while (!result_started[id % RESULT_SLOTS]) begin
      @(posedge hclk);
    end
    wait_clk(param(2));
    set_go(1, 3);
    finish_commit(id);
    wait_sent();
    disable_event(1, 3, 0);
    expect_active(4'b1101);
    wait_clk(3000);
    program_config(1, 4'b1111);
    set_go(1, 4);

    // lane 3 mid-frame with the blender stalled, enabled again during its flush
    wait_passed(3, 3, param(3), 0);
    hold_ready(3, FOREVER);
    wait_passed(3, 3, param(4), param(5));
    low = frame_rows_done[3][3];
    program_config(1, 4'b0111);
    disable_event(3, 3, low);
    wait_clk(500);
    program_config(1, 4'b1111);
    wait_clk(2000);
    hold_ready(3, 0);
    set_go(3, 4);

    // lane 2 during the flush of a complete frame
    wait_sent_frame(2, 3);
    program_config(1, 4'b1011);
    disable_event(2, 3, frame_rows_done[2][3]);
    expect_active(4'b1011);
    wait_clk(3000);
    program_config(1, 4'b1111);
    set_go(2, 4);

    for (int k = 0; k < LANES; k++) begin
      wait_sent_frame(k, 4);
      wait_labels(k, 4);
    end
    expect_active(4'b1111);

    // counter reads with the core in reset and with its clock stopped
    poll_enable = 1'b0;
    bus_drain();
    wait_hclk(200);
    check_counters_exact();
    for (int index = 0; index < COUNTERS; index++) begin
      reg_read(COUNTER_BASE + 12'(4 * index), baseline[index]);
    end
    core_reset_begin();
    wait_hclk(20);
    for (int index = 0; index < COUNTERS; index++) begin
      reg_expect(COUNTER_BASE + 12'(4 * index), baseline[index], "counter read during the core reset");
    end
    reg_read(STATUS, data);
    if (!data[8]) begin
      fail("STATUS.CORE_RESET low during the core reset");
    end
    wait_hclk(300);
    core_reset_end();
    wait_hclk(300);
    expect_active(4'b1111);
    for (int index = 0; index < COUNTERS; index++) begin
      reg_read(COUNTER_BASE + 12'(4 * index), baseline[index]);
    end
    @(negedge clk);
    clk_running = 1'b0;
    blackout_begin();
    wait_hclk(20);
    for (int index = 0; index < COUNTERS; index++) begin
      reg_expect(COUNTER_BASE + 12'(4 * index), baseline[index], "counter read with clk stopped");
    end
    reg_read(STATUS, data);
    wait_hclk(300);
    clk_running = 1'b1;
    blackout_finish(100.0);
    poll_enable = 1'b1;
    set_go_all(5);
    wait_all_done();
  endtask

  task automatic run_core_reset();
    int events;
    int trap;
    int phase;
    int delay;
    int id;
    for (int k = 0; k < LANES; k++) begin
      gap_permille[k] = 50;
      ready_permille_low[k] = 200;
    end
    events = param(0);
    trap = param(1);

    // core reset at each clk cycle of a configuration transfer, lanes idle
    poll_enable = 1'b0;
    for (int phase = 0; phase < 12; phase++) begin
      write_config(phase % 2 == 0 ? trap : 0, 4'hF);
      issue_commit(phase % 2 == 0 ? trap : 0, id);
      finish_commit(id);
      wait_clk(phase);
      core_reset_pulse(COUNTER_BASE + 12'(4 * ($urandom % COUNTERS)));
      wait_hclk(100);
      expect_idle_status(4'hF);
    end
    poll_enable = 1'b1;
    set_go_all(0);
    for (int event_index = 0; event_index < events; event_index++) begin
      for (int k = 0; k < LANES; k++) begin
        wait_sent_frame(k, 3 * event_index + 1);
      end
      phase = param(2 + event_index);
      delay = $urandom % (4 * 36 * ROW_TIME / 5);
      if (phase == 255) begin
        wait_clk(delay / 2);
        program_config(event_index + 1, 4'hF);
        write_config(trap, 4'hF);
        wait_clk(delay / 2);
      end else begin
        wait_clk(delay);
        write_config(event_index + 1, 4'hF);
        issue_commit(event_index + 1, id);
        finish_commit(id);
        wait_hclk(phase);
      end
      poll_enable = 1'b0;
      bus_drain();
      #(($urandom % 1876) / 1000.0);
      core_reset_pulse(COUNTER_BASE + 12'(4 * ($urandom % COUNTERS)));
      poll_enable = 1'b1;
    end
    wait_all_done();
  endtask

  task automatic fabric_reset_pulse(input int frame, output int rows_at_release [LANES]);
    int id;
    fabric_reset_begin();
    wait_reset_length();
    @(negedge hclk);
    ahb_issue({20'h0, STATUS}, 1'b0, '0, id);
    @(posedge hclk);
    #0.010;
    fabric_reset_end_now();
    for (int k = 0; k < LANES; k++) begin
      rows_at_release[k] = frame_rows_done[k][frame];
    end
    ahb_wait(id);
    if (result_data[id % RESULT_SLOTS][10]) begin
      fail("STATUS.SNAPSHOT_VALID high in the first cycle after the fabric reset");
    end
  endtask

  task automatic expect_reset_values(input string what);
    reg_expect(ENABLE, 32'h0, what);
    reg_expect(FRAME_HEIGHT, 32'd120, what);
    reg_expect(COST_WEIGHTS, 32'h0040_0810, what);
    reg_expect(SEAM_WEIGHTS, 32'h0000_0420, what);
    reg_expect(MOTION_THRESH, 32'h0000_0304, what);
    reg_expect(HYSTERESIS, 32'h0000_0232, what);
    reg_expect(COMMIT, 32'h0, what);
  endtask

  task automatic fabric_disable_event(input int frame, input int rows_at_release [LANES]);
    wait_clk(150);
    for (int k = 0; k < LANES; k++) begin
      abort_lane(k);
      tree_restrict(k, frame, rows_at_release[k], frame_rows_done[k][frame]);
    end
  endtask

  task automatic run_fabric_reset();
    int rows_at_release [LANES];
    int id;
    int write_id;
    int read_id;
    int dummy_id;
    logic [31:0] value;
    for (int k = 0; k < LANES; k++) begin
      gap_permille[k] = 50;
      ready_permille_low[k] = 200;
    end

    // fabric reset at each hclk cycle of a configuration transfer, lanes idle
    poll_enable = 1'b0;
    for (int phase = 0; phase < 8; phase++) begin
      write_config(0, 4'hF);
      issue_commit(0, id);
      finish_commit(id);
      wait_hclk(phase);
      #(($urandom % 1876) / 1000.0);
      fabric_reset_pulse(0, rows_at_release);
      wait_hclk(100);
      expect_reset_values("after a fabric reset");
      expect_idle_status(4'h0);
    end
    poll_enable = 1'b1;
    program_config(0, 4'hF);
    set_go_all(0);

    // fabric reset alone, a few hclk after a commit
    wait_all_passed(1, 0, 1);
    wait_clk($urandom % (36 * ROW_TIME + 300));
    write_config(0, 4'hF);
    issue_commit(0, id);
    finish_commit(id);
    wait_hclk(param(0));
    poll_enable = 1'b0;
    fabric_reset_pulse(1, rows_at_release);
    fabric_disable_event(1, rows_at_release);
    expect_reset_values("after the fabric reset");
    expect_active(4'b0000);
    poll_enable = 1'b1;
    program_config(1, 4'hF);
    set_go_all(2);

    // fabric reset alone while an address phase to the design waits behind the dummy slave
    wait_all_passed(3, 0, 1);
    wait_clk($urandom % (36 * ROW_TIME + 300));
    poll_enable = 1'b0;
    bus_drain();
    dummy_wait = param(1);
    @(negedge hclk);
    ahb_issue(DUMMY_BASE | 32'h40, 1'b0, '0, dummy_id);
    ahb_issue({20'h0, COST_WEIGHTS}, 1'b1, 32'h00A5_5A3C, write_id);
    ahb_issue({20'h0, FRAME_HEIGHT}, 1'b0, '0, read_id);
    while (!result_started[dummy_id % RESULT_SLOTS]) begin
      @(posedge hclk);
    end
    @(posedge hclk);
    #0.300;
    fabric_reset_begin();
    wait_reset_length();
    @(posedge hclk);
    #0.010;
    fabric_reset_end_now();
    for (int k = 0; k < LANES; k++) begin
      rows_at_release[k] = frame_rows_done[k][3];
    end
    ahb_wait(read_id);
    dummy_wait = 0;
    if (result_waits[write_id % RESULT_SLOTS] == 0 || result_error[write_id % RESULT_SLOTS]) begin
      fail($sformatf("write taken during the fabric reset: %0d wait states, response %0d",
                     result_waits[write_id % RESULT_SLOTS], result_error[write_id % RESULT_SLOTS]));
    end
    if (result_error[read_id % RESULT_SLOTS] || result_data[read_id % RESULT_SLOTS] != 32'd120) begin
      fail($sformatf("read after the held write: FRAME_HEIGHT 0x%08h", result_data[read_id % RESULT_SLOTS]));
    end
    reg_expect(COST_WEIGHTS, 32'h00A5_5A3C, "write held over the fabric reset");
    fabric_disable_event(3, rows_at_release);
    poll_enable = 1'b1;
    program_config(2, 4'hF);
    set_go_all(4);

    // both resets together from the middle of a frame
    wait_all_passed(5, 0, 1);
    wait_clk($urandom % (4 * 36 * ROW_TIME / 5));
    #(($urandom % 1876) / 1000.0);
    poll_enable = 1'b0;
    bus_drain();
    core_reset_begin();
    fabric_reset_begin();
    wait_reset_length();
    @(posedge hclk);
    #0.010;
    core_reset_end();
    fabric_reset_end_now();
    stall_tolerance = 3;
    expect_reset_values("after both resets");
    poll_enable = 1'b1;
    program_config(3, 4'hF);
    set_go_all(6);
    wait_all_done();
  endtask

  task automatic release_sof(input int lane, input int frame, input int delay);
    wait_clk(delay);
    set_go(lane, frame);
  endtask

  task automatic run_commit();
    int boundaries;
    int id;
    int ids [5];
    logic [31:0] status;
    poll_interval = 6;
    program_config(0, 4'hF);
    boundaries = param(0);
    for (int boundary = 1; boundary <= boundaries; boundary++) begin
      for (int k = 0; k < LANES; k++) begin
        wait_sent_frame(k, boundary - 1);
        wait_labels(k, boundary - 1);
      end
      wait_clk(800);
      write_config(boundary, 4'hF);
      issue_commit(boundary, id);
      while (!result_started[id % RESULT_SLOTS]) begin
        @(posedge hclk);
      end
      for (int k = 0; k < LANES; k++) begin
        fork
          automatic int lane = k;
          automatic int frame = boundary;
          automatic int delay = param(4 + LANES * (boundary - 1) + k);
          release_sof(lane, frame, delay);
        join_none
      end
      finish_commit(id);
      wait_sent();
    end

    // a second commit while the first is still crossing
    wait_all_passed(boundaries + 1, param(1), 0);
    poll_enable = 1'b0;
    bus_drain();
    write_config(param(2), 4'hF);
    issue_commit(param(2), ids[0]);
    ahb_issue({20'h0, COST_WEIGHTS}, 1'b1, config_word(param(3), 1), ids[1]);
    ahb_issue({20'h0, SEAM_WEIGHTS}, 1'b1, config_word(param(3), 2), ids[2]);
    issue_commit(param(3), ids[3]);
    ahb_issue({20'h0, STATUS}, 1'b0, '0, ids[4]);
    finish_commit(ids[3]);
    ahb_wait(ids[4]);
    if (!result_data[ids[4] % RESULT_SLOTS][9]) begin
      fail("STATUS.SENDING low just after two commits");
    end
    poll_enable = 1'b1;
    wait_sent();
    wait_all_done();
    check_applied();
  endtask

  // STATUS.APPLIED against the frames that used each commit
  task automatic check_applied();
    int frame_config [LANES][MAX_FRAMES];
    int unsigned path;
    bit unique_path;
    realtime first_use;
    realtime read_time;
    realtime done_time;
    int last_commit;
    bit skip;
    int boundaries;
    boundaries = param(0);
    for (int k = 0; k < LANES; k++) begin
      path = tree_path(k, unique_path);
      if (!unique_path) begin
        fail($sformatf("lane %0d: labels fit more than one sequence of configurations", k));
      end
      for (int frame = 0; frame < plan_total[k]; frame++) begin
        frame_config[k][frame] = plan_field(k, frame, 6);
        if (frame >= 1 && frame <= boundaries && path[frame] == 1'b0) begin
          frame_config[k][frame] = frame - 1;
        end
      end
      for (int frame = 1; frame <= boundaries; frame++) begin
        $display("commit %0d, lane %0d: sof %0d clk cycles after the commit, frame %0d used the %s configuration",
                 frame, k, param(4 + LANES * (frame - 1) + k), frame, path[frame] ? "new" : "old");
      end
    end
    for (int entry = 0; entry < status_log_count; entry++) begin
      read_time = status_log_time[entry];
      last_commit = -1;
      skip = 1'b0;
      for (int index = 0; index < commit_count; index++) begin
        done_time = commit_done_time[commit_id[index]];
        if (done_time < read_time - 3 * 1.876) begin
          last_commit = index;
        end else if (done_time < read_time + 1.876) begin
          skip = 1'b1;
        end
      end
      if (last_commit < 0 || skip) begin
        continue;
      end
      done_time = commit_done_time[commit_id[last_commit]];
      for (int k = 0; k < LANES; k++) begin
        first_use = -1.0;
        for (int frame = plan_total[k] - 1; frame >= 0; frame--) begin
          if (frame_config[k][frame] == commit_config[last_commit] && sof_time[k][frame] >= done_time - 20.0) begin
            first_use = sof_time[k][frame];
          end
        end
        if (status_log_value[entry][k] && (first_use < 0 || first_use > read_time)) begin
          fail($sformatf("lane %0d: STATUS.APPLIED high at %0t before any frame used commit %0d", k, read_time,
                         last_commit));
        end
        if (!status_log_value[entry][k] && first_use >= 0 && first_use < read_time - SNAPSHOT_AGE) begin
          fail($sformatf("lane %0d: STATUS.APPLIED low at %0t, though a frame used commit %0d from %0t", k,
                         read_time, last_commit, first_use));
        end
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] shadow [6];
    int ids [6];
    logic [11:0] rw_address [6];
    logic [31:0] rw_mask [6];
    logic [11:0] unmapped [10];
    logic [11:0] sized [4];
    rw_address = '{ENABLE, FRAME_HEIGHT, COST_WEIGHTS, SEAM_WEIGHTS, MOTION_THRESH, HYSTERESIS};
    rw_mask = '{32'h0000_000F, 32'h0000_007F, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_3FFF, 32'h0000_0777};
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h800, 12'hFFC};
    sized = '{ENABLE, FRAME_HEIGHT, COST_WEIGHTS, COUNTER_BASE + 12'h004};

    // reset values, the counters once the snapshot has been refreshed
    expect_reset_values("reset value");
    wait_hclk(100);
    reg_read(STATUS, status);
    if (status[7:4] != 0 || status[8] || !status[10] || status[9]) begin
      fail($sformatf("STATUS after reset reads 0x%08h", status));
    end
    for (int index = 0; index < COUNTERS; index++) begin
      reg_expect(COUNTER_BASE + 12'(4 * index), 32'h0, "counter reset value");
    end

    // each value read back in the cycle after its write
    for (int index = 0; index < 6; index++) begin
      for (int trial = 0; trial < 6; trial++) begin
        value = trial == 0 ? 32'hFFFF_FFFF : trial == 1 ? 32'h0 : $urandom;
        if (rw_address[index] == FRAME_HEIGHT) begin
          value = (value & ~32'h7F) | (1 + $urandom % 120);
        end
        ahb_issue({20'h0, rw_address[index]}, 1'b1, value, ids[0]);
        ahb_issue({20'h0, rw_address[index]}, 1'b0, '0, ids[1]);
        ahb_wait(ids[1]);
        if (result_error[ids[0] % RESULT_SLOTS] || result_data[ids[1] % RESULT_SLOTS] != (value & rw_mask[index])) begin
          fail($sformatf("0x%03h written 0x%08h and read in the next cycle as 0x%08h", rw_address[index], value,
                         result_data[ids[1] % RESULT_SLOTS]));
        end
        shadow[index] = value & rw_mask[index];
      end
    end

    // frame height range
    reg_write(FRAME_HEIGHT, 32'd1);
    reg_expect(FRAME_HEIGHT, 32'd1, "smallest frame height");
    reg_write(FRAME_HEIGHT, 32'd120);
    reg_expect(FRAME_HEIGHT, 32'd120, "largest frame height");
    reg_write(FRAME_HEIGHT, 32'd7);
    shadow[1] = 32'd7;
    reg_expect_error({20'h0, FRAME_HEIGHT}, 1'b1, 3'b010, "frame height 0", 32'd0);
    reg_expect_error({20'h0, FRAME_HEIGHT}, 1'b1, 3'b010, "frame height 121", 32'd121);
    reg_expect_error({20'h0, FRAME_HEIGHT}, 1'b1, 3'b010, "frame height 127", 32'd127);
    reg_expect(FRAME_HEIGHT, 32'd7, "frame height after refused writes");

    // sizes other than 32 bits, unaligned and unmapped addresses
    foreach (sized[index]) begin
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          reg_expect_error({20'h0, sized[index]}, 1'b1, 3'(size), "transfer size", 32'd5);
          reg_expect_error({20'h0, sized[index]}, 1'b0, 3'(size), "transfer size", 32'd0);
        end
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_expect_error({20'h0, COST_WEIGHTS} + offset, 1'b1, 3'b010, "unaligned", 32'h0011_2233);
      reg_expect_error({20'h0, COST_WEIGHTS} + offset, 1'b0, 3'b010, "unaligned", 32'd0);
      reg_expect_error({20'h0, COUNTER_BASE} + offset, 1'b0, 3'b010, "unaligned", 32'd0);
    end
    foreach (unmapped[index]) begin
      reg_expect_error({20'h0, unmapped[index]}, 1'b1, 3'b010, "unmapped", 32'h0000_0003);
      reg_expect_error({20'h0, unmapped[index]}, 1'b0, 3'b010, "unmapped", 32'd0);
    end
    for (int index = 0; index < 6; index++) begin
      reg_expect(rw_address[index], shadow[index], "after refused transfers");
    end

    // read-only registers ignore writes
    reg_write(STATUS, 32'hFFFF_FFFF);
    for (int index = 0; index < COUNTERS; index++) begin
      reg_write(COUNTER_BASE + 12'(4 * index), 32'hFFFF_FFFF);
      reg_expect(COUNTER_BASE + 12'(4 * index), 32'h0, "counter after a write");
    end
    reg_read(STATUS, status);
    if (status[7:4] != 0 || status[9]) begin
      fail($sformatf("STATUS after a write reads 0x%08h", status));
    end

    // idle and busy transfers, and transfers to the other slave
    ahb_issue({20'h0, ENABLE}, 1'b1, 32'h5, ids[0], 3'b010, IDLE);
    ahb_issue({20'h0, ENABLE}, 1'b1, 32'h6, ids[1], 3'b010, BUSY);
    ahb_issue(DUMMY_BASE | {20'h0, ENABLE}, 1'b1, 32'h9, ids[2]);
    ahb_issue(DUMMY_BASE | {20'h0, COST_WEIGHTS}, 1'b0, '0, ids[3]);
    ahb_wait(ids[3]);
    reg_expect(ENABLE, shadow[0], "after idle, busy and other-slave transfers");

    // a burst of sequential reads
    ahb_issue({20'h0, COST_WEIGHTS}, 1'b0, '0, ids[0], 3'b010, NONSEQ);
    ahb_issue({20'h0, SEAM_WEIGHTS}, 1'b0, '0, ids[1], 3'b010, SEQ);
    ahb_issue({20'h0, MOTION_THRESH}, 1'b0, '0, ids[2], 3'b010, SEQ);
    ahb_issue({20'h0, HYSTERESIS}, 1'b0, '0, ids[3], 3'b010, SEQ);
    ahb_wait(ids[3]);
    for (int index = 0; index < 4; index++) begin
      if (result_data[ids[index] % RESULT_SLOTS] != shadow[index + 2]) begin
        fail($sformatf("sequential read %0d returned 0x%08h, expected 0x%08h", index,
                       result_data[ids[index] % RESULT_SLOTS], shadow[index + 2]));
      end
    end

    // commit, then writes that are never committed
    write_config(0, 4'hF);
    issue_commit(0, ids[0]);
    ahb_issue({20'h0, STATUS}, 1'b0, '0, ids[1]);
    ahb_wait(ids[1]);
    if (!result_data[ids[1] % RESULT_SLOTS][9]) begin
      fail("STATUS.SENDING low in the cycle after a commit");
    end
    wait_sent();
    expect_active(4'hF);
    reg_read(STATUS, status);
    if (status[3:0] != 0) begin
      fail($sformatf("STATUS.APPLIED %04b before any sof", status[3:0]));
    end
    write_config(param(0), 4'hF);
    poll_enable = 1'b1;
    set_go_all(0);
    wait_all_passed(0, 0, 1);
    poll_enable = 1'b0;
    bus_drain();
    wait_hclk(60);
    reg_read(STATUS, status);
    if (status[3:0] != 4'hF) begin
      fail($sformatf("STATUS.APPLIED %04b after every lane took its sof", status[3:0]));
    end
  endtask

  task automatic check_counters_exact();
    logic [31:0] data;
    wait_hclk(80);
    for (int index = 0; index < COUNTERS; index++) begin
      reg_read(COUNTER_BASE + 12'(4 * index), data);
      if (index % 4 == 2 ? (longint'(data) < longint'(counter_model[index]) - stall_tolerance
                            || longint'(data) > longint'(counter_model[index]) + stall_tolerance)
                         : data != counter_model[index]) begin
        fail($sformatf("lane %0d counter %0d reads %0d, expected %0d", index / 4, index % 4, data,
                       counter_model[index]));
      end
    end
  endtask

  task automatic run_previous_frame();
    for (int k = 0; k < LANES; k++) begin
      gap_permille[k] = 80;
      ready_permille_low[k] = 250;
    end
    program_config(0, 4'hF);
    for (int k = 0; k < LANES; k++) begin
      wait_sent_frame(k, 7);
      wait_labels(k, 7);
    end
    poll_enable = 1'b0;
    bus_drain();
    core_reset_pulse(STATUS);
    poll_enable = 1'b1;

    // the tall frames after the reset come at full rate, to keep the run short
    for (int k = 0; k < LANES; k++) begin
      gap_permille[k] = 0;
    end
    program_config(plan_field(0, 8, 6), 4'hF);
    set_go_all(8);
    for (int k = 0; k < LANES; k++) begin
      wait_sent_frame(k, 10);
    end
    program_config(plan_field(0, 11, 6), 4'hF);
    set_go_all(11);
    wait_all_done();
  endtask

  // watchdog
  realtime watchdog_limit = 2.0e6;
  int quiet_limit = 400000;

  initial begin
    #1000;
    forever begin
      #1000;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog: still running after %0t", $realtime));
      end
      if (cycle - last_activity_cycle > quiet_limit) begin
        fail($sformatf("watchdog: no pair or label for %0d cycles (lanes at frames %0d %0d %0d %0d)", quiet_limit,
                       drive_frame[0], drive_frame[1], drive_frame[2], drive_frame[3]));
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int k = 0; k < LANES; k++) begin
      drive_state[k] = GATE;
      drive_frame[k] = 0;
      drive_row[k] = 0;
      drive_col[k] = 0;
      stray_left[k] = 0;
      stray_index[k] = 0;
      go_frame[k] = -1;
      abort_request[k] = 1'b0;
      gap_permille[k] = 0;
      mute_until[k] = 0;
      offered_stray[k] = 1'b0;
      offered_sof_error[k] = 1'b0;
      offered_error[k] = 1'b0;
      rows_started[k] = 0;
      rows_complete[k] = 0;
      labels_sent[k] = 0;
      max_outstanding[k] = 0;
      ready_permille_low[k] = 0;
      ready_hold_until[k] = 0;
      label_waiting[k] = 1'b0;
      label_offer_cycle[k] = -1;
      sof_waits[k] = 0;
      sof_wait_longest[k] = 0;
      sof_pending[k] = 1'b0;
      last_sof_frame[k] = -1;
      lane_complete[k] = 1'b0;
      for (int frame = 0; frame < MAX_FRAMES; frame++) begin
        frame_rows_done[k][frame] = 0;
        sof_time[k][frame] = -1.0;
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      counter_model[index] = 0;
    end
    load_case();
    for (int k = 0; k < LANES; k++) begin
      tree_start(k);
    end

    watchdog_limit = 0.0;
    for (int k = 0; k < LANES; k++) begin
      longint rows;
      rows = 0;
      for (int frame = 0; frame < plan_total[k]; frame++) begin
        rows += frame_height(k, frame);
      end
      if (3.0 * rows * ROW_TIME * clk_period + 1.0e5 > watchdog_limit) begin
        watchdog_limit = 3.0 * rows * ROW_TIME * clk_period + 1.0e5;
      end
    end

    initial_reset();
    poll_enable = test_name != "registers";
    case (test_name)
      "workload", "long_workload": begin
        check_latency = 1'b1;
        run_workload();
      end
      "commit_frames": run_commit_frames();
      "stalls": run_stalls();
      "framing": run_framing();
      "enable": run_enable();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "commit": run_commit();
      "registers": run_registers();
      "previous_frame": run_previous_frame();
      "long_label_wait": run_label_wait();
      "long_stall": begin
        // a stall of 300 row times can leave a single lane quiet for longer than the usual limit
        quiet_limit = 400 * ROW_TIME;
        run_long_stall();
      end
      "long_framing": run_framing();
      default: fail({"unknown test ", test_name});
    endcase

    wait_all_done();
    poll_enable = 1'b0;
    bus_drain();
    check_counters_exact();
    $display("BENCH PASS");
    $finish;
  end

endmodule
