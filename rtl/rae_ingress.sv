// Ingress stream: framing, skid buffer, payload slots and the line sequencer.
//
// Framing by the header's beat count happens as beats are accepted, so the header goes to the
// matcher in the cycle it arrives. Beats then pass a two-entry skid buffer whose second entry drives
// in_ready. From the skid head each beat takes a payload slot, and the first beat of every line
// starts its hazard lookup. A line enters the line queue once all its beats are buffered.
module rae_ingress
  import rae_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              core_ready,

  // stream port
  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_sop,
  input  logic              in_eop,
  input  logic [106:0]      in_hdr,
  input  logic [255:0]      in_data,
  input  logic [3:0]        in_keep,

  // header to the matcher
  output logic              hdr_push,
  output logic [106:0]      hdr_fields,
  input  logic              hdr_room,

  // payload slots
  input  logic              slot_valid,
  input  logic [SLOT_W-1:0] slot_index,
  output logic              slot_take,
  output logic              pay_wr_en,
  output logic [SLOT_W-1:0] pay_wr_slot,
  output logic [255:0]      pay_wr_data,

  // hazard lookup
  output logic              lk_valid,
  input  logic              lk_ready,
  output logic [KEY_W-1:0]  lk_key,

  // line queue
  output logic              line_push,
  output logic [40:0]       line_entry,
  input  logic              line_room,

  output logic              frame_error,
  output logic              busy
);

  // skid entry: data, keep, first, last, op, addr
  localparam int ENTRY_W = 256 + 4 + 1 + 1 + 4 + ADDR_W;

  // increment of the upper chunk bits by groups of eight, each group selecting its own increment, so
  // that synthesis cannot chain the carry through all forty bits
  function automatic logic [ADDR_W-4:0] increment_upper(input logic [ADDR_W-4:0] value);
    logic [4:0] group_ones;
    logic       carry;
    for (int g = 0; g < 5; g++) begin
      group_ones[g] = &value[8*g +: 8];
    end
    for (int g = 0; g < 5; g++) begin
      carry = 1'b1;
      for (int h = 0; h < g; h++) begin
        carry = carry & group_ones[h];
      end
      increment_upper[8*g +: 8] = carry ? value[8*g +: 8] + 8'd1 : value[8*g +: 8];
    end
  endfunction

  // framing at the port
  logic       in_message;
  logic [2:0] beats_left;
  logic       accept;
  logic       take_beat;
  logic       first_beat;
  logic       last_beat;

  assign accept     = in_valid && in_ready;
  assign first_beat = !in_message && in_sop;
  assign take_beat  = accept && (in_message || in_sop);
  assign last_beat  = first_beat ? (in_hdr[HDR_BEATS_LSB +: 3] == 3'd0) : (beats_left == 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_message <= 1'b0;
      beats_left <= 3'd0;
    end else if (take_beat) begin
      in_message <= !last_beat;
      beats_left <= first_beat ? in_hdr[HDR_BEATS_LSB +: 3] : beats_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= take_beat && (in_eop != last_beat);
    end
  end

  assign hdr_push   = accept && first_beat;
  assign hdr_fields = in_hdr[106:0];

  // skid buffer
  logic               head_valid;
  logic [ENTRY_W-1:0] head_q;
  logic               skid_valid;
  logic [ENTRY_W-1:0] skid_q;
  logic [ENTRY_W-1:0] port_entry;
  logic               head_pop;
  logic               head_free;

  assign port_entry = {in_hdr[HDR_ADDR_LSB +: ADDR_W], in_hdr[HDR_OP_LSB +: 4],
                       last_beat, first_beat, in_keep, in_data};
  assign head_free  = !head_valid || head_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || take_beat;
        skid_valid <= 1'b0;
      end else if (take_beat) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && skid_valid) begin
      head_q <= skid_q;
    end else if (head_free && take_beat) begin
      head_q <= port_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_free && take_beat) begin
      skid_q <= port_entry;
    end
  end

  // the header queue is counted without this cycle's pops, so one entry stays spare
  logic skid_next;

  assign skid_next = head_free ? 1'b0 : (skid_valid || take_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= core_ready && !skid_next && hdr_room;
    end
  end

  // skid head fields
  logic [255:0]      head_data;
  logic [3:0]        head_keep;
  logic              head_first;
  logic              head_last;
  logic [3:0]        head_op;
  logic [ADDR_W-1:0] head_addr;

  assign {head_addr, head_op, head_last, head_first, head_keep, head_data} = head_q;

  // message context
  logic              lines_q;
  logic              firmware_q;
  logic [2:0]        beat_q;
  logic [ADDR_W-1:0] chunk_q;
  logic [2:0]        key_count_q;
  logic [3:0][KEY_W-1:0] keys_q;

  logic              has_lines;
  logic              firmware;
  logic [2:0]        beat;
  logic [ADDR_W-1:0] chunk;
  logic [2:0]        key_count;

  assign has_lines = head_first ? (head_op < OP_COMPLETE) : lines_q;
  assign firmware  = head_first ? is_firmware_op(head_op) : firmware_q;
  assign beat      = head_first ? 3'd0 : beat_q;
  assign chunk     = head_first ? head_addr : chunk_q;
  assign key_count = head_first ? 3'd0 : key_count_q;

  // Next chunk. The upper bits of a message carry at most once, because its eight beats cross at
  // most one multiple of eight, so their increment is taken once from the header address.
  logic [ADDR_W-4:0] upper_plus;
  logic [ADDR_W-4:0] upper_plus_q;
  logic [ADDR_W-1:0] chunk_next;

  assign upper_plus = head_first ? increment_upper(head_addr[ADDR_W-1:3]) : upper_plus_q;
  assign chunk_next = {(chunk[2:0] == 3'd7) ? upper_plus : chunk[ADDR_W-1:3], chunk[2:0] + 3'd1};

  // line boundaries and key
  logic             line_start;
  logic             line_end;
  logic [KEY_W-1:0] key;
  logic             key_seen;
  logic             lookup;

  assign line_start = head_first || !chunk[0];
  assign line_end   = chunk[0] || head_last;
  assign key        = line_key(chunk[ADDR_W-1:1]);

  // lines of one firmware operation that share a key are held once
  always_comb begin
    key_seen = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < key_count && keys_q[k] == key) begin
        key_seen = 1'b1;
      end
    end
  end

  assign lookup = line_start && has_lines && !(firmware && key_seen);

  // line being built
  logic              build_lookup_q;
  logic [SLOT_W-1:0] build_slot_q;
  logic [3:0]        build_keep_q;
  logic [2:0]        build_beat_q;
  logic [KEY_W-1:0]  build_key_q;

  // head beat processing
  logic need_slot;
  logic need_push;
  logic ready;

  assign need_slot = has_lines;
  assign need_push = has_lines ? line_end : head_last;
  assign ready     = head_valid && (!need_slot || slot_valid) && (!need_push || line_room);
  assign lk_valid  = ready && lookup;
  assign lk_key    = key;

  // A line start waits for lk_ready even when its key was seen, which keeps the key compare off the pop.
  assign head_pop  = ready && (lk_ready || !(line_start && has_lines));
  assign slot_take = head_pop && need_slot;

  always_ff @(posedge clk) begin
    if (head_pop) begin
      lines_q    <= has_lines;
      firmware_q <= firmware;
      beat_q     <= beat + 3'd1;
      chunk_q      <= chunk_next;
      upper_plus_q <= upper_plus;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && line_start) begin
      build_lookup_q <= lookup;
      build_slot_q   <= slot_index;
      build_keep_q   <= head_keep;
      build_beat_q   <= beat;
      build_key_q    <= key;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && line_start && firmware) begin
      key_count_q <= key_count + 3'(!key_seen);
      if (!key_seen && key_count < 3'd4) begin
        keys_q[key_count[1:0]] <= key;
      end
    end
  end

  // line entry: last, lookup, beats, key, beat, keep1, keep0, slot1, slot0
  logic              entry_two;
  logic              entry_lookup;
  logic [SLOT_W-1:0] entry_slot0;
  logic [3:0]        entry_keep0;
  logic [2:0]        entry_beat;
  logic [KEY_W-1:0]  entry_key;
  logic [1:0]        entry_beats;

  assign entry_two    = !line_start;
  assign entry_lookup = entry_two ? build_lookup_q : lookup;
  assign entry_slot0  = entry_two ? build_slot_q : slot_index;
  assign entry_keep0  = entry_two ? build_keep_q : head_keep;
  assign entry_beat   = entry_two ? build_beat_q : beat;
  assign entry_key    = entry_two ? build_key_q : key;
  assign entry_beats  = !has_lines ? 2'd0 : (entry_two ? 2'd2 : 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_push <= 1'b0;
    end else begin
      line_push <= head_pop && need_push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && need_push) begin
      line_entry <= {head_last, entry_lookup, entry_beats, entry_key, entry_beat,
                     head_keep, entry_keep0, slot_index, entry_slot0};
    end
  end

  // payload write, one cycle behind the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      pay_wr_en <= 1'b0;
    end else begin
      pay_wr_en <= slot_take;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      pay_wr_slot <= slot_index;
      pay_wr_data <= head_data;
    end
  end

  assign busy = in_valid || !in_ready || head_valid || line_push || pay_wr_en;

endmodule
