// Payload buffer: 128 beat slots, one macro per element, and the free slot bitmap.
//
// The next free slot is chosen a cycle ahead from the registered bitmap, leaving out the slot on
// offer, so a slot can be taken in every cycle. A read registers its slot, the macros answer in the
// next cycle and the beat is registered, so it is ready three cycles after the request.
module rae_payload
  import rae_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // allocation
  output logic              offer_valid,
  output logic [SLOT_W-1:0] offer_slot,
  input  logic              take,

  // write, registered by the owner
  input  logic              wr_en,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [255:0]      wr_data,

  // read
  input  logic              rd_valid,
  input  logic [SLOT_W-1:0] rd_slot,
  output logic [255:0]      rd_data,

  // frees
  input  logic              free_a,
  input  logic [SLOT_W-1:0] free_a_slot,
  input  logic              free_b,
  input  logic [SLOT_W-1:0] free_b_slot,
  input  logic              free_c,
  input  logic [SLOT_W-1:0] free_c_slot,
  input  logic [127:0]      free_mask,

  output logic              busy
);

  // free bitmap, 1 = free
  logic [127:0] free_q;
  logic [127:0] free_set;
  logic [127:0] candidates;
  logic         pick_valid;
  logic [SLOT_W-1:0] pick;

  always_comb begin
    free_set = free_mask;
    if (free_a) begin
      free_set[free_a_slot] = 1'b1;
    end
    if (free_b) begin
      free_set[free_b_slot] = 1'b1;
    end
    if (free_c) begin
      free_set[free_c_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
    end else begin
      free_q <= (take ? free_q & ~(128'(1) << offer_slot) : free_q) | free_set;
    end
  end

  // lowest free slot in two levels (groups of eight) to keep the search short
  logic [15:0]      group_any;
  logic [15:0][2:0] group_pick;
  logic [3:0]       group;

  always_comb begin
    candidates = free_q;
    if (offer_valid) begin
      candidates[offer_slot] = 1'b0;
    end
    for (int g = 0; g < 16; g++) begin
      group_any[g]  = |candidates[8*g +: 8];
      group_pick[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (candidates[8*g + b]) begin
          group_pick[g] = 3'(b);
        end
      end
    end
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    pick_valid = |group_any;
    pick       = {group, group_pick[group]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
      offer_slot  <= '0;
    end else if (take || !offer_valid) begin
      offer_valid <= pick_valid;
      offer_slot  <= pick;
    end
  end

  // macros
  logic              read_en;
  logic [SLOT_W-1:0] read_slot;
  logic              data_valid;
  logic [255:0]      read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en    <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_en    <= rd_valid;
      data_valid <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_slot <= rd_slot;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_element
    rae_sram_128x64 u_sram (
      .clk     (clk),
      .rd_en   (read_en),
      .rd_addr (read_slot),
      .rd_data (read_data[64*e +: 64]),
      .wr_en   (wr_en),
      .wr_addr (wr_slot),
      .wr_data (wr_data[64*e +: 64]),
      .wr_mask ({64{1'b1}})
    );
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      rd_data <= read_data;
    end
  end

  assign busy = take || rd_valid || read_en || data_valid || wr_en || free_a || free_b || free_c
             || !offer_valid;

endmodule
