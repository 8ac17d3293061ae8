// Response path and write-back.
//
// A registered response pops the read tracker, frees its slot and starts the payload read, and
// three cycles later memory data and payload meet in the ALU, whose results pass a queue to the
// write register. A response is only taken while the queue has room for every beat past the
// response port, because the ALU has no backpressure. A line retires when the write of its last
// beat is accepted.
module rae_writeback
  import rae_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,

  // read response
  input  logic              rsp_valid,
  output logic              rsp_ready,
  input  logic [255:0]      rsp_data,

  // tracker
  input  logic              track_valid,
  input  logic [TRACK_W-1:0] track_entry,
  output logic              track_pop,

  // payload
  output logic              pay_rd_valid,
  output logic [SLOT_W-1:0] pay_rd_slot,
  input  logic [255:0]      pay_rd_data,
  output logic              free_valid,
  output logic [SLOT_W-1:0] free_slot,

  // message context
  output logic [MSG_W-1:0]  msg_index,
  input  logic [ADDR_W-1:0] msg_addr,
  input  logic [3:0]        msg_op,

  // ALU
  output logic              alu_valid,
  input  logic              alu_ready,
  output logic [3:0]        alu_op,
  output logic [3:0]        alu_keep,
  output logic [255:0]      alu_mem,
  output logic [255:0]      alu_pay,
  output logic [ADDR_W+MSG_W+4:0] alu_side,
  input  logic              alu_out_valid,
  input  logic [255:0]      alu_out_data,
  input  logic [ADDR_W+MSG_W+4:0] alu_out_side,

  // memory write request
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [ADDR_W-1:0] wr_addr,
  output logic [255:0]      wr_data,
  output logic [3:0]        wr_keep,

  // beat and line retire
  output logic              beat_done,
  output logic [MSG_W-1:0]  beat_msg,
  output logic              rt_valid,
  output logic [KEY_W-1:0]  rt_key,
  input  logic              release_valid,
  input  logic [KEY_W-1:0]  release_key,
  output logic              release_take,

  // firmware payload read
  input  logic              fw_read,
  input  logic [SLOT_W-1:0] fw_read_slot,
  output logic              fw_read_done,

  output logic              busy
);

  localparam int ALU_DEPTH = (LANES == 4) ? 4 : 5;
  localparam int QUEUE     = (LANES == 4) ? ALU_DEPTH + 7 : ALU_DEPTH + 3;
  localparam int COUNT_W   = $clog2(QUEUE + 1);

  // A response is registered as it is taken, and the tracker, payload read and counts work from
  // that register, so the response port meets a flop within a few gates.
  logic         accept;
  logic         r0_valid;
  logic [255:0] r0_data;

  assign accept = rsp_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    r0_data <= rsp_data;
  end

  assign track_pop = r0_valid;

  // payload reads of FW_DATA use a cycle in which no response is registered
  logic              fw_pending;
  logic [SLOT_W-1:0] fw_slot_q;
  logic              fw_go;
  logic [2:0]        fw_delay;

  assign fw_go = fw_pending && !r0_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fw_pending <= 1'b0;
      fw_delay   <= '0;
    end else begin
      if (fw_read) begin
        fw_pending <= 1'b1;
      end else if (fw_go) begin
        fw_pending <= 1'b0;
      end
      fw_delay <= {fw_delay[1:0], fw_go};
    end
  end

  always_ff @(posedge clk) begin
    if (fw_read) begin
      fw_slot_q <= fw_read_slot;
    end
  end

  assign fw_read_done = fw_delay[2];
  assign pay_rd_valid = r0_valid || fw_go;
  assign pay_rd_slot  = fw_go ? fw_slot_q : track_entry[6:0];

  // Beats between the response register and the write port, counted in from the response register
  // and out one cycle after the write. The response of this cycle is not counted yet, so rsp_ready
  // assumes that one was taken whenever rsp_ready was high.
  logic [COUNT_W-1:0] in_flight;
  logic [COUNT_W-1:0] in_flight_next;
  logic               written;

  assign in_flight_next = in_flight + COUNT_W'(r0_valid) - COUNT_W'(written);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      rsp_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      rsp_ready <= COUNT_W'(in_flight_next) + COUNT_W'(rsp_ready) < COUNT_W'(QUEUE) && !fw_read && !fw_pending
                && !(LANES == 2 && accept);
    end
  end

  // stage 1: tracker entry and data
  logic               s1_valid;
  logic [TRACK_W-1:0] s1_entry;
  logic [255:0]       s1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_valid) begin
      s1_entry <= track_entry;
      s1_data  <= r0_data;
    end
  end

  assign msg_index  = s1_entry[7 +: MSG_W];
  assign free_valid = s1_valid;
  assign free_slot  = s1_entry[6:0];

  // chunk of a beat: the beat adds to the low three bits, and their carry increments the upper bits
  // by groups of eight, each group selecting its own increment, so that no carry chains through all
  function automatic logic [ADDR_W-1:0] add_beat(input logic [ADDR_W-1:0] base, input logic [2:0] beat);
    logic [3:0] low;
    logic [4:0] group_ones;
    logic       carry;
    low = {1'b0, base[2:0]} + {1'b0, beat};
    for (int g = 0; g < 5; g++) begin
      group_ones[g] = &base[3 + 8*g +: 8];
    end
    for (int g = 0; g < 5; g++) begin
      carry = low[3];
      for (int h = 0; h < g; h++) begin
        carry = carry & group_ones[h];
      end
      add_beat[3 + 8*g +: 8] = carry ? base[3 + 8*g +: 8] + 8'd1 : base[3 + 8*g +: 8];
    end
    add_beat[2:0] = low[2:0];
  endfunction

  // stage 2: chunk address and operation
  logic              s2_valid;
  logic [ADDR_W-1:0] s2_chunk;
  logic [3:0]        s2_op;
  logic [3:0]        s2_keep;
  logic [MSG_W-1:0]  s2_msg;
  logic              s2_last;
  logic [255:0]      s2_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_chunk <= add_beat(msg_addr, s1_entry[MSG_W + 7 +: 3]);
      s2_op    <= msg_op;
      s2_keep  <= s1_entry[MSG_W + 10 +: 4];
      s2_msg   <= s1_entry[7 +: MSG_W];
      s2_last  <= s1_entry[TRACK_W-1];
      s2_data  <= s1_data;
    end
  end

  // stage 3: ALU input, payload arrives from its output register
  logic              s3_valid;
  logic [ADDR_W-1:0] s3_chunk;
  logic [3:0]        s3_op;
  logic [3:0]        s3_keep;
  logic [MSG_W-1:0]  s3_msg;
  logic              s3_last;
  logic [255:0]      s3_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_chunk <= s2_chunk;
      s3_op    <= s2_op;
      s3_keep  <= s2_keep;
      s3_msg   <= s2_msg;
      s3_last  <= s2_last;
      s3_data  <= s2_data;
    end
  end

  assign alu_valid = s3_valid;
  assign alu_op    = s3_op;
  assign alu_keep  = s3_keep;
  assign alu_mem   = s3_data;
  assign alu_pay   = pay_rd_data;
  assign alu_side  = {s3_chunk, s3_msg, s3_last, s3_keep};

  // write queue
  // Every ALU result is written at the tail. The output register takes the head, or the result of
  // this cycle when the queue is empty, and drives the write port directly.
  localparam int PTR_W   = $clog2(QUEUE);
  localparam int ENTRY_W = ADDR_W + MSG_W + 1 + 4 + 256;

  logic [QUEUE-1:0][ENTRY_W-1:0] queue;
  logic [ENTRY_W-1:0]            queue_out;
  logic [PTR_W-1:0]              queue_head;
  logic [PTR_W-1:0]              queue_tail;
  logic [COUNT_W-1:0]            queue_count;
  logic                          queue_empty;
  logic                          push;
  logic                          pop;

  assign queue_empty = queue_count == '0;
  assign push        = alu_out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= (queue_tail == PTR_W'(QUEUE - 1)) ? '0 : queue_tail + PTR_W'(1);
      end
      if (pop) begin
        queue_head <= (queue_head == PTR_W'(QUEUE - 1)) ? '0 : queue_head + PTR_W'(1);
      end
      queue_count <= queue_count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // the pointers wrap at QUEUE, so the entries are selected by compare and never past the end
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE; k++) begin
      if (push && queue_tail == PTR_W'(k)) begin
        queue[k] <= {alu_out_side, alu_out_data};
      end
    end
  end

  always_comb begin
    queue_out = queue[0];
    for (int k = 1; k < QUEUE; k++) begin
      if (queue_head == PTR_W'(k)) begin
        queue_out = queue[k];
      end
    end
  end

  // next write: queue head, else this cycle's result
  logic [ENTRY_W-1:0] next_entry;
  logic [ADDR_W-1:0]  next_addr;
  logic [MSG_W-1:0]   next_msg;
  logic               next_last;
  logic [3:0]         next_keep;
  logic [255:0]       next_data;
  logic               next_valid;

  assign next_entry = queue_empty ? {alu_out_side, alu_out_data} : queue_out;
  assign next_valid = !queue_empty || alu_out_valid;
  assign {next_addr, next_msg, next_last, next_keep, next_data} = next_entry;

  // A pending firmware release holds back a new line-ending write, so it gets the retire port. A
  // write already shown stays valid until it is taken.
  logic             take;
  logic             load;
  logic [MSG_W-1:0] wr_msg;
  logic             wr_last;
  logic [KEY_W-1:0] wr_key;
  logic             wr_accept;

  assign take = !wr_valid || wr_ready;
  assign load = take && next_valid && !(next_last && release_valid);
  assign pop  = load;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (take) begin
      wr_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wr_addr <= next_addr;
      wr_msg  <= next_msg;
      wr_last <= next_last;
      wr_keep <= next_keep;
      wr_data <= next_data;
      wr_key  <= line_key(next_addr[ADDR_W-1:1]);
    end
  end

  assign wr_accept = wr_valid && wr_ready;

  // retire, the message table counts the write a cycle later
  logic line_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else begin
      written <= wr_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_accept) begin
      beat_msg <= wr_msg;
    end
  end

  assign beat_done    = written;
  assign line_done    = wr_accept && wr_last;
  assign release_take = release_valid && !line_done;
  assign rt_valid     = line_done || release_valid;
  assign rt_key       = line_done ? wr_key : release_key;

  assign busy = rsp_valid || r0_valid || in_flight != '0 || written || fw_read || fw_pending || fw_delay != '0;

  a_tracked: assert property (@(posedge clk) disable iff (rst !== 1'b0) r0_valid |-> track_valid)
    else $error("read response without an outstanding read");

  a_alu_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0) alu_valid |-> alu_ready)
    else $error("ALU refused a beat");

  a_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> queue_count < COUNT_W'(QUEUE))
    else $error("write queue overflow");

endmodule
