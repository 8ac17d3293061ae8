// Hazard unit: in-flight count per line key, the decision of each looked-up
// line and the wait list.
//
// A lookup reads its bank, and the registered word waits in a four-slot queue
// for the line's decision. Every stage keeps an override of the count, taken
// from the bank's write queue when the read starts and from each later
// decision or retire of its key, so the head always holds the exact count.
// A decision grants at count 0, otherwise the line waits, and either way it
// writes count + 1. A retire releases the oldest waiter of its key and writes
// the number of waiters without a read, after any decision of the same cycle.
module rae_hazard #(
  parameter int DESC_W = 40
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  output logic              clear_done,

  input  logic              lk_valid,
  output logic              lk_ready,
  input  logic [11:0]       lk_key,

  input  logic              dc_valid,
  output logic              dc_ready,
  input  logic              dc_drop,
  input  logic              dc_hold,
  input  logic [DESC_W-1:0] dc_desc,

  output logic              is_valid,
  input  logic              is_ready,
  output logic              is_hold,
  output logic [DESC_W-1:0] is_desc,

  input  logic              rt_valid,
  input  logic [11:0]       rt_key,
  output logic [4:0]        wait_used
);

  localparam int BANKS = 4;
  localparam int SLOTS = 4;
  localparam int COUNT_W = 5;
  localparam logic [7:0] COUNT_LIMIT = 8'd17;

  // the unit has no clock gates of its own
  logic unused_test_enable;
  assign unused_test_enable = test_enable;

  // clear sequence
  logic       clearing_q;
  logic [6:0] clear_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q  <= 1'b1;
      clear_row_q <= 7'd0;
    end else if (clearing_q) begin
      clear_row_q <= clear_row_q + 7'd1;
      if (clear_row_q == 7'd127) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing_q;

  // events of this cycle
  logic               dec_fire;
  logic               dec_event;
  logic [11:0]        dec_key;
  logic [COUNT_W-1:0] dec_count;
  logic               ret_event;
  logic [11:0]        ret_key;
  logic [COUNT_W-1:0] ret_count;
  logic               collide;
  logic               grant;

  // new override of a stage from this cycle's events
  function automatic logic [COUNT_W:0] snoop(
    input logic [11:0]        key,
    input logic               ovr_valid,
    input logic [COUNT_W-1:0] ovr_count,
    input logic               r_event,
    input logic [11:0]        r_key,
    input logic [COUNT_W-1:0] r_count,
    input logic               d_event,
    input logic [11:0]        d_key,
    input logic [COUNT_W-1:0] d_count
  );
    if (r_event && r_key == key) begin
      snoop = {1'b1, r_count};
    end else if (d_event && d_key == key) begin
      snoop = {1'b1, d_count};
    end else begin
      snoop = {ovr_valid, ovr_count};
    end
  endfunction

  // lookup and bank read address
  logic [2:0]       occupancy_q;
  logic             lk_fire;
  logic [BANKS-1:0] rd_en_q;
  logic [11:0]      read_key_q;
  logic             read_valid;

  assign lk_ready = !clearing_q && !occupancy_q[2];
  assign lk_fire  = lk_valid && lk_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rd_en_q[b] <= lk_fire && lk_key[1:0] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lk_fire) begin
      read_key_q <= lk_key;
    end
  end

  assign read_valid = |rd_en_q;

  // banks
  logic [BANKS-1:0][63:0]       bank_data;
  logic [BANKS-1:0][1:0]        queue_valid;
  logic [BANKS-1:0][1:0][6:0]   queue_row;
  logic [BANKS-1:0][1:0][7:0]   queue_fields;
  logic [BANKS-1:0][1:0][4:0]   queue_count;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rae_hazard_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .clear_valid  (clearing_q),
      .clear_row    (clear_row_q),
      .rd_en        (rd_en_q[b]),
      .rd_addr      (read_key_q[8:2]),
      .rd_data      (bank_data[b]),
      .dec_valid    (dec_event && !collide && dec_key[1:0] == 2'(b)),
      .dec_row      (dec_key[8:2]),
      .dec_field    (dec_key[11:9]),
      .dec_count    (dec_count),
      .ret_valid    (ret_event && ret_key[1:0] == 2'(b)),
      .ret_row      (ret_key[8:2]),
      .ret_field    (ret_key[11:9]),
      .ret_count    (ret_count),
      .queue_valid  (queue_valid[b]),
      .queue_row    (queue_row[b]),
      .queue_fields (queue_fields[b]),
      .queue_count  (queue_count[b])
    );
  end

  // override at read launch: this cycle's events, then the write queue
  logic [1:0]         queue_hit;
  logic [COUNT_W:0]   queue_ovr;
  logic [COUNT_W:0]   launch_ovr;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      queue_hit[e] = queue_valid[read_key_q[1:0]][e]
                  && queue_row[read_key_q[1:0]][e] == read_key_q[8:2]
                  && queue_fields[read_key_q[1:0]][e][read_key_q[11:9]];
    end
    if (queue_hit[1]) begin
      queue_ovr = {1'b1, queue_count[read_key_q[1:0]][1]};
    end else if (queue_hit[0]) begin
      queue_ovr = {1'b1, queue_count[read_key_q[1:0]][0]};
    end else begin
      queue_ovr = '0;
    end
  end

  assign launch_ovr = snoop(read_key_q, queue_ovr[COUNT_W], queue_ovr[COUNT_W-1:0],
                            ret_event, ret_key, ret_count, dec_event, dec_key, dec_count);

  // bank data stage
  logic                 data_valid_q;
  logic [BANKS-1:0]     data_bank_q;
  logic [11:0]          data_key_q;
  logic                 data_ovr_valid_q;
  logic [COUNT_W-1:0]   data_ovr_q;
  logic [COUNT_W:0]     data_ovr;
  logic [63:0]          data_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid_q <= 1'b0;
      data_bank_q  <= '0;
    end else begin
      data_valid_q <= read_valid;
      data_bank_q  <= rd_en_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_key_q       <= read_key_q;
      data_ovr_valid_q <= launch_ovr[COUNT_W];
      data_ovr_q       <= launch_ovr[COUNT_W-1:0];
    end
  end

  assign data_ovr = snoop(data_key_q, data_ovr_valid_q, data_ovr_q,
                          ret_event, ret_key, ret_count, dec_event, dec_key, dec_count);

  always_comb begin
    data_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (data_bank_q[b]) begin
        data_word = data_word | bank_data[b];
      end
    end
  end

  // decision queue, slot 0 is the head
  logic [SLOTS-1:0]               slot_valid_q;
  logic [SLOTS-1:0][11:0]         slot_key_q;
  logic [SLOTS-1:0]               slot_ovr_valid_q;
  logic [SLOTS-1:0][COUNT_W-1:0]  slot_ovr_q;
  logic [SLOTS-1:0][63:0]         slot_word_q;
  logic [SLOTS-1:0][COUNT_W:0]    slot_ovr;
  logic [SLOTS-1:0][7:0]          slot_field;
  logic [SLOTS-1:0]               slot_stay;
  logic [SLOTS-1:0]               slot_shift;
  logic [SLOTS-1:0]               slot_load;
  logic [SLOTS-1:0]               slot_valid_next;
  logic [SLOTS-1:0][11:0]         next_key;
  logic [SLOTS-1:0][63:0]         next_word;
  logic [SLOTS-1:0][COUNT_W:0]    next_ovr;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ovr[s] = snoop(slot_key_q[s], slot_ovr_valid_q[s], slot_ovr_q[s],
                          ret_event, ret_key, ret_count, dec_event, dec_key, dec_count);
      slot_field[s] = slot_word_q[s][{slot_key_q[s][11:9], 3'b000} +: 8];
    end
    next_key[SLOTS-1]  = '0;
    next_word[SLOTS-1] = '0;
    next_ovr[SLOTS-1]  = '0;
    for (int s = 0; s < SLOTS - 1; s++) begin
      next_key[s]  = slot_key_q[s+1];
      next_word[s] = slot_word_q[s+1];
      next_ovr[s]  = slot_ovr[s+1];
    end
  end

  // entries move down one slot when the head is decided
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (s == SLOTS - 1) begin
        slot_shift[s] = 1'b0;
      end else begin
        slot_shift[s] = dec_fire && slot_valid_q[s+1];
      end
      slot_stay[s] = !dec_fire && slot_valid_q[s];
      if (s == 0) begin
        slot_load[s] = data_valid_q && !slot_shift[s] && !slot_stay[s];
      end else begin
        slot_load[s] = data_valid_q && !slot_shift[s] && !slot_stay[s]
                    && (slot_shift[s-1] || slot_stay[s-1]);
      end
      slot_valid_next[s] = slot_shift[s] || slot_stay[s] || slot_load[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_load[s]) begin
        slot_key_q[s]       <= data_key_q;
        slot_word_q[s]      <= data_word;
        slot_ovr_valid_q[s] <= data_ovr[COUNT_W];
        slot_ovr_q[s]       <= data_ovr[COUNT_W-1:0];
      end else if (slot_shift[s]) begin
        slot_key_q[s]       <= next_key[s];
        slot_word_q[s]      <= next_word[s];
        slot_ovr_valid_q[s] <= next_ovr[s][COUNT_W];
        slot_ovr_q[s]       <= next_ovr[s][COUNT_W-1:0];
      end else if (slot_stay[s]) begin
        slot_ovr_valid_q[s] <= slot_ovr[s][COUNT_W];
        slot_ovr_q[s]       <= slot_ovr[s][COUNT_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy_q <= 3'd0;
    end else if (lk_fire != dec_fire) begin
      occupancy_q <= lk_fire ? occupancy_q + 3'd1 : occupancy_q - 3'd1;
    end
  end

  // wait list
  logic              wait_full;
  logic              wait_issue_valid;
  logic              wait_issue_hold;
  logic [DESC_W-1:0] wait_issue_desc;
  logic              release_valid;
  logic [11:0]       release_key;
  logic [4:0]        release_base;
  logic              release_none;
  logic              take_wait;
  logic              take_fresh;
  logic              out_free;

  rae_wait_list #(
    .DESC_W (DESC_W)
  ) u_wait_list (
    .clk           (clk),
    .rst           (rst),
    .alloc_write   (dec_event),
    .alloc_take    (dec_event && !take_fresh),
    .alloc_ready   (grant),
    .alloc_key     (dec_key),
    .alloc_hold    (dc_hold),
    .alloc_desc    (dc_desc),
    .full          (wait_full),
    .used          (wait_used),
    .issue_valid   (wait_issue_valid),
    .issue_take    (take_wait),
    .issue_hold    (wait_issue_hold),
    .issue_desc    (wait_issue_desc),
    .rt_valid      (rt_valid),
    .rt_key        (rt_key),
    .release_valid (release_valid),
    .release_key   (release_key),
    .release_base  (release_base),
    .release_none  (release_none)
  );

  // decision
  logic [7:0]         head_field;
  logic [COUNT_W-1:0] head_count;
  logic               queue_stall;

  assign head_field = slot_ovr_valid_q[0] ? 8'(slot_ovr_q[0]) : slot_field[0];
  assign head_count = head_field[COUNT_W-1:0];

  // A full write queue takes one more write, so only a retire into it holds the decision. A drop
  // takes no wait-list entry, so a full wait list holds only the lines that are kept.
  assign queue_stall = queue_valid[slot_key_q[0][1:0]][1] && release_valid
                    && release_key[1:0] == slot_key_q[0][1:0];
  assign dc_ready    = slot_valid_q[0] && (dc_drop || !wait_full) && !queue_stall;
  assign dec_fire  = dc_valid && dc_ready;
  assign dec_event = dec_fire && !dc_drop;
  assign dec_key   = slot_key_q[0];
  assign dec_count = head_count + COUNT_W'(1);

  // the retire is taken after a decision of its key in the same cycle
  assign ret_event = release_valid;
  assign ret_key   = release_key;
  assign collide   = dec_event && release_valid && release_key == dec_key;
  assign ret_count = release_base + COUNT_W'(collide);
  assign grant     = head_count == '0 || (collide && release_none);

  // issue register: ready entries first, so released waiters are never starved
  logic              is_valid_q;
  logic              is_hold_q;
  logic [DESC_W-1:0] is_desc_q;

  assign out_free   = !is_valid_q || is_ready;
  assign take_wait  = out_free && wait_issue_valid;
  assign take_fresh = out_free && !wait_issue_valid && dec_event && grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      is_valid_q <= 1'b0;
    end else if (out_free) begin
      is_valid_q <= take_wait || take_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (wait_issue_valid || dec_fire)) begin
      is_hold_q <= wait_issue_valid ? wait_issue_hold : dc_hold;
      is_desc_q <= wait_issue_valid ? wait_issue_desc : dc_desc;
    end
  end

  assign is_valid = is_valid_q;
  assign is_hold  = is_hold_q;
  assign is_desc  = is_desc_q;

  // checks
  a_count_limit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    slot_valid_q[0] |-> head_field <= COUNT_LIMIT)
    else $error("hazard count above 17");

  a_decision_limit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    dec_event |-> 8'(dec_count) <= COUNT_LIMIT)
    else $error("hazard count written above 17");

  a_retire_limit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ret_event |-> 8'(ret_count) <= COUNT_LIMIT)
    else $error("hazard count written above 17");

  // a retire needs a granted line: no count known to the unit may be 0
  logic [SLOTS-1:0] retire_on_zero_slot;
  logic [1:0]       retire_queue_hit;
  logic             retire_on_zero_queue;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      retire_on_zero_slot[s] = slot_valid_q[s] && slot_key_q[s] == ret_key
                            && (slot_ovr_valid_q[s] ? slot_ovr_q[s] : slot_field[s][COUNT_W-1:0]) == '0;
    end
    for (int e = 0; e < 2; e++) begin
      retire_queue_hit[e] = queue_valid[ret_key[1:0]][e]
                         && queue_row[ret_key[1:0]][e] == ret_key[8:2]
                         && queue_fields[ret_key[1:0]][e][ret_key[11:9]];
    end
    if (retire_queue_hit[1]) begin
      retire_on_zero_queue = queue_count[ret_key[1:0]][1] == '0;
    end else begin
      retire_on_zero_queue = retire_queue_hit[0] && queue_count[ret_key[1:0]][0] == '0;
    end
  end

  a_retire_nonzero: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ret_event |-> retire_on_zero_slot == '0 && !retire_on_zero_queue)
    else $error("retire of a key whose count is 0");

  // bank reads belong to lookups only, so no decision waits on a retire
  a_read_is_lookup: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_valid |-> $past(lk_fire) && rd_en_q == BANKS'(1) << $past(lk_key[1:0]))
    else $error("hazard bank read without a lookup");

  a_lookup_reads: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    lk_fire |=> read_valid)
    else $error("lookup without a bank read");

  a_lookup_not_refused: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !clearing_q && 5'(occupancy_q) < 5'(SLOTS) |-> lk_ready)
    else $error("lookup refused with room in the pipe");

  a_occupancy: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    3'(read_valid) + 3'(data_valid_q) + 3'($countones(slot_valid_q)) == occupancy_q)
    else $error("hazard pipe occupancy wrong");

  a_no_lookup_in_clear: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    clearing_q |-> !lk_ready && !dc_ready)
    else $error("hazard unit open during clear");

  a_retire_after_clear: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    clearing_q |-> !rt_valid)
    else $error("retire during clear");

endmodule
