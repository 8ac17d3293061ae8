// Firmware table: four firmware operations from their decision to FW_DONE.
//
// An entry keeps the header, the payload slots and keep bits of every beat and the keys of the
// lines that it holds. FW_DONE names the entry and its tag, and is accepted once the FIRMWARE event
// of that entry has been posted. It frees the slots and the window count at once and then releases
// the held keys one per cycle, and the entry is reused only after its last release.
module rae_firmware_table
  import rae_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // allocation
  input  logic                alloc,
  input  logic [3:0]          alloc_op,
  input  logic [2:0]          alloc_beats,
  input  logic [WINDOW_W-1:0] alloc_window,
  input  logic [TAG_W-1:0]    alloc_tag,
  input  logic [ADDR_W-1:0]   alloc_addr,
  input  logic [ORIGIN_W-1:0] alloc_origin,
  input  logic [EPOCH_W-1:0]  alloc_epoch,
  output logic [1:0]          alloc_index,
  output logic                free_any,

  // line records
  input  logic                record_valid,
  input  logic [1:0]          record_entry,
  input  logic [2:0]          record_beat,
  input  logic                record_two,
  input  logic [SLOT_W-1:0]   record_slot0,
  input  logic [SLOT_W-1:0]   record_slot1,
  input  logic [3:0]          record_keep0,
  input  logic [3:0]          record_keep1,
  input  logic                record_key_valid,
  input  logic [KEY_W-1:0]    record_key,

  // FIRMWARE event posted
  input  logic                posted,
  input  logic [1:0]          posted_index,

  // FW_DONE
  input  logic                done,
  input  logic [1:0]          done_index,
  input  logic [TAG_W-1:0]    done_tag,
  output logic                done_found,
  output logic [127:0]        free_mask,
  output logic                retire_valid,
  output logic [WINDOW_W-1:0] retire_window,

  // key release
  output logic                release_valid,
  output logic [KEY_W-1:0]    release_key,
  input  logic                release_take,

  // register view
  input  logic [1:0]          view_index,
  input  logic [2:0]          view_beat,
  output logic [31:0]         view_info,
  output logic [31:0]         view_addr_lo,
  output logic [31:0]         view_addr_hi,
  output logic [31:0]         view_keep,
  output logic [31:0]         view_origin,
  output logic [SLOT_W-1:0]   view_slot,
  output logic                view_present,
  output logic [3:0]          in_use,

  output logic                busy
);

  logic [3:0]                 valid;
  logic [3:0]                 ready;
  logic [3:0]                 releasing;
  logic [3:0][3:0]            op;
  logic [3:0][2:0]            beats;
  logic [3:0][WINDOW_W-1:0]   window;
  logic [3:0][TAG_W-1:0]      tag;
  logic [3:0][ADDR_W-1:0]     addr;
  logic [3:0][ORIGIN_W-1:0]   origin;
  logic [3:0][EPOCH_W-1:0]    epoch;
  logic [3:0][7:0][SLOT_W-1:0] slots;
  logic [3:0][7:0][3:0]       keep;
  logic [3:0][4:0][KEY_W-1:0] keys;
  logic [3:0][2:0]            key_count;

  // allocation, lowest free entry
  logic [3:0] unused;

  assign unused   = ~valid & ~releasing;
  assign free_any = |unused;

  always_comb begin
    alloc_index = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (unused[e]) begin
        alloc_index = 2'(e);
      end
    end
  end

  // FW_DONE of the named entry
  assign done_found    = valid[done_index] && ready[done_index] && tag[done_index] == done_tag;
  assign retire_valid  = done && done_found;
  assign retire_window = window[done_index];

  always_comb begin
    free_mask = '0;
    for (int b = 0; b < 8; b++) begin
      if (retire_valid && 3'(b) <= beats[done_index]) begin
        free_mask[slots[done_index][b]] = 1'b1;
      end
    end
  end

  // key release, lowest releasing entry first
  logic [1:0]      release_index;
  logic [3:0][2:0] release_ptr;

  always_comb begin
    release_index = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (releasing[e]) begin
        release_index = 2'(e);
      end
    end
  end

  assign release_valid = |releasing;

  // only the five stored keys can be selected
  always_comb begin
    release_key = keys[release_index][0];
    for (int k = 1; k < 5; k++) begin
      if (release_ptr[release_index] == 3'(k)) begin
        release_key = keys[release_index][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid       <= '0;
      ready       <= '0;
      releasing   <= '0;
      release_ptr <= '0;
    end else begin
      if (release_take) begin
        if (release_ptr[release_index] + 3'd1 == key_count[release_index]) begin
          releasing[release_index] <= 1'b0;
        end
        release_ptr[release_index] <= release_ptr[release_index] + 3'd1;
      end
      if (retire_valid) begin
        valid[done_index]     <= 1'b0;
        ready[done_index]     <= 1'b0;
        releasing[done_index] <= 1'b1;
        release_ptr[done_index] <= '0;
      end
      if (posted) begin
        ready[posted_index] <= 1'b1;
      end
      if (alloc) begin
        valid[alloc_index] <= 1'b1;
      end
    end
  end

  // header and records
  logic [2:0] record_next;

  assign record_next = record_beat + 3'd1;

  always_ff @(posedge clk) begin
    if (alloc) begin
      op[alloc_index]        <= alloc_op;
      beats[alloc_index]     <= alloc_beats;
      window[alloc_index]    <= alloc_window;
      tag[alloc_index]       <= alloc_tag;
      addr[alloc_index]      <= alloc_addr;
      origin[alloc_index]    <= alloc_origin;
      epoch[alloc_index]     <= alloc_epoch;
      keep[alloc_index]      <= '0;
      key_count[alloc_index] <= '0;
    end
    // One select per entry and beat: a part-select on a variable base inside a
    // variable entry index was read differently by synthesis and simulation.
    for (int e = 0; e < 4; e++) begin
      for (int b = 0; b < 8; b++) begin
        if (record_valid && record_entry == 2'(e) && record_beat == 3'(b)) begin
          slots[e][b] <= record_slot0;
          keep[e][b]  <= record_keep0;
        end
        if (record_valid && record_two && record_entry == 2'(e) && record_next == 3'(b)) begin
          slots[e][b] <= record_slot1;
          keep[e][b]  <= record_keep1;
        end
      end
    end
    if (record_valid) begin
      if (record_key_valid) begin
        for (int k = 0; k < 5; k++) begin
          if (key_count[record_entry] == 3'(k)) begin
            keys[record_entry][k] <= record_key;
          end
        end
        key_count[record_entry] <= key_count[record_entry] + 3'd1;
      end
    end
  end

  // register view
  assign view_info    = {tag[view_index], window[view_index], beats[view_index], op[view_index], valid[view_index]};
  assign view_addr_lo = {addr[view_index][26:0], 5'd0};
  assign view_addr_hi = {16'd0, addr[view_index][42:27]};
  assign view_keep    = keep[view_index];
  assign view_origin  = {epoch[view_index], origin[view_index]};
  assign view_slot    = slots[view_index][view_beat];
  assign view_present = valid[view_index] && view_beat <= beats[view_index];
  assign in_use       = valid;

  assign busy = alloc || record_valid || done || posted || release_valid;

endmodule
