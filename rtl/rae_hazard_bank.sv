// One hazard bank: a 128 x 64 macro of 8-bit counts and its write queue.
//
// Every count write goes through a two-entry queue whose head is written to
// the macro in the cycle after it enters, so the macro inputs come straight
// from the queue registers. The owner keeps the queue from overflowing by
// holding a decision when entry 1 is in use and a retire writes the bank in
// the same cycle. It forwards from both entries, because a read in the same
// cycle as a write returns the old word.
module rae_hazard_bank (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  clear_valid,
  input  logic [6:0]            clear_row,

  input  logic                  rd_en,
  input  logic [6:0]            rd_addr,
  output logic [63:0]           rd_data,

  // writes of one cycle, the retire after the decision
  input  logic                  dec_valid,
  input  logic [6:0]            dec_row,
  input  logic [2:0]            dec_field,
  input  logic [4:0]            dec_count,
  input  logic                  ret_valid,
  input  logic [6:0]            ret_row,
  input  logic [2:0]            ret_field,
  input  logic [4:0]            ret_count,

  // queue contents, entry 1 newer than entry 0
  output logic [1:0]            queue_valid,
  output logic [1:0][6:0]       queue_row,
  output logic [1:0][7:0]       queue_fields,
  output logic [1:0][4:0]       queue_count
);

  logic [1:0]      valid_q;
  logic [1:0][6:0] row_q;
  logic [1:0][7:0] fields_q;
  logic [1:0][4:0] count_q;

  logic [7:0] dec_onehot;
  logic [7:0] ret_onehot;

  logic       head_valid;
  logic [6:0] head_row;
  logic [7:0] head_fields;
  logic [4:0] head_count;
  logic       next_valid;
  logic [6:0] next_row;
  logic [7:0] next_fields;
  logic [4:0] next_count;

  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    dec_onehot = 8'd0;
    dec_onehot[dec_field] = 1'b1;
    ret_onehot = 8'd0;
    ret_onehot[ret_field] = 1'b1;
  end

  // queue order after the head leaves: backlog, decision, retire
  always_comb begin
    if (clear_valid) begin
      head_valid  = 1'b1;
      head_row    = clear_row;
      head_fields = 8'hff;
      head_count  = 5'd0;
    end else if (valid_q[1]) begin
      head_valid  = 1'b1;
      head_row    = row_q[1];
      head_fields = fields_q[1];
      head_count  = count_q[1];
    end else if (dec_valid) begin
      head_valid  = 1'b1;
      head_row    = dec_row;
      head_fields = dec_onehot;
      head_count  = dec_count;
    end else begin
      head_valid  = ret_valid;
      head_row    = ret_row;
      head_fields = ret_onehot;
      head_count  = ret_count;
    end

    next_valid = !clear_valid && (valid_q[1] ? (dec_valid || ret_valid) : (dec_valid && ret_valid));
    if (valid_q[1] && dec_valid) begin
      next_row    = dec_row;
      next_fields = dec_onehot;
      next_count  = dec_count;
    end else begin
      next_row    = ret_row;
      next_fields = ret_onehot;
      next_count  = ret_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 2'b00;
    end else begin
      valid_q <= {next_valid, head_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      row_q[0]    <= head_row;
      fields_q[0] <= head_fields;
      count_q[0]  <= head_count;
    end
    if (next_valid) begin
      row_q[1]    <= next_row;
      fields_q[1] <= next_fields;
      count_q[1]  <= next_count;
    end
  end

  assign queue_valid  = valid_q;
  assign queue_row    = row_q;
  assign queue_fields = fields_q;
  assign queue_count  = count_q;

  // macro
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      write_data[8*f +: 8] = {3'd0, count_q[0]};
      write_mask[8*f +: 8] = {8{fields_q[0][f]}};
    end
  end

  rae_sram_128x64 u_sram (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (valid_q[0]),
    .wr_addr (row_q[0]),
    .wr_data (write_data),
    .wr_mask (write_mask)
  );

  // checks
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(valid_q[1] && dec_valid && ret_valid))
    else $error("hazard bank write queue overflow");

  a_no_write_in_clear: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    clear_valid |-> !dec_valid && !ret_valid)
    else $error("hazard bank written during clear");

endmodule
