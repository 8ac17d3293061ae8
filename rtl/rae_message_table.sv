// Message table: the context of MSG_ENTRIES accepted operations, allocated and retired in order.
//
// A hardware operation counts its beats down as their writes are accepted. A firmware operation
// counts the lines decided but not yet held, and is complete once its last line is decided and
// none is left. The oldest entry retires when it is complete, so DONE and FIRMWARE events leave in
// arrival order.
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

  // oldest entry
  output logic                head_valid,
  output logic                head_firmware,
  output logic [1:0]          head_slot,
  output logic [WINDOW_W-1:0] head_window,
  output logic [ORIGIN_W-1:0] head_origin,
  output logic [TAG_W-1:0]    head_tag,
  output logic [EPOCH_W-1:0]  head_epoch,
  input  logic                head_retire,

  output logic                busy
);

  logic [MSG_ENTRIES-1:0]                valid;
  logic [MSG_ENTRIES-1:0]                decided;
  logic [MSG_ENTRIES-1:0][3:0]           count;
  logic [MSG_ENTRIES-1:0][ADDR_W-1:0]    addr;
  logic [MSG_ENTRIES-1:0][TAG_W-1:0]     tag;
  logic [MSG_ENTRIES-1:0][WINDOW_W-1:0]  window;
  logic [MSG_ENTRIES-1:0][ORIGIN_W-1:0]  origin;
  logic [MSG_ENTRIES-1:0][EPOCH_W-1:0]   epoch;
  logic [MSG_ENTRIES-1:0][3:0]           op;
  logic [MSG_ENTRIES-1:0]                firmware;
  logic [MSG_ENTRIES-1:0][1:0]           slot;

  logic [MSG_W-1:0] tail;
  logic [MSG_W-1:0] head;

  assign alloc_index = tail;
  assign free_any    = !valid[tail];

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (alloc) begin
        tail <= tail + MSG_W'(1);
      end
      if (head_retire) begin
        head <= head + MSG_W'(1);
      end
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
        alloc_here = alloc && tail == MSG_W'(m);
        up   = line_valid && line_counted && line_index == MSG_W'(m);
        down = 2'(hold_valid && hold_index == MSG_W'(m)) + 2'(write_valid && write_index == MSG_W'(m));
        // the first line of a firmware operation is decided in the cycle of its allocation
        if (alloc_here) begin
          valid[m]   <= 1'b1;
          decided[m] <= !alloc_firmware || (line_valid && line_last && line_index == MSG_W'(m));
          count[m]   <= alloc_firmware ? 4'(up) : 4'(alloc_beats) + 4'd1;
        end else begin
          if (head_retire && head == MSG_W'(m)) begin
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

  // context
  always_ff @(posedge clk) begin
    for (int m = 0; m < MSG_ENTRIES; m++) begin
      if (alloc && tail == MSG_W'(m)) begin
        addr[m]     <= alloc_addr;
        tag[m]      <= alloc_tag;
        window[m]   <= alloc_window;
        origin[m]   <= alloc_origin;
        epoch[m]    <= alloc_epoch;
        op[m]       <= alloc_op;
        firmware[m] <= alloc_firmware;
        slot[m]     <= alloc_slot;
      end
    end
  end

  assign issue_addr    = addr[issue_index];
  assign response_addr = addr[response_index];
  assign response_op   = op[response_index];

  assign head_valid    = valid[head] && decided[head] && count[head] == 4'd0;
  assign head_firmware = firmware[head];
  assign head_slot     = slot[head];
  assign head_window   = window[head];
  assign head_origin   = origin[head];
  assign head_tag      = tag[head];
  assign head_epoch    = epoch[head];

  assign busy = alloc || |valid;

endmodule
