// Message table: the context of MSG_ENTRIES accepted operations, taken from any free slot and retired
// in any order.
//
// A hardware operation counts its beats down as their writes are accepted. A firmware operation
// counts the lines decided but not yet held, and is complete once its last line is decided and none
// is left. Each entry also counts the earlier entries still in the table that share a line with it,
// and retires once it is complete and that count is zero, so DONE and FIRMWARE events keep the order
// of messages with a line in common and of no others. Complete entries take turns round-robin.
module rae_message_table
  import rae_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // allocation by the decision stage
  input  logic                alloc,
  input  logic [ADDR_W-1:0]   alloc_addr,
  input  logic [TAG_W-1:0]    alloc_tag,
  input  logic [WINDOW_W-1:0] alloc_window,
  input  logic [ORIGIN_W-1:0] alloc_origin,
  input  logic [EPOCH_W-1:0]  alloc_epoch,
  input  logic [3:0]          alloc_op,
  input  logic [2:0]          alloc_beats,
  input  logic                alloc_firmware,
  input  logic [1:0]          alloc_slot,
  output logic [MSG_W-1:0]    alloc_index,
  output logic                free_any,

  // line decisions and holds of firmware operations
  input  logic                line_valid,
  input  logic [MSG_W-1:0]    line_index,
  input  logic                line_last,
  input  logic                line_counted,
  input  logic                hold_valid,
  input  logic [MSG_W-1:0]    hold_index,

  // accepted writes
  input  logic                write_valid,
  input  logic [MSG_W-1:0]    write_index,

  // context for reads and writes
  input  logic [MSG_W-1:0]    issue_index,
  output logic [ADDR_W-1:0]   issue_addr,
  input  logic [MSG_W-1:0]    response_index,
  output logic [ADDR_W-1:0]   response_addr,
  output logic [3:0]          response_op,

  // entry chosen to retire
  output logic                retire_valid,
  output logic                retire_firmware,
  output logic [1:0]          retire_slot,
  output logic [WINDOW_W-1:0] retire_window,
  output logic [ORIGIN_W-1:0] retire_origin,
  output logic [TAG_W-1:0]    retire_tag,
  output logic [EPOCH_W-1:0]  retire_epoch,
  input  logic                retire,

  output logic                busy
);

  // The lines of a message are kept as the low 12 bits of its first line, the number of further
  // lines (at most 4) and an XOR fold of the upper line bits, the fold of the line key. Two messages
  // overlap when their low ranges meet modulo 4096 and their folds are equal, so two messages on
  // different lines only overlap when their keys collide. A message that crosses a 4096-line boundary
  // has two folds, so it is compared on the low bits alone.
  typedef struct packed {
    logic [11:0] low;
    logic [2:0]  span;
    logic        crossing;
    logic [11:0] fold;
  } lines_t;

  function automatic lines_t message_lines(input logic [ADDR_W-1:0] addr, input logic [2:0] beats);
    message_lines.low      = addr[12:1];
    message_lines.span     = 3'(({3'd0, addr[0]} + {1'b0, beats}) >> 1);
    message_lines.crossing = 13'(addr[12:1]) + 13'(message_lines.span) > 13'd4095;
    message_lines.fold     = line_key({addr[42:13], 12'd0});
  endfunction

  function automatic logic overlap(input lines_t a, input lines_t b);
    logic [11:0] distance;
    logic        low_meet;
    distance = b.low - a.low;
    low_meet = (distance[11:3] == '0 && distance[2:0] <= a.span)
            || (distance[11:2] == '1 && 3'd4 - {1'b0, distance[1:0]} <= b.span);
    overlap  = low_meet && (a.crossing || b.crossing || a.fold == b.fold);
  endfunction

  // lowest set bit and bits below it
  function automatic logic [MSG_ENTRIES-1:0] below_first(input logic [MSG_ENTRIES-1:0] bits);
    logic [MSG_ENTRIES-1:0] spread;
    spread = bits;
    for (int s = 1; s < MSG_ENTRIES; s = s * 2) begin
      spread = spread | (spread << s);
    end
    below_first = ~spread;
  endfunction

  function automatic logic [MSG_ENTRIES-1:0] first_one(input logic [MSG_ENTRIES-1:0] bits);
    first_one = bits & ~(~below_first(bits) << 1);
  endfunction

  function automatic logic [MSG_W-1:0] encode(input logic [MSG_ENTRIES-1:0] onehot);
    encode = '0;
    for (int m = 0; m < MSG_ENTRIES; m++) begin
      encode = encode | (onehot[m] ? MSG_W'(m) : '0);
    end
  endfunction

  logic [MSG_ENTRIES-1:0]                valid;
  logic [MSG_ENTRIES-1:0]                decided;
  logic [MSG_ENTRIES-1:0][3:0]           count;
  logic [MSG_ENTRIES-1:0][MSG_W-1:0]     earlier;
  logic [MSG_ENTRIES-1:0]                lines_crossing;
  logic [MSG_ENTRIES-1:0][2:0]           lines_span;
  logic [MSG_ENTRIES-1:0][11:0]          lines_fold;
  logic [MSG_ENTRIES-1:0][ADDR_W-1:0]    addr;
  logic [MSG_ENTRIES-1:0][TAG_W-1:0]     tag;
  logic [MSG_ENTRIES-1:0][WINDOW_W-1:0]  window;
  logic [MSG_ENTRIES-1:0][ORIGIN_W-1:0]  origin;
  logic [MSG_ENTRIES-1:0][EPOCH_W-1:0]   epoch;
  logic [MSG_ENTRIES-1:0][3:0]           op;
  logic [MSG_ENTRIES-1:0]                firmware;
  logic [MSG_ENTRIES-1:0][1:0]           slot;

  lines_t entry_lines [MSG_ENTRIES];

  // retire choice
  logic [MSG_ENTRIES-1:0] ready;
  logic [MSG_ENTRIES-1:0] last;
  logic [MSG_ENTRIES-1:0] after_last;
  logic [MSG_ENTRIES-1:0] turn;

  always_comb begin
    for (int m = 0; m < MSG_ENTRIES; m++) begin
      entry_lines[m] = '{low: addr[m][12:1], span: lines_span[m], crossing: lines_crossing[m], fold: lines_fold[m]};
    end
  end

  // Free slot, chosen a cycle ahead. A slot freed by a retirement is offered from the cycle after,
  // which the clock gate still passes.
  logic [MSG_W-1:0]       free_index;
  logic                   free_valid;
  logic [MSG_ENTRIES-1:0] free_onehot;
  logic [MSG_ENTRIES-1:0] free_others;
  logic [MSG_ENTRIES-1:0] free_next;

  always_comb begin
    free_onehot = '0;
    free_onehot[free_index] = free_valid;
    free_others = ~valid & ~free_onehot;
    free_next   = first_one(free_others);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b1;
      free_index <= '0;
    end else if (alloc || !free_valid) begin
      free_valid <= |free_others;
      free_index <= encode(free_next);
    end
  end

  assign alloc_index = free_index;
  assign free_any    = free_valid;

  // A new entry counts the earlier entries that overlap it in the cycle after its allocation, from
  // registers. Every other valid entry is earlier then. An entry that retires in that cycle is
  // counted, because its release a cycle later reaches the new entry too.
  lines_t                 new_lines;
  logic                   counting;
  logic [MSG_W-1:0]       counting_index;
  lines_t                 counting_lines;
  logic [MSG_ENTRIES-1:0] counting_here;
  logic [MSG_ENTRIES-1:0] counted;
  logic [MSG_W-1:0]       counted_sum;

  assign new_lines = message_lines(alloc_addr, alloc_beats);

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
    end else begin
      counting <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      counting_index <= free_index;
      counting_lines <= new_lines;
    end
  end

  always_comb begin
    for (int m = 0; m < MSG_ENTRIES; m++) begin
      counting_here[m] = counting && counting_index == MSG_W'(m);
      counted[m]       = valid[m] && !counting_here[m] && overlap(entry_lines[m], counting_lines);
    end
    counted_sum = MSG_W'($countones(counted));
  end

  // retirement a cycle back, and the later entries that it releases
  logic                   released_valid;
  lines_t                 released_lines;
  logic [MSG_ENTRIES-1:0] released;

  always_comb begin
    for (int m = 0; m < MSG_ENTRIES; m++) begin
      released[m] = released_valid && valid[m] && overlap(entry_lines[m], released_lines);
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (rst) begin
      valid   <= '0;
      decided <= '0;
      count   <= '0;
    end else begin
      for (int m = 0; m < MSG_ENTRIES; m++) begin
        logic alloc_here;
        logic up;
        logic [1:0] down;
        alloc_here = alloc && free_index == MSG_W'(m);
        up   = line_valid && line_counted && line_index == MSG_W'(m);
        down = 2'(hold_valid && hold_index == MSG_W'(m)) + 2'(write_valid && write_index == MSG_W'(m));
        // the first line of a firmware operation is decided in the cycle of its allocation
        if (alloc_here) begin
          valid[m]   <= 1'b1;
          decided[m] <= !alloc_firmware || (line_valid && line_last && line_index == MSG_W'(m));
          count[m]   <= alloc_firmware ? 4'(up) : 4'(alloc_beats) + 4'd1;
        end else begin
          if (retire && turn[m]) begin
            valid[m] <= 1'b0;
          end
          if (line_valid && line_last && line_index == MSG_W'(m)) begin
            decided[m] <= 1'b1;
          end
          if (up || down != 2'd0) begin
            count[m] <= count[m] + 4'(up) - 4'(down);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MSG_ENTRIES; m++) begin
      if (counting_here[m]) begin
        earlier[m] <= counted_sum;
      end else if (released[m]) begin
        earlier[m] <= earlier[m] - MSG_W'(1);
      end
    end
  end

  // context
  always_ff @(posedge clk) begin
    for (int m = 0; m < MSG_ENTRIES; m++) begin
      if (alloc && free_index == MSG_W'(m)) begin
        addr[m]        <= alloc_addr;
        tag[m]         <= alloc_tag;
        window[m]      <= alloc_window;
        origin[m]      <= alloc_origin;
        epoch[m]       <= alloc_epoch;
        op[m]          <= alloc_op;
        firmware[m]    <= alloc_firmware;
        slot[m]        <= alloc_slot;
        lines_span[m]  <= new_lines.span;
        lines_crossing[m] <= new_lines.crossing;
        lines_fold[m]  <= new_lines.fold;
      end
    end
  end

  assign issue_addr    = addr[issue_index];
  assign response_addr = addr[response_index];
  assign response_op   = op[response_index];

  // Ready entries, registered from the next state of their counts. A line decided for a firmware
  // operation makes it wait a cycle more, which keeps the decision stage out of this path.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
    end else begin
      for (int m = 0; m < MSG_ENTRIES; m++) begin
        logic [1:0] down;
        logic       line_here;
        down      = 2'(hold_valid && hold_index == MSG_W'(m)) + 2'(write_valid && write_index == MSG_W'(m));
        line_here = line_valid && line_index == MSG_W'(m);
        ready[m] <= valid[m] && !(retire && turn[m]) && decided[m] && !line_here && !counting_here[m]
                 && count[m] == 4'(down) && (earlier[m] == '0 || (earlier[m] == MSG_W'(1) && released[m]));
      end
    end
  end

  // round-robin from the entry after the last one retired
  always_comb begin
    after_last = ready & ~below_first(last) & ~last;
    turn       = first_one(after_last != '0 ? after_last : ready);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last           <= MSG_ENTRIES'(1);
      released_valid <= 1'b0;
    end else begin
      if (retire) begin
        last <= turn;
      end
      released_valid <= retire;
    end
  end

  lines_t              turn_lines;
  logic                turn_firmware;
  logic [1:0]          turn_slot;
  logic [WINDOW_W-1:0] turn_window;
  logic [ORIGIN_W-1:0] turn_origin;
  logic [TAG_W-1:0]    turn_tag;
  logic [EPOCH_W-1:0]  turn_epoch;

  always_comb begin
    turn_lines    = '0;
    turn_firmware = 1'b0;
    turn_slot     = '0;
    turn_window   = '0;
    turn_origin   = '0;
    turn_tag      = '0;
    turn_epoch    = '0;
    for (int m = 0; m < MSG_ENTRIES; m++) begin
      turn_lines    = turn_lines | (turn[m] ? entry_lines[m] : '0);
      turn_firmware = turn_firmware | (turn[m] && firmware[m]);
      turn_slot     = turn_slot | (turn[m] ? slot[m] : '0);
      turn_window   = turn_window | (turn[m] ? window[m] : '0);
      turn_origin   = turn_origin | (turn[m] ? origin[m] : '0);
      turn_tag      = turn_tag | (turn[m] ? tag[m] : '0);
      turn_epoch    = turn_epoch | (turn[m] ? epoch[m] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      released_lines <= turn_lines;
    end
  end

  assign retire_valid    = ready != '0;
  assign retire_firmware = turn_firmware;
  assign retire_slot     = turn_slot;
  assign retire_window   = turn_window;
  assign retire_origin   = turn_origin;
  assign retire_tag      = turn_tag;
  assign retire_epoch    = turn_epoch;

  assign busy = alloc || |valid || released_valid;

  // checks
  logic [MSG_ENTRIES-1:0] waiting;
  logic [MSG_ENTRIES-1:0] sharing;
  logic [ADDR_W-1:0]      turn_addr;

  always_comb begin
    turn_addr = '0;
    for (int m = 0; m < MSG_ENTRIES; m++) begin
      turn_addr = turn_addr | (turn[m] ? addr[m] : '0);
    end
    for (int m = 0; m < MSG_ENTRIES; m++) begin
      waiting[m] = earlier[m] != '0;
      sharing[m] = valid[m] && !turn[m]
                && (42'(turn_addr[42:1] - addr[m][42:1]) <= 42'(lines_span[m])
                 || 42'(addr[m][42:1] - turn_addr[42:1]) <= 42'(turn_lines.span));
    end
  end

  a_release_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (released & ~waiting & ~counting_here) == '0)
    else $error("message table: release of an entry that counts no earlier entry");

  // every other entry on a line of the retiring one must be later, so it still counts the retiring one
  a_retire_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    retire |-> $onehot(turn) && (sharing & ~waiting & ~counting_here) == '0)
    else $error("message table: entry retires while an earlier entry on one of its lines is valid");

endmodule
