// Scan shift through every chain of the stitched netlist
module rae_scan_tb;

  `include "chains.svh"

  localparam int  CHAINS     = 8;
  localparam real HALF       = 5.0;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    return length;
  endfunction

  // each pattern fills the longest chain
  localparam int FLUSH_BITS  = longest();
  localparam int RANDOM_BITS = longest();
  localparam int CYCLES      = longest() + FLUSH_BITS + RANDOM_BITS + 8;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         in_valid;
  logic         in_ready;
  logic         in_sop;
  logic         in_eop;
  logic [127:0] in_hdr;
  logic [255:0] in_data;
  logic [3:0]   in_keep;
  logic         mem_rd_req_valid;
  logic         mem_rd_req_ready;
  logic [47:5]  mem_rd_req_addr;
  logic         mem_rd_rsp_valid;
  logic         mem_rd_rsp_ready;
  logic [255:0] mem_rd_rsp_data;
  logic         mem_wr_req_valid;
  logic         mem_wr_req_ready;
  logic [47:5]  mem_wr_req_addr;
  logic [255:0] mem_wr_req_data;
  logic [3:0]   mem_wr_req_keep;
  logic         evt_valid;
  logic         evt_ready;
  logic [63:0]  evt_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rae dut (.*);

  // both clocks at 100 MHz in phase
  initial begin
    clk = 1'b0;
    forever #(HALF) clk = ~clk;
  end

  assign hclk = clk;

  // Bits into each chain: a flush pattern (0011), then a pseudo-random pattern with its own seed per
  // chain, then zeros until the last random bit is out.
  bit stimulus [CHAINS][CYCLES];

  initial begin
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'hace1_0001 + 32'(chain) * 32'h9e37_79b9;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < FLUSH_BITS) begin
          stimulus[chain][cycle] = cycle[1];
        end else if (cycle < FLUSH_BITS + RANDOM_BITS) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stimulus[chain][cycle] = lfsr[0];
        end else begin
          stimulus[chain][cycle] = 1'b0;
        end
      end
    end
  end

  int mismatches [CHAINS];
  int early_known [CHAINS];
  int checked [CHAINS];

  // Before each rising edge: look at scan_out, then present the next bit. The bit shifted in before
  // edge c must appear before edge c + length, with the chain's polarity.
  initial begin
    logic expected;
    rst_n     = 1'b1;
    hresetn   = 1'b1;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = 'x;
    in_valid  = 1'bx;
    in_sop    = 1'bx;
    in_eop    = 1'bx;
    in_hdr    = 'x;
    in_data   = 'x;
    in_keep   = 'x;
    mem_rd_req_ready = 1'bx;
    mem_rd_rsp_valid = 1'bx;
    mem_rd_rsp_data  = 'x;
    mem_wr_req_ready = 1'bx;
    evt_ready = 1'bx;
    hsel      = 1'bx;
    haddr     = 'x;
    htrans    = 'x;
    hwrite    = 1'bx;
    hsize     = 'x;
    hwdata    = 'x;
    hready    = 1'bx;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < CHAIN_LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain]))
            early_known[chain]++;
        end else begin
          expected = stimulus[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("FAIL chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
          end
        end
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong, %0d known before the length",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true", checked[chain],
               mismatches[chain], early_known[chain]);
      if (mismatches[chain] || early_known[chain] || checked[chain] < FLUSH_BITS + RANDOM_BITS)
        $error("scan_shift: chain %0d failed", chain);
    end
    $finish;
  end

endmodule
