// Wait list of the hazard unit: sixteen decided lines in age order.
//
// An entry waits for its key or is ready to issue, either as a granted line
// that the issue register could not take or as a waiter released by a retire.
// The release search takes two cycles after the retire register, first the key
// compare and count, then the choice of the oldest waiter. A line that starts
// to wait on the key during the search is added, so the count is exact.
module rae_wait_list #(
  parameter int DESC_W = 40
) (
  input  logic              clk,
  input  logic              rst,

  // decided line, written whether or not it takes the entry
  input  logic              alloc_write,
  input  logic              alloc_take,
  input  logic              alloc_ready,
  input  logic [11:0]       alloc_key,
  input  logic              alloc_hold,
  input  logic [DESC_W-1:0] alloc_desc,
  output logic              full,
  output logic [4:0]        used,

  // oldest ready entry
  output logic              issue_valid,
  input  logic              issue_take,
  output logic              issue_hold,
  output logic [DESC_W-1:0] issue_desc,

  // retire and its release
  input  logic              rt_valid,
  input  logic [11:0]       rt_key,
  output logic              release_valid,
  output logic [11:0]       release_key,
  output logic [4:0]        release_base,
  output logic              release_none
);

  localparam int ENTRIES = 16;
  localparam int PAIRS   = ENTRIES * (ENTRIES - 1) / 2;

  // bit of the pair i < j in the age triangle
  function automatic int pair(input int i, input int j);
    pair = i * ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [ENTRIES-1:0]             valid_q;
  logic [ENTRIES-1:0]             ready_q;
  logic [ENTRIES-1:0][11:0]       key_q;
  logic [ENTRIES-1:0]             hold_q;
  logic [ENTRIES-1:0][DESC_W-1:0] desc_q;
  logic [PAIRS-1:0]               first_q;
  logic [4:0]                     used_q;

  logic [ENTRIES-1:0] free_sel;
  logic [ENTRIES-1:0] ready_set;
  logic [ENTRIES-1:0] issue_sel;
  logic [ENTRIES-1:0] release_sel;

  logic                      search_valid_q;
  logic [11:0]               search_key_q;
  logic [ENTRIES-1:0]        search_match;
  logic                      search_add;
  logic                      found_valid_q;
  logic [11:0]               found_key_q;
  logic [ENTRIES-1:0]        found_q;
  logic [4:0]                found_count_q;
  logic                      added_q;

  // prior[i][j]: entry j was allocated before entry i
  logic [ENTRIES-1:0][ENTRIES-1:0] prior;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          prior[i][j] = first_q[pair(j, i)];
        end else if (j > i) begin
          prior[i][j] = !first_q[pair(i, j)];
        end else begin
          prior[i][j] = 1'b0;
        end
      end
    end
  end

  // free entry
  always_comb begin
    free_sel = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_sel = '0;
        free_sel[i] = 1'b1;
      end
    end
  end

  assign full = used_q[4];
  assign used = used_q;

  // issue choice
  assign ready_set   = valid_q & ready_q;
  assign issue_valid = |ready_set;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      issue_sel[i] = ready_set[i] && !(|(ready_set & prior[i]));
    end
  end

  always_comb begin
    issue_hold = 1'b0;
    issue_desc = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (issue_sel[i]) begin
        issue_hold = issue_hold | hold_q[i];
        issue_desc = issue_desc | desc_q[i];
      end
    end
  end

  // release search, first cycle
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      search_match[i] = valid_q[i] && !ready_q[i] && key_q[i] == search_key_q;
    end
  end

  assign search_add = alloc_take && !alloc_ready && alloc_key == search_key_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid_q <= 1'b0;
      found_valid_q  <= 1'b0;
    end else begin
      search_valid_q <= rt_valid;
      found_valid_q  <= search_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rt_valid) begin
      search_key_q <= rt_key;
    end
    if (search_valid_q) begin
      found_key_q <= search_key_q;
      found_q     <= search_match | (search_add ? free_sel : '0);
      added_q     <= search_add;
      found_count_q <= 5'($countones(search_match));
    end
  end

  // release search, second cycle
  assign release_valid = found_valid_q;
  assign release_key   = found_key_q;
  assign release_base  = found_count_q + 5'(added_q);
  assign release_none  = !(|found_q);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_sel[i] = found_q[i] && !(|(found_q & prior[i]));
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      ready_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_take && free_sel[i]) begin
          valid_q[i] <= 1'b1;
          ready_q[i] <= alloc_ready;
        end else if (issue_take && issue_sel[i]) begin
          valid_q[i] <= 1'b0;
          ready_q[i] <= 1'b0;
        end else if (found_valid_q && release_sel[i]) begin
          ready_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_write && free_sel[i]) begin
        key_q[i]  <= alloc_key;
        hold_q[i] <= alloc_hold;
        desc_q[i] <= alloc_desc;
      end
    end
  end

  // age order: a new entry is younger than every other
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (alloc_write && (free_sel[i] || free_sel[j])) begin
          first_q[pair(i, j)] <= free_sel[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= 5'd0;
    end else if (alloc_take != (issue_take && issue_valid)) begin
      used_q <= alloc_take ? used_q + 5'd1 : used_q - 5'd1;
    end
  end

  // checks
  a_alloc_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    alloc_take |-> !full)
    else $error("wait list allocation while full");

  a_used_count: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    used_q == 5'($countones(valid_q)))
    else $error("wait list use count wrong");

  a_one_release: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    found_valid_q && !release_none |-> $onehot(release_sel))
    else $error("wait list release is not one entry");

  // a key's next retire comes only after its released line has issued
  a_retire_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    found_valid_q && search_valid_q |-> found_key_q != search_key_q)
    else $error("two retires of one key in flight");

endmodule
