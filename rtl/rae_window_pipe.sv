// Window table and the ordered pipe of every access to it.
//
// Stage A drives the macro read address, stage B registers the read data and stage C sees the
// entry, corrected by the three writes that its read could not see. Register accesses take the
// next free slot ahead of matches, so they pass a match that waits in the matcher. After reset
// the sequencer writes zero to every row of both macros before anything else enters.
module rae_window_pipe
  import rae_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  output logic        clear_done,

  // match issue
  input  logic        match_req,
  input  logic [7:0]  match_window,
  input  logic [2:0]  match_index,
  output logic        match_grant,
  input  logic        squash,

  // stage B and C
  output logic        b_match,
  output logic [2:0]  b_index,
  output logic        c_match,
  output logic [7:0]  c_window,
  output logic [63:0] c_entry,
  input  logic        c_write,
  input  logic [63:0] c_write_entry,
  input  logic        c_busy,

  // register access
  input  logic        reg_start,
  input  logic        reg_write,
  input  logic [7:0]  reg_window,
  input  logic [63:0] reg_data,
  output logic        reg_done,
  output logic        reg_err,
  output logic [63:0] reg_entry,

  output logic        busy
);

  localparam logic [1:0] KIND_MATCH = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  // clear sequencer
  logic       clearing;
  logic [6:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing  <= 1'b1;
      clear_row <= 7'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // register access waiting for a slot
  logic        reg_pending;
  logic        reg_kind_write;
  logic [7:0]  reg_window_q;
  logic [63:0] reg_data_q;
  logic        reg_issue;

  assign reg_issue = reg_pending && !clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_pending <= 1'b0;
    end else if (reg_start) begin
      reg_pending <= 1'b1;
    end else if (reg_issue) begin
      reg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_start) begin
      reg_kind_write <= reg_write;
      reg_window_q   <= reg_window;
      reg_data_q     <= reg_data;
    end
  end

  assign match_grant = match_req && !reg_issue && !clearing;

  // stage A
  logic       a_valid;
  logic [1:0] a_kind;
  logic [7:0] a_window;
  logic [2:0] a_index;
  logic [1:0] a_read;
  logic       a_load;
  logic [7:0] a_load_window;

  assign a_load        = reg_issue || match_grant;
  assign a_load_window = reg_issue ? reg_window_q : match_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_read  <= 2'b00;
    end else begin
      a_valid <= reg_issue || (match_grant && !squash);
      a_read  <= a_load ? {a_load_window[7], !a_load_window[7]} : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_kind   <= reg_issue ? (reg_kind_write ? KIND_WRITE : KIND_READ) : KIND_MATCH;
      a_window <= a_load_window;
      a_index  <= match_index;
    end
  end

  // macros, window[7] selects the macro
  logic [1:0]       write_en;
  logic [6:0]       write_row;
  logic [63:0]      write_data;
  logic [1:0][63:0] read_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    rae_sram_128x64 u_sram (
      .clk     (clk),
      .rd_en   (a_read[m]),
      .rd_addr (a_window[6:0]),
      .rd_data (read_data[m]),
      .wr_en   (write_en[m]),
      .wr_addr (write_row),
      .wr_data (write_data),
      .wr_mask ({64{1'b1}})
    );
  end

  // stage B
  logic       b_valid;
  logic [1:0] b_kind;
  logic [7:0] b_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid && !(squash && a_kind == KIND_MATCH);
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_kind   <= a_kind;
      b_window <= a_window;
      b_index  <= a_index;
    end
  end

  assign b_match = b_valid && b_kind == KIND_MATCH;

  // stage C
  // The window compares of the bypass below are made in stage B against the writes one step older,
  // so stage C only selects.
  logic        c_valid;
  logic [1:0]  c_kind;
  logic [63:0] c_data;
  logic        store;
  logic        write_valid;
  logic [7:0]  write_window;
  logic        older_valid;
  logic [7:0]  older_window;
  logic        take_write;
  logic        take_older;
  logic        take_oldest;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid && !(squash && b_kind == KIND_MATCH);
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_kind   <= b_kind;
      c_window <= b_window;
      c_data   <= read_data[b_window[7]];
      take_write  <= store && c_window == b_window;
      take_older  <= write_valid && write_window == b_window;
      take_oldest <= older_valid && older_window == b_window;
    end
  end

  assign c_match = c_valid && c_kind == KIND_MATCH;

  // writes not yet visible to the read of stage C, newest first
  logic [63:0] older_data;
  logic        oldest_valid;
  logic [63:0] oldest_data;

  always_comb begin
    if (take_write) begin
      c_entry = write_data;
    end else if (take_older) begin
      c_entry = older_data;
    end else if (take_oldest) begin
      c_entry = oldest_data;
    end else begin
      c_entry = c_data;
    end
  end

  // write decision
  logic        post;
  logic [63:0] store_data;

  assign post       = c_valid && c_kind == KIND_WRITE && !c_busy;
  assign store      = (c_match && c_write) || post;
  assign store_data = post ? reg_data_q : c_write_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid  <= 1'b0;
      write_en     <= 2'b00;
      older_valid  <= 1'b0;
      oldest_valid <= 1'b0;
    end else begin
      write_valid  <= store;
      write_en     <= clearing ? 2'b11 : (store ? {c_window[7], !c_window[7]} : 2'b00);
      older_valid  <= write_valid;
      oldest_valid <= older_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      write_row  <= clear_row;
      write_data <= '0;
    end else if (store) begin
      write_window <= c_window;
      write_row    <= c_window[6:0];
      write_data   <= store_data;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      older_window <= write_window;
      older_data   <= write_data;
    end
    if (older_valid) begin
      oldest_data <= older_data;
    end
  end

  // register access result
  assign reg_done  = c_valid && c_kind != KIND_MATCH;
  assign reg_err   = c_kind == KIND_WRITE && c_busy;
  assign reg_entry = c_entry;

  assign busy = clearing || match_req || reg_pending || a_valid || b_valid || c_valid
             || write_valid || older_valid || oldest_valid || (write_en != 2'b00);

endmodule
