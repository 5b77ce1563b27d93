`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int LONGEST = max_length();
  localparam int COMPARED = 128;
  localparam int CYCLES = LONGEST + COMPARED;

  function automatic int max_length();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // both clock ports carry the 100 MHz shift clock
  logic shift_clock = 1'b0;
  always #5 shift_clock = ~shift_clock;

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  scu dut (
    .clk          (shift_clock),
    .hclk         (shift_clock),
    .rst_n        (1'b0),
    .hrst_n       (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pix0_valid   (1'b0),
    .pix0_sof     (1'b0),
    .pix0_eol     (1'b0),
    .pix0_a       (20'd0),
    .pix0_b       (20'd0),
    .pix0_ready   (),
    .pix1_valid   (1'b0),
    .pix1_sof     (1'b0),
    .pix1_eol     (1'b0),
    .pix1_a       (20'd0),
    .pix1_b       (20'd0),
    .pix1_ready   (),
    .pix2_valid   (1'b0),
    .pix2_sof     (1'b0),
    .pix2_eol     (1'b0),
    .pix2_a       (20'd0),
    .pix2_b       (20'd0),
    .pix2_ready   (),
    .pix3_valid   (1'b0),
    .pix3_sof     (1'b0),
    .pix3_eol     (1'b0),
    .pix3_a       (20'd0),
    .pix3_b       (20'd0),
    .pix3_ready   (),
    .label0_ready (1'b1),
    .label0_valid (),
    .label0_sof   (),
    .label0_eof   (),
    .label0_seam  (),
    .label1_ready (1'b1),
    .label1_valid (),
    .label1_sof   (),
    .label1_eof   (),
    .label1_seam  (),
    .label2_ready (1'b1),
    .label2_valid (),
    .label2_sof   (),
    .label2_eof   (),
    .label2_seam  (),
    .label3_ready (1'b1),
    .label3_valid (),
    .label3_sof   (),
    .label3_eof   (),
    .label3_seam  (),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hrdata   (),
    .ahb_hreadyout(),
    .ahb_hresp    ()
  );

  // A different pseudo-random sequence enters every chain, so a chain that
  // is shorter, longer, crossed with another or inverted once too often
  // gives a mismatch within a few cycles.
  logic sent     [CHAINS][CYCLES];
  logic received [CHAINS][CYCLES];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // delay and polarity that explain every known output, or -1
  function automatic int find_delay(int chain, output logic inverted);
    for (int delay = 1; delay < CYCLES - COMPARED / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int cycle = delay; cycle < CYCLES && fits; cycle++) begin
          fits = received[chain][cycle] === (sent[chain][cycle - delay] ^ logic'(polarity));
        end
        if (fits) begin
          inverted = logic'(polarity);
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  logic [31:0] state [CHAINS];
  int failed_chains = 0;
  int cells = 0;

  initial begin
    foreach (state[chain]) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end

    // scan_out is read and scan_in changed at each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // every SDFH cell passes on the inverse of its SI
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic logic inverted = logic'(length % 2);
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      cells += length;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("scan chain %0d: %0d cells, pattern back after %0d cycles, %s, %0d bits compared",
                 chain, length, length, inverted ? "inverted" : "not inverted", CYCLES - length);
      end else begin
        logic found_inverted;
        automatic int found = find_delay(chain, found_inverted);
        failed_chains++;
        if (found < 0) begin
          $display("scan chain %0d: %0d cells, %0d of %0d bits wrong from cycle %0d, no delay explains the output",
                   chain, length, wrong, CYCLES - length, first_wrong);
        end else begin
          $display("scan chain %0d: %0d cells, %0d of %0d bits wrong, output is the input after %0d cycles, %s",
                   chain, length, wrong, CYCLES - length, found, found_inverted ? "inverted" : "not inverted");
        end
      end
    end

    if (failed_chains == 0) begin
      $display("scan shift: PASS %0d chains, %0d cells, %0d shift cycles", CHAINS, cells, CYCLES);
    end else begin
      $display("scan shift: FAIL %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
