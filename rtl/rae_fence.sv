// Retry fence: sixteen entries of window, origin and the first retried tag, and an overflow flag
// per window.
//
// The lookup of a message runs while its window entry is read, and its result is registered
// together with the changes that the message ahead of it makes in the same cycle. The matcher
// applies at most one removal or allocation per cycle, FENCE_CLEAR can land in any cycle.
module rae_fence
  import rae_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // lookup, one cycle ahead of the decision
  input  logic                look_valid,
  input  logic [WINDOW_W-1:0] look_window,
  input  logic [ORIGIN_W-1:0] look_origin,
  input  logic [TAG_W-1:0]    look_tag,
  output logic [15:0]         hit,
  output logic [15:0]         tag_equal,
  output logic                overflow,

  // updates from the decision
  input  logic                remove,
  input  logic                alloc,
  input  logic [WINDOW_W-1:0] alloc_window,
  input  logic [ORIGIN_W-1:0] alloc_origin,
  input  logic [TAG_W-1:0]    alloc_tag,
  input  logic                set_overflow,
  output logic                free_any,

  // FENCE_CLEAR
  input  logic                clear,
  input  logic [WINDOW_W-1:0] clear_window,
  input  logic [ORIGIN_W-1:0] clear_origin,
  input  logic                clear_all,

  output logic [4:0]          used,
  output logic                overflow_any
);

  logic [15:0]                entry_valid;
  logic [15:0][WINDOW_W-1:0]  entry_window;
  logic [15:0][ORIGIN_W-1:0]  entry_origin;
  logic [15:0][TAG_W-1:0]     entry_tag;
  logic [255:0]               overflow_q;

  // first free entry
  logic [15:0] alloc_onehot;

  always_comb begin
    alloc_onehot = '0;
    for (int k = 15; k >= 0; k--) begin
      if (!entry_valid[k]) begin
        alloc_onehot = 16'(1) << k;
      end
    end
  end

  assign free_any = !(&entry_valid);

  // removal by the decision and by FENCE_CLEAR
  logic [15:0] cleared;
  logic [15:0] removed;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      cleared[k] = clear && entry_window[k] == clear_window && (clear_all || entry_origin[k] == clear_origin);
    end
  end

  assign removed = (remove ? hit : 16'd0) | cleared;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~removed) | (alloc ? alloc_onehot : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (alloc && alloc_onehot[k]) begin
        entry_window[k] <= alloc_window;
        entry_origin[k] <= alloc_origin;
        entry_tag[k]    <= alloc_tag;
      end
    end
  end

  // overflow flags, a set wins over a clear of the same cycle
  logic overflow_clear;

  assign overflow_clear = clear && clear_all;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_q <= '0;
    end else begin
      for (int w = 0; w < 256; w++) begin
        if (set_overflow && alloc_window == 8'(w)) begin
          overflow_q[w] <= 1'b1;
        end else if (overflow_clear && clear_window == 8'(w)) begin
          overflow_q[w] <= 1'b0;
        end
      end
    end
  end

  // lookup with the changes of this cycle
  logic [15:0] look_hit;
  logic [15:0] look_tag_equal;
  logic        same_message;
  logic        look_overflow;

  assign same_message = alloc_window == look_window && alloc_origin == look_origin;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (alloc && alloc_onehot[k]) begin
        look_hit[k]       = same_message;
        look_tag_equal[k] = alloc_tag == look_tag;
      end else begin
        look_hit[k]       = entry_valid[k] && !removed[k]
                         && entry_window[k] == look_window && entry_origin[k] == look_origin;
        look_tag_equal[k] = entry_tag[k] == look_tag;
      end
    end
    look_overflow = (overflow_q[look_window] && !(overflow_clear && clear_window == look_window))
                 || (set_overflow && alloc_window == look_window);
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      hit       <= look_hit;
      tag_equal <= look_tag_equal;
      overflow  <= look_overflow;
    end
  end

  // status
  assign used         = 5'($countones(entry_valid));
  assign overflow_any = |overflow_q;

endmodule
