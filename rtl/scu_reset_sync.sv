module scu_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic meta;
  logic sync;

  // plain flip-flops with no asynchronous reset, so both can be scan flip-flops
  always_ff @(posedge clk) begin
    meta <= reset_n_pin;
    sync <= meta;
  end

  assign reset = ~sync;

endmodule
