// Four-state reset check: every control output of rae is known after each reset from an all-X start
module rae_fourstate_tb;

  localparam real CLK_HALF  = 0.625;
  localparam real HCLK_HALF = 2.5;
  localparam real RESET_NS  = 20.0;
  localparam int  WINDOW    = 5;
  localparam int  TIMEOUT_CYCLES = 4000;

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

  assign hready = hreadyout;

  // clocks run from time 0
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // findings
  int    failures = 0;
  int    samples = 0;
  bit    watching = 0;
  string phase = "start";

  task automatic fail(string text);
    failures++;
    if (failures <= 20)
      $display("FAIL %0.3f ns (%s): %s", $realtime, phase, text);
  endtask

  // control outputs, sampled between edges of each clock
  task automatic sample_outputs();
    samples++;
    if ($isunknown(in_ready))
      fail($sformatf("in_ready is %b", in_ready));
    if ($isunknown(mem_rd_req_valid))
      fail($sformatf("mem_rd_req_valid is %b", mem_rd_req_valid));
    if ($isunknown(mem_rd_rsp_ready))
      fail($sformatf("mem_rd_rsp_ready is %b", mem_rd_rsp_ready));
    if ($isunknown(mem_wr_req_valid))
      fail($sformatf("mem_wr_req_valid is %b", mem_wr_req_valid));
    if ($isunknown(evt_valid))
      fail($sformatf("evt_valid is %b", evt_valid));
    if ($isunknown(hreadyout))
      fail($sformatf("hreadyout is %b", hreadyout));
    if ($isunknown(hresp))
      fail($sformatf("hresp is %b", hresp));
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));

    // payload of a valid transfer
    if (mem_rd_req_valid === 1'b1 && $isunknown(mem_rd_req_addr))
      fail($sformatf("mem_rd_req_addr is %h with its valid", mem_rd_req_addr));
    if (mem_wr_req_valid === 1'b1) begin
      if ($isunknown(mem_wr_req_addr))
        fail($sformatf("mem_wr_req_addr is %h with its valid", mem_wr_req_addr));
      if ($isunknown(mem_wr_req_keep))
        fail($sformatf("mem_wr_req_keep is %b with its valid", mem_wr_req_keep));
      for (int element = 0; element < 4; element++)
        if (mem_wr_req_keep[element] !== 1'b0 && $isunknown(mem_wr_req_data[64*element +: 64]))
          fail($sformatf("mem_wr_req_data element %0d is %h with its keep", element,
                         mem_wr_req_data[64*element +: 64]));
    end
    if (evt_valid === 1'b1 && $isunknown(evt_data))
      fail($sformatf("evt_data is %h with its valid", evt_data));
  endtask

  always @(negedge clk)
    if (watching)
      sample_outputs();

  always @(negedge hclk)
    if (watching)
      sample_outputs();

  // Gated clocks in core reset
  // An unknown gate enable still clocks the flops behind it in simulation (0 to X counts as a rising
  // edge), so reset would look complete. We count only clean edges of each gated clock while the core
  // reset is high, and every gate must give at least two.
  localparam int GATES = 12;
  localparam int GATE_EDGES = 2;

  wire [0:GATES-1] gated_clock = {dut.clk_ingress, dut.clk_match, dut.clk_decide, dut.clk_hazard,
                                  dut.clk_issue, dut.clk_response, dut.clk_payload, dut.clk_message,
                                  dut.clk_firmware, dut.clk_regs, dut.clk_windows, dut.clk_events};
  string gate_name [GATES] = '{"clk_ingress", "clk_match", "clk_decide", "clk_hazard", "clk_issue",
                               "clk_response", "clk_payload", "clk_message", "clk_firmware", "clk_regs",
                               "clk_windows", "clk_events"};
  int reset_edges [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    logic last = 1'bx;

    always @(gated_clock[gate]) begin
      if (last === 1'b0 && gated_clock[gate] === 1'b1 && dut.rst === 1'b1)
        reset_edges[gate]++;
      last = gated_clock[gate];
    end
  end

  task automatic check_gate_edges();
    wait (dut.rst === 1'b0);
    for (int gate = 0; gate < GATES; gate++) begin
      if (reset_edges[gate] < GATE_EDGES)
        fail($sformatf("%s had %0d clean edges in core reset", gate_name[gate], reset_edges[gate]));
      reset_edges[gate] = 0;
    end
  endtask

  // inputs at rest: valids low, readies high, every data field unknown
  task automatic ingress_idle();
    in_valid = 1'b0;
    in_sop   = 1'bx;
    in_eop   = 1'bx;
    in_hdr   = 'x;
    in_data  = 'x;
    in_keep  = 'x;
  endtask

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 'x;
    hwrite = 1'bx;
    hsize  = 'x;
  endtask

  // memory: in-order read responses after a fixed latency, writes always taken
  localparam int MEMORY_LATENCY = 4;

  logic [47:5] read_queue [$];
  int          read_delay [$];
  int          writes_seen = 0;
  int          reads_seen = 0;

  function automatic logic [255:0] memory_word(logic [47:5] chunk);
    logic [255:0] word;
    for (int element = 0; element < 4; element++)
      word[64*element +: 64] = {21'd0, chunk} * 64'd4 + 64'(element);
    return word;
  endfunction

  initial begin
    mem_rd_rsp_valid = 1'b0;
    mem_rd_rsp_data  = 'x;
  end

  always @(posedge clk) begin
    if (mem_rd_req_valid === 1'b1 && mem_rd_req_ready) begin
      read_queue.push_back(mem_rd_req_addr);
      read_delay.push_back(MEMORY_LATENCY);
      reads_seen++;
    end
    if (mem_wr_req_valid === 1'b1 && mem_wr_req_ready)
      writes_seen++;
    if (mem_rd_rsp_valid && mem_rd_rsp_ready === 1'b1) begin
      void'(read_queue.pop_front());
      void'(read_delay.pop_front());
    end
    foreach (read_delay[index])
      if (read_delay[index] > 0)
        read_delay[index]--;
  end

  always @(negedge clk) begin
    if (read_queue.size() > 0 && read_delay[0] == 0) begin
      mem_rd_rsp_valid = 1'b1;
      mem_rd_rsp_data  = memory_word(read_queue[0]);
    end else begin
      mem_rd_rsp_valid = 1'b0;
      mem_rd_rsp_data  = 'x;
    end
  end

  // the memory drops what it owes when rst_n asserts
  always @(negedge rst_n) begin
    read_queue.delete();
    read_delay.delete();
  end

  // events
  logic [63:0] events [$];

  always @(posedge clk)
    if (evt_valid === 1'b1 && evt_ready)
      events.push_back(evt_data);

  // AHB single transfers, driven on the falling edge
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
    do begin
      @(posedge hclk);
      waited++;
    end while (hready !== 1'b1 && waited < TIMEOUT_CYCLES);
    #0.1;
    ahb_idle();
    hwdata = write ? wdata : 'x;

    // data phase
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (waited >= TIMEOUT_CYCLES)
      fail($sformatf("AHB transfer to 0x%03h hung", address));
    error = hresp;
    rdata = hrdata;
    if (!write && hresp === 1'b0 && $isunknown(hrdata))
      fail($sformatf("hrdata is %h at the end of a read of 0x%03h", hrdata, address));
    #0.1;
    hwdata = 'x;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    ahb_transfer(1'b0, address, 'x, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h got hresp %b", address, error));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    logic        error;
    ahb_transfer(1'b1, address, wdata, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%03h got hresp %b", address, error));
  endtask

  // one beat on the ingress stream
  task automatic send_message(input logic [3:0] op, input logic [15:0] epoch, input logic [15:0] tag,
                              input logic [42:0] chunk);
    int waited = 0;
    @(negedge clk);
    in_valid = 1'b1;
    in_sop   = 1'b1;
    in_eop   = 1'b1;
    in_hdr   = '0;
    in_hdr[3:0]    = op;
    in_hdr[4]      = 1'b1;
    in_hdr[15:8]   = 8'(WINDOW);
    in_hdr[31:16]  = 16'd7;
    in_hdr[47:32]  = epoch;
    in_hdr[63:48]  = tag;
    in_hdr[106:64] = chunk;
    in_data  = {64'd4, 64'd3, 64'd2, 64'd1};
    in_keep  = 4'hf;
    do begin
      @(posedge clk);
      waited++;
    end while (in_ready !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (waited >= TIMEOUT_CYCLES)
      fail("ingress beat never taken");
    #0.1;
    ingress_idle();
  endtask

  // After a reset: wait for READY, post the window, send one ADD and wait for its DONE event.
  task automatic traffic(input int round);
    logic [31:0] value;
    int          polls = 0;
    int          waited = 0;
    int          reads_before = reads_seen;
    int          writes_before = writes_seen;

    repeat (4) @(posedge hclk);
    ahb_read(12'h000, value);
    if (value !== 32'h5241_4501)
      fail($sformatf("ID reads %h", value));
    do begin
      ahb_read(12'h004, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 200);
    if (value[0] !== 1'b1)
      fail("STATUS.READY never set");

    ahb_write(12'h010, 32'(WINDOW));
    ahb_write(12'h014, {16'd1, 16'(round)});
    ahb_write(12'h018, {14'd0, 2'd1, 16'd1});

    events.delete();
    send_message(4'h0, 16'(round), 16'(16'h100 + round), 43'h123_4560 + 43'(round));
    while (events.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (events.size() == 0)
      fail("no event for the ADD message");
    else if (events[0][3:0] !== 4'h0 || events[0][47:32] !== 16'(16'h100 + round))
      fail($sformatf("event %h, not DONE of tag %h", events[0], 16'h100 + round));
    if (reads_seen == reads_before || writes_seen == writes_before)
      fail("the ADD message made no memory access");
  endtask

  // a reset held low for the minimum, from a point that is on no clock edge
  task automatic pulse(input bit core, input bit fabric);
    #0.3;
    if (core)
      rst_n = 1'b0;
    if (fabric)
      hresetn = 1'b0;
    #(RESET_NS - 0.01);
    sample_outputs();
    #0.01;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    #0.01;
  endtask

  // Assertions of the design are held off until the first reset has reached every flop, because
  // their own disable terms are unknown before that.
  initial
    $assertoff;

  initial begin
    // everything unknown but the clocks
    rst_n     = 1'bx;
    hresetn   = 1'bx;
    in_valid  = 1'bx;
    in_sop    = 1'bx;
    in_eop    = 1'bx;
    in_hdr    = 'x;
    in_data   = 'x;
    in_keep   = 'x;
    mem_rd_req_ready = 1'bx;
    mem_wr_req_ready = 1'bx;
    evt_ready = 1'bx;
    hsel      = 1'bx;
    haddr     = 'x;
    htrans    = 'x;
    hwrite    = 1'bx;
    hsize     = 'x;
    hwdata    = 'x;
    scan_en   = 1'bx;
    scan_mode = 1'bx;
    scan_in   = 'x;
    #2.8;

    // both resets
    phase = "both resets";
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;
    mem_rd_req_ready = 1'b1;
    mem_wr_req_ready = 1'b1;
    evt_ready = 1'b1;
    ingress_idle();
    ahb_idle();
    pulse(1'b1, 1'b1);
    $asserton;
    watching = 1;
    sample_outputs();
    check_gate_edges();
    phase = "after both resets";
    traffic(1);

    // core reset alone
    #17.1;
    phase = "rst_n alone";
    pulse(1'b1, 1'b0);
    sample_outputs();
    check_gate_edges();
    phase = "after rst_n alone";
    traffic(2);

    // fabric reset alone
    #23.9;
    phase = "hresetn alone";
    pulse(1'b0, 1'b1);
    sample_outputs();
    phase = "after hresetn alone";
    traffic(3);

    repeat (50) @(posedge clk);
    watching = 0;
    if (failures > 20)
      $display("FAIL %0d more findings not shown", failures - 20);
    if (samples < 1000)
      fail($sformatf("only %0d samples taken", samples));
    if (failures)
      $error("fourstate: %0d findings in %0d samples", failures, samples);
    else
      $display("fourstate: pass, %0d samples of the control outputs, %0d reads, %0d writes, no X or Z",
               samples, reads_seen, writes_seen);
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $error("fourstate: time-out");
    $finish;
  end

endmodule
