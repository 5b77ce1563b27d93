module scu_sram_2048x39 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [10:0]  addr,
  input  logic [38:0]  wdata,
  output logic [38:0]  rdata
);

  logic         ce_q;
  logic         we_q;
  logic [10:0]  addr_q;
  logic [38:0]  wdata_q;

  always_ff @(posedge clk) begin
    ce_q <= ce & ~scan_en;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  fakeram7_2048x39 u_macro (
    .clk    (clk),
    .ce_in  (ce_q & ~scan_en),
    .we_in  (we_q),
    .addr_in(addr_q),
    .wd_in  (wdata_q),
    .rd_out (rdata)
  );

endmodule
