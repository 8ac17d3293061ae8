// Read issue: turns each granted line into one read request per beat.
//
// A granted line goes straight into the request register when it is free, otherwise it waits in
// the line register, which also keeps the second beat of a two-beat line. Held firmware lines only
// count in the message table. Every accepted request enters the read tracker.
module rae_read_issue
  import rae_pkg::*;
#(
  parameter int DESC_W = 31
) (
  input  logic              clk,
  input  logic              rst,

  // granted lines
  input  logic              is_valid,
  output logic              is_ready,
  input  logic              is_hold,
  input  logic [DESC_W-1:0] is_desc,

  // firmware holds
  output logic              hold_valid,
  output logic [MSG_W-1:0]  hold_index,

  // message address
  output logic [MSG_W-1:0]  msg_index,
  input  logic [ADDR_W-1:0] msg_addr,

  // memory read request
  output logic              rd_req_valid,
  input  logic              rd_req_ready,
  output logic [ADDR_W-1:0] rd_req_addr,

  // tracker
  output logic              track_push,
  output logic [TRACK_W-1:0] track_entry,

  output logic              busy
);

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

  // waiting line
  logic              line_valid;
  logic [DESC_W-1:0] line_desc;
  logic              line_second;

  assign is_ready   = !line_valid;
  assign hold_valid = is_valid && is_ready && is_hold;
  assign hold_index = is_desc[MSG_W-1:0];

  // selected beat
  logic              request_free;
  logic              fresh;
  logic              load;
  logic [DESC_W-1:0] desc;
  logic              second;
  logic              two;
  logic [2:0]        beat;
  logic [3:0]        keep1;
  logic [3:0]        keep0;
  logic [SLOT_W-1:0] slot1;
  logic [SLOT_W-1:0] slot0;
  logic [MSG_W-1:0]  message;
  logic [2:0]        offset;

  assign request_free = !rd_req_valid || rd_req_ready;
  assign fresh        = !line_valid && is_valid && !is_hold;
  assign load         = request_free && (line_valid || fresh);
  assign desc         = line_valid ? line_desc : is_desc;
  assign second       = line_valid && line_second;
  assign {two, beat, keep1, keep0, slot1, slot0, message} = desc;
  assign offset       = beat + 3'(second);

  // The chunk address of a fresh line is looked up straight from the hazard unit's register and
  // kept with the waiting line, so the line select stays out of the table read. The second beat of
  // a line is always the odd chunk of an even one, so it needs no adder.
  logic [ADDR_W-1:0] fresh_chunk;
  logic [ADDR_W-1:0] line_chunk;

  assign msg_index   = is_desc[MSG_W-1:0];
  assign fresh_chunk = add_beat(msg_addr, is_desc[DESC_W-2 -: 3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid  <= 1'b0;
      line_second <= 1'b0;
    end else if (line_valid) begin
      if (load) begin
        line_valid  <= two && !line_second;
        line_second <= 1'b1;
      end
    end else if (fresh) begin
      line_valid  <= !load || two;
      line_second <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh) begin
      line_desc  <= is_desc;
      line_chunk <= fresh_chunk;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req_valid <= 1'b0;
    end else if (request_free) begin
      rd_req_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rd_req_addr <= line_valid ? {line_chunk[ADDR_W-1:1], line_chunk[0] | line_second} : fresh_chunk;
      track_entry <= {!two || second, second ? keep1 : keep0, offset, message, second ? slot1 : slot0};
    end
  end

  assign track_push = rd_req_valid && rd_req_ready;

  assign busy = is_valid || line_valid || rd_req_valid;

endmodule
