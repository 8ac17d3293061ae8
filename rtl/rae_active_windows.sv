// Active-window table: sixteen windows with operations in flight.
//
// Each entry counts the accepted operations of its window that have not retired, plus a closing
// COMPLETE until its acknowledge is posted. The decision adds one, and up to three retires take
// one each in the same cycle. A closing entry whose count reaches zero asks for WAIT_DONE and is
// freed when the event is taken, any other entry is freed as soon as its count reaches zero.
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

  output logic [4:0]          active,
  output logic                busy
);

  logic [15:0]                valid;
  logic [15:0][WINDOW_W-1:0]  window;
  logic [15:0][5:0]           count;
  logic [15:0]                closing;
  logic [15:0][EPOCH_W-1:0]   epoch;

  // lookup
  logic [15:0] look_hit;
  logic [15:0] alloc_onehot;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      look_hit[k] = valid[k] && window[k] == look_window;
    end
    alloc_onehot = '0;
    for (int k = 15; k >= 0; k--) begin
      if (!valid[k]) begin
        alloc_onehot = 16'(1) << k;
      end
    end
  end

  assign present  = |look_hit;
  assign free_any = !(&valid);

  // WAIT_DONE request, lowest entry first
  logic [15:0] wait_ready;
  logic [15:0] wait_onehot;

  always_comb begin
    wait_onehot = '0;
    wait_window = '0;
    wait_epoch  = '0;
    for (int k = 0; k < 16; k++) begin
      wait_ready[k] = valid[k] && closing[k] && count[k] == 6'd0;
    end
    for (int k = 15; k >= 0; k--) begin
      if (wait_ready[k]) begin
        wait_onehot = 16'(1) << k;
        wait_window = window[k];
        wait_epoch  = epoch[k];
      end
    end
  end

  assign wait_valid = |wait_ready;

  // entry update
  logic [15:0] target;

  assign target = present ? look_hit : alloc_onehot;

  logic [15:0]      up;
  logic [15:0][5:0] count_next;
  logic [15:0]      closing_next;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [5:0] down;
      up[k] = add && target[k];
      down  = 6'(done_valid && valid[k] && window[k] == done_window)
            + 6'(firmware_valid && valid[k] && window[k] == firmware_window)
            + 6'(ack_valid && valid[k] && window[k] == ack_window);
      count_next[k]   = (valid[k] ? count[k] : 6'd0) + 6'(up[k]) - down;
      closing_next[k] = (valid[k] && closing[k] && !(wait_taken && wait_onehot[k]))
                     || (up[k] && add_closing);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid   <= '0;
      closing <= '0;
      count   <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        count[k]   <= count_next[k];
        closing[k] <= closing_next[k];
        valid[k]   <= count_next[k] != 6'd0 || closing_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (up[k] && add_closing) begin
        epoch[k] <= add_epoch;
      end
      if (up[k] && !valid[k]) begin
        window[k] <= look_window;
      end
    end
  end

  assign active = 5'($countones(valid));

  assign busy = add || done_valid || firmware_valid || ack_valid || wait_valid;

endmodule
