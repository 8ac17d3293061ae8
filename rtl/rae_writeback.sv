// Response path and write-back.
//
// A response pops the read tracker, frees its slot and starts the payload read, and three cycles
// later memory data and payload meet in the ALU, whose results go to the write port or wait in a
// queue. A response is only taken while the queue has room for every beat past the response port,
// because the ALU has no backpressure. A line retires when the write of its last beat is accepted.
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
  input  logic [19:0]       track_entry,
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
  output logic [52:0]       alu_side,
  input  logic              alu_out_valid,
  input  logic [255:0]      alu_out_data,
  input  logic [52:0]       alu_out_side,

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
  localparam int QUEUE     = ALU_DEPTH + 5;
  localparam int COUNT_W   = $clog2(QUEUE + 1);

  // response acceptance
  logic accept;

  assign accept    = rsp_valid && rsp_ready;
  assign track_pop = accept;

  // payload reads of FW_DATA use a cycle in which no response can be taken
  logic              fw_pending;
  logic [SLOT_W-1:0] fw_slot_q;
  logic              fw_go;
  logic [2:0]        fw_delay;

  assign fw_go = fw_pending && !rsp_ready;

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
  assign pay_rd_valid = accept || fw_go;
  assign pay_rd_slot  = fw_go ? fw_slot_q : track_entry[6:0];

  // beats between the response port and the write port
  logic [COUNT_W-1:0] in_flight;
  logic [COUNT_W-1:0] in_flight_next;
  logic               wr_accept;

  assign in_flight_next = in_flight + COUNT_W'(accept) - COUNT_W'(wr_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      rsp_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      rsp_ready <= in_flight_next < COUNT_W'(QUEUE) && !fw_read && !fw_pending
                && !(LANES == 2 && accept);
    end
  end

  // stage 1: tracker entry and data
  logic         s1_valid;
  logic [19:0]  s1_entry;
  logic [255:0] s1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s1_entry <= track_entry;
      s1_data  <= rsp_data;
    end
  end

  assign msg_index  = s1_entry[11:7];
  assign free_valid = s1_valid;
  assign free_slot  = s1_entry[6:0];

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
      s2_chunk <= msg_addr + ADDR_W'(s1_entry[14:12]);
      s2_op    <= msg_op;
      s2_keep  <= s1_entry[18:15];
      s2_msg   <= s1_entry[11:7];
      s2_last  <= s1_entry[19];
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
  localparam int PTR_W = $clog2(QUEUE);

  logic [QUEUE-1:0][ADDR_W-1:0] queue_addr;
  logic [QUEUE-1:0][255:0]      queue_data;
  logic [QUEUE-1:0][3:0]        queue_keep;
  logic [QUEUE-1:0][MSG_W-1:0]  queue_msg;
  logic [QUEUE-1:0]             queue_last;
  logic [PTR_W-1:0]             queue_head;
  logic [PTR_W-1:0]             queue_tail;
  logic [COUNT_W-1:0]           queue_count;

  // the ALU result goes straight to the port when the queue is empty
  logic              queue_empty;
  logic              direct;
  logic              push;
  logic [ADDR_W-1:0] out_addr;
  logic [MSG_W-1:0]  out_msg;
  logic              out_last;
  logic [3:0]        out_keep;

  assign {out_addr, out_msg, out_last, out_keep} = alu_out_side;

  assign queue_empty = queue_count == '0;
  assign push        = alu_out_valid && !(direct && wr_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= (queue_tail == PTR_W'(QUEUE - 1)) ? '0 : queue_tail + PTR_W'(1);
      end
      if (wr_accept && !direct) begin
        queue_head <= (queue_head == PTR_W'(QUEUE - 1)) ? '0 : queue_head + PTR_W'(1);
      end
      queue_count <= queue_count + COUNT_W'(push) - COUNT_W'(wr_accept && !direct);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_addr[queue_tail] <= out_addr;
      queue_msg[queue_tail]  <= out_msg;
      queue_last[queue_tail] <= out_last;
      queue_keep[queue_tail] <= out_keep;
      queue_data[queue_tail] <= alu_out_data;
    end
  end

  // A pending firmware release holds back a new line-ending write, so it gets the retire port. A
  // request already shown stays valid until it is taken.
  logic head_last;
  logic shown;

  assign head_last  = queue_empty ? out_last : queue_last[queue_head];
  assign direct     = queue_empty && alu_out_valid && (!out_last || !release_valid);
  assign wr_valid   = queue_empty ? direct : (shown || !head_last || !release_valid);
  assign wr_accept  = wr_valid && wr_ready;
  assign wr_addr    = queue_empty ? out_addr : queue_addr[queue_head];
  assign wr_data    = queue_empty ? alu_out_data : queue_data[queue_head];
  assign wr_keep    = queue_empty ? out_keep : queue_keep[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      shown <= 1'b0;
    end else begin
      shown <= wr_valid && !wr_ready;
    end
  end

  // retire
  logic line_done;

  assign beat_done    = wr_accept;
  assign beat_msg     = queue_empty ? out_msg : queue_msg[queue_head];
  assign line_done    = wr_accept && head_last;
  assign release_take = release_valid && !line_done;
  assign rt_valid     = line_done || release_valid;
  assign rt_key       = line_done ? line_key(wr_addr[ADDR_W-1:1]) : release_key;

  assign busy = rsp_valid || in_flight != '0 || fw_read || fw_pending || fw_delay != '0;

  a_tracked: assert property (@(posedge clk) disable iff (rst) accept |-> track_valid)
    else $error("read response without an outstanding read");

  a_alu_ready: assert property (@(posedge clk) disable iff (rst) alu_valid |-> alu_ready)
    else $error("ALU refused a beat");

  a_queue_room: assert property (@(posedge clk) disable iff (rst) push |-> queue_count < COUNT_W'(QUEUE))
    else $error("write queue overflow");

endmodule
