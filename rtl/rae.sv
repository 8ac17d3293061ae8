// Ingwiller-RAE accumulate engine
module rae
  import rae_pkg::*;
#(
  parameter int LANES = ENGINE_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // ingress stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [127:0] in_hdr,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_keep,

  // memory
  output logic         mem_rd_req_valid,
  input  logic         mem_rd_req_ready,
  output logic [47:5]  mem_rd_req_addr,
  input  logic         mem_rd_rsp_valid,
  output logic         mem_rd_rsp_ready,
  input  logic [255:0] mem_rd_rsp_data,
  output logic         mem_wr_req_valid,
  input  logic         mem_wr_req_ready,
  output logic [47:5]  mem_wr_req_addr,
  output logic [255:0] mem_wr_req_data,
  output logic [3:0]   mem_wr_req_keep,

  // events
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,

  // control port
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DESC_W = MSG_W + 26;

  // the tables take their depths from RAE_LANES, so the parameter must agree with it
  if (LANES != ENGINE_LANES) begin : g_lanes_mismatch
    $error("rae: LANES must equal RAE_LANES");
  end
  localparam int SIDE_W = ADDR_W + MSG_W + 1 + 4;

  // resets
  logic rst;
  logic rst_fabric;
  logic rst_hs_core;
  logic rst_hs_fabric;

  rae_resets u_resets (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_mode     (scan_mode),
    .rst_core      (rst),
    .rst_fabric    (rst_fabric),
    .rst_hs_core   (rst_hs_core),
    .rst_hs_fabric (rst_hs_fabric)
  );

  // scan chains are stitched after placement
  logic [7:0]  unused_scan_in;
  logic [20:0] unused_hdr;

  assign unused_scan_in = scan_in;
  assign unused_hdr     = in_hdr[127:107];
  assign scan_out       = '0;

  // ------------------------------------------------------------------ clock gates

  logic clk_ingress;
  logic clk_match;
  logic clk_decide;
  logic clk_hazard;
  logic clk_issue;
  logic clk_response;
  logic clk_payload;
  logic clk_message;
  logic clk_firmware;
  logic clk_regs;
  logic clk_windows;
  logic clk_events;

  logic busy_ingress;
  logic busy_matcher;
  logic busy_pipe;
  logic busy_decide;
  logic busy_issue;
  logic busy_tracker;
  logic busy_response;
  logic busy_payload;
  logic busy_message;
  logic busy_firmware;
  logic busy_regs;
  logic busy_windows;
  logic busy_events;

  logic win_start;
  logic fw_retire_valid;
  logic fence_clear;
  logic line_push;
  logic outcome_push;
  logic lk_valid;
  logic dc_valid;
  logic rt_valid;
  logic is_valid;
  logic hazard_active;

  rae_icg u_icg_ingress  (.clk (clk), .enable (rst || busy_ingress), .test_enable (scan_en), .gclk (clk_ingress));
  rae_icg u_icg_match    (.clk (clk), .enable (rst || busy_matcher || busy_pipe || win_start || fence_clear),
                          .test_enable (scan_en), .gclk (clk_match));
  rae_icg u_icg_decide   (.clk (clk), .enable (rst || busy_decide), .test_enable (scan_en), .gclk (clk_decide));
  rae_icg u_icg_hazard   (.clk (clk), .enable (rst || hazard_active), .test_enable (scan_en), .gclk (clk_hazard));
  rae_icg u_icg_issue    (.clk (clk), .enable (rst || busy_issue || busy_tracker), .test_enable (scan_en),
                          .gclk (clk_issue));
  rae_icg u_icg_response (.clk (clk), .enable (rst || busy_response), .test_enable (scan_en), .gclk (clk_response));
  rae_icg u_icg_payload  (.clk (clk), .enable (rst || busy_payload || fw_retire_valid), .test_enable (scan_en),
                          .gclk (clk_payload));
  rae_icg u_icg_message  (.clk (clk), .enable (rst || busy_message), .test_enable (scan_en), .gclk (clk_message));
  rae_icg u_icg_firmware (.clk (clk), .enable (rst || busy_firmware), .test_enable (scan_en), .gclk (clk_firmware));
  rae_icg u_icg_regs     (.clk (clk), .enable (rst || busy_regs), .test_enable (scan_en), .gclk (clk_regs));
  rae_icg u_icg_windows  (.clk (clk), .enable (rst || busy_windows), .test_enable (scan_en), .gclk (clk_windows));
  rae_icg u_icg_events   (.clk (clk), .enable (rst || busy_events), .test_enable (scan_en), .gclk (clk_events));

  // The hazard unit keeps working for a few cycles after its last input (decision queue and release
  // search), so its gate stays open while lookups are undecided and for four cycles after activity.
  logic [2:0] hazard_lookups;
  logic [3:0] hazard_recent;
  logic       lk_ready;
  logic       dc_ready;
  logic       hazard_clear_done;
  logic [4:0] wait_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      hazard_lookups <= '0;
      hazard_recent  <= '0;
    end else begin
      hazard_lookups <= hazard_lookups + 3'(lk_valid && lk_ready) - 3'(dc_valid && dc_ready);
      hazard_recent  <= {hazard_recent[2:0], lk_valid || dc_valid || rt_valid || is_valid};
    end
  end

  assign hazard_active = !hazard_clear_done || hazard_lookups != '0 || hazard_recent != '0
                      || lk_valid || dc_valid || rt_valid || is_valid || wait_used != '0;

  // ------------------------------------------------------------------ control port

  logic        core_ready;
  logic        window_clear_done;
  logic        creq_valid;
  logic        creq_write;
  logic [11:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        crsp_valid;
  logic        crsp_err;
  logic [31:0] crsp_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= window_clear_done && hazard_clear_done;
    end
  end

  logic        hreadyout_fabric;
  logic        hresp_fabric;

  rae_ahb u_ahb (
    .hclk          (hclk),
    .rst_fabric    (rst_fabric),
    .rst_hs_fabric (rst_hs_fabric),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout_fabric),
    .hresp         (hresp_fabric),
    .hrdata        (hrdata),
    .clk           (clk),
    .rst_hs_core   (rst_hs_core),
    .core_ready    (core_ready),
    .creq_valid    (creq_valid),
    .creq_write    (creq_write),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .crsp_valid    (crsp_valid),
    .crsp_err      (crsp_err),
    .crsp_rdata    (crsp_rdata)
  );

  // the port reads ready and OKAY for as long as hresetn is low
  assign hreadyout = hreadyout_fabric || !hresetn;
  assign hresp     = hresp_fabric && hresetn;

  // ------------------------------------------------------------------ ingress

  logic               in_ready_core;
  logic               hdr_push;
  logic [106:0]       hdr_fields;
  logic               hdr_room;
  logic               slot_offer_valid;
  logic [SLOT_W-1:0]  slot_offer;
  logic               slot_take;
  logic               pay_wr_en;
  logic [SLOT_W-1:0]  pay_wr_slot;
  logic [255:0]       pay_wr_data;
  logic [KEY_W-1:0]   lk_key;
  logic [40:0]        line_entry;
  logic               line_room;
  logic               frame_error;

  rae_ingress u_ingress (
    .clk         (clk_ingress),
    .rst         (rst),
    .core_ready  (core_ready),
    .in_valid    (in_valid),
    .in_ready    (in_ready_core),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_hdr      (in_hdr[106:0]),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .hdr_push    (hdr_push),
    .hdr_fields  (hdr_fields),
    .hdr_room    (hdr_room),
    .slot_valid  (slot_offer_valid),
    .slot_index  (slot_offer),
    .slot_take   (slot_take),
    .pay_wr_en   (pay_wr_en),
    .pay_wr_slot (pay_wr_slot),
    .pay_wr_data (pay_wr_data),
    .lk_valid    (lk_valid),
    .lk_ready    (lk_ready),
    .lk_key      (lk_key),
    .line_push   (line_push),
    .line_entry  (line_entry),
    .line_room   (line_room),
    .frame_error (frame_error),
    .busy        (busy_ingress)
  );

  assign in_ready = in_ready_core && rst_n;

  // ------------------------------------------------------------------ matcher and window pipe

  logic                match_req;
  logic [WINDOW_W-1:0] match_window;
  logic [2:0]          match_index;
  logic                match_grant;
  logic                squash;
  logic                b_match;
  logic [2:0]          b_index;
  logic                c_match;
  logic [WINDOW_W-1:0] c_window;
  logic [63:0]         c_entry;
  logic                c_write;
  logic [63:0]         c_write_entry;
  logic                active_present;
  logic                win_write;
  logic [WINDOW_W-1:0] win_window;
  logic [63:0]         win_data;
  logic                win_done;
  logic                win_err;
  logic [63:0]         win_entry;

  rae_window_pipe u_window_pipe (
    .clk           (clk_match),
    .rst           (rst),
    .clear_done    (window_clear_done),
    .match_req     (match_req),
    .match_window  (match_window),
    .match_index   (match_index),
    .match_grant   (match_grant),
    .squash        (squash),
    .b_match       (b_match),
    .b_index       (b_index),
    .c_match       (c_match),
    .c_window      (c_window),
    .c_entry       (c_entry),
    .c_write       (c_write),
    .c_write_entry (c_write_entry),
    .c_busy        (active_present),
    .reg_start     (win_start),
    .reg_write     (win_write),
    .reg_window    (win_window),
    .reg_data      (win_data),
    .reg_done      (win_done),
    .reg_err       (win_err),
    .reg_entry     (win_entry),
    .busy          (busy_pipe)
  );

  logic                fence_look;
  logic [WINDOW_W-1:0] fence_look_window;
  logic [ORIGIN_W-1:0] fence_look_origin;
  logic [TAG_W-1:0]    fence_look_tag;
  logic [15:0]         fence_hit;
  logic [15:0]         fence_tag_equal;
  logic                fence_overflow;
  logic                fence_remove;
  logic                fence_alloc;
  logic [WINDOW_W-1:0] fence_window;
  logic [ORIGIN_W-1:0] fence_origin;
  logic [TAG_W-1:0]    fence_tag;
  logic                fence_set_overflow;
  logic                fence_free_any;
  logic [WINDOW_W-1:0] fence_clear_window;
  logic [ORIGIN_W-1:0] fence_clear_origin;
  logic                fence_clear_all;
  logic [4:0]          fence_used;
  logic                fence_overflow_any;

  rae_fence u_fence (
    .clk           (clk_match),
    .rst           (rst),
    .look_valid    (fence_look),
    .look_window   (fence_look_window),
    .look_origin   (fence_look_origin),
    .look_tag      (fence_look_tag),
    .hit           (fence_hit),
    .tag_equal     (fence_tag_equal),
    .overflow      (fence_overflow),
    .remove        (fence_remove),
    .alloc         (fence_alloc),
    .alloc_window  (fence_window),
    .alloc_origin  (fence_origin),
    .alloc_tag     (fence_tag),
    .set_overflow  (fence_set_overflow),
    .free_any      (fence_free_any),
    .clear         (fence_clear),
    .clear_window  (fence_clear_window),
    .clear_origin  (fence_clear_origin),
    .clear_all     (fence_clear_all),
    .used          (fence_used),
    .overflow_any  (fence_overflow_any)
  );

  logic                active_free_any;
  logic                active_add;
  logic                active_closing;
  logic [EPOCH_W-1:0]  active_epoch;
  logic                fw_alloc;
  logic                fw_free_any;
  logic [1:0]          fw_alloc_index;
  logic [ADDR_W-1:0]   decided_addr;
  logic [TAG_W-1:0]    decided_tag;
  logic [WINDOW_W-1:0] decided_window;
  logic [ORIGIN_W-1:0] decided_origin;
  logic [EPOCH_W-1:0]  decided_epoch;
  logic [3:0]          decided_op;
  logic [2:0]          decided_beats;
  logic [116:0]        outcome_entry;
  logic                outcome_room;
  logic                msg_retire;

  rae_matcher u_matcher (
    .clk                (clk_match),
    .rst                (rst),
    .hdr_push           (hdr_push),
    .hdr_fields         (hdr_fields),
    .hdr_room           (hdr_room),
    .match_req          (match_req),
    .match_window       (match_window),
    .match_index        (match_index),
    .match_grant        (match_grant),
    .squash             (squash),
    .b_match            (b_match),
    .b_index            (b_index),
    .c_match            (c_match),
    .c_entry            (c_entry),
    .c_write            (c_write),
    .c_write_entry      (c_write_entry),
    .fence_look         (fence_look),
    .fence_look_window  (fence_look_window),
    .fence_look_origin  (fence_look_origin),
    .fence_look_tag     (fence_look_tag),
    .fence_hit          (fence_hit),
    .fence_tag_equal    (fence_tag_equal),
    .fence_overflow     (fence_overflow),
    .fence_remove       (fence_remove),
    .fence_alloc        (fence_alloc),
    .fence_window       (fence_window),
    .fence_origin       (fence_origin),
    .fence_tag          (fence_tag),
    .fence_set_overflow (fence_set_overflow),
    .fence_free_any     (fence_free_any),
    .active_present     (active_present),
    .active_free_any    (active_free_any),
    .active_add         (active_add),
    .active_closing     (active_closing),
    .active_epoch       (active_epoch),
    .fw_alloc           (fw_alloc),
    .fw_free_any        (fw_free_any),
    .fw_index           (fw_alloc_index),
    .wait_full          (wait_used[4]),
    .msg_retire         (msg_retire),
    .msg_addr           (decided_addr),
    .msg_tag            (decided_tag),
    .msg_window         (decided_window),
    .msg_origin         (decided_origin),
    .msg_epoch          (decided_epoch),
    .msg_op             (decided_op),
    .msg_beats          (decided_beats),
    .outcome_push       (outcome_push),
    .outcome_entry      (outcome_entry),
    .outcome_room       (outcome_room),
    .busy               (busy_matcher)
  );

  // ------------------------------------------------------------------ active windows

  logic                done_valid;
  logic [WINDOW_W-1:0] done_window;
  logic [WINDOW_W-1:0] fw_retire_window;
  logic                ack_valid;
  logic [WINDOW_W-1:0] ack_window;
  logic                wait_valid;
  logic [WINDOW_W-1:0] wait_window;
  logic [EPOCH_W-1:0]  wait_epoch;
  logic                wait_taken;
  logic [WIN_W-1:0]    active_count;

  rae_active_windows u_active_windows (
    .clk             (clk_windows),
    .rst             (rst),
    .look_window     (c_window),
    .present         (active_present),
    .free_any        (active_free_any),
    .add             (active_add),
    .add_closing     (active_closing),
    .add_epoch       (active_epoch),
    .done_valid      (done_valid),
    .done_window     (done_window),
    .firmware_valid  (fw_retire_valid),
    .firmware_window (fw_retire_window),
    .ack_valid       (ack_valid),
    .ack_window      (ack_window),
    .wait_valid      (wait_valid),
    .wait_window     (wait_window),
    .wait_epoch      (wait_epoch),
    .wait_taken      (wait_taken),
    .active          (active_count),
    .busy            (busy_windows)
  );

  // ------------------------------------------------------------------ payload buffer

  logic              pay_rd_valid;
  logic [SLOT_W-1:0] pay_rd_slot;
  logic [255:0]      pay_rd_data;
  logic              free_a;
  logic [SLOT_W-1:0] free_a_slot;
  logic              free_b;
  logic [SLOT_W-1:0] free_b_slot;
  logic              free_c;
  logic [SLOT_W-1:0] free_c_slot;
  logic [127:0]      fw_free_mask;

  rae_payload u_payload (
    .clk         (clk_payload),
    .rst         (rst),
    .offer_valid (slot_offer_valid),
    .offer_slot  (slot_offer),
    .take        (slot_take),
    .wr_en       (pay_wr_en),
    .wr_slot     (pay_wr_slot),
    .wr_data     (pay_wr_data),
    .rd_valid    (pay_rd_valid),
    .rd_slot     (pay_rd_slot),
    .rd_data     (pay_rd_data),
    .free_a      (free_a),
    .free_a_slot (free_a_slot),
    .free_b      (free_b),
    .free_b_slot (free_b_slot),
    .free_c      (free_c),
    .free_c_slot (free_c_slot),
    .free_mask   (fw_free_mask),
    .busy        (busy_payload)
  );

  // ------------------------------------------------------------------ line decision and hazard unit

  logic              dc_drop;
  logic              dc_hold;
  logic [DESC_W-1:0] dc_desc;
  logic              is_ready;
  logic              is_hold;
  logic [DESC_W-1:0] is_desc;
  logic [KEY_W-1:0]  rt_key;
  logic              record_valid;
  logic [1:0]        record_entry;
  logic [2:0]        record_beat;
  logic              record_two;
  logic [SLOT_W-1:0] record_slot0;
  logic [SLOT_W-1:0] record_slot1;
  logic [3:0]        record_keep0;
  logic [3:0]        record_keep1;
  logic              record_key_valid;
  logic [KEY_W-1:0]  record_key;
  logic                msg_alloc;
  logic [ADDR_W-1:0]   msg_addr;
  logic [3:0]          msg_op;
  logic [2:0]          msg_beats;
  logic [WINDOW_W-1:0] msg_window;
  logic [ORIGIN_W-1:0] msg_origin;
  logic [TAG_W-1:0]    msg_tag;
  logic [EPOCH_W-1:0]  msg_epoch;
  logic                msg_firmware;
  logic [1:0]          msg_slot;
  logic                msg_free;
  logic [MSG_W-1:0]    msg_next;
  logic              msg_line_valid;
  logic [MSG_W-1:0]  msg_line_index;
  logic              msg_line_last;
  logic              msg_line_counted;
  logic              decision_event_valid;
  logic              decision_event_ready;
  logic [63:0]       decision_event_data;

  rae_line_decision #(
    .DESC_W (DESC_W)
  ) u_line_decision (
    .clk              (clk_decide),
    .rst              (rst),
    .line_push        (line_push),
    .line_entry       (line_entry),
    .line_room        (line_room),
    .outcome_push     (outcome_push),
    .outcome_entry    (outcome_entry),
    .outcome_room     (outcome_room),
    .dc_valid         (dc_valid),
    .dc_ready         (dc_ready),
    .dc_drop          (dc_drop),
    .dc_hold          (dc_hold),
    .dc_desc          (dc_desc),
    .free_b           (free_b),
    .free_b_slot      (free_b_slot),
    .free_c           (free_c),
    .free_c_slot      (free_c_slot),
    .record_valid     (record_valid),
    .record_entry     (record_entry),
    .record_beat      (record_beat),
    .record_two       (record_two),
    .record_slot0     (record_slot0),
    .record_slot1     (record_slot1),
    .record_keep0     (record_keep0),
    .record_keep1     (record_keep1),
    .record_key_valid (record_key_valid),
    .record_key       (record_key),
    .msg_alloc        (msg_alloc),
    .msg_addr         (msg_addr),
    .msg_op           (msg_op),
    .msg_beats        (msg_beats),
    .msg_window       (msg_window),
    .msg_origin       (msg_origin),
    .msg_tag          (msg_tag),
    .msg_epoch        (msg_epoch),
    .msg_firmware     (msg_firmware),
    .msg_slot         (msg_slot),
    .msg_free         (msg_free),
    .msg_next         (msg_next),
    .msg_line_valid   (msg_line_valid),
    .msg_line_index   (msg_line_index),
    .msg_line_last    (msg_line_last),
    .msg_line_counted (msg_line_counted),
    .event_valid      (decision_event_valid),
    .event_ready      (decision_event_ready),
    .event_data       (decision_event_data),
    .ack_valid        (ack_valid),
    .ack_window       (ack_window),
    .busy             (busy_decide)
  );

  rae_hazard #(
    .DESC_W (DESC_W)
  ) u_hazard (
    .clk         (clk_hazard),
    .rst         (rst),
    .test_enable (scan_en),
    .clear_done  (hazard_clear_done),
    .lk_valid    (lk_valid),
    .lk_ready    (lk_ready),
    .lk_key      (lk_key),
    .dc_valid    (dc_valid),
    .dc_ready    (dc_ready),
    .dc_drop     (dc_drop),
    .dc_hold     (dc_hold),
    .dc_desc     (dc_desc),
    .is_valid    (is_valid),
    .is_ready    (is_ready),
    .is_hold     (is_hold),
    .is_desc     (is_desc),
    .rt_valid    (rt_valid),
    .rt_key      (rt_key),
    .wait_used   (wait_used)
  );

  // ------------------------------------------------------------------ read issue and tracker

  logic              hold_valid;
  logic [MSG_W-1:0]  hold_index;
  logic [MSG_W-1:0]  issue_index;
  logic [ADDR_W-1:0] issue_addr;
  logic              rd_req_valid;
  logic              track_push;
  logic [TRACK_W-1:0] track_entry;
  logic              track_valid;
  logic [TRACK_W-1:0] track_head;
  logic              track_pop;

  rae_read_issue #(
    .DESC_W (DESC_W)
  ) u_read_issue (
    .clk          (clk_issue),
    .rst          (rst),
    .is_valid     (is_valid),
    .is_ready     (is_ready),
    .is_hold      (is_hold),
    .is_desc      (is_desc),
    .hold_valid   (hold_valid),
    .hold_index   (hold_index),
    .msg_index    (issue_index),
    .msg_addr     (issue_addr),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (mem_rd_req_ready),
    .rd_req_addr  (mem_rd_req_addr),
    .track_push   (track_push),
    .track_entry  (track_entry),
    .busy         (busy_issue)
  );

  assign mem_rd_req_valid = rd_req_valid && rst_n;

  rae_read_tracker u_read_tracker (
    .clk        (clk_issue),
    .rst        (rst),
    .push       (track_push),
    .push_entry (track_entry),
    .pop        (track_pop),
    .head_valid (track_valid),
    .head_entry (track_head),
    .busy       (busy_tracker)
  );

  // ------------------------------------------------------------------ response path and write-back

  logic              rsp_ready;
  logic [MSG_W-1:0]  response_index;
  logic [ADDR_W-1:0] response_addr;
  logic [3:0]        response_op;
  logic              alu_valid;
  logic              alu_ready;
  logic [3:0]        alu_op;
  logic [3:0]        alu_keep;
  logic [255:0]      alu_mem;
  logic [255:0]      alu_pay;
  logic [SIDE_W-1:0] alu_side;
  logic              alu_out_valid;
  logic [255:0]      alu_out_data;
  logic [SIDE_W-1:0] alu_out_side;
  logic              wr_valid;
  logic              beat_done;
  logic [MSG_W-1:0]  beat_msg;
  logic              release_valid;
  logic [KEY_W-1:0]  release_key;
  logic              release_take;
  logic              fw_read;
  logic [SLOT_W-1:0] fw_read_slot;
  logic              fw_read_done;

  rae_writeback #(
    .LANES (LANES)
  ) u_writeback (
    .clk           (clk_response),
    .rst           (rst),
    .rsp_valid     (mem_rd_rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (mem_rd_rsp_data),
    .track_valid   (track_valid),
    .track_entry   (track_head),
    .track_pop     (track_pop),
    .pay_rd_valid  (pay_rd_valid),
    .pay_rd_slot   (pay_rd_slot),
    .pay_rd_data   (pay_rd_data),
    .free_valid    (free_a),
    .free_slot     (free_a_slot),
    .msg_index     (response_index),
    .msg_addr      (response_addr),
    .msg_op        (response_op),
    .alu_valid     (alu_valid),
    .alu_ready     (alu_ready),
    .alu_op        (alu_op),
    .alu_keep      (alu_keep),
    .alu_mem       (alu_mem),
    .alu_pay       (alu_pay),
    .alu_side      (alu_side),
    .alu_out_valid (alu_out_valid),
    .alu_out_data  (alu_out_data),
    .alu_out_side  (alu_out_side),
    .wr_valid      (wr_valid),
    .wr_ready      (mem_wr_req_ready),
    .wr_addr       (mem_wr_req_addr),
    .wr_data       (mem_wr_req_data),
    .wr_keep       (mem_wr_req_keep),
    .beat_done     (beat_done),
    .beat_msg      (beat_msg),
    .rt_valid      (rt_valid),
    .rt_key        (rt_key),
    .release_valid (release_valid),
    .release_key   (release_key),
    .release_take  (release_take),
    .fw_read       (fw_read),
    .fw_read_slot  (fw_read_slot),
    .fw_read_done  (fw_read_done),
    .busy          (busy_response)
  );

  assign mem_rd_rsp_ready = rsp_ready && rst_n;
  assign mem_wr_req_valid = wr_valid && rst_n;

  rae_alu #(
    .LANES  (LANES),
    .SIDE_W (SIDE_W)
  ) u_alu (
    .clk       (clk_response),
    .rst       (rst),
    .in_valid  (alu_valid),
    .in_ready  (alu_ready),
    .in_op     (alu_op),
    .in_keep   (alu_keep),
    .in_mem    (alu_mem),
    .in_pay    (alu_pay),
    .in_side   (alu_side),
    .out_valid (alu_out_valid),
    .out_data  (alu_out_data),
    .out_side  (alu_out_side)
  );

  // ------------------------------------------------------------------ message table

  logic                msg_ready;
  logic                msg_ready_firmware;
  logic [1:0]          msg_ready_slot;
  logic [WINDOW_W-1:0] msg_ready_window;
  logic [ORIGIN_W-1:0] msg_ready_origin;
  logic [TAG_W-1:0]    msg_ready_tag;
  logic [EPOCH_W-1:0]  msg_ready_epoch;

  rae_message_table u_message_table (
    .clk             (clk_message),
    .rst             (rst),
    .alloc           (msg_alloc),
    .alloc_addr      (msg_addr),
    .alloc_tag       (msg_tag),
    .alloc_window    (msg_window),
    .alloc_origin    (msg_origin),
    .alloc_epoch     (msg_epoch),
    .alloc_op        (msg_op),
    .alloc_beats     (msg_beats),
    .alloc_firmware  (msg_firmware),
    .alloc_slot      (msg_slot),
    .alloc_index     (msg_next),
    .free_any        (msg_free),
    .line_valid      (msg_line_valid),
    .line_index      (msg_line_index),
    .line_last       (msg_line_last),
    .line_counted    (msg_line_counted),
    .hold_valid      (hold_valid),
    .hold_index      (hold_index),
    .write_valid     (beat_done),
    .write_index     (beat_msg),
    .issue_index     (issue_index),
    .issue_addr      (issue_addr),
    .response_index  (response_index),
    .response_addr   (response_addr),
    .response_op     (response_op),
    .retire_valid    (msg_ready),
    .retire_firmware (msg_ready_firmware),
    .retire_slot     (msg_ready_slot),
    .retire_window   (msg_ready_window),
    .retire_origin   (msg_ready_origin),
    .retire_tag      (msg_ready_tag),
    .retire_epoch    (msg_ready_epoch),
    .retire          (msg_retire),
    .busy            (busy_message)
  );

  // ------------------------------------------------------------------ firmware table

  logic              fw_posted;
  logic [1:0]        fw_posted_index;
  logic              fw_done;
  logic [1:0]        fw_done_index;
  logic [TAG_W-1:0]  fw_done_tag;
  logic              fw_done_found;
  logic [1:0]        fw_view_index;
  logic [2:0]        fw_view_beat;
  logic [31:0]       fw_info;
  logic [31:0]       fw_addr_lo;
  logic [31:0]       fw_addr_hi;
  logic [31:0]       fw_keep;
  logic [31:0]       fw_origin;
  logic [SLOT_W-1:0] fw_view_slot;
  logic              fw_view_present;
  logic [3:0]        fw_in_use;

  rae_firmware_table u_firmware_table (
    .clk              (clk_firmware),
    .rst              (rst),
    .alloc            (fw_alloc),
    .alloc_op         (decided_op),
    .alloc_beats      (decided_beats),
    .alloc_window     (decided_window),
    .alloc_tag        (decided_tag),
    .alloc_addr       (decided_addr),
    .alloc_origin     (decided_origin),
    .alloc_epoch      (decided_epoch),
    .alloc_index      (fw_alloc_index),
    .free_any         (fw_free_any),
    .record_valid     (record_valid),
    .record_entry     (record_entry),
    .record_beat      (record_beat),
    .record_two       (record_two),
    .record_slot0     (record_slot0),
    .record_slot1     (record_slot1),
    .record_keep0     (record_keep0),
    .record_keep1     (record_keep1),
    .record_key_valid (record_key_valid),
    .record_key       (record_key),
    .posted           (fw_posted),
    .posted_index     (fw_posted_index),
    .done             (fw_done),
    .done_index       (fw_done_index),
    .done_tag         (fw_done_tag),
    .done_found       (fw_done_found),
    .free_mask        (fw_free_mask),
    .retire_valid     (fw_retire_valid),
    .retire_window    (fw_retire_window),
    .release_valid    (release_valid),
    .release_key      (release_key),
    .release_take     (release_take),
    .view_index       (fw_view_index),
    .view_beat        (fw_view_beat),
    .view_info        (fw_info),
    .view_addr_lo     (fw_addr_lo),
    .view_addr_hi     (fw_addr_hi),
    .view_keep        (fw_keep),
    .view_origin      (fw_origin),
    .view_slot        (fw_view_slot),
    .view_present     (fw_view_present),
    .in_use           (fw_in_use),
    .busy             (busy_firmware)
  );

  // ------------------------------------------------------------------ completion and events

  logic        queue_room;
  logic        queue_push;
  logic [63:0] queue_data;
  logic        evt_valid_core;

  rae_completion u_completion (
    .wait_valid       (wait_valid),
    .wait_window      (wait_window),
    .wait_epoch       (wait_epoch),
    .wait_taken       (wait_taken),
    .message_valid    (msg_ready),
    .message_firmware (msg_ready_firmware),
    .message_slot     (msg_ready_slot),
    .message_window   (msg_ready_window),
    .message_origin   (msg_ready_origin),
    .message_tag      (msg_ready_tag),
    .message_epoch    (msg_ready_epoch),
    .message_retire   (msg_retire),
    .done_valid       (done_valid),
    .done_window      (done_window),
    .posted           (fw_posted),
    .posted_index     (fw_posted_index),
    .decision_valid   (decision_event_valid),
    .decision_data    (decision_event_data),
    .decision_ready   (decision_event_ready),
    .queue_room       (queue_room),
    .queue_push       (queue_push),
    .queue_data       (queue_data)
  );

  rae_event_queue u_event_queue (
    .clk       (clk_events),
    .rst       (rst),
    .push      (queue_push),
    .push_data (queue_data),
    .room      (queue_room),
    .evt_valid (evt_valid_core),
    .evt_ready (evt_ready),
    .evt_data  (evt_data),
    .busy      (busy_events)
  );

  assign evt_valid = evt_valid_core && rst_n;

  // ------------------------------------------------------------------ registers

  rae_regs u_regs (
    .clk                  (clk_regs),
    .rst                  (rst),
    .creq_valid           (creq_valid),
    .creq_write           (creq_write),
    .creq_addr            (creq_addr),
    .creq_wdata           (creq_wdata),
    .crsp_valid           (crsp_valid),
    .crsp_err             (crsp_err),
    .crsp_rdata           (crsp_rdata),
    .ready                (core_ready),
    .fw_in_use            (fw_in_use),
    .active               (active_count),
    .wait_used            (wait_used),
    .frame_error          (frame_error),
    .fence_overflow_error (fence_set_overflow),
    .fence_used           (fence_used),
    .fence_overflow_any   (fence_overflow_any),
    .win_start            (win_start),
    .win_write            (win_write),
    .win_window           (win_window),
    .win_data             (win_data),
    .win_done             (win_done),
    .win_err              (win_err),
    .win_entry            (win_entry),
    .fw_done              (fw_done),
    .fw_done_index        (fw_done_index),
    .fw_done_tag          (fw_done_tag),
    .fw_done_found        (fw_done_found),
    .fw_view_index        (fw_view_index),
    .fw_view_beat         (fw_view_beat),
    .fw_info              (fw_info),
    .fw_addr_lo           (fw_addr_lo),
    .fw_addr_hi           (fw_addr_hi),
    .fw_keep              (fw_keep),
    .fw_origin            (fw_origin),
    .fw_slot              (fw_view_slot),
    .fw_present           (fw_view_present),
    .fw_read              (fw_read),
    .fw_read_slot         (fw_read_slot),
    .fw_read_done         (fw_read_done),
    .fw_read_data         (pay_rd_data),
    .fence_clear          (fence_clear),
    .fence_clear_window   (fence_clear_window),
    .fence_clear_origin   (fence_clear_origin),
    .fence_clear_all      (fence_clear_all),
    .busy                 (busy_regs)
  );

endmodule
