// ----------------------------------------------------------------------------
// fec_reset_ctrl.sv    Reset synchronizers and cross-domain flush handshake
// ----------------------------------------------------------------------------

module fec_reset_ctrl (
  input  logic core_clk,
  input  logic pma_clk,
  input  logic core_rst_n,
  input  logic pma_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic pma_reset_n,
  output logic core_flush,
  output logic pma_flush,
  output logic core_pointer_clear,
  output logic pma_pointer_clear
);

  logic core_request;
  logic core_request_at_pma;
  logic core_ack;
  logic pma_request;
  logic pma_request_at_core;
  logic pma_ack;
  logic pma_pin_request;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  fec_reset_sync core_reset_sync (
    .clk       (core_clk),
    .raw_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  fec_reset_sync pma_reset_sync (
    .clk       (pma_clk),
    .raw_n     (pma_rst_n),
    .test_mode (test_mode),
    .rst_n     (pma_reset_n)
  );

  // ==========================================================================
  // Flush requests
  // ==========================================================================

  // A request is set through reset and held until the far side echoes it, so
  // a core reset of two edges still reaches the pma side. It samples the raw
  // pin as well, so the flush starts one clock after the pin falls rather
  // than after the two synchronizer stages. The pin is held for at least two
  // edges, so a request caught metastable settles at the next edge.
  always_ff @(posedge core_clk) begin
    core_request <= !core_rst_n || !core_reset_n || (core_request && !core_ack);
  end

  always_ff @(posedge pma_clk) begin
    pma_request <= !pma_rst_n || !pma_reset_n || (pma_request && !pma_ack);
  end

  // A PMA reset can end before its request has crossed, and the core side
  // must not take a word in between. This flop samples the raw pin on
  // core_clk, which catches every legal pulse, and flushes the core side
  // until the request from the pma side has arrived.
  always_ff @(posedge core_clk) begin
    pma_pin_request <= !pma_rst_n || (core_reset_n && pma_pin_request && !pma_request_at_core);
  end

  // ==========================================================================
  // Request and echo crossings
  // ==========================================================================

  // Each synchronizer is cleared by the reset of its own clock domain only.

  fec_sync core_request_sync (
    .clk   (pma_clk),
    .clear (!pma_reset_n),
    .d     (core_request),
    .q     (core_request_at_pma)
  );

  fec_sync core_ack_sync (
    .clk   (core_clk),
    .clear (!core_reset_n),
    .d     (core_request_at_pma),
    .q     (core_ack)
  );

  fec_sync pma_request_sync (
    .clk   (core_clk),
    .clear (!core_reset_n),
    .d     (pma_request),
    .q     (pma_request_at_core)
  );

  fec_sync pma_ack_sync (
    .clk   (pma_clk),
    .clear (!pma_reset_n),
    .d     (pma_request_at_core),
    .q     (pma_ack)
  );

  // ==========================================================================
  // Flush and pointer clear
  // ==========================================================================

  // A request is set whenever its domain's reset is, so it stands for the
  // reset in the flush.
  assign core_flush = core_request || core_ack || pma_request_at_core || pma_pin_request;
  assign pma_flush  = pma_request || pma_ack || core_request_at_pma;

  // A FIFO pointer returns to zero only while the far side is known to be
  // flushed, so it never jumps under the far side's synchronizer.
  assign core_pointer_clear = core_ack || pma_request_at_core;
  assign pma_pointer_clear  = pma_ack || core_request_at_pma;

endmodule
