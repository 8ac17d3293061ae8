// Reset synchronisers for both clock domains.
//
// Each reset port is sampled by a two-flop synchroniser in each clock, on assertion as well as on
// release, so every flop of a domain enters and leaves reset on the same edge. The handshake resets
// are the union of both ports, each seen through its own synchroniser in the local clock.
module rae_resets (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic scan_mode,
  output logic rst_core,
  output logic rst_fabric,
  output logic rst_hs_core,
  output logic rst_hs_fabric
);

  logic core_in_clk;
  logic fabric_in_clk;
  logic core_in_hclk;
  logic fabric_in_hclk;

  // clk domain
  rae_sync u_core_clk (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (core_in_clk)
  );

  rae_sync u_fabric_clk (
    .clk (clk),
    .rst (1'b0),
    .d   (~hresetn),
    .q   (fabric_in_clk)
  );

  // hclk domain
  rae_sync u_fabric_hclk (
    .clk (hclk),
    .rst (1'b0),
    .d   (~hresetn),
    .q   (fabric_in_hclk)
  );

  rae_sync u_core_hclk (
    .clk (hclk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (core_in_hclk)
  );

  // scan mode takes the ports directly
  assign rst_core      = scan_mode ? ~rst_n : core_in_clk;
  assign rst_fabric    = scan_mode ? ~hresetn : fabric_in_hclk;
  assign rst_hs_core   = scan_mode ? (~rst_n | ~hresetn) : (core_in_clk | fabric_in_clk);
  assign rst_hs_fabric = scan_mode ? (~rst_n | ~hresetn) : (fabric_in_hclk | core_in_hclk);

endmodule
