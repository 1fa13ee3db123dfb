// Alderney-AVE top

module alderney_ave
  import ave_pkg::*;
(
  // clocks, resets and scan
  input  logic                   core_clk,
  input  logic                   host_clk,
  input  logic                   core_rst_n,
  input  logic                   host_rst_n,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  // request stream
  input  logic [255:0]           s_req_tdata,
  input  logic [159:0]           s_req_tuser,
  input  logic                   s_req_tvalid,
  output logic                   s_req_tready,
  input  logic                   s_req_tlast,

  // packet link
  output logic [511:0]           m_pkt_data,
  output logic [1:0]             m_pkt_keep,
  output logic [1:0]             m_pkt_start,
  output logic [31:0]            m_pkt_dest,
  output logic [15:0]            m_pkt_tag,
  output logic [7:0]             m_pkt_count,
  output logic                   m_pkt_valid,
  input  logic                   m_pkt_ready,

  // response link
  input  logic [511:0]           s_rsp_data,
  input  logic [7:0]             s_rsp_tag,
  input  logic                   s_rsp_valid,
  output logic                   s_rsp_ready,

  // result link
  output logic [511:0]           m_res_data,
  output logic [15:0]            m_res_tag,
  output logic [1:0]             m_res_line,
  output logic                   m_res_last,
  output logic [1:0]             m_res_kind,
  output logic                   m_res_valid,
  input  logic                   m_res_ready
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets, each port synchronized into both domains
  logic host_rst;
  logic core_rst_in_host;
  logic core_rst;
  logic host_rst_in_core;

  ave_reset_sync u_host_reset_sync (
    .clk      (host_clk),
    .rst_n_in (host_rst_n),
    .rst_out  (host_rst)
  );

  ave_reset_sync u_core_reset_in_host (
    .clk      (host_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst_in_host)
  );

  ave_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst)
  );

  ave_reset_sync u_host_reset_in_core (
    .clk      (core_clk),
    .rst_n_in (host_rst_n),
    .rst_out  (host_rst_in_core)
  );

  // host domain
  logic  fifo_wr_valid;
  beat_t fifo_wr_beat;
  logic  fifo_wr_space;

  ave_ingress u_ingress (
    .clk           (host_clk),
    .rst           (host_rst),
    .core_in_reset (core_rst_in_host),
    .s_req_tdata   (s_req_tdata),
    .s_req_tuser   (s_req_tuser),
    .s_req_tvalid  (s_req_tvalid),
    .s_req_tready  (s_req_tready),
    .s_req_tlast   (s_req_tlast),
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_beat  (fifo_wr_beat),
    .fifo_wr_space (fifo_wr_space)
  );

  // crossing
  logic  beat_valid;
  beat_t beat;
  logic  beat_ready;

  ave_cdc_fifo u_cdc_fifo (
    .wr_clk   (host_clk),
    .wr_rst   (host_rst | core_rst_in_host),
    .test_en  (scan_en),
    .wr_valid (fifo_wr_valid),
    .wr_beat  (fifo_wr_beat),
    .wr_space (fifo_wr_space),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst | host_rst_in_core),
    .rd_valid (beat_valid),
    .rd_beat  (beat),
    .rd_ready (beat_ready)
  );

  // configuration and status
  logic          cmd_valid;
  logic [11:0]   cmd;
  logic [15:0]   cmd_tag;
  logic          status_busy;
  logic [3:0]    limit;
  logic          status_valid;
  logic [15:0]   status_tag;
  logic [511:0]  status_line;
  logic          status_take;
  events_t       events;

  ave_config u_config (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd          (cmd),
    .cmd_tag      (cmd_tag),
    .status_busy  (status_busy),
    .limit        (limit),
    .events       (events),
    .status_valid (status_valid),
    .status_tag   (status_tag),
    .status_line  (status_line),
    .status_take  (status_take)
  );

  // batch slots
  logic                   slot_available;
  logic [SLOT_W-1:0]      slot_free;
  logic                   slot_alloc;
  logic [15:0]            alloc_tag;
  logic                   update_valid;
  logic [SLOT_W-1:0]      update_slot;
  logic [3:0]             update_beat;
  logic [1:0]             update_valid_bits;
  logic                   close_valid;
  logic [SLOT_W-1:0]      close_slot;
  logic [1:0]             close_kind;
  logic [4:0]             close_beats;
  logic [5:0]             close_size;
  logic                   count_valid;
  logic [SLOT_W-1:0]      count_slot;
  logic [3:0]             count_elements;
  logic [SLOTS-1:0]       complete_pending;
  logic                   close_pending;
  logic                   take_valid;
  logic [SLOT_W-1:0]      take_slot;
  logic [SLOT_W-1:0]      info_slot;
  logic [15:0]            info_tag;
  logic [4:0]             info_beats;
  logic [5:0]             info_size;
  logic [1:0]             info_kind;
  logic [31:0]            info_mask;
  logic                   release_valid;
  logic [SLOT_W-1:0]      release_slot;

  ave_batch_table u_batch_table (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_en           (scan_en),
    .slot_available    (slot_available),
    .slot_free         (slot_free),
    .slot_alloc        (slot_alloc),
    .alloc_tag         (alloc_tag),
    .update_valid      (update_valid),
    .update_slot       (update_slot),
    .update_beat       (update_beat),
    .update_valid_bits (update_valid_bits),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .close_kind        (close_kind),
    .close_beats       (close_beats),
    .close_size        (close_size),
    .count_valid       (count_valid),
    .count_slot        (count_slot),
    .count_elements    (count_elements),
    .complete_pending  (complete_pending),
    .close_pending     (close_pending),
    .take_valid        (take_valid),
    .take_slot         (take_slot),
    .info_slot         (info_slot),
    .info_tag          (info_tag),
    .info_beats        (info_beats),
    .info_size         (info_size),
    .info_kind         (info_kind),
    .info_mask         (info_mask),
    .release_valid     (release_valid),
    .release_slot      (release_slot)
  );

  // sorter and request banks
  logic [BANKS-1:0]                 bank_wr_valid;
  logic [BANKS-1:0][ROW_W-1:0]      bank_wr_row;
  element_word_t [BANKS-1:0]        bank_wr_data;
  logic [BANKS-1:0]                 bank_rd_valid;
  logic [BANKS-1:0][ROW_W-1:0]      bank_rd_row;
  element_word_t [BANKS-1:0]        bank_rd_data;
  logic                             desc_valid;
  descriptor_t                      desc;
  logic                             desc_ready;

  ave_sorter u_sorter (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_en           (scan_en),
    .host_reset        (host_rst_in_core),
    .beat_valid        (beat_valid),
    .beat              (beat),
    .beat_ready        (beat_ready),
    .limit             (limit),
    .cmd_valid         (cmd_valid),
    .cmd               (cmd),
    .cmd_tag           (cmd_tag),
    .status_busy       (status_busy),
    .slot_available    (slot_available),
    .slot_free         (slot_free),
    .slot_alloc        (slot_alloc),
    .alloc_tag         (alloc_tag),
    .update_valid      (update_valid),
    .update_slot       (update_slot),
    .update_beat       (update_beat),
    .update_valid_bits (update_valid_bits),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .close_kind        (close_kind),
    .close_beats       (close_beats),
    .close_size        (close_size),
    .bank_wr_valid     (bank_wr_valid),
    .bank_wr_row       (bank_wr_row),
    .bank_wr_data      (bank_wr_data),
    .desc_valid        (desc_valid),
    .desc              (desc),
    .desc_ready        (desc_ready),
    .ev_batch_started  (events.batch_started),
    .ev_batch_host_reset (events.batch_host_reset),
    .ev_batch_cut      (events.batch_cut),
    .ev_batch_empty    (events.batch_empty),
    .ev_builder_evicted (events.builder_evicted)
  );

  ave_request_banks u_request_banks (
    .clk      (core_clk),
    .wr_valid (bank_wr_valid),
    .wr_row   (bank_wr_row),
    .wr_data  (bank_wr_data),
    .rd_valid (bank_rd_valid),
    .rd_row   (bank_rd_row),
    .rd_data  (bank_rd_data)
  );

  // packetizer and element map
  logic                   map_ce;
  logic                   map_we;
  logic [TAG_W-1:0]       map_addr;
  map_entry_t             map_wdata;
  map_entry_t             map_rdata;
  logic                   rsp_valid;
  logic [TAG_W-1:0]       rsp_tag;
  logic [TAGS-1:0]        tag_outstanding;

  ave_packetizer u_packetizer (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .desc_ready      (desc_ready),
    .bank_wr_valid   (bank_wr_valid),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_row     (bank_rd_row),
    .bank_rd_data    (bank_rd_data),
    .map_ce          (map_ce),
    .map_we          (map_we),
    .map_addr        (map_addr),
    .map_wdata       (map_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .s_rsp_valid     (s_rsp_valid),
    .s_rsp_ready     (s_rsp_ready),
    .s_rsp_tag       (s_rsp_tag),
    .tag_outstanding (tag_outstanding),
    .m_pkt_data      (m_pkt_data),
    .m_pkt_keep      (m_pkt_keep),
    .m_pkt_start     (m_pkt_start),
    .m_pkt_dest      (m_pkt_dest),
    .m_pkt_tag       (m_pkt_tag),
    .m_pkt_count     (m_pkt_count),
    .m_pkt_valid     (m_pkt_valid),
    .m_pkt_ready     (m_pkt_ready),
    .ev_packet_sent  (events.packet_sent)
  );

  ave_element_map u_element_map (
    .clk   (core_clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata)
  );

  // scatter, return banks and result
  logic [BANKS-1:0]               ret_wr_valid;
  logic [BANKS-1:0][ROW_W-1:0]    ret_wr_row;
  logic [BANKS-1:0][63:0]         ret_wr_data;
  logic                           ret_rd_valid;
  logic [ROW_W-1:0]               ret_rd_row;
  logic [BANKS-1:0][63:0]         ret_rd_data;
  logic [SLOT_W-1:0]              line_busy_slot;
  logic [3:0]                     line_busy;

  ave_scatter u_scatter (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_en              (scan_en),
    .s_rsp_data           (s_rsp_data),
    .s_rsp_tag            (s_rsp_tag),
    .s_rsp_valid          (s_rsp_valid),
    .s_rsp_ready          (s_rsp_ready),
    .rsp_valid            (rsp_valid),
    .rsp_tag              (rsp_tag),
    .tag_outstanding      (tag_outstanding),
    .map_rdata            (map_rdata),
    .count_valid          (count_valid),
    .count_slot           (count_slot),
    .count_elements       (count_elements),
    .ret_rd_valid         (ret_rd_valid),
    .ret_wr_valid         (ret_wr_valid),
    .ret_wr_row           (ret_wr_row),
    .ret_wr_data          (ret_wr_data),
    .line_busy_slot       (line_busy_slot),
    .line_busy            (line_busy),
    .ev_response_accepted (events.response_accepted),
    .ev_response_dropped  (events.response_dropped)
  );

  ave_return_banks u_return_banks (
    .clk      (core_clk),
    .rst      (core_rst),
    .wr_valid (ret_wr_valid),
    .wr_row   (ret_wr_row),
    .wr_data  (ret_wr_data),
    .rd_valid (ret_rd_valid),
    .rd_row   (ret_rd_row),
    .rd_data  (ret_rd_data)
  );

  ave_result u_result (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .complete_pending (complete_pending),
    .close_pending    (close_pending),
    .take_valid       (take_valid),
    .take_slot        (take_slot),
    .info_slot        (info_slot),
    .info_tag         (info_tag),
    .info_beats       (info_beats),
    .info_size        (info_size),
    .info_kind        (info_kind),
    .info_mask        (info_mask),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .status_valid     (status_valid),
    .status_tag       (status_tag),
    .status_line      (status_line),
    .status_take      (status_take),
    .line_busy_slot   (line_busy_slot),
    .line_busy        (line_busy),
    .ret_rd_valid     (ret_rd_valid),
    .ret_rd_row       (ret_rd_row),
    .ret_rd_data      (ret_rd_data),
    .m_res_data       (m_res_data),
    .m_res_tag        (m_res_tag),
    .m_res_line       (m_res_line),
    .m_res_last       (m_res_last),
    .m_res_kind       (m_res_kind),
    .m_res_valid      (m_res_valid),
    .m_res_ready      (m_res_ready),
    .ev_batch_done    (events.batch_done)
  );

endmodule
