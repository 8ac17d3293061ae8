// One 64-bit ALU lane.
//
// Integer operations finish in the first cycle and their result is delayed to
// the depth of the FP64 adder, so every element leaves in the order it came.
// An element with keep 0, and every opcode that the lane does not execute,
// passes the memory value through.
module rae_lane
  import rae_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [3:0]  in_op,
  input  logic        in_keep,
  input  logic [63:0] in_mem,
  input  logic [63:0] in_pay,
  output logic        out_valid,
  output logic [63:0] out_data
);

  localparam int DEPTH = 4;

  // integer operations
  logic unsigned_less;
  logic signed_less;

  assign unsigned_less = in_mem < in_pay;
  assign signed_less   = (in_mem[63] != in_pay[63]) ? in_mem[63] : unsigned_less;

  logic [63:0] int_result;

  always_comb begin
    unique case (in_op)
      OP_ADD:     int_result = in_mem + in_pay;
      OP_SMIN:    int_result = signed_less ? in_mem : in_pay;
      OP_SMAX:    int_result = signed_less ? in_pay : in_mem;
      OP_UMIN:    int_result = unsigned_less ? in_mem : in_pay;
      OP_UMAX:    int_result = unsigned_less ? in_pay : in_mem;
      OP_AND:     int_result = in_mem & in_pay;
      OP_OR:      int_result = in_mem | in_pay;
      OP_XOR:     int_result = in_mem ^ in_pay;
      OP_REPLACE: int_result = in_pay;
      default:    int_result = in_mem;
    endcase
  end

  logic use_float;

  assign use_float = in_keep & (in_op == OP_FADD);

  // floating-point path
  logic        float_valid;
  logic [63:0] float_sum;

  rae_fp64_add u_fp64_add (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid & use_float),
    .in_a      (in_mem),
    .in_b      (in_pay),
    .out_valid (float_valid),
    .out_sum   (float_sum)
  );

  // integer delay line
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-2:0] float_q;
  logic [63:0]      delay_q [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      float_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-2:0], in_valid};
      float_q <= {float_q[DEPTH-3:0], in_valid & use_float};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & ~use_float) begin
      delay_q[0] <= in_keep ? int_result : in_mem;
    end
  end

  for (genvar k = 1; k < DEPTH; k++) begin : g_delay
    always_ff @(posedge clk) begin
      if (valid_q[k-1] & ~float_q[k-1]) begin
        delay_q[k] <= delay_q[k-1];
      end
    end
  end

  assign out_valid = valid_q[DEPTH-1];
  assign out_data  = float_valid ? float_sum : delay_q[DEPTH-1];

endmodule
