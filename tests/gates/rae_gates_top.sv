// Coarse clock gates close when the engine is idle.
//
// Wraps the bench and binds a probe into every rae_icg instance that counts the rising edges of its gated
// clock. In each quiet window that the bench announces (traffic settled, nothing new driven), every
// coarse gate is to pass no edge from CLOSE_CYCLES cycles after the window's start to its end, as the
// specification states (Test and clock gating). The run fails on any such edge, on a probe count other
// than the design's twelve coarse gates, and on fewer quiet windows than +gate_windows=N asks for.
`timescale 1ns/1ps

package rae_gates_pkg;
  int      probes = 0;
  string   name[int];
  longint  edges[int];
  realtime last_edge[int];

  function automatic int add_probe(string path);
    int id;
    id = probes;
    probes++;
    name[id] = path;
    edges[id] = 0;
    last_edge[id] = 0;
    return id;
  endfunction
endpackage

module rae_gates_probe (
  input logic gclk
);
  int id;
  initial id = rae_gates_pkg::add_probe($sformatf("%m"));
  always @(posedge gclk) begin
    rae_gates_pkg::edges[id]++;
    rae_gates_pkg::last_edge[id] = $realtime;
  end
endmodule

bind rae_icg rae_gates_probe u_gates_probe (.gclk (gclk));

module rae_gates_top;

  localparam int COARSE_GATES = 12;
  localparam int CLOSE_CYCLES = 16;

  rae_tb rae_tb ();

  int windows = 0;
  int failures = 0;
  int expected = -1;

  task automatic check_window(input realtime start, input int cycles, input string what);
    longint  seen[int];
    int      latest;
    int      after;
    windows++;
    if (cycles <= CLOSE_CYCLES) begin
      $error("quiet window '%s' of %0d cycles is too short for a %0d-cycle close", what, cycles, CLOSE_CYCLES);
      failures++;
      return;
    end
    repeat (CLOSE_CYCLES) @(posedge rae_tb.clk);
    for (int i = 0; i < rae_gates_pkg::probes; i++)
      seen[i] = rae_gates_pkg::edges[i];
    repeat (cycles - CLOSE_CYCLES - 1) @(posedge rae_tb.clk);
    latest = -1000000;
    for (int i = 0; i < rae_gates_pkg::probes; i++) begin
      after = int'((rae_gates_pkg::last_edge[i] - start) / rae_tb.period_ns + 0.5);
      if (after > latest)
        latest = after;
      if (rae_gates_pkg::edges[i] != seen[i]) begin
        $error("%s: %s passed %0d clock edges from cycle %0d of the quiet window on, the last %0d cycles in",
               what, rae_gates_pkg::name[i], rae_gates_pkg::edges[i] - seen[i], CLOSE_CYCLES, after);
        failures++;
      end
    end
    $display("GATES %s: the last coarse gate edge came %0d cycles into the window (limit %0d, %0d cycles watched)",
             what, latest, CLOSE_CYCLES, cycles);
  endtask

  initial begin
    void'($value$plusargs("gate_windows=%d", expected));
    #0;
    if (rae_gates_pkg::probes != COARSE_GATES) begin
      $error("%0d coarse gate probes, %0d gates in the design", rae_gates_pkg::probes, COARSE_GATES);
      failures++;
    end
  end

  always @(rae_tb.quiet)
    fork
      check_window(rae_tb.quiet_start_ns, rae_tb.quiet_cycles, rae_tb.quiet_what);
    join_none

  final begin
    if (expected < 0) begin
      $display("GATES FAIL: no +gate_windows=N given");
    end else if (windows < expected) begin
      $display("GATES FAIL: %0d quiet windows checked, %0d expected", windows, expected);
    end else if (failures > 0) begin
      $display("GATES FAIL: %0d findings in %0d quiet windows", failures, windows);
    end else begin
      $display("GATES PASS: %0d quiet windows, %0d coarse gates", windows, rae_gates_pkg::probes);
    end
  end

endmodule
