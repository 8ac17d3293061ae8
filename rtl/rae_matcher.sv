// Epoch matcher: header queue, fence check, epoch compare and the decision of each message.
//
// Headers are queued as they arrive and sent into the window pipe in order. In stage C the fence
// result, the window entry and the resources decide the message in one cycle. When a resource is
// missing, the message and every match behind it leave the pipe, and the oldest header is sent
// again once the resources that it needs are back, so register accesses keep flowing meanwhile.
module rae_matcher
  import rae_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // headers
  input  logic                hdr_push,
  input  logic [106:0]        hdr_fields,
  output logic                hdr_room,

  // window pipe
  output logic                match_req,
  output logic [WINDOW_W-1:0] match_window,
  output logic [2:0]          match_index,
  input  logic                match_grant,
  output logic                squash,
  input  logic                b_match,
  input  logic [2:0]          b_index,
  input  logic                c_match,
  input  logic [63:0]         c_entry,
  output logic                c_write,
  output logic [63:0]         c_write_entry,

  // fence
  output logic                fence_look,
  output logic [WINDOW_W-1:0] fence_look_window,
  output logic [ORIGIN_W-1:0] fence_look_origin,
  output logic [TAG_W-1:0]    fence_look_tag,
  input  logic [15:0]         fence_hit,
  input  logic [15:0]         fence_tag_equal,
  input  logic                fence_overflow,
  output logic                fence_remove,
  output logic                fence_alloc,
  output logic [WINDOW_W-1:0] fence_window,
  output logic [ORIGIN_W-1:0] fence_origin,
  output logic [TAG_W-1:0]    fence_tag,
  output logic                fence_set_overflow,
  input  logic                fence_free_any,

  // active windows
  input  logic                active_present,
  input  logic                active_free_any,
  output logic                active_add,
  output logic                active_closing,
  output logic [EPOCH_W-1:0]  active_epoch,

  // firmware table, and the message context that it and the message table take
  output logic                fw_alloc,
  input  logic                fw_free_any,
  input  logic [1:0]          fw_index,

  // hazard wait list and message table
  input  logic                wait_full,
  input  logic                msg_retire,

  output logic [ADDR_W-1:0]   msg_addr,
  output logic [TAG_W-1:0]    msg_tag,
  output logic [WINDOW_W-1:0] msg_window,
  output logic [ORIGIN_W-1:0] msg_origin,
  output logic [EPOCH_W-1:0]  msg_epoch,
  output logic [3:0]          msg_op,
  output logic [2:0]          msg_beats,

  output logic                outcome_push,
  output logic [116:0]        outcome_entry,
  input  logic                outcome_room,

  output logic                busy
);

  // header queue
  logic [7:0][106:0] headers;
  logic [3:0]        write_ptr;
  logic [3:0]        issue_ptr;
  logic [3:0]        commit_ptr;
  logic [3:0]        count;
  logic              held;
  logic              commit;
  logic              stall;

  assign count    = write_ptr - commit_ptr;
  assign hdr_room = count < 4'd7;

  always_ff @(posedge clk) begin
    if (hdr_push) begin
      headers[write_ptr[2:0]] <= hdr_fields;
    end
  end

  // issue, straight from the port when the queue has nothing older
  logic queued;

  assign queued       = issue_ptr != write_ptr;
  assign match_req    = (queued || hdr_push) && !held;
  assign match_window = queued ? headers[issue_ptr[2:0]][15:8] : hdr_fields[15:8];
  assign match_index  = issue_ptr[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      issue_ptr  <= '0;
      commit_ptr <= '0;
    end else begin
      if (hdr_push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (stall) begin
        issue_ptr <= commit_ptr;
      end else if (match_grant) begin
        issue_ptr <= issue_ptr + 4'd1;
      end
      if (commit) begin
        commit_ptr <= commit_ptr + 4'd1;
      end
    end
  end

  // A stalled message waits only for what its own decision takes, as recorded at the stall, and
  // not for every table. Its repeated lookup decides afresh and may stall again.
  logic held_operation;
  logic held_firmware;
  logic held_window;
  logic resume;

  // Each accepted operation reserves a message table entry at once, so a full table stalls the match
  // and not the line decision behind it. A retire returns its entry a cycle later.
  logic [MSG_W:0] msg_credits;
  logic           msg_retired;
  logic           msg_full;

  assign msg_full = msg_credits == '0;

  assign resume = outcome_room
               && !(held_operation && (wait_full || msg_full))
               && !(held_firmware && !fw_free_any)
               && !(held_window && !active_free_any);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (stall) begin
      held <= 1'b1;
    end else if (resume) begin
      held <= 1'b0;
    end
  end

  assign squash = stall;

  // fence lookup in stage B
  assign fence_look        = b_match;
  assign fence_look_window = headers[b_index][15:8];
  assign fence_look_origin = headers[b_index][31:16];
  assign fence_look_tag    = headers[b_index][63:48];

  // header in stage C, read from the queue in stage B
  logic [106:0]        c_header;
  logic [3:0]          op;
  logic                clean;
  logic [2:0]          beats;
  logic [WINDOW_W-1:0] window;
  logic [ORIGIN_W-1:0] origin;
  logic [EPOCH_W-1:0]  epoch;
  logic [TAG_W-1:0]    tag;
  logic [ADDR_W-1:0]   addr;

  always_ff @(posedge clk) begin
    if (b_match) begin
      c_header <= headers[b_index];
    end
  end
  assign {addr, tag, epoch, origin, window, beats, clean, op} = c_header;

  // window entry
  logic [EPOCH_W-1:0] window_epoch;
  logic [15:0]        remaining;
  logic [1:0]         state;

  assign window_epoch = c_entry[WIN_EPOCH_LSB +: 16];
  assign remaining    = c_entry[WIN_REMAINING_LSB +: 16];
  assign state        = c_entry[WIN_STATE_LSB +: 2];

  // fence check
  logic bad;
  logic fence_entry;
  logic fence_match;
  logic fence_retry;

  assign bad         = op == OP_RESERVED;
  assign fence_entry = |fence_hit;
  assign fence_match = |(fence_hit & fence_tag_equal);
  assign fence_retry = (fence_entry && !fence_match) || (fence_overflow && !clean);

  // epoch compare as serial numbers, an UNPOSTED window retries every epoch
  logic [EPOCH_W-1:0] distance;
  logic               same;
  logic               earlier;
  logic               unposted;
  logic               epoch_open;
  logic               epoch_closed;
  logic               epoch_retry;
  logic               epoch_stale;

  assign distance     = epoch - window_epoch;
  assign same         = epoch == window_epoch;
  assign earlier      = distance[EPOCH_W-1];
  assign unposted     = state == WIN_UNPOSTED;
  assign epoch_open   = same && state == WIN_OPEN;
  assign epoch_closed = same && state[1];
  assign epoch_retry  = unposted || (!same && !earlier);
  assign epoch_stale  = !unposted && !same && earlier;

  // outcome
  logic checked;
  logic complete;
  logic none_left;
  logic retry;
  logic stale;
  logic closed;
  logic ack;
  logic closing;
  logic operation;
  logic firmware;

  assign checked   = !bad && !fence_retry;
  assign complete  = op == OP_COMPLETE;
  assign none_left = remaining == 16'd0;
  assign retry     = !bad && (fence_retry || epoch_retry);
  assign stale     = checked && epoch_stale;
  assign closed    = checked && (epoch_closed || (epoch_open && complete && none_left));
  assign ack       = checked && epoch_open && complete && !none_left;
  assign closing   = ack && remaining == 16'd1;
  assign operation = checked && epoch_open && !complete;
  assign firmware  = is_firmware_op(op);

  // A closing COMPLETE on a window with nothing in flight takes no active-window entry, so it never
  // stalls. The line decision then posts WAIT_DONE right after its COMPLETE_ACK.
  logic need_active;
  logic wait_direct;

  assign wait_direct = closing && !active_present;
  assign need_active = operation || (closing && active_present);
  // An operation also waits while the wait list or the message table is full, so that it is decided
  // only after the stall and a post to its window in the meantime is seen.
  assign stall = c_match && (!outcome_room
                          || (operation && (wait_full || msg_full))
                          || (operation && firmware && !fw_free_any)
                          || (need_active && !active_present && !active_free_any));
  assign commit = c_match && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_retired <= 1'b0;
      msg_credits <= (MSG_W + 1)'(MSG_ENTRIES);
    end else begin
      msg_retired <= msg_retire;
      msg_credits <= msg_credits + (MSG_W + 1)'(msg_retired) - (MSG_W + 1)'(commit && operation);
    end
  end

  // Needs of the message in stage C. No match reaches stage C while one is held, so the flags keep
  // the held message's needs, and loading them on every match keeps them off the stall term.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_operation <= 1'b0;
      held_firmware  <= 1'b0;
      held_window    <= 1'b0;
    end else if (c_match) begin
      held_operation <= operation;
      held_firmware  <= operation && firmware;
      held_window    <= need_active && !active_present;
    end
  end

  // Only an epoch retry takes a fence entry. A matching entry is removed unless the message is
  // retried by its epoch again, in which case it is kept, as if removed and taken anew.
  logic epoch_retried;

  assign epoch_retried      = checked && epoch_retry;
  assign fence_remove       = commit && !bad && fence_match && !epoch_retried;
  assign fence_alloc        = commit && epoch_retried && !fence_entry && fence_free_any;
  assign fence_set_overflow = commit && epoch_retried && !fence_entry && !fence_free_any;
  assign fence_window       = window;
  assign fence_origin       = origin;
  assign fence_tag          = tag;

  // COMPLETE write-back
  logic [1:0] new_state;

  assign new_state     = closing ? WIN_CLOSED : state;
  assign c_write       = commit && ack;
  assign c_write_entry = {c_entry[63:50], new_state, remaining - 16'd1, c_entry[31:0]};

  // allocations
  assign active_add     = commit && need_active;
  assign active_closing = closing;
  assign active_epoch   = window_epoch;
  assign fw_alloc       = commit && operation && firmware;

  assign msg_addr     = addr;
  assign msg_tag      = tag;
  assign msg_window   = window;
  assign msg_origin   = origin;
  assign msg_epoch    = epoch;
  assign msg_op       = op;
  assign msg_beats    = beats;

  // outcome for the line decision
  logic [3:0] kind;

  always_comb begin
    if (bad) begin
      kind = EVT_BAD_OP;
    end else if (retry) begin
      kind = EVT_RETRY;
    end else if (stale) begin
      kind = EVT_STALE;
    end else if (closed) begin
      kind = EVT_CLOSED;
    end else begin
      kind = EVT_COMPLETE_ACK;
    end
  end

  assign outcome_push  = commit;
  assign outcome_entry = {addr, op, beats, operation, firmware, fw_index, !operation, kind, wait_direct,
                          closing && active_present,
                          window, origin, tag, epoch};

  assign busy = count != 4'd0 || hdr_push || held || msg_retire || msg_retired;

endmodule
