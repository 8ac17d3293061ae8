// AHB-Lite control port and its crossing into the core clock.
//
// Bad sizes and alignments, and everything but a read of ID or STATUS while the core is not ready,
// are answered on the hclk side. Every other access is held in hclk registers and announced by
// flipping a request toggle, and the clk side issues one creq for it, keeps the crsp data and flips
// its acknowledge toggle. Both toggles pass a synchroniser and two more flops, the handshake flops
// are reset by the union of both resets, and an access still waiting for that reset gets an ERROR.
// An address phase that comes while the fabric reset is still being released is held, with wait
// states, and handled once that reset ends.
module rae_ahb
  import rae_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_fabric,
  input  logic        rst_hs_fabric,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        clk,
  input  logic        rst_hs_core,
  input  logic        core_ready,
  output logic        creq_valid,
  output logic        creq_write,
  output logic [11:0] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        crsp_valid,
  input  logic        crsp_err,
  input  logic [31:0] crsp_rdata
);

  typedef enum logic [2:0] {
    FABRIC_IDLE,
    FABRIC_WDATA,
    FABRIC_WAIT,
    FABRIC_ERROR1,
    FABRIC_ERROR2
  } fabric_state_t;

  fabric_state_t fabric_state;
  fabric_state_t fabric_state_next;

  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  logic        ack_toggle;
  logic        response_err;
  logic [31:0] response_rdata;

  // ---------------------------------------------------------------- hclk domain

  // core ready level
  // This synchroniser has no reset, so it already follows core_ready when the fabric reset ends.
  // The handshake reset masks it while it is asserted.
  logic core_ready_synced;
  logic ready_fabric;

  rae_sync u_ready_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_synced)
  );

  assign ready_fabric = core_ready_synced & ~rst_hs_fabric;

  // acknowledge toggle
  // Two flops beyond the synchroniser make sure that a toggle change caused by rst_n reaches the
  // compare only after rst_hs_fabric has already reset this side.
  logic       ack_synced;
  logic [1:0] ack_delay;
  logic       ack_seen;

  rae_sync u_ack_sync (
    .clk (hclk),
    .rst (rst_hs_fabric),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  always_ff @(posedge hclk) begin
    if (rst_hs_fabric) begin
      ack_delay <= '0;
    end else begin
      ack_delay <= {ack_delay[0], ack_synced};
    end
  end

  assign ack_seen = ack_delay[1];

  // address phase decode
  logic accept;
  logic word_access;
  logic local_id;
  logic local_status;

  // early address phase
  // A transfer may start in the first cycle after hresetn rises, while rst_fabric still holds the
  // state machine, so its address phase is kept here with wait states until rst_fabric falls. The
  // flag is cleared by hresetn itself and needs no synchroniser, because the master, in the same
  // reset, drives IDLE at the release edge and so holds the flag's input at its reset value.
  logic        bus_accept;
  logic        early_next;
  logic        early_valid;
  logic        early_write;
  logic [11:0] early_addr;
  logic [2:0]  early_size;

  assign bus_accept = hsel & htrans[1] & hready;
  assign early_next = rst_fabric & (early_valid | bus_accept);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= early_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst_fabric && !early_valid && bus_accept) begin
      early_write <= hwrite;
      early_addr  <= haddr;
      early_size  <= hsize;
    end
  end

  // the kept address phase comes first, the bus waits behind it with hready low
  logic        phase_write;
  logic [11:0] phase_addr;
  logic [2:0]  phase_size;

  assign phase_write = early_valid ? early_write : hwrite;
  assign phase_addr  = early_valid ? early_addr : haddr;
  assign phase_size  = early_valid ? early_size : hsize;

  assign accept       = early_valid | bus_accept;
  assign word_access  = (phase_size == 3'd2) & (phase_addr[1:0] == 2'b00);
  assign local_id     = ~phase_write & (phase_addr == REG_ID);
  assign local_status = ~phase_write & (phase_addr == REG_STATUS);

  // response sequencing
  logic        hreadyout_next;
  logic        hresp_next;
  logic [31:0] hrdata_next;
  logic        load_request;
  logic        load_wdata;
  logic        flip_request;

  always_comb begin
    fabric_state_next = fabric_state;
    hreadyout_next    = 1'b1;
    hresp_next        = 1'b0;
    hrdata_next       = '0;
    load_request      = 1'b0;
    load_wdata        = 1'b0;
    flip_request      = 1'b0;

    case (fabric_state)
      FABRIC_WDATA: begin
        if (ready_fabric) begin
          load_wdata        = 1'b1;
          flip_request      = 1'b1;
          fabric_state_next = FABRIC_WAIT;
          hreadyout_next    = 1'b0;
        end else begin
          fabric_state_next = FABRIC_ERROR1;
          hreadyout_next    = 1'b0;
          hresp_next        = 1'b1;
        end
      end

      FABRIC_WAIT: begin
        if (rst_hs_fabric || (ack_seen == request_toggle && response_err)) begin
          fabric_state_next = FABRIC_ERROR1;
          hreadyout_next    = 1'b0;
          hresp_next        = 1'b1;
        end else if (ack_seen == request_toggle) begin
          fabric_state_next = FABRIC_IDLE;
          if (!request_write) begin
            hrdata_next = response_rdata;
          end
        end else begin
          hreadyout_next = 1'b0;
        end
      end

      FABRIC_ERROR1: begin
        fabric_state_next = FABRIC_ERROR2;
        hresp_next        = 1'b1;
      end

      default: begin
        fabric_state_next = FABRIC_IDLE;
        if (accept) begin
          if (!word_access || (!ready_fabric && !local_id && !local_status)) begin
            fabric_state_next = FABRIC_ERROR1;
            hreadyout_next    = 1'b0;
            hresp_next        = 1'b1;
          end else if (!ready_fabric) begin
            if (local_id) begin
              hrdata_next = ID_VALUE;
            end
          end else if (phase_write) begin
            load_request      = 1'b1;
            fabric_state_next = FABRIC_WDATA;
            hreadyout_next    = 1'b0;
          end else begin
            load_request      = 1'b1;
            flip_request      = 1'b1;
            fabric_state_next = FABRIC_WAIT;
            hreadyout_next    = 1'b0;
          end
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (rst_fabric) begin
      fabric_state <= FABRIC_IDLE;
      hreadyout    <= ~early_next;
      hresp        <= 1'b0;
      hrdata       <= '0;
    end else begin
      fabric_state <= fabric_state_next;
      hreadyout    <= hreadyout_next;
      hresp        <= hresp_next;
      hrdata       <= hrdata_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (rst_hs_fabric) begin
      request_toggle <= 1'b0;
    end else if (flip_request) begin
      request_toggle <= ~request_toggle;
    end
  end

  // held request
  always_ff @(posedge hclk) begin
    if (load_request) begin
      request_write <= phase_write;
      request_addr  <= phase_addr;
    end
  end

  always_ff @(posedge hclk) begin
    if (load_request) begin
      request_wdata <= '0;
    end else if (load_wdata) begin
      request_wdata <= hwdata;
    end
  end

  // ---------------------------------------------------------------- clk domain

  // request toggle, with the same two extra flops against hresetn
  logic       request_synced;
  logic [1:0] request_delay;
  logic       request_seen;

  rae_sync u_request_sync (
    .clk (clk),
    .rst (rst_hs_core),
    .d   (request_toggle),
    .q   (request_synced)
  );

  always_ff @(posedge clk) begin
    if (rst_hs_core) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[0], request_synced};
    end
  end

  assign request_seen = request_delay[1];

  // core request and response
  logic busy;
  logic issue;

  assign issue = (request_seen != ack_toggle) & ~busy;

  always_ff @(posedge clk) begin
    if (rst_hs_core) begin
      creq_valid <= 1'b0;
      busy       <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      creq_valid <= issue;
      if (issue) begin
        busy <= 1'b1;
      end else if (crsp_valid) begin
        busy <= 1'b0;
      end
      if (busy && crsp_valid) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      creq_write <= request_write;
      creq_addr  <= request_addr;
      creq_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && crsp_valid) begin
      response_err   <= crsp_err;
      response_rdata <= crsp_rdata;
    end
  end

endmodule
