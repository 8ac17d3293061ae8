// ALU lanes of the response path.
//
// Each lane takes one 64-bit element per cycle. With four lanes a beat goes
// through in one cycle. With two lanes the low elements go in with the beat and
// the high elements follow from a holding register in the next cycle, in_ready
// dropping for that cycle, and the low results wait at the output so that the
// whole beat leaves at once. A beat accepted in cycle t leaves with out_valid in
// cycle t + DEPTH: 4 with four lanes, 5 with two. There is no backpressure.
module rae_alu #(
  parameter int LANES  = 4,
  parameter int SIDE_W = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [3:0]        in_op,
  input  logic [3:0]        in_keep,
  input  logic [255:0]      in_mem,
  input  logic [255:0]      in_pay,
  input  logic [SIDE_W-1:0] in_side,
  output logic              out_valid,
  output logic [255:0]      out_data,
  output logic [SIDE_W-1:0] out_side
);

  localparam int LANE_DEPTH = 4;
  localparam int GROUPS     = 4 / LANES;
  /* verilator lint_off UNUSEDPARAM */
  localparam int DEPTH      = LANE_DEPTH + GROUPS - 1;
  /* verilator lint_on UNUSEDPARAM */

  if (LANES != 2 && LANES != 4) begin : g_bad_lanes
    $error("rae_alu: LANES must be 2 or 4");
  end

  // lane inputs
  logic                  lane_valid;
  logic                  lane_last;
  logic [3:0]            lane_op;
  logic [LANES-1:0]      lane_keep;
  logic [64*LANES-1:0]   lane_mem;
  logic [64*LANES-1:0]   lane_pay;
  logic [SIDE_W-1:0]     lane_side;

  if (LANES == 4) begin : g_direct

    assign in_ready   = 1'b1;
    assign lane_valid = in_valid;
    assign lane_last  = 1'b1;
    assign lane_op    = in_op;
    assign lane_keep  = in_keep;
    assign lane_mem   = in_mem;
    assign lane_pay   = in_pay;
    assign lane_side  = in_side;

  end else begin : g_split

    // high half of an accepted beat, sent one cycle later
    logic              high_pending;
    logic              accept;
    logic [3:0]        high_op;
    logic [1:0]        high_keep;
    logic [127:0]      high_mem;
    logic [127:0]      high_pay;
    logic [SIDE_W-1:0] high_side;

    assign accept = in_valid & ~high_pending;

    always_ff @(posedge clk) begin
      if (rst) begin
        high_pending <= 1'b0;
      end else begin
        high_pending <= accept;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        high_op   <= in_op;
        high_keep <= in_keep[3:2];
        high_mem  <= in_mem[255:128];
        high_pay  <= in_pay[255:128];
        high_side <= in_side;
      end
    end

    assign in_ready   = ~high_pending;
    assign lane_valid = accept | high_pending;
    assign lane_last  = high_pending;
    assign lane_op    = high_pending ? high_op : in_op;
    assign lane_keep  = high_pending ? high_keep : in_keep[1:0];
    assign lane_mem   = high_pending ? high_mem : in_mem[127:0];
    assign lane_pay   = high_pending ? high_pay : in_pay[127:0];
    assign lane_side  = high_side;

  end

  // lanes
  // Every lane carries the same valid, so only lane 0's is looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]    result_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [64*LANES-1:0] result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rae_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (lane_valid),
      .in_op     (lane_op),
      .in_keep   (lane_keep[lane]),
      .in_mem    (lane_mem[64*lane +: 64]),
      .in_pay    (lane_pay[64*lane +: 64]),
      .out_valid (result_valid[lane]),
      .out_data  (result[64*lane +: 64])
    );
  end

  // side data and last-group flag, kept beside the lanes
  logic [LANE_DEPTH-1:0] last_q;
  logic [SIDE_W-1:0]     side_q [LANE_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= '0;
    end else begin
      last_q <= {last_q[LANE_DEPTH-2:0], lane_valid & lane_last};
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid & lane_last) begin
      side_q[0] <= lane_side;
    end
  end

  for (genvar k = 1; k < LANE_DEPTH; k++) begin : g_side
    always_ff @(posedge clk) begin
      if (last_q[k-1]) begin
        side_q[k] <= side_q[k-1];
      end
    end
  end

  assign out_side = side_q[LANE_DEPTH-1];

  // output beat
  if (LANES == 4) begin : g_out_direct

    assign out_valid = last_q[LANE_DEPTH-1];
    assign out_data  = result;

  end else begin : g_out_join

    // low results of the beat, held until the high ones arrive
    logic [127:0] low_q;

    always_ff @(posedge clk) begin
      if (result_valid[0] & ~last_q[LANE_DEPTH-1]) begin
        low_q <= result;
      end
    end

    assign out_valid = last_q[LANE_DEPTH-1];
    assign out_data  = {result, low_q};

  end

endmodule
