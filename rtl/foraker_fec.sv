// ----------------------------------------------------------------------------
// foraker_fec.sv    LDPC encoder and codeword interleaver top
// ----------------------------------------------------------------------------

module foraker_fec #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        pma_clk,
  input  logic        core_rst_n,
  input  logic        pma_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // ingress, core_clk
  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [63:0] ingress_data,
  input  logic        ingress_start,
  input  logic [3:0]  ingress_profile,
  input  logic [1:0]  ingress_type,

  // egress, pma_clk
  output logic        egress_valid,
  output logic [63:0] egress_data,
  output logic        egress_start,
  output logic        egress_reply
);

  logic         core_reset_n;
  logic         core_flush;
  logic         pma_flush;
  logic         core_pointer_clear;
  logic         pma_pointer_clear;

  logic         encoder_ready;
  logic         start_valid;
  logic [2:0]   start_id;
  logic [6:0]   start_length;
  logic [11:0]  start_age;
  logic [7:0]   context_busy;
  logic         info_valid;
  logic [2:0]   info_id;
  logic [6:0]   info_word;
  logic [127:0] info_data;
  logic         info_ready;
  logic         parity_valid;
  logic [2:0]   parity_id;
  logic [4:0]   parity_word;
  logic [127:0] parity_data;
  logic         parity_ready;
  logic         reply_valid;
  logic [63:0]  reply_data;
  logic         reply_ready;
  logic [2:0]   reply_free;

  logic         fifo_reserve;
  logic         fifo_room;
  logic         fifo_push;
  logic         fifo_push_reply;
  logic         fifo_push_start;
  logic [127:0] fifo_push_data;
  logic         head_valid;
  logic         head_reply;
  logic         head_start;
  logic [127:0] head_data;
  logic         head_pop;
  logic         egress_valid_reg;

  // Scan is stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Resets and flush
  // ==========================================================================

  fec_reset_ctrl reset_ctrl (
    .core_clk           (core_clk),
    .pma_clk            (pma_clk),
    .core_rst_n         (core_rst_n),
    .pma_rst_n          (pma_rst_n),
    .test_mode          (test_mode),
    .core_reset_n       (core_reset_n),
    .pma_reset_n        (),
    .core_flush         (core_flush),
    .pma_flush          (pma_flush),
    .core_pointer_clear (core_pointer_clear),
    .pma_pointer_clear  (pma_pointer_clear)
  );

  // ==========================================================================
  // Encoder
  // ==========================================================================

  fec_encoder #(
    .LANES (LANES)
  ) encoder (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .flush           (core_flush),
    .test_mode       (test_mode),
    .ingress_valid   (ingress_valid),
    .ingress_ready   (encoder_ready),
    .ingress_data    (ingress_data),
    .ingress_start   (ingress_start),
    .ingress_profile (ingress_profile),
    .ingress_type    (ingress_type),
    .start_valid     (start_valid),
    .start_id        (start_id),
    .start_length    (start_length),
    .start_age       (start_age),
    .context_busy    (context_busy),
    .info_valid      (info_valid),
    .info_id         (info_id),
    .info_word       (info_word),
    .info_data       (info_data),
    .info_ready      (info_ready),
    .parity_valid    (parity_valid),
    .parity_id       (parity_id),
    .parity_word     (parity_word),
    .parity_data     (parity_data),
    .parity_ready    (parity_ready),
    .reply_valid     (reply_valid),
    .reply_data      (reply_data),
    .reply_ready     (reply_ready),
    .reply_free      (reply_free)
  );

  // Ingress is shut from the moment either reset pin falls, and while the
  // core side is in reset or flushed
  assign ingress_ready = encoder_ready && core_rst_n && pma_rst_n && !core_flush;

  // ==========================================================================
  // Codeword buffer
  // ==========================================================================

  fec_buffer buffer (
    .clk             (core_clk),
    .flush           (core_flush),
    .start_valid     (start_valid),
    .start_id        (start_id),
    .start_length    (start_length),
    .start_age       (start_age),
    .context_busy    (context_busy),
    .info_valid      (info_valid),
    .info_id         (info_id),
    .info_word       (info_word),
    .info_data       (info_data),
    .info_ready      (info_ready),
    .parity_valid    (parity_valid),
    .parity_id       (parity_id),
    .parity_word     (parity_word),
    .parity_data     (parity_data),
    .parity_ready    (parity_ready),
    .reply_valid     (reply_valid),
    .reply_data      (reply_data),
    .reply_ready     (reply_ready),
    .reply_free      (reply_free),
    .fifo_reserve    (fifo_reserve),
    .fifo_room       (fifo_room),
    .fifo_push       (fifo_push),
    .fifo_push_reply (fifo_push_reply),
    .fifo_push_start (fifo_push_start),
    .fifo_push_data  (fifo_push_data)
  );

  // ==========================================================================
  // Egress FIFO and gearbox
  // ==========================================================================

  fec_egress_fifo egress_fifo (
    .write_clk           (core_clk),
    .write_flush         (core_flush),
    .write_pointer_clear (core_pointer_clear),
    .reserve             (fifo_reserve),
    .room                (fifo_room),
    .push                (fifo_push),
    .push_reply          (fifo_push_reply),
    .push_start          (fifo_push_start),
    .push_data           (fifo_push_data),
    .read_clk            (pma_clk),
    .read_flush          (pma_flush),
    .read_pointer_clear  (pma_pointer_clear),
    .head_valid          (head_valid),
    .head_reply          (head_reply),
    .head_start          (head_start),
    .head_data           (head_data),
    .pop                 (head_pop)
  );

  fec_egress egress (
    .clk        (pma_clk),
    .flush      (pma_flush),
    .head_valid (head_valid),
    .head_reply (head_reply),
    .head_start (head_start),
    .head_data  (head_data),
    .pop        (head_pop),
    .valid      (egress_valid_reg),
    .start      (egress_start),
    .reply      (egress_reply),
    .data       (egress_data)
  );

  // Egress is shut from the moment the reset pin falls, and while the pma
  // side is in reset or flushed
  assign egress_valid = egress_valid_reg && pma_rst_n && !pma_flush;

endmodule
