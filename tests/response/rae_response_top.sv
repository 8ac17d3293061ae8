// Held data of the control port's acknowledge.
//
// The crossing bounds each wire to one clk period, so it relies on a response leaving no later than its
// acknowledge toggle and staying put until the hclk side has read it. The hclk side reads several cycles
// after the toggle, so the ports cannot show a response register that loads late; a probe bound into
// rae_ahb holds the registers to that timing instead.
`timescale 1ns/1ps

package rae_response_pkg;
  int acknowledges = 0;
  int taken = 0;
  int findings = 0;
  int latest_change = 0;
endpackage

module rae_response_probe (
  input logic        clk,
  input logic        hclk,
  input logic        rst_hs_core,
  input logic        rst_hs_fabric,
  input logic        ack_toggle,
  input logic        crsp_err,
  input logic [31:0] crsp_rdata,
  input logic        response_err,
  input logic [31:0] response_rdata,
  input logic        taking
);
  import rae_response_pkg::*;

  localparam int SHOWN = 10;

  logic        last_reset = 1'b1;
  logic        last_ack;
  logic [32:0] last_response;
  logic [32:0] offered;
  bit          pending = 0;
  int          since_flip;
  string       where;

  initial where = $sformatf("%m");

  function automatic string show(input logic err, input logic [31:0] data);
    return $sformatf("%s 0x%h", err === 1'b1 ? "ERROR" : err === 1'b0 ? "OKAY" : "X", data);
  endfunction

  task automatic finding(input string text);
    findings++;
    if (findings <= SHOWN)
      $error("%s: %s", where, text);
  endtask

  // Read before the edge's updates, each value here is the one that the previous edge left.
  always @(posedge clk) begin
    if (rst_hs_core || last_reset) begin
      pending = 0;
    end else if (ack_toggle !== last_ack) begin
      acknowledges++;
      pending = 1;
      since_flip = 0;
      if ({response_err, response_rdata} !== offered)
        finding($sformatf("acknowledge %0d flipped with %s in the response registers, not the response %s of its edge",
                          acknowledges, show(response_err, response_rdata), show(offered[32], offered[31:0])));
    end else if (pending) begin
      since_flip++;
      if ({response_err, response_rdata} !== last_response) begin
        if (since_flip > latest_change)
          latest_change = since_flip;
        finding($sformatf("response registers went from %s to %s %0d clk cycles after acknowledge %0d flipped, before the hclk side took them",
                          show(last_response[32], last_response[31:0]), show(response_err, response_rdata),
                          since_flip, acknowledges));
      end
    end
    last_reset    = rst_hs_core;
    last_ack      = ack_toggle;
    last_response = {response_err, response_rdata};
    offered       = {crsp_err, crsp_rdata};
  end

  always @(posedge hclk) begin
    if (rst_hs_fabric) begin
      pending = 0;
    end else if (pending && taking) begin
      taken++;
      pending = 0;
    end
  end
endmodule

bind rae_ahb rae_response_probe u_response_probe (
  .clk            (clk),
  .hclk           (hclk),
  .rst_hs_core    (rst_hs_core),
  .rst_hs_fabric  (rst_hs_fabric),
  .ack_toggle     (ack_toggle),
  .crsp_err       (crsp_err),
  .crsp_rdata     (crsp_rdata),
  .response_err   (response_err),
  .response_rdata (response_rdata),
  .taking         (fabric_state == FABRIC_WAIT && ack_seen == request_toggle)
);

module rae_response_top;
  import rae_response_pkg::*;

  rae_tb rae_tb ();

  int    expected = -1;
  string test = "workload";

  initial begin
    void'($value$plusargs("responses=%d", expected));
    void'($value$plusargs("test=%s", test));
  end

  final begin
    if (expected < 0)
      $display("RESPONSE FAIL: %s: no +responses=N given", test);
    else if (findings > 0)
      $display("RESPONSE FAIL: %s: %0d findings in %0d acknowledges (%0d taken), the latest change %0d clk cycles after its flip",
               test, findings, acknowledges, taken, latest_change);
    else if (taken < expected)
      $display("RESPONSE FAIL: %s: %0d acknowledges taken by the hclk side, %0d expected", test, taken, expected);
    else
      $display("RESPONSE PASS: %s: %0d acknowledges, %0d taken by the hclk side, each response loaded on its flip's edge and held until taken",
               test, acknowledges, taken);
  end
endmodule
