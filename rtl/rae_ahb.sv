// AHB-Lite control port and its crossing into the core clock.
//
// Bad sizes and alignments, and everything but a read of ID or STATUS while the core is not ready,
// are answered on the hclk side. Every other access is held in hclk registers and announced by
// flipping a request toggle, and the clk side issues one creq for it, keeps the crsp data and flips
// its acknowledge toggle. Both toggles pass a synchroniser and two more flops, the handshake flops
// are reset by the union of both resets, and an access still waiting for that reset gets an ERROR.
module rae_ahb
  import rae_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_fabric,
  input  logic        rst_hs_fabric,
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

  assign accept       = hsel & htrans[1] & hready;
  assign word_access  = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign local_id     = ~hwrite & (haddr == REG_ID);
  assign local_status = ~hwrite & (haddr == REG_STATUS);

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
          end else if (hwrite) begin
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
      hreadyout    <= 1'b1;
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
      request_write <= hwrite;
      request_addr  <= haddr;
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
