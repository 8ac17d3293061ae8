// Completion: retires the message that the message table offers and orders every event into the
// event queue.
//
// One event enters the queue per cycle. WAIT_DONE goes first, then the DONE or FIRMWARE event of
// the retiring message, then the event of the line decision. A DONE takes its operation off the
// window count in the same cycle, so a WAIT_DONE that it enables always follows it.
module rae_completion
  import rae_pkg::*;
(
  // WAIT_DONE from the active-window table
  input  logic                wait_valid,
  input  logic [WINDOW_W-1:0] wait_window,
  input  logic [EPOCH_W-1:0]  wait_epoch,
  output logic                wait_taken,

  // message ready to retire
  input  logic                message_valid,
  input  logic                message_firmware,
  input  logic [1:0]          message_slot,
  input  logic [WINDOW_W-1:0] message_window,
  input  logic [ORIGIN_W-1:0] message_origin,
  input  logic [TAG_W-1:0]    message_tag,
  input  logic [EPOCH_W-1:0]  message_epoch,
  output logic                message_retire,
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

  logic [3:0] message_kind;

  assign wait_taken     = queue_room && wait_valid;
  assign message_retire = queue_room && !wait_valid && message_valid;
  assign decision_ready = queue_room && !wait_valid && !message_valid;

  assign message_kind = message_firmware ? EVT_FIRMWARE : EVT_DONE;
  assign done_valid   = message_retire && !message_firmware;
  assign done_window  = message_window;
  assign posted       = message_retire && message_firmware;
  assign posted_index = message_slot;

  assign queue_push = wait_taken || message_retire || (decision_ready && decision_valid);

  always_comb begin
    if (wait_valid) begin
      queue_data = {wait_epoch, 16'd0, 16'd0, wait_window, 4'd0, EVT_WAIT_DONE};
    end else if (message_valid) begin
      queue_data = {message_epoch, message_tag, message_origin, message_window, 2'd0,
                    message_firmware ? message_slot : 2'd0, message_kind};
    end else begin
      queue_data = decision_data;
    end
  end

endmodule
