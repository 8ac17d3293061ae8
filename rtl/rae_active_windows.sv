// Active-window table: WIN_ENTRIES windows with operations in flight.
//
// Each entry counts the accepted operations of its window that have not retired, plus a closing
// COMPLETE until its acknowledge is posted. The decision adds one, and up to three retires take
// one each in the same cycle. A closing entry whose count reaches zero asks for WAIT_DONE and is
// freed when the event is taken, any other entry is freed as soon as its count reaches zero.
// Retires are registered first and the late add only selects between two precomputed counts, so
// neither the decision nor a retire port path runs through the counters.
module rae_active_windows
  import rae_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // lookup and count from the decision stage
  input  logic [WINDOW_W-1:0] look_window,
  output logic                present,
  output logic                free_any,
  input  logic                add,
  input  logic                add_closing,
  input  logic [EPOCH_W-1:0]  add_epoch,

  // retires
  input  logic                done_valid,
  input  logic [WINDOW_W-1:0] done_window,
  input  logic                firmware_valid,
  input  logic [WINDOW_W-1:0] firmware_window,
  input  logic                ack_valid,
  input  logic [WINDOW_W-1:0] ack_window,

  // WAIT_DONE
  output logic                wait_valid,
  output logic [WINDOW_W-1:0] wait_window,
  output logic [EPOCH_W-1:0]  wait_epoch,
  input  logic                wait_taken,

  output logic [WIN_W-1:0]    active,
  output logic                busy
);

  // a window can hold every message-table entry and its closing COMPLETE
  localparam int COUNT_W = MSG_W + 1;

  logic [WIN_ENTRIES-1:0]                valid;
  logic [WIN_ENTRIES-1:0][WINDOW_W-1:0]  window;
  logic [WIN_ENTRIES-1:0][COUNT_W-1:0]   count;
  logic [WIN_ENTRIES-1:0]                closing;
  logic [WIN_ENTRIES-1:0][EPOCH_W-1:0]   epoch;

  // lookup
  logic [WIN_ENTRIES-1:0] look_hit;
  logic [WIN_ENTRIES-1:0] alloc_onehot;

  always_comb begin
    for (int k = 0; k < WIN_ENTRIES; k++) begin
      look_hit[k] = valid[k] && window[k] == look_window;
    end
    alloc_onehot = '0;
    for (int k = WIN_ENTRIES - 1; k >= 0; k--) begin
      if (!valid[k]) begin
        alloc_onehot = WIN_ENTRIES'(1) << k;
      end
    end
  end

  assign present  = |look_hit;
  assign free_any = !(&valid);

  // WAIT_DONE request, lowest entry first
  logic [WIN_ENTRIES-1:0] wait_ready;
  logic [WIN_ENTRIES-1:0] wait_onehot;

  always_comb begin
    wait_onehot = '0;
    wait_window = '0;
    wait_epoch  = '0;
    for (int k = 0; k < WIN_ENTRIES; k++) begin
      wait_ready[k] = valid[k] && closing[k] && count[k] == COUNT_W'(0);
    end
    for (int k = WIN_ENTRIES - 1; k >= 0; k--) begin
      if (wait_ready[k]) begin
        wait_onehot = WIN_ENTRIES'(1) << k;
        wait_window = window[k];
        wait_epoch  = epoch[k];
      end
    end
  end

  assign wait_valid = |wait_ready;

  // registered retires
  logic                done_q;
  logic [WINDOW_W-1:0] done_window_q;
  logic                firmware_q;
  logic [WINDOW_W-1:0] firmware_window_q;
  logic                ack_q;
  logic [WINDOW_W-1:0] ack_window_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q     <= 1'b0;
      firmware_q <= 1'b0;
      ack_q      <= 1'b0;
    end else begin
      done_q     <= done_valid;
      firmware_q <= firmware_valid;
      ack_q      <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_window_q     <= done_window;
    firmware_window_q <= firmware_window;
    ack_window_q      <= ack_window;
  end

  // entry update
  logic [WIN_ENTRIES-1:0] target;

  assign target = present ? look_hit : alloc_onehot;

  logic [WIN_ENTRIES-1:0]      up;
  logic [WIN_ENTRIES-1:0][COUNT_W-1:0] kept;
  logic [WIN_ENTRIES-1:0][COUNT_W-1:0] kept_plus;
  logic [WIN_ENTRIES-1:0]      kept_any;
  logic [WIN_ENTRIES-1:0]      kept_plus_any;
  logic [WIN_ENTRIES-1:0][COUNT_W-1:0] count_next;
  logic [WIN_ENTRIES-1:0]      closing_next;

  always_comb begin
    for (int k = 0; k < WIN_ENTRIES; k++) begin
      logic [COUNT_W-1:0] down;
      down = COUNT_W'(done_q && valid[k] && window[k] == done_window_q)
           + COUNT_W'(firmware_q && valid[k] && window[k] == firmware_window_q)
           + COUNT_W'(ack_q && valid[k] && window[k] == ack_window_q);
      kept[k]          = (valid[k] ? count[k] : COUNT_W'(0)) - down;
      kept_plus[k]     = kept[k] + COUNT_W'(1);
      kept_any[k]      = kept[k] != COUNT_W'(0);
      kept_plus_any[k] = kept_plus[k] != COUNT_W'(0);
      up[k]            = add && target[k];
      count_next[k]    = up[k] ? kept_plus[k] : kept[k];
      closing_next[k]  = (valid[k] && closing[k] && !(wait_taken && wait_onehot[k]))
                      || (up[k] && add_closing);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid   <= '0;
      closing <= '0;
      count   <= '0;
    end else begin
      for (int k = 0; k < WIN_ENTRIES; k++) begin
        count[k]   <= count_next[k];
        closing[k] <= closing_next[k];
        valid[k]   <= (up[k] ? kept_plus_any[k] : kept_any[k]) || closing_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WIN_ENTRIES; k++) begin
      if (up[k] && add_closing) begin
        epoch[k] <= add_epoch;
      end
      if (up[k] && !valid[k]) begin
        window[k] <= look_window;
      end
    end
  end

  assign active = WIN_W'($countones(valid));

  assign busy = add || done_valid || firmware_valid || ack_valid || done_q || firmware_q || ack_q || wait_valid;

endmodule
