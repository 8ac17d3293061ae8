// Completion: retires the oldest message and orders every event into the event queue.
//
// One event enters the queue per cycle. WAIT_DONE goes first, then the DONE or FIRMWARE event of
// the oldest message, then the event of the line decision. A DONE takes its operation off the
// window count in the same cycle, so a WAIT_DONE that it enables always follows it.
module rae_completion
  import rae_pkg::*;
(
  // WAIT_DONE from the active-window table
  input  logic                wait_valid,
  input  logic [WINDOW_W-1:0] wait_window,
  input  logic [EPOCH_W-1:0]  wait_epoch,
  output logic                wait_taken,

  // oldest message
  input  logic                head_valid,
  input  logic                head_firmware,
  input  logic [1:0]          head_slot,
  input  logic [WINDOW_W-1:0] head_window,
  input  logic [ORIGIN_W-1:0] head_origin,
  input  logic [TAG_W-1:0]    head_tag,
  input  logic [EPOCH_W-1:0]  head_epoch,
  output logic                head_retire,
  output logic                done_valid,
  output logic [WINDOW_W-1:0] done_window,
  output logic                posted,
  output logic [1:0]          posted_index,

  // line decision events
  input  logic                decision_valid,
  input  logic [63:0]         decision_data,
  output logic                decision_ready,

  // event queue
  input  logic                queue_room,
  output logic                queue_push,
  output logic [63:0]         queue_data
);

  logic [3:0] head_kind;

  assign wait_taken     = queue_room && wait_valid;
  assign head_retire    = queue_room && !wait_valid && head_valid;
  assign decision_ready = queue_room && !wait_valid && !head_valid;

  assign head_kind    = head_firmware ? EVT_FIRMWARE : EVT_DONE;
  assign done_valid   = head_retire && !head_firmware;
  assign done_window  = head_window;
  assign posted       = head_retire && head_firmware;
  assign posted_index = head_slot;

  assign queue_push = wait_taken || head_retire || (decision_ready && decision_valid);

  always_comb begin
    if (wait_valid) begin
      queue_data = {wait_epoch, 16'd0, 16'd0, wait_window, 4'd0, EVT_WAIT_DONE};
    end else if (head_valid) begin
      queue_data = {head_epoch, head_tag, head_origin, head_window, 2'd0, head_firmware ? head_slot : 2'd0, head_kind};
    end else begin
      queue_data = decision_data;
    end
  end

endmodule
