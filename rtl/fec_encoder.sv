// ============================================================================
// fec_encoder.sv
// Ingress, update lanes and parity solver
// ============================================================================

module fec_encoder #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         test_mode,

  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [63:0]  ingress_data,
  input  logic         ingress_start,
  input  logic [3:0]   ingress_profile,
  input  logic [1:0]   ingress_type,

  output logic         start_valid,
  output logic [2:0]   start_id,
  output logic [6:0]   start_length,
  output logic [11:0]  start_age,
  input  logic [7:0]   context_busy,

  output logic         info_valid,
  output logic [2:0]   info_id,
  output logic [6:0]   info_word,
  output logic [127:0] info_data,
  input  logic         info_ready,

  output logic         parity_valid,
  output logic [2:0]   parity_id,
  output logic [4:0]   parity_word,
  output logic [127:0] parity_data,
  input  logic         parity_ready,

  output logic         reply_valid,
  output logic [63:0]  reply_data,
  input  logic         reply_ready,
  input  logic [2:0]   reply_free
);

  // One lane holds an entry for up to w + 10 cycles against a block every
  // 5.144 cycles at line pace, so it needs a fourth entry to keep the port open
  localparam int BLOCKS      = (LANES == 1) ? 4 : 3;
  localparam int BANK_ROWS   = (LANES == 1) ? 12 : 6;
  localparam int SOLVE_BOUND = 40;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic [255:0]         block_data   [BLOCKS];
  logic [5:0]           block_column [BLOCKS];
  logic [2:0]           block_id     [BLOCKS];
  logic [BLOCKS-1:0]    block_last;
  logic [BLOCKS-1:0]    block_ready  [LANES];
  logic [LANES-1:0]     lane_take;
  logic [1:0]           lane_take_entry    [LANES];
  logic [LANES-1:0]     lane_release;
  logic [1:0]           lane_release_entry [LANES];

  logic [LANES-1:0]     issue_valid;
  logic [1:0]           issue_entry [LANES];
  logic [3:0]           issue_row   [LANES];
  logic [7:0]           issue_shift [LANES];
  logic [LANES-1:0]     issue_slot;
  logic [LANES-1:0]     issue_block_last;
  logic [LANES-1:0]     issue_codeword_last;

  logic [LANES-1:0]     read_valid;
  logic [3:0]           read_row;
  logic                 read_slot;
  logic [255:0]         read_data   [LANES];
  logic [BANK_ROWS-1:0] row_written [LANES][2];
  logic                 clear_valid;
  logic                 clear_slot;
  logic [2:0]           solve_id;

  logic [LANES-1:0]     update_valid;
  logic [LANES-1:0]     update_slot;
  logic [255:0]         update_data [LANES];
  logic [LANES-1:0]     finish_valid;
  logic [LANES-1:0]     finish_slot;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  fec_ingress #(
    .LANES  (LANES),
    .BLOCKS (BLOCKS)
  ) ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (flush),
    .test_mode          (test_mode),
    .ingress_valid      (ingress_valid),
    .ingress_ready      (ingress_ready),
    .ingress_data       (ingress_data),
    .ingress_start      (ingress_start),
    .ingress_profile    (ingress_profile),
    .ingress_type       (ingress_type),
    .start_valid        (start_valid),
    .start_id           (start_id),
    .start_length       (start_length),
    .start_age          (start_age),
    .context_busy       (context_busy),
    .info_valid         (info_valid),
    .info_id            (info_id),
    .info_word          (info_word),
    .info_data          (info_data),
    .info_ready         (info_ready),
    .reply_valid        (reply_valid),
    .reply_data         (reply_data),
    .reply_ready        (reply_ready),
    .reply_free         (reply_free),
    .block_data         (block_data),
    .block_column       (block_column),
    .block_id           (block_id),
    .block_last         (block_last),
    .block_ready        (block_ready),
    .lane_take          (lane_take),
    .lane_take_entry    (lane_take_entry),
    .lane_release       (lane_release),
    .lane_release_entry (lane_release_entry)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  fec_sequencer #(
    .LANES  (LANES),
    .BLOCKS (BLOCKS)
  ) sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flush               (flush),
    .block_column        (block_column),
    .block_id            (block_id),
    .block_last          (block_last),
    .block_ready         (block_ready),
    .lane_take           (lane_take),
    .lane_take_entry     (lane_take_entry),
    .stall               (read_valid),
    .solve_id            (solve_id),
    .issue_valid         (issue_valid),
    .issue_entry         (issue_entry),
    .issue_row           (issue_row),
    .issue_shift         (issue_shift),
    .issue_slot          (issue_slot),
    .issue_block_last    (issue_block_last),
    .issue_codeword_last (issue_codeword_last)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fec_lane #(
      .BANK_ROWS (BANK_ROWS),
      .BLOCKS    (BLOCKS)
    ) lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .flush               (flush),
      .test_mode           (test_mode),
      .block_data          (block_data),
      .issue_valid         (issue_valid[l]),
      .issue_entry         (issue_entry[l]),
      .issue_row           (issue_row[l]),
      .issue_shift         (issue_shift[l]),
      .issue_slot          (issue_slot[l]),
      .issue_block_last    (issue_block_last[l]),
      .issue_codeword_last (issue_codeword_last[l]),
      .release_valid       (lane_release[l]),
      .release_entry       (lane_release_entry[l]),
      .solver_read         (read_valid[l]),
      .solver_row          (read_row),
      .solver_slot         (read_slot),
      .read_data           (read_data[l]),
      .row_written         (row_written[l]),
      .clear_valid         (clear_valid),
      .clear_slot          (clear_slot),
      .update_valid        (update_valid[l]),
      .update_slot         (update_slot[l]),
      .update_data         (update_data[l]),
      .finish_valid        (finish_valid[l]),
      .finish_slot         (finish_slot[l])
    );
  end

  // --------------------------------------------------------------------------
  // Solver
  // --------------------------------------------------------------------------

  fec_solver #(
    .LANES     (LANES),
    .BANK_ROWS (BANK_ROWS)
  ) solver (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .test_mode       (test_mode),
    .read_data       (read_data),
    .row_written     (row_written),
    .update_valid    (update_valid),
    .update_slot     (update_slot),
    .update_data     (update_data),
    .finish_valid    (finish_valid),
    .finish_slot     (finish_slot),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_slot       (read_slot),
    .clear_valid     (clear_valid),
    .clear_slot      (clear_slot),
    .solve_id        (solve_id),
    .parity_valid    (parity_valid),
    .parity_id       (parity_id),
    .parity_word     (parity_word),
    .parity_data     (parity_data),
    .parity_ready    (parity_ready)
  );

  // --------------------------------------------------------------------------
  // Solve bound
  // --------------------------------------------------------------------------

  // The bound runs from the issue of a codeword's last update in the slower
  // lane to the buffer taking its last parity word. The age counters exist
  // only for the assertion and have no load in synthesis.
  logic [LANES-1:0] issued_last [2];
  logic [1:0]       codeword_issued;
  logic [1:0]       solve_pending;
  logic [5:0]       solve_age [2];

  for (genvar s = 0; s < 2; s++) begin : g_bound
    logic [LANES-1:0] issuing;
    logic             solved;

    assign issuing            = issue_valid & issue_codeword_last & (issue_slot ^ {LANES{1'(1 - s)}});
    assign codeword_issued[s] = (&(issued_last[s] | issuing)) & !(&issued_last[s]);
    assign solved             = parity_valid & parity_ready & (parity_word == 5'd20) & (parity_id[0] == 1'(s));

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        issued_last[s] <= '0;
      end else if (clear_valid && clear_slot == 1'(s)) begin
        issued_last[s] <= '0;
      end else begin
        issued_last[s] <= issued_last[s] | issuing;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        solve_pending[s] <= 1'b0;
        solve_age[s]     <= 6'd0;
      end else if (solved) begin
        solve_pending[s] <= 1'b0;
      end else if (codeword_issued[s]) begin
        solve_pending[s] <= 1'b1;
        solve_age[s]     <= 6'd0;
      end else if (solve_pending[s] && solve_age[s] != 6'd63) begin
        solve_age[s]     <= solve_age[s] + 6'd1;
      end
    end

    a_solve_bound : assert property (@(posedge clk) disable iff (!rst_n || flush)
      !solve_pending[s] || (solve_age[s] < 6'(SOLVE_BOUND)));

    a_solve_order : assert property (@(posedge clk) disable iff (!rst_n || flush)
      !solved || solve_pending[s]);
  end

  a_parity_order : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !$past(parity_valid && !parity_ready) || (parity_valid && $stable(parity_word) && $stable(parity_data)));

  a_info_order : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !$past(info_valid && !info_ready) || (info_valid && $stable(info_word) && $stable(info_data)));

endmodule
