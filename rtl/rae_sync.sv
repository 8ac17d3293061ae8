// Two-flop synchroniser
module rae_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= '0;
      q       <= '0;
    end else begin
      capture <= d;
      q       <= capture;
    end
  end

endmodule
