`timescale 1ns / 1ps

module xprop_tb;

  localparam int COLUMNS = 1536;
  localparam int ROWS_SENT = 2;
  localparam int PAIRS_AFTER = 300;
  localparam int DRAIN_CYCLES = 600;

  localparam logic [11:0] ENABLE = 12'h000;
  localparam logic [11:0] COMMIT = 12'h004;
  localparam logic [11:0] FRAME_HEIGHT = 12'h00c;

  // clocks, with hclk started out of phase with clk
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end
  initial begin
    #0.3;
    forever #0.938 hclk = ~hclk;
  end

  // Inputs are sampled and outputs checked shortly before each rising edge,
  // and inputs change on the falling edge, so the bench never races a
  // zero-delay netlist.
  event core_strobe;
  event fabric_strobe;
  always @(negedge clk) begin
    #0.42;
    -> core_strobe;
  end
  always @(negedge hclk) begin
    #0.85;
    -> fabric_strobe;
  end

  logic        rst_n = 1'b0;
  logic        hrst_n = 1'b0;

  logic [3:0]        pix_valid = '0;
  logic [3:0]        pix_sof = 'x;
  logic [3:0]        pix_eol = 'x;
  logic [3:0][19:0]  pix_a = 'x;
  logic [3:0][19:0]  pix_b = 'x;
  wire  [3:0]        pix_ready;
  wire  [3:0]        label_valid;
  wire  [3:0]        label_sof;
  wire  [3:0]        label_eof;
  wire  [3:0][5:0]   label_seam;
  logic [3:0]        label_ready = '1;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // the default slave gives hready whenever the block has no data phase
  logic block_data_phase = 1'b0;
  assign ahb_hready = block_data_phase ? ahb_hreadyout : 1'b1;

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
    .scan_in      (16'd0),
    .scan_out     ()
  );

  // resets, each held for the minimum of 16 clk and 8 hclk cycles
  int core_edges = 0;
  int fabric_edges = 0;
  bit checking = 1'b0;
  always @(posedge clk) core_edges++;
  always @(posedge hclk) fabric_edges++;

  initial begin
    wait (core_edges >= 16 && fabric_edges >= 8);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (core_edges >= 16 && fabric_edges >= 8);
    @(negedge hclk);
    hrst_n = 1'b1;
  end

  initial begin
    wait (rst_n && hrst_n);
    checking = 1'b1;
  end

  // unknown control outputs
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown_samples = 0;
  int reported = 0;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (reported < 20) begin
        reported++;
        $display("xprop unknown: %s is %b at %0t ps", name, value, $realtime);
      end
    end
  endtask

  always @(core_strobe) begin
    if (checking) begin
      core_samples++;
      for (int lane = 0; lane < 4; lane++) begin
        note_unknown($sformatf("pix%0d_ready", lane), pix_ready[lane]);
        note_unknown($sformatf("label%0d_valid", lane), label_valid[lane]);
        note_unknown($sformatf("label%0d_sof", lane), label_sof[lane]);
        note_unknown($sformatf("label%0d_eof", lane), label_eof[lane]);
      end
    end
  end

  always @(fabric_strobe) begin
    if (checking) begin
      fabric_samples++;
      note_unknown("ahb_hreadyout", ahb_hreadyout);
      note_unknown("ahb_hresp", ahb_hresp);
    end
  end

  // ahb master
  bit bus_ready = 1'b1;
  bit address_taken = 1'b0;

  always @(fabric_strobe) begin
    bus_ready = ahb_hready === 1'b1;
    address_taken = ahb_hsel && ahb_htrans[1];
  end

  always @(posedge hclk) begin
    if (bus_ready) begin
      block_data_phase <= address_taken;
    end
  end

  int write_errors = 0;

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    ahb_haddr = address;
    do @(fabric_strobe); while (ahb_hready !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_haddr = 'x;
    ahb_hwdata = data;
    do @(fabric_strobe); while (ahb_hready !== 1'b1);
    if (ahb_hresp !== 1'b0) begin
      write_errors++;
    end
    @(negedge hclk);
    ahb_hwdata = 'x;
  endtask

  // Lane 0 gets two whole rows of a frame and then the sof of the next
  // frame, which abandons the first and flushes the labels of its rows.
  int pairs_taken = 0;
  bit taken = 1'b0;
  bit sending = 1'b0;

  always @(core_strobe) begin
    taken = pix_valid[0] === 1'b1 && pix_ready[0] === 1'b1;
  end

  always @(negedge clk) begin
    if (taken) begin
      pairs_taken++;
    end
    if (!sending) begin
      pix_valid[0] = 1'b0;
    end else if (taken || !pix_valid[0]) begin
      pix_valid[0] = $urandom_range(0, 7) != 0;
    end
    if (!pix_valid[0]) begin
      pix_sof[0] = 1'bx;
      pix_eol[0] = 1'bx;
      pix_a[0] = 'x;
      pix_b[0] = 'x;
    end else if (taken || $isunknown(pix_sof[0])) begin
      pix_sof[0] = pairs_taken == 0 || pairs_taken == ROWS_SENT * COLUMNS;
      pix_eol[0] = pairs_taken % COLUMNS == COLUMNS - 1;
      pix_a[0] = 20'($urandom);
      pix_b[0] = 20'($urandom);
    end
    taken = 1'b0;
  end

  // label 0 back-pressure and count
  int labels = 0;
  always @(negedge clk) begin
    label_ready[0] = $urandom_range(0, 3) != 0;
  end
  always @(core_strobe) begin
    if (label_valid[0] === 1'b1 && label_ready[0]) begin
      labels++;
    end
  end

  // A bus or lane that never answers ends the run.
  initial begin
    #20us;
    $display("xprop: FAIL no end after 20 us, %0d pairs taken, %0d labels", pairs_taken, labels);
    $finish;
  end

  // The lanes' concurrent assertions are evaluated at the first clock edge,
  // while the synchronized reset is still unknown, so they wait for it.
  initial begin
    $assertoff(0, dut);
    wait (core_edges >= 16 && fabric_edges >= 8);
    $asserton(0, dut);
    wait (checking);

    // idle after reset
    repeat (200) @(posedge clk);

    // lane 0 on, frames of one sub-cell row
    ahb_write(FRAME_HEIGHT, 32'd1);
    ahb_write(ENABLE, 32'd1);
    ahb_write(COMMIT, 32'd1);

    sending = 1'b1;
    wait (pairs_taken >= ROWS_SENT * COLUMNS + PAIRS_AFTER);
    sending = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);

    if (labels != ROWS_SENT) begin
      $display("xprop: FAIL lane 0 sent %0d labels for %0d whole rows", labels, ROWS_SENT);
    end else if (write_errors != 0) begin
      $display("xprop: FAIL %0d register writes got an error response", write_errors);
    end else if (unknown_samples != 0) begin
      $display("xprop: FAIL %0d unknown control outputs in %0d core and %0d fabric samples",
               unknown_samples, core_samples, fabric_samples);
    end else begin
      $display("xprop: PASS control outputs known at %0d core and %0d fabric samples after reset, %0d pairs taken, %0d labels",
               core_samples, fabric_samples, pairs_taken, labels);
    end
    $finish;
  end

endmodule
