// Catbird-NVE nulling-vector engine
module nve #(
  parameter int LANES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [95:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  // Configuration and events
  logic        cfg_valid;
  logic        cfg_enable;
  logic [15:0] cfg_s2;
  logic [9:0]  cfg_tps;
  logic        cfg_enable_next;
  logic [15:0] cfg_s2_next;
  logic [9:0]  cfg_tps_next;
  logic [1:0]  mirror_status;
  logic [15:0] mirror_tone_count;
  logic [15:0] mirror_frame_errors;
  logic [15:0] mirror_pivot_floors;
  logic [15:0] mirror_slot_errors;
  logic        frame_error;
  logic        slot_error;
  logic        in_sync;
  logic        packet_done;
  logic        deflate_floor;

  // Input to the ring and the sequencer
  logic        ring_wr_en;
  logic [1:0]  ring_wr_beat;
  logic [95:0] ring_wr_data;
  logic [7:0]  ring_wr_slot;
  logic        tone_commit;
  logic        tone_sos;
  logic [15:0] tone_s2;
  logic [8:0]  slots_used;
  logic [2:0]  s2_queue_used;

  // Ring reads
  logic         ring_rd_req;
  logic [7:0]   ring_rd_slot;
  logic         ring_rd_grant;
  logic         ring_rd_valid;
  logic [383:0] ring_rd_data;

  // Gram array to factor unit
  logic         gram_in_valid;
  logic         gram_in_ready;
  logic [15:0]  gram_in_s2;
  logic [17:0]  gram_in_tag;
  logic         gram_out_valid;
  logic         gram_out_ready;
  logic [287:0] gram_out_a;
  logic [19:0]  gram_out_scale;
  logic [17:0]  gram_out_tag;

  // Factor unit to store
  logic         store_valid;
  logic [7:0]   store_slot;
  logic [319:0] store_word;
  logic [2:0]   store_floors;
  logic         store_rd_req;
  logic [7:0]   store_rd_slot;
  logic         store_rd_grant;
  logic         store_rd_valid;
  logic [319:0] store_rd_data;

  // Deflation array to output
  logic         deflate_in_valid;
  logic         deflate_in_ready;
  logic [383:0] deflate_in_h;
  logic [7:0]   deflate_in_slot;
  logic         deflate_out_valid;
  logic         deflate_out_ready;
  logic [127:0] deflate_out_data;
  logic [15:0]  deflate_out_user;
  logic         deflate_out_last;

  // Chains are stitched after synthesis
  assign scan_out = 9'd0;

  // Reset synchronizers
  // Each reset clears its own domain only. The core takes the ring reset as
  // a synchronized level, inside u_config_sync.
  nve_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  nve_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // Register ring
  nve_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .cfg_enable_next     (cfg_enable_next),
    .cfg_s2_next         (cfg_s2_next),
    .cfg_tps_next        (cfg_tps_next),
    .mirror_status       (mirror_status),
    .mirror_tone_count   (mirror_tone_count),
    .mirror_frame_errors (mirror_frame_errors),
    .mirror_pivot_floors (mirror_pivot_floors),
    .mirror_slot_errors  (mirror_slot_errors)
  );

  nve_config_sync u_config_sync (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .cfg_enable_next     (cfg_enable_next),
    .cfg_s2_next         (cfg_s2_next),
    .cfg_tps_next        (cfg_tps_next),
    .mirror_status       (mirror_status),
    .mirror_tone_count   (mirror_tone_count),
    .mirror_frame_errors (mirror_frame_errors),
    .mirror_pivot_floors (mirror_pivot_floors),
    .mirror_slot_errors  (mirror_slot_errors),
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .cfg_s2              (cfg_s2),
    .cfg_tps             (cfg_tps),
    .ev_packet           (packet_done),
    .ev_frame_error      (frame_error),
    .ev_slot_error       (slot_error),
    .factor_floors       (store_floors),
    .factor_floors_valid (store_valid),
    .deflate_floor       (deflate_floor),
    .in_sync             (in_sync)
  );

  // Channel input and ring
  nve_axis_in u_axis_in (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_s2        (cfg_s2),
    .cfg_tps       (cfg_tps),
    .slots_used    (slots_used),
    .s2_queue_used (s2_queue_used),
    .wr_en         (ring_wr_en),
    .wr_beat       (ring_wr_beat),
    .wr_data       (ring_wr_data),
    .tone_commit   (tone_commit),
    .tone_sos      (tone_sos),
    .tone_s2       (tone_s2),
    .frame_error   (frame_error),
    .slot_error    (slot_error),
    .in_sync       (in_sync)
  );

  nve_channel_ring u_channel_ring (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .wr_en    (ring_wr_en),
    .wr_slot  (ring_wr_slot),
    .wr_beat  (ring_wr_beat),
    .wr_data  (ring_wr_data),
    .rd_req   (ring_rd_req),
    .rd_slot  (ring_rd_slot),
    .rd_grant (ring_rd_grant),
    .rd_valid (ring_rd_valid),
    .rd_data  (ring_rd_data)
  );

  // Sequencer
  nve_sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .tone_commit      (tone_commit),
    .tone_sos         (tone_sos),
    .tone_s2          (tone_s2),
    .wr_slot          (ring_wr_slot),
    .slots_used       (slots_used),
    .s2_queue_used    (s2_queue_used),
    .ring_rd_req      (ring_rd_req),
    .ring_rd_slot     (ring_rd_slot),
    .ring_rd_grant    (ring_rd_grant),
    .ring_rd_valid    (ring_rd_valid),
    .ring_rd_data     (ring_rd_data),
    .gram_in_valid    (gram_in_valid),
    .gram_in_ready    (gram_in_ready),
    .gram_in_s2       (gram_in_s2),
    .gram_in_tag      (gram_in_tag),
    .store_valid      (store_valid),
    .store_slot       (store_slot),
    .store_rd_req     (store_rd_req),
    .store_rd_slot    (store_rd_slot),
    .store_rd_grant   (store_rd_grant),
    .store_rd_valid   (store_rd_valid),
    .deflate_in_valid (deflate_in_valid),
    .deflate_in_ready (deflate_in_ready),
    .deflate_in_h     (deflate_in_h),
    .deflate_in_slot  (deflate_in_slot),
    .packet_done      (packet_done)
  );

  // Gram array and factor unit
  nve_gram u_gram (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .in_valid  (gram_in_valid),
    .in_ready  (gram_in_ready),
    .in_h      (ring_rd_data),
    .in_s2     (gram_in_s2),
    .in_tag    (gram_in_tag),
    .out_valid (gram_out_valid),
    .out_ready (gram_out_ready),
    .out_a     (gram_out_a),
    .out_scale (gram_out_scale),
    .out_tag   (gram_out_tag)
  );

  nve_factor u_factor (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .in_valid     (gram_out_valid),
    .in_ready     (gram_out_ready),
    .in_a         (gram_out_a),
    .in_scale     (gram_out_scale),
    .in_tag       (gram_out_tag),
    .store_valid  (store_valid),
    .store_slot   (store_slot),
    .store_word   (store_word),
    .store_floors (store_floors)
  );

  nve_factor_store u_factor_store (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .wr_en    (store_valid),
    .wr_slot  (store_slot),
    .wr_data  (store_word),
    .rd_req   (store_rd_req),
    .rd_slot  (store_rd_slot),
    .rd_grant (store_rd_grant),
    .rd_valid (store_rd_valid),
    .rd_data  (store_rd_data)
  );

  // Deflation array and vector output
  // The output frees slots in tone order, so the deflation array's slot
  // number is not needed here.
  nve_deflate #(
    .LANES (LANES)
  ) u_deflate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .in_valid    (deflate_in_valid),
    .in_ready    (deflate_in_ready),
    .in_word     (store_rd_data),
    .in_h        (deflate_in_h),
    .in_slot     (deflate_in_slot),
    .out_valid   (deflate_out_valid),
    .out_ready   (deflate_out_ready),
    .out_data    (deflate_out_data),
    .out_user    (deflate_out_user),
    .out_last    (deflate_out_last),
    .out_slot    (),
    .floor_event (deflate_floor)
  );

  nve_axis_out u_axis_out (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (deflate_out_valid),
    .in_ready      (deflate_out_ready),
    .in_data       (deflate_out_data),
    .in_user       (deflate_out_user),
    .in_last       (deflate_out_last),
    .packet_done   (packet_done),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

endmodule
