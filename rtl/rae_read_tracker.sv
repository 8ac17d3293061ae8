// Read tracker: outstanding reads in request order, one entry per read
module rae_read_tracker
  import rae_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               push,
  input  logic [TRACK_W-1:0] push_entry,
  input  logic               pop,
  output logic               head_valid,
  output logic [TRACK_W-1:0] head_entry,
  output logic               busy
);

  logic [127:0][TRACK_W-1:0] entries;
  logic [6:0]         head;
  logic [6:0]         tail;
  logic [7:0]         count;

  // A push comes from the request port, so it is registered first. The response it belongs to is
  // registered too before it reads the head, so the entry is always in place in time.
  logic        push_q;
  logic [TRACK_W-1:0] push_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      push_entry_q <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push_q) begin
        tail <= tail + 7'd1;
      end
      if (pop) begin
        head <= head + 7'd1;
      end
      count <= count + 8'(push_q) - 8'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_q) begin
      entries[tail] <= push_entry_q;
    end
  end

  assign head_valid = count != 8'd0;
  assign head_entry = entries[head];
  assign busy       = head_valid || push || push_q;

  // every read holds its own payload slot, so the tracker cannot overflow
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) push_q |-> count < 8'd128 || pop)
    else $error("read tracker overflow");

endmodule
