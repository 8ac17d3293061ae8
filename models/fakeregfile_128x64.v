// Behavioural model of the fakeregfile_128x64 register file macro
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] storage [0:127];
  reg [63:0] rdata_reg;

  // read port: the word is taken before a write of the same edge lands
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_reg <= storage[raddr_in];
    end
  end

  assign rdata_out = rdata_reg;

  // write port, bit mask 1 = write
  always @(posedge wclk) begin
    if (wen_in) begin
      storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
