// Core register decode: answers every request of the control port exactly once.
//
// Most registers answer in the next cycle. WIN_LO reads and WIN_HI writes go through the window
// pipe and FW_DATA reads the payload buffer, so they answer when those finish.
module rae_regs
  import rae_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                creq_valid,
  input  logic                creq_write,
  input  logic [11:0]         creq_addr,
  input  logic [31:0]         creq_wdata,
  output logic                crsp_valid,
  output logic                crsp_err,
  output logic [31:0]         crsp_rdata,

  // status
  input  logic                ready,
  input  logic [3:0]          fw_in_use,
  input  logic [WIN_W-1:0]    active,
  input  logic [4:0]          wait_used,
  input  logic                frame_error,
  input  logic                fence_overflow_error,
  input  logic [4:0]          fence_used,
  input  logic                fence_overflow_any,

  // window pipe
  output logic                win_start,
  output logic                win_write,
  output logic [WINDOW_W-1:0] win_window,
  output logic [63:0]         win_data,
  input  logic                win_done,
  input  logic                win_err,
  input  logic [63:0]         win_entry,

  // firmware table
  output logic                fw_done,
  output logic [1:0]          fw_done_index,
  output logic [TAG_W-1:0]    fw_done_tag,
  input  logic                fw_done_found,
  output logic [1:0]          fw_view_index,
  output logic [2:0]          fw_view_beat,
  input  logic [31:0]         fw_info,
  input  logic [31:0]         fw_addr_lo,
  input  logic [31:0]         fw_addr_hi,
  input  logic [31:0]         fw_keep,
  input  logic [31:0]         fw_origin,
  input  logic [SLOT_W-1:0]   fw_slot,
  input  logic                fw_present,

  // FW_DATA
  output logic                fw_read,
  output logic [SLOT_W-1:0]   fw_read_slot,
  input  logic                fw_read_done,
  input  logic [255:0]        fw_read_data,

  // FENCE_CLEAR
  output logic                fence_clear,
  output logic [WINDOW_W-1:0] fence_clear_window,
  output logic [ORIGIN_W-1:0] fence_clear_origin,
  output logic                fence_clear_all,

  output logic                busy
);

  logic rd;
  logic wr;

  assign rd = creq_valid && !creq_write;
  assign wr = creq_valid && creq_write;

  // plain registers
  logic [1:0]          errors;
  logic [WINDOW_W-1:0] win_index;
  logic [31:0]         win_staged;
  logic [31:0]         win_kept;
  logic [7:0]          fw_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors    <= '0;
      win_index <= '0;
      fw_select <= '0;
    end else begin
      errors <= (errors & ~((wr && creq_addr == REG_ERRORS) ? creq_wdata[1:0] : 2'b00))
              | {fence_overflow_error, frame_error};
      if (wr && creq_addr == REG_WIN_INDEX) begin
        win_index <= creq_wdata[7:0];
      end
      if (wr && creq_addr == REG_FW_SELECT) begin
        fw_select <= creq_wdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr && creq_addr == REG_WIN_LO) begin
      win_staged <= creq_wdata;
    end
    if (win_done && !win_write) begin
      win_kept <= win_entry[63:32];
    end
  end

  // window pipe accesses
  logic win_read_req;
  logic win_write_req;

  assign win_read_req  = rd && creq_addr == REG_WIN_LO;
  assign win_write_req = wr && creq_addr == REG_WIN_HI;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_start <= 1'b0;
    end else begin
      win_start <= win_read_req || win_write_req;
    end
  end

  always_ff @(posedge clk) begin
    if (win_read_req || win_write_req) begin
      win_write  <= win_write_req;
      win_window <= win_index;
      win_data   <= {creq_wdata, win_staged};
    end
  end

  // firmware
  assign fw_done            = wr && creq_addr == REG_FW_DONE;
  assign fw_done_index      = creq_wdata[17:16];
  assign fw_done_tag        = creq_wdata[TAG_W-1:0];
  assign fw_view_index      = fw_select[1:0];
  assign fw_view_beat       = fw_select[4:2];
  assign fence_clear        = wr && creq_addr == REG_FENCE_CLEAR;
  assign fence_clear_window = creq_wdata[7:0];
  assign fence_clear_origin = creq_wdata[23:8];
  assign fence_clear_all    = creq_wdata[31];

  logic       data_req;
  logic [2:0] data_part;
  logic       data_present;

  assign data_req = rd && creq_addr == REG_FW_DATA;

  always_ff @(posedge clk) begin
    if (rst) begin
      fw_read <= 1'b0;
    end else begin
      fw_read <= data_req;
    end
  end

  always_ff @(posedge clk) begin
    if (data_req) begin
      fw_read_slot <= fw_slot;
      data_part    <= {fw_select[6:5], fw_select[7]};
      data_present <= fw_present;
    end
  end

  // immediate answers
  // Writes to read-only registers are ignored and reads of write-only ones return 0, both OKAY.
  logic        listed;
  logic        now_err;
  logic [31:0] now_data;
  logic        later;
  logic [5:0]  active_wide;

  assign later       = win_read_req || win_write_req || data_req;
  assign active_wide = 6'(active);

  always_comb begin
    case (creq_addr)
      REG_ID, REG_STATUS, REG_ERRORS, REG_WIN_INDEX, REG_WIN_LO, REG_WIN_HI, REG_FW_DONE, REG_FW_SELECT,
      REG_FW_DATA, REG_FW_INFO, REG_FW_ADDR_LO, REG_FW_ADDR_HI, REG_FW_KEEP, REG_FW_ORIGIN, REG_FENCE_CLEAR,
      REG_FENCE_STATUS: listed = 1'b1;
      default:          listed = 1'b0;
    endcase
  end

  always_comb begin
    now_err  = !listed;
    now_data = '0;
    if (creq_write) begin
      if (creq_addr == REG_FW_DONE) begin
        now_err = !fw_done_found;
      end
    end else begin
      case (creq_addr)
        REG_ID:           now_data = ID_VALUE;
        REG_STATUS:       now_data = {16'd0, active_wide[5], wait_used, active_wide[4:0], fw_in_use, ready};
        REG_ERRORS:       now_data = {30'd0, errors};
        REG_WIN_INDEX:    now_data = {24'd0, win_index};
        REG_WIN_HI:       now_data = win_kept;
        REG_FW_SELECT:    now_data = {24'd0, fw_select};
        REG_FW_INFO:      now_data = fw_info;
        REG_FW_ADDR_LO:   now_data = fw_addr_lo;
        REG_FW_ADDR_HI:   now_data = fw_addr_hi;
        REG_FW_KEEP:      now_data = fw_keep;
        REG_FW_ORIGIN:    now_data = fw_origin;
        REG_FENCE_STATUS: now_data = {26'd0, fence_overflow_any, fence_used};
        default:          now_data = '0;
      endcase
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      crsp_valid <= 1'b0;
    end else begin
      crsp_valid <= (creq_valid && !later) || win_done || fw_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (win_done) begin
      crsp_err   <= win_err;
      crsp_rdata <= win_write ? 32'd0 : win_entry[31:0];
    end else if (fw_read_done) begin
      crsp_err   <= 1'b0;
      crsp_rdata <= data_present ? fw_read_data[32*data_part +: 32] : 32'd0;
    end else if (creq_valid) begin
      crsp_err   <= now_err;
      crsp_rdata <= now_data;
    end
  end

  assign busy = creq_valid || crsp_valid || win_start || fw_read || win_done || fw_read_done
             || frame_error || fence_overflow_error;

endmodule
