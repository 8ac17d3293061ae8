// Event queue in front of the event port
module rae_event_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        room,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  output logic        busy
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][63:0] entries;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [3:0]             count;
  logic                   pop;

  assign pop       = evt_valid && evt_ready;
  assign evt_valid = count != 4'd0;
  assign evt_data  = entries[head];
  assign room      = count < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= push_data;
    end
  end

  assign busy = push || evt_valid;

endmodule
