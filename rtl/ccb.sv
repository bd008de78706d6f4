module ccb
  import ccb_pkg::*;
#(
  parameter int INV_TRACKER_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 preset_n,
  input  logic                 scan_en,

  // local requests toward the far home
  input  logic                 l2_out0_valid,
  output logic                 l2_out0_ready,
  input  logic [BEAT_BITS-1:0] l2_out0_data,

  // local responses toward the far requester
  input  logic                 l2_out1_valid,
  output logic                 l2_out1_ready,
  input  logic [BEAT_BITS-1:0] l2_out1_data,

  // far requests into the home L2
  output logic                 l2_in0_valid,
  input  logic                 l2_in0_ready,
  output logic [BEAT_BITS-1:0] l2_in0_data,

  // responses for local requests
  output logic                 l2_in1_valid,
  input  logic                 l2_in1_ready,
  output logic [BEAT_BITS-1:0] l2_in1_data,

  // write-notify and release
  input  logic                 l2_wnotify_valid,
  output logic                 l2_wnotify_ready,
  input  logic [47:0]          l2_wnotify_data,
  output logic                 l2_release_valid,
  input  logic                 l2_release_ready,
  output logic [15:0]          l2_release_data,

  // invalidate and acknowledgment
  output logic                 l2_inval_valid,
  input  logic                 l2_inval_ready,
  output logic [47:0]          l2_inval_data,
  input  logic                 l2_iack_valid,
  output logic                 l2_iack_ready,
  input  logic [15:0]          l2_iack_data,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr
);

  // reset synchronizers
  logic core_reset;
  logic apb_reset;

  ccb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst    (core_reset)
  );

  ccb_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (preset_n),
    .sync_rst    (apb_reset)
  );

  // unit status used by the resets
  logic clear_done;
  logic link_up;

  // per-unit reset registers
  // the north input ports stay in reset until the logic behind them can take a beat, so no ready rises early
  logic reset_ports;
  logic reset_request_port;
  logic reset_notify_port;
  logic reset_egress;
  logic reset_ingress;
  logic reset_front;
  logic [DIR_BANKS-1:0] reset_bank;
  logic reset_inv;
  logic reset_tracker;
  logic reset_atomic;
  logic reset_regs;

  always_ff @(posedge clk) begin
    reset_ports <= core_reset;
    reset_request_port <= core_reset || !link_up;
    reset_notify_port <= core_reset || !clear_done;
    reset_egress <= core_reset;
    reset_ingress <= core_reset;
    reset_front <= core_reset;
    reset_bank <= {DIR_BANKS{core_reset}};
    reset_inv <= core_reset;
    reset_tracker <= core_reset;
    reset_atomic <= core_reset;
    reset_regs <= core_reset;
  end

  // unit clock gates
  logic wake_ports;
  logic wake_egress;
  logic wake_ingress;
  logic wake_front;
  logic [DIR_BANKS-1:0] wake_bank;
  logic wake_inv;
  logic wake_tracker;
  logic wake_request;
  logic wake_response;
  logic wake_atomic;

  logic clk_ports;
  logic clk_egress;
  logic clk_ingress;
  logic clk_front;
  logic [DIR_BANKS-1:0] clk_bank;
  logic clk_inv;
  logic clk_tracker;
  logic clk_atomic;

  ccb_clock_gate u_gate_ports (
    .clk         (clk),
    .enable      (wake_ports || reset_ports || reset_request_port || reset_notify_port),
    .test_enable (scan_en),
    .gated_clk   (clk_ports)
  );

  ccb_clock_gate u_gate_egress (
    .clk         (clk),
    .enable      (wake_egress || reset_egress),
    .test_enable (scan_en),
    .gated_clk   (clk_egress)
  );

  ccb_clock_gate u_gate_ingress (
    .clk         (clk),
    .enable      (wake_ingress || reset_ingress),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  ccb_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (wake_front || reset_front),
    .test_enable (scan_en),
    .gated_clk   (clk_front)
  );

  for (genvar bank = 0; bank < DIR_BANKS; bank++) begin : g_bank_gate
    ccb_clock_gate u_gate_bank (
      .clk         (clk),
      .enable      (wake_bank[bank] || reset_bank[bank]),
      .test_enable (scan_en),
      .gated_clk   (clk_bank[bank])
    );
  end

  ccb_clock_gate u_gate_inv (
    .clk         (clk),
    .enable      (wake_inv || reset_inv),
    .test_enable (scan_en),
    .gated_clk   (clk_inv)
  );

  ccb_clock_gate u_gate_tracker (
    .clk         (clk),
    .enable      (wake_tracker || wake_request || wake_response || reset_tracker),
    .test_enable (scan_en),
    .gated_clk   (clk_tracker)
  );

  ccb_clock_gate u_gate_atomic (
    .clk         (clk),
    .enable      (wake_atomic || reset_atomic),
    .test_enable (scan_en),
    .gated_clk   (clk_atomic)
  );

  // north input port registers
  logic                 o0_valid;
  logic                 o0_ready;
  logic [BEAT_BITS-1:0] o0_beat;
  logic                 o1_valid;
  logic                 o1_ready;
  logic [BEAT_BITS-1:0] o1_beat;
  logic                 notify_valid;
  logic                 notify_ready;
  logic [47:0]          notify_data;
  logic                 iack_valid;
  logic                 iack_ready;
  logic [15:0]          iack_data;

  // the input port registers and the order queue run on the ungated clock, because a pin valid arrives
  // too late to open the root gate, and their data registers keep their own gates
  ccb_port_in #(.WIDTH(BEAT_BITS)) u_port_out0 (
    .clk       (clk),
    .rst       (reset_request_port),
    .test_enable (scan_en),
    .pin_valid (l2_out0_valid),
    .pin_ready (l2_out0_ready),
    .pin_data  (l2_out0_data),
    .out_valid (o0_valid),
    .out_ready (o0_ready),
    .out_data  (o0_beat)
  );

  ccb_port_in #(.WIDTH(BEAT_BITS)) u_port_out1 (
    .clk       (clk),
    .rst       (reset_request_port),
    .test_enable (scan_en),
    .pin_valid (l2_out1_valid),
    .pin_ready (l2_out1_ready),
    .pin_data  (l2_out1_data),
    .out_valid (o1_valid),
    .out_ready (o1_ready),
    .out_data  (o1_beat)
  );

  ccb_port_in #(.WIDTH(48)) u_port_wnotify (
    .clk       (clk),
    .rst       (reset_notify_port),
    .test_enable (scan_en),
    .pin_valid (l2_wnotify_valid),
    .pin_ready (l2_wnotify_ready),
    .pin_data  (l2_wnotify_data),
    .out_valid (notify_valid),
    .out_ready (notify_ready),
    .out_data  (notify_data)
  );

  ccb_port_in #(.WIDTH(16)) u_port_iack (
    .clk       (clk),
    .rst       (reset_notify_port),
    .test_enable (scan_en),
    .pin_valid (l2_iack_valid),
    .pin_ready (l2_iack_ready),
    .pin_data  (l2_iack_data),
    .out_valid (iack_valid),
    .out_ready (iack_ready),
    .out_data  (iack_data)
  );

  // north output port registers
  logic                 in0_valid;
  logic                 in0_ready;
  logic [BEAT_BITS-1:0] in0_beat;
  logic                 in0_empty;
  logic                 in1_valid;
  logic                 in1_ready;
  logic [BEAT_BITS-1:0] in1_beat;
  logic                 in1_empty;
  logic                 release_valid;
  logic                 release_ready;
  logic [15:0]          release_data;
  logic                 release_empty;
  logic                 inval_port_valid;
  logic                 inval_port_ready;
  logic [47:0]          inval_port_data;
  logic                 inval_empty;

  ccb_port_out #(.WIDTH(BEAT_BITS)) u_port_in0 (
    .clk       (clk_ports),
    .rst       (reset_ports),
    .test_enable (scan_en),
    .in_valid  (in0_valid),
    .in_ready  (in0_ready),
    .in_data   (in0_beat),
    .pin_valid (l2_in0_valid),
    .pin_ready (l2_in0_ready),
    .pin_data  (l2_in0_data),
    .empty     (in0_empty)
  );

  ccb_port_out #(.WIDTH(BEAT_BITS)) u_port_in1 (
    .clk       (clk_ports),
    .rst       (reset_ports),
    .test_enable (scan_en),
    .in_valid  (in1_valid),
    .in_ready  (in1_ready),
    .in_data   (in1_beat),
    .pin_valid (l2_in1_valid),
    .pin_ready (l2_in1_ready),
    .pin_data  (l2_in1_data),
    .empty     (in1_empty)
  );

  ccb_port_out #(.WIDTH(16)) u_port_release (
    .clk       (clk_ports),
    .rst       (reset_ports),
    .test_enable (scan_en),
    .in_valid  (release_valid),
    .in_ready  (release_ready),
    .in_data   (release_data),
    .pin_valid (l2_release_valid),
    .pin_ready (l2_release_ready),
    .pin_data  (l2_release_data),
    .empty     (release_empty)
  );

  ccb_port_out #(.WIDTH(48)) u_port_inval (
    .clk       (clk_ports),
    .rst       (reset_ports),
    .test_enable (scan_en),
    .in_valid  (inval_port_valid),
    .in_ready  (inval_port_ready),
    .in_data   (inval_port_data),
    .pin_valid (l2_inval_valid),
    .pin_ready (l2_inval_ready),
    .pin_data  (l2_inval_data),
    .empty     (inval_empty)
  );

  // the directory takes presence sets and write-notifies in the order of their pin handshakes, because a notify
  // that overtook an earlier read response in the port registers would miss the presence that response sets
  logic dir_rdata_valid;
  logic dir_rdata_ready;
  logic rdata_turn;
  logic notify_turn;

  ccb_notify_order u_notify_order (
    .clk         (clk),
    .rst         (reset_ports),
    .pin_rdata   (l2_out1_valid && l2_out1_ready && l2_out1_data[BEAT_BITS-1 -: 4] == OP_RDATA),
    .pin_notify  (l2_wnotify_valid && l2_wnotify_ready),
    .take_rdata  (dir_rdata_valid && rdata_turn && dir_rdata_ready),
    .take_notify (notify_valid && notify_turn && notify_ready),
    .rdata_turn  (rdata_turn),
    .notify_turn (notify_turn)
  );

  // the gate serves the output port registers, which hold work while a unit offers a beat or a stage is full
  assign wake_ports = in0_valid || in1_valid || release_valid || inval_port_valid
                   || !in0_empty || !in1_empty || !release_empty || !inval_empty;

  // PHY
  logic [FLIT_BITS-1:0] tx_flit;
  logic [FLIT_BITS-1:0] rx_flit;
  logic                 phy_reg_valid;
  logic                 phy_reg_write;
  logic [11:0]          phy_reg_addr;
  logic [31:0]          phy_reg_wdata;
  logic                 phy_reg_ready;
  logic [31:0]          phy_reg_rdata;

  d2d_phy u_phy (
    .clk       (clk),
    .tx_flit   (tx_flit),
    .rx_flit   (rx_flit),
    .reg_valid (phy_reg_valid),
    .reg_write (phy_reg_write),
    .reg_addr  (phy_reg_addr),
    .reg_wdata (phy_reg_wdata),
    .reg_ready (phy_reg_ready),
    .reg_rdata (phy_reg_rdata)
  );

  // directory
  logic [ADDR_BITS-1:0] dir_rdata_addr;
  logic [3:0]           dir_rdata_mask;
  logic                 evict_valid;
  logic                 evict_ready;
  logic [ADDR_BITS-1:0] evict_addr;
  logic [3:0]           evict_mask;
  logic [5:0]           resp_free;
  logic [$clog2(INV_TRACKER_DEPTH+1)-1:0] inv_free;
  logic                 inval_valid;
  logic                 alloc_valid;
  logic [35:0]          alloc_line;
  logic [3:0]           alloc_mask;
  logic [7:0]           alloc_tag;
  logic                 alloc_victim;
  logic                 alloc_send_inval;
  logic                 alloc_parity;
  logic                 inject_parity;
  logic                 inject_done;
  logic                 parity_seen;

  ccb_directory u_directory (
    .clk_front        (clk_front),
    .clk_bank         (clk_bank),
    .rst              (reset_front),
    .wake_front       (wake_front),
    .wake_bank        (wake_bank),
    .notify_valid     (notify_valid && notify_turn),
    .notify_ready     (notify_ready),
    .notify_data      (notify_data),
    .rdata_valid      (dir_rdata_valid && rdata_turn),
    .rdata_ready      (dir_rdata_ready),
    .rdata_addr       (dir_rdata_addr),
    .rdata_mask       (dir_rdata_mask),
    .evict_valid      (evict_valid),
    .evict_ready      (evict_ready),
    .evict_addr       (evict_addr),
    .evict_mask       (evict_mask),
    .resp_free        (resp_free),
    .inv_free         (6'(inv_free)),
    .inval_pending    (inval_valid),
    .alloc_valid      (alloc_valid),
    .alloc_line       (alloc_line),
    .alloc_mask       (alloc_mask),
    .alloc_tag        (alloc_tag),
    .alloc_victim     (alloc_victim),
    .alloc_send_inval (alloc_send_inval),
    .alloc_parity     (alloc_parity),
    .inject_parity    (inject_parity),
    .inject_done      (inject_done),
    .clear_done       (clear_done),
    .parity_seen      (parity_seen)
  );

  // invalidation tracker
  logic [HDR_BITS-1:0]         inval_header;
  logic [3:0]                  inv_ack_valid;
  logic [3:0][ID_BITS-1:0]     inv_ack_id;
  logic                        inv_full;
  logic                        inval_sent;
  logic                        release_sent;

  ccb_inv_tracker #(.DEPTH(INV_TRACKER_DEPTH)) u_inv_tracker (
    .clk              (clk_inv),
    .rst              (reset_inv),
    .test_enable      (scan_en),
    .wake             (wake_inv),
    .alloc_valid      (alloc_valid),
    .alloc_line       (alloc_line),
    .alloc_mask       (alloc_mask),
    .alloc_tag        (alloc_tag),
    .alloc_victim     (alloc_victim),
    .alloc_send_inval (alloc_send_inval),
    .alloc_parity     (alloc_parity),
    .free_count       (inv_free),
    .inval_valid      (inval_valid),
    .inval_header     (inval_header),
    .ack_valid        (inv_ack_valid),
    .ack_id           (inv_ack_id),
    .release_valid    (release_valid),
    .release_ready    (release_ready),
    .release_data     (release_data),
    .full             (inv_full),
    .inval_sent       (inval_sent),
    .release_sent     (release_sent)
  );

  // egress
  logic                 rq_valid;
  logic                 rq_ready;
  logic [BEAT_BITS-1:0] rq_beat;
  logic                 rq_sector;
  logic                 far_init_valid;
  logic [5:0]           far_init_req_credits;
  logic [5:0]           far_init_resp_credits;
  logic                 far_seen;
  logic                 far_credit_valid;
  logic [5:0]           far_req_credit_inc;
  logic [5:0]           far_resp_credit_inc;
  logic [2:0]           req_freed;
  logic [2:0]           resp_freed;

  ccb_egress u_egress (
    .clk                   (clk_egress),
    .rst                   (reset_egress),
    .wake                  (wake_egress),
    .test_enable           (scan_en),
    .link_enable           (clear_done),
    .rq_valid              (rq_valid),
    .rq_ready              (rq_ready),
    .rq_beat               (rq_beat),
    .rq_sector             (rq_sector),
    .o1_valid              (o1_valid),
    .o1_ready              (o1_ready),
    .o1_beat               (o1_beat),
    .dir_rdata_valid       (dir_rdata_valid),
    .dir_rdata_ready       (dir_rdata_ready),
    .dir_rdata_addr        (dir_rdata_addr),
    .dir_rdata_mask        (dir_rdata_mask),
    .resp_free             (resp_free),
    .inval_valid           (inval_valid),
    .inval_header          (inval_header),
    .iack_valid            (iack_valid),
    .iack_ready            (iack_ready),
    .iack_id               (iack_data[ID_BITS-1:0]),
    .far_init_valid        (far_init_valid),
    .far_init_req_credits  (far_init_req_credits),
    .far_init_resp_credits (far_init_resp_credits),
    .far_seen              (far_seen),
    .far_credit_valid      (far_credit_valid),
    .far_req_credit_inc    (far_req_credit_inc),
    .far_resp_credit_inc   (far_resp_credit_inc),
    .req_freed             (req_freed),
    .resp_freed            (resp_freed),
    .tx_flit               (tx_flit),
    .link_up               (link_up)
  );

  // ingress
  logic                        rsp_valid;
  logic                        rsp_ready;
  logic [BEAT_BITS-1:0]        rsp_beat;
  logic [3:0]                  req_ack_valid;
  logic [3:0][ID_BITS-1:0]     req_ack_id;

  ccb_ingress u_ingress (
    .clk_free              (clk),
    .clk                   (clk_ingress),
    .rst                   (reset_ingress),
    .wake                  (wake_ingress),
    .test_enable           (scan_en),
    .link_enable           (clear_done),
    .rx_flit               (rx_flit),
    .in0_valid             (in0_valid),
    .in0_ready             (in0_ready),
    .in0_beat              (in0_beat),
    .evict_valid           (evict_valid),
    .evict_ready           (evict_ready),
    .evict_addr            (evict_addr),
    .evict_mask            (evict_mask),
    .rsp_valid             (rsp_valid),
    .rsp_ready             (rsp_ready),
    .rsp_beat              (rsp_beat),
    .req_ack_valid         (req_ack_valid),
    .req_ack_id            (req_ack_id),
    .inv_ack_valid         (inv_ack_valid),
    .inv_ack_id            (inv_ack_id),
    .far_init_valid        (far_init_valid),
    .far_init_req_credits  (far_init_req_credits),
    .far_init_resp_credits (far_init_resp_credits),
    .far_seen              (far_seen),
    .far_credit_valid      (far_credit_valid),
    .far_req_credit_inc    (far_req_credit_inc),
    .far_resp_credit_inc   (far_resp_credit_inc),
    .req_freed             (req_freed),
    .resp_freed            (resp_freed)
  );

  // requester side
  logic [7:0] merge_window;
  logic       req_full;

  // request path, merge unit, tracker and response path
  localparam int TRACKER_ENTRY_BITS = 62;

  logic                                   free_valid;
  logic [ID_BITS-1:0]                     free_id;
  logic                                   alloc_request;
  logic                                   tracker_alloc_valid;
  logic [TRACKER_ENTRY_BITS-1:0]          tracker_alloc_entry;
  logic                                   reduce_valid;
  logic                                   reduce_ready;
  logic [BEAT_BITS-1:0]                   reduce_beat;
  logic                                   load_valid;
  logic [HDR_BITS-1:0]                    load_header;
  logic                                   probe_valid;
  logic                                   probe_hit;
  logic                                   merged_valid;
  logic                                   merged_ready;
  logic [HDR_BITS-1:0]                    merged_header;
  logic [COUNT_BITS-1:0]                  merged_count;
  logic [SECTOR_BITS-1:0]                 merged_operand;
  logic                                   response_busy;
  logic                                   restore_valid;
  logic [ID_BITS-1:0]                     restore_id;
  logic [ID_BITS-1:0]                     restore_tag;
  logic [1:0]                             gather_limit;
  logic [1:0]                             gathered_valid;
  logic [1:0][PORT_ACK_BITS-1:0]          gathered_entry;
  logic [1:0][ID_BITS-1:0]                gathered_id;
  logic [PORT_ACKS:0]                     retire_valid;
  logic [PORT_ACKS:0][ID_BITS-1:0]        retire_id;

  ccb_request_path u_request_path (
    .clk            (clk_tracker),
    .rst            (reset_tracker),
    .test_enable    (scan_en),
    .wake           (wake_request),
    .o0_valid       (o0_valid),
    .o0_ready       (o0_ready),
    .o0_beat        (o0_beat),
    .o0_skid        (~l2_out0_ready),
    .free_valid     (free_valid),
    .free_id        (free_id),
    .alloc_request  (alloc_request),
    .alloc_valid    (tracker_alloc_valid),
    .alloc_entry    (tracker_alloc_entry),
    .load_valid     (load_valid),
    .load_header    (load_header),
    .reduce_valid   (reduce_valid),
    .reduce_ready   (reduce_ready),
    .reduce_beat    (reduce_beat),
    .probe_valid    (probe_valid),
    .probe_hit      (probe_hit),
    .merged_valid   (merged_valid),
    .merged_ready   (merged_ready),
    .merged_header  (merged_header),
    .merged_count   (merged_count),
    .merged_operand (merged_operand),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_beat        (rq_beat),
    .rq_sector      (rq_sector),
    .in1_valid      (l2_in1_valid),
    .in1_ready      (l2_in1_ready),
    .in1_header     (l2_in1_data[BEAT_BITS-1:SECTOR_BITS]),
    .in1_empty      (in1_empty)
  );

  ccb_atomic u_atomic (
    .clk            (clk_atomic),
    .rst            (reset_atomic),
    .test_enable    (scan_en),
    .wake           (wake_atomic),
    .merge_window   (merge_window),
    .load_valid     (load_valid),
    .load_header    (load_header),
    .reduce_valid   (reduce_valid),
    .reduce_ready   (reduce_ready),
    .reduce_beat    (reduce_beat),
    .probe_valid    (probe_valid),
    .probe_hit      (probe_hit),
    .merged_valid   (merged_valid),
    .merged_ready   (merged_ready),
    .merged_header  (merged_header),
    .merged_count   (merged_count),
    .merged_operand (merged_operand)
  );

  ccb_req_tracker u_req_tracker (
    .clk            (clk_tracker),
    .rst            (reset_tracker),
    .wake           (wake_tracker),
    .full           (req_full),
    .free_valid     (free_valid),
    .free_id        (free_id),
    .alloc_request  (alloc_request),
    .alloc_valid    (tracker_alloc_valid),
    .alloc_entry    (tracker_alloc_entry),
    .req_ack_valid  (req_ack_valid),
    .req_ack_id     (req_ack_id),
    .response_busy  (response_busy),
    .restore_valid  (restore_valid),
    .restore_id     (restore_id),
    .restore_tag    (restore_tag),
    .gather_limit   (gather_limit),
    .gathered_valid (gathered_valid),
    .gathered_entry (gathered_entry),
    .gathered_id    (gathered_id),
    .retire_valid   (retire_valid),
    .retire_id      (retire_id)
  );

  ccb_response_path u_response_path (
    .clk            (clk_tracker),
    .rst            (reset_tracker),
    .test_enable    (scan_en),
    .wake           (wake_response),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_beat       (rsp_beat),
    .in1_valid      (in1_valid),
    .in1_ready      (in1_ready),
    .in1_beat       (in1_beat),
    .in1_empty      (in1_empty),
    .inval_valid    (inval_port_valid),
    .inval_ready    (inval_port_ready),
    .inval_data     (inval_port_data),
    .busy           (response_busy),
    .restore_valid  (restore_valid),
    .restore_id     (restore_id),
    .restore_tag    (restore_tag),
    .gather_limit   (gather_limit),
    .gathered_valid (gathered_valid),
    .gathered_entry (gathered_entry),
    .gathered_id    (gathered_id),
    .retire_valid   (retire_valid),
    .retire_id      (retire_id)
  );

  // APB and core registers
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;

  ccb_apb u_apb (
    .pclk           (pclk),
    .preset_sync    (apb_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_error     (core_error),
    .core_in_reset  (core_reset)
  );

  ccb_core_regs u_core_regs (
    .clk           (clk),
    .rst           (reset_regs),
    .wake          (),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_error    (core_error),
    .reg_valid     (phy_reg_valid),
    .reg_write     (phy_reg_write),
    .reg_addr      (phy_reg_addr),
    .reg_wdata     (phy_reg_wdata),
    .reg_ready     (phy_reg_ready),
    .reg_rdata     (phy_reg_rdata),
    .merge_window  (merge_window),
    .inject_parity (inject_parity),
    .inject_done   (inject_done),
    .clear_done    (clear_done),
    .link_up       (link_up),
    .parity_seen   (parity_seen),
    .inv_full      (inv_full),
    .req_full      (req_full),
    .inval_sent    (inval_sent),
    .release_sent  (release_sent)
  );

endmodule
