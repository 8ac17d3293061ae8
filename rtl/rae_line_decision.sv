// Line decision: joins each buffered line with the outcome of its message and decides it in the
// hazard unit.
//
// Lines leave the line queue in arrival order. Every line of a message reads the oldest outcome,
// which is dropped after the message's last line. A rejected message frees its slots and posts its
// event with its last line, so the event never comes before the last beat. Lines of an accepted
// firmware operation are recorded in its firmware table entry.
module rae_line_decision
  import rae_pkg::*;
#(
  parameter int DESC_W = 31
) (
  input  logic              clk,
  input  logic              rst,

  // line queue
  input  logic              line_push,
  input  logic [40:0]       line_entry,
  output logic              line_room,

  // message outcomes
  input  logic              outcome_push,
  input  logic [116:0]      outcome_entry,
  output logic              outcome_room,

  // hazard decision
  output logic              dc_valid,
  input  logic              dc_ready,
  output logic              dc_drop,
  output logic              dc_hold,
  output logic [DESC_W-1:0] dc_desc,

  // slots of dropped lines
  output logic              free_b,
  output logic [SLOT_W-1:0] free_b_slot,
  output logic              free_c,
  output logic [SLOT_W-1:0] free_c_slot,

  // firmware records
  output logic              record_valid,
  output logic [1:0]        record_entry,
  output logic [2:0]        record_beat,
  output logic              record_two,
  output logic [SLOT_W-1:0] record_slot0,
  output logic [SLOT_W-1:0] record_slot1,
  output logic [3:0]        record_keep0,
  output logic [3:0]        record_keep1,
  output logic              record_key_valid,
  output logic [KEY_W-1:0]  record_key,

  // message table
  output logic              msg_alloc,
  output logic [ADDR_W-1:0] msg_addr,
  output logic [3:0]        msg_op,
  output logic [2:0]        msg_beats,
  output logic [WINDOW_W-1:0] msg_window,
  output logic [ORIGIN_W-1:0] msg_origin,
  output logic [TAG_W-1:0]  msg_tag,
  output logic [EPOCH_W-1:0] msg_epoch,
  output logic              msg_firmware,
  output logic [1:0]        msg_slot,
  input  logic              msg_free,
  input  logic [MSG_W-1:0]  msg_next,
  output logic              msg_line_valid,
  output logic [MSG_W-1:0]  msg_line_index,
  output logic              msg_line_last,
  output logic              msg_line_counted,

  // events
  output logic              event_valid,
  input  logic              event_ready,
  output logic [63:0]       event_data,
  output logic              ack_valid,
  output logic [WINDOW_W-1:0] ack_window,

  output logic              busy
);

  localparam int LINES    = 8;
  localparam int OUTCOMES = 4;

  // line queue
  logic [LINES-1:0][40:0] lines;
  logic [2:0]             line_head;
  logic [2:0]             line_tail;
  logic [3:0]             line_count;
  logic                   line_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_head  <= '0;
      line_tail  <= '0;
      line_count <= '0;
    end else begin
      if (line_push) begin
        line_tail <= line_tail + 3'd1;
      end
      if (line_pop) begin
        line_head <= line_head + 3'd1;
      end
      line_count <= line_count + 4'(line_push) - 4'(line_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (line_push) begin
      lines[line_tail] <= line_entry;
    end
  end

  // a push in flight from the ingress is counted, pops are not
  assign line_room = 5'(line_count) + 5'(line_push) < 5'(LINES);

  // outcome queue
  logic [OUTCOMES-1:0][116:0] outcomes;
  logic [1:0]                outcome_head;
  logic [1:0]                outcome_tail;
  logic [2:0]                outcome_count;
  logic                      outcome_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome_head  <= '0;
      outcome_tail  <= '0;
      outcome_count <= '0;
    end else begin
      if (outcome_push) begin
        outcome_tail <= outcome_tail + 2'd1;
      end
      if (outcome_pop) begin
        outcome_head <= outcome_head + 2'd1;
      end
      outcome_count <= outcome_count + 3'(outcome_push) - 3'(outcome_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (outcome_push) begin
      outcomes[outcome_tail] <= outcome_entry;
    end
  end

  assign outcome_room = outcome_count < 3'(OUTCOMES);

  // head line
  logic              line_valid;
  logic              line_last;
  logic              line_lookup;
  logic [1:0]        line_beats;
  logic [KEY_W-1:0]  line_key_value;
  logic [2:0]        line_beat;
  logic [3:0]        line_keep1;
  logic [3:0]        line_keep0;
  logic [SLOT_W-1:0] line_slot1;
  logic [SLOT_W-1:0] line_slot0;

  assign line_valid = line_count != 4'd0;
  assign {line_last, line_lookup, line_beats, line_key_value, line_beat,
          line_keep1, line_keep0, line_slot1, line_slot0} = lines[line_head];

  // head outcome
  logic                outcome_valid;
  logic [ADDR_W-1:0]   addr;
  logic [3:0]          op;
  logic [2:0]          beats;
  logic                accept;
  logic                firmware;
  logic [1:0]          entry;
  logic                has_event;
  logic [3:0]          kind;
  logic                wait_direct;
  logic                closing;
  logic [WINDOW_W-1:0] window;
  logic [ORIGIN_W-1:0] origin;
  logic [TAG_W-1:0]    tag;
  logic [EPOCH_W-1:0]  epoch;

  assign outcome_valid = outcome_count != 3'd0;
  assign {addr, op, beats, accept, firmware, entry, has_event, kind, wait_direct, closing,
          window, origin, tag, epoch} = outcomes[outcome_head];

  // the first line of an accepted operation takes the free message table entry
  logic             allocated;
  logic [MSG_W-1:0] allocated_index;
  logic             need_entry;
  logic [MSG_W-1:0] message;

  assign need_entry = accept && !allocated;
  assign message    = allocated ? allocated_index : msg_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= 1'b0;
    end else if (outcome_pop) begin
      allocated <= 1'b0;
    end else if (msg_alloc) begin
      allocated <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (msg_alloc) begin
      allocated_index <= msg_next;
    end
  end

  assign msg_addr     = addr;
  assign msg_op       = op;
  assign msg_beats    = beats;
  assign msg_window   = window;
  assign msg_origin   = origin;
  assign msg_tag      = tag;
  assign msg_epoch    = epoch;
  assign msg_firmware = firmware;
  assign msg_slot     = entry;

  // decision
  logic joined;
  logic need_event;
  logic ack_first;
  logic acked;
  logic fire;

  assign joined     = line_valid && outcome_valid && (!need_entry || msg_free);
  assign need_event = line_last && has_event;

  // a COMPLETE that closes an idle window posts COMPLETE_ACK, then WAIT_DONE in a later cycle
  assign ack_first = wait_direct && !acked;

  always_ff @(posedge clk) begin
    if (rst) begin
      acked <= 1'b0;
    end else if (fire) begin
      acked <= 1'b0;
    end else if (event_valid && event_ready && ack_first) begin
      acked <= 1'b1;
    end
  end

  assign dc_valid = joined && line_lookup && (!need_event || event_ready);
  assign dc_drop  = !accept;
  assign dc_hold  = firmware;
  assign dc_desc  = {line_beats == 2'd2, line_beat, line_keep1, line_keep0, line_slot1, line_slot0, message};

  assign fire        = joined && (!need_event || (event_ready && !ack_first)) && (!line_lookup || dc_ready);
  assign line_pop    = fire;
  assign msg_alloc   = fire && need_entry;
  assign outcome_pop = fire && line_last;

  assign event_valid = joined && need_event && (!line_lookup || dc_ready);
  assign event_data  = acked ? {epoch, 32'd0, window, 4'd0, EVT_WAIT_DONE} : {epoch, tag, origin, window, 4'd0, kind};

  assign ack_valid  = fire && line_last && closing;
  assign ack_window = window;

  // slots of a rejected message
  assign free_b      = fire && !accept && line_beats != 2'd0;
  assign free_b_slot = line_slot0;
  assign free_c      = fire && !accept && line_beats == 2'd2;
  assign free_c_slot = line_slot1;

  // firmware records
  assign record_valid     = fire && accept && firmware && line_beats != 2'd0;
  assign record_entry     = entry;
  assign record_beat      = line_beat;
  assign record_two       = line_beats == 2'd2;
  assign record_slot0     = line_slot0;
  assign record_slot1     = line_slot1;
  assign record_keep0     = line_keep0;
  assign record_keep1     = line_keep1;
  assign record_key_valid = line_lookup;
  assign record_key       = line_key_value;

  assign msg_line_valid   = fire && accept && firmware;
  assign msg_line_index   = message;
  assign msg_line_last    = line_last;
  assign msg_line_counted = line_lookup;

  assign busy = line_push || outcome_push || line_valid || outcome_valid;

endmodule
