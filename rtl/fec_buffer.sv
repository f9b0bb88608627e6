// ----------------------------------------------------------------------------
// fec_buffer.sv    Codeword buffer, contexts and pair readout
// ----------------------------------------------------------------------------

module fec_buffer
  import fec_matrix_pkg::*;
(
  input  logic         clk,
  input  logic         flush,

  // codeword starts
  input  logic         start_valid,
  input  logic [2:0]   start_id,
  input  logic [6:0]   start_length,
  input  logic [11:0]  start_age,
  output logic [7:0]   context_busy,

  // information words
  input  logic         info_valid,
  input  logic [2:0]   info_id,
  input  logic [6:0]   info_word,
  input  logic [127:0] info_data,
  output logic         info_ready,

  // parity words
  input  logic         parity_valid,
  input  logic [2:0]   parity_id,
  input  logic [4:0]   parity_word,
  input  logic [127:0] parity_data,
  output logic         parity_ready,

  // profile read replies
  input  logic         reply_valid,
  input  logic [63:0]  reply_data,
  output logic         reply_ready,
  output logic [2:0]   reply_free,

  // egress FIFO
  output logic         fifo_reserve,
  input  logic         fifo_room,
  output logic         fifo_push,
  output logic         fifo_push_reply,
  output logic         fifo_push_start,
  output logic [127:0] fifo_push_data
);

  localparam logic [4:0]  LAST_PARITY = 5'(PARITY_WORDS - 1);
  localparam logic [11:0] DELAY       = 12'(DEPART_DELAY);
  localparam logic [11:0] JOIN_LEAD   = 12'(DEPART_DELAY - PAIR_JOIN_LIMIT);

  // codeword contexts
  logic [7:0]   live;
  logic [6:0]   length   [8];
  logic [11:0]  deadline [8];
  logic [7:0]   info_done;
  logic [7:0]   parity_done;
  logic [7:0]   joins;
  logic [2:0]   start_previous;
  logic [11:0]  previous_lead;
  logic         join_window;
  logic [11:0]  now;
  logic [11:0]  start_time;
  logic [2:0]   start_next;

  // write tracking
  logic [2:0]   info_next_id;
  logic [6:0]   info_next_word;
  logic         info_last;
  logic         info_write;
  logic [2:0]   parity_next_id;
  logic [4:0]   parity_next_word;
  logic         parity_last;
  logic         parity_write;

  // overwrite guard
  logic [2:0]   older_id;
  logic [2:0]   next_older_id;
  logic [7:0]   older_limit;
  logic [7:0]   next_older_limit;
  logic         guard_stay;
  logic         guard_step;
  logic         guard_new;
  logic         guard;

  // departure
  logic [2:0]   head_id;
  logic [2:0]   head_follower;
  logic [11:0]  head_elapsed;
  logic         head_due;
  logic         depart;
  logic [2:0]   reply_burst;

  // pair readout
  logic         pair_active;
  logic [2:0]   a_id;
  logic [2:0]   b_id;
  logic         a_run;
  logic         b_run;
  logic         a_parity;
  logic         b_parity;
  logic [6:0]   a_index;
  logic [6:0]   b_index;
  logic [6:0]   a_last;
  logic [6:0]   b_last;
  logic         a_written;
  logic         b_written;
  logic         turn_b;
  logic         first_entry;
  logic         pick_b;
  logic [2:0]   pick_id;
  logic         pick_parity;
  logic [6:0]   pick_index;
  logic         pick_written;
  logic         read_go;
  logic         a_step;
  logic         b_step;
  logic         a_finish;
  logic         b_finish;

  // reply queue
  logic [10:0]  reply_entry [4];
  logic [2:0]   reply_tail;
  logic [2:0]   reply_plan;
  logic [2:0]   reply_head;
  logic         reply_turn;
  logic         reply_go;

  // read pipeline
  logic         issue_valid;
  logic         issue_reply;
  logic         issue_start;
  logic [3:0]   issue_macro;
  logic [7:0]   issue_address;
  logic         data_valid;
  logic         data_reply;
  logic         data_start;
  logic [3:0]   data_macro;
  logic [127:0] ram_read_data [4];
  logic [127:0] read_word;

  // ==========================================================================
  // Codeword contexts
  // ==========================================================================

  assign context_busy = live;

  always_ff @(posedge clk) begin
    if (flush) begin
      now        <= '0;
      start_next <= '0;
    end else begin
      now <= now + 12'd1;
      if (start_valid) begin
        start_next <= start_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      live        <= '0;
      info_done   <= '0;
      parity_done <= '0;
    end else begin
      if (start_valid) begin
        live[start_id]        <= 1'b1;
        info_done[start_id]   <= 1'b0;
        parity_done[start_id] <= 1'b0;
      end
      if (info_write && info_last) begin
        info_done[info_next_id] <= 1'b1;
      end
      if (parity_write && parity_last) begin
        parity_done[parity_next_id] <= 1'b1;
      end
      if (a_finish) begin
        live[a_id] <= 1'b0;
      end
      if (b_finish) begin
        live[b_id] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      length[start_id]   <= start_length;
      deadline[start_id] <= start_time + DELAY;
    end
  end

  // t of the codeword that starts now, counted from the cycle after its start
  // word was taken at the port, whatever it waited in the skid entry or the
  // hold register since. start_age is at least one.
  assign start_time = now - start_age;

  // A codeword joins the pair of the one before it only when it starts within
  // PAIR_JOIN_LIMIT cycles of that one's start, which is then still DELAY -
  // PAIR_JOIN_LIMIT or more cycles from its deadline. A later partner could
  // send its words too late for the pair's departure.
  assign start_previous = start_id - 3'd1;
  assign previous_lead  = deadline[start_previous] - start_time;
  assign join_window    = live[start_previous] && !joins[start_previous] && !previous_lead[11] && previous_lead >= JOIN_LEAD;

  always_ff @(posedge clk) begin
    if (flush) begin
      joins <= '0;
    end else if (start_valid) begin
      joins[start_id] <= join_window;
    end
  end

  // ==========================================================================
  // Write tracking
  // ==========================================================================

  assign info_write   = info_valid && info_ready;
  assign info_last    = info_next_word == length[info_next_id] - 7'd1;
  assign parity_write = parity_valid && parity_ready;
  assign parity_last  = parity_next_word == LAST_PARITY;

  always_ff @(posedge clk) begin
    if (flush) begin
      info_next_id     <= '0;
      info_next_word   <= '0;
      parity_next_id   <= '0;
      parity_next_word <= '0;
    end else begin
      if (info_write) begin
        info_next_id   <= info_last ? info_next_id + 3'd1 : info_next_id;
        info_next_word <= info_last ? 7'd0 : info_next_word + 7'd1;
      end
      if (parity_write) begin
        parity_next_id   <= parity_last ? parity_next_id + 3'd1 : parity_next_id;
        parity_next_word <= parity_last ? 5'd0 : parity_next_word + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Overwrite guard
  // ==========================================================================

  // Words below the limit of the older codeword of a macro are already read
  function automatic logic [7:0] overwrite_limit(input logic [2:0] older);
    logic [7:0] limit;
    limit = 8'd0;
    if (!live[older]) begin
      limit = 8'd128;
    end else if (a_run && older == a_id) begin
      limit = a_parity ? 8'd128 : {1'b0, a_index};
    end else if (b_run && older == b_id) begin
      limit = b_parity ? 8'd128 : {1'b0, b_index};
    end
    return limit;
  endfunction

  assign older_id         = info_next_id ^ 3'd4;
  assign next_older_id    = (info_next_id + 3'd1) ^ 3'd4;
  assign older_limit      = overwrite_limit(older_id);
  assign next_older_limit = overwrite_limit(next_older_id);

  assign guard_stay = {1'b0, info_next_word} < older_limit;
  assign guard_step = {1'b0, info_next_word} + 8'd1 < older_limit;
  assign guard_new  = next_older_limit != 8'd0;

  // The guard is registered for the word expected next, so info_ready does
  // not wait on the compare. Reads of this cycle are seen one cycle late.
  always_ff @(posedge clk) begin
    if (flush) begin
      guard <= 1'b1;
    end else if (info_write) begin
      guard <= info_last ? guard_new : guard_step;
    end else begin
      guard <= guard_stay;
    end
  end

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  // Read first, then parity, then information
  assign parity_ready = !issue_macro[parity_id[1:0]];
  assign info_ready   = guard
                     && !issue_macro[info_id[1:0]]
                     && !(parity_valid && parity_id[1:0] == info_id[1:0]);

  for (genvar m = 0; m < 4; m++) begin : bank
    logic         read;
    logic         parity_here;
    logic         info_here;
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign read        = issue_macro[m];
    assign parity_here = parity_valid && parity_id[1:0] == 2'(m) && !read;
    assign info_here   = info_write && info_id[1:0] == 2'(m);
    assign enable      = read || parity_here || info_here;
    assign write       = parity_here || info_here;
    assign write_data  = parity_here ? parity_data : info_data;

    // Parity regions at 128 and 160, chosen by bit 2 of the codeword id
    always_comb begin
      if (read) begin
        address = issue_address;
      end else if (parity_here) begin
        address = {2'b10, parity_id[2], parity_word};
      end else begin
        address = {1'b0, info_word};
      end
    end

    fec_buf_ram ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (ram_read_data[m])
    );
  end

  // ==========================================================================
  // Departure
  // ==========================================================================

  // The deadline compare is modulo 4096. A head codeword is never more than
  // about 2000 cycles past its deadline, so the sign bit decides.
  assign head_follower = head_id + 3'd1;
  assign head_elapsed  = now - deadline[head_id];

  assign reply_turn = !pair_active && reply_plan != reply_tail && !(head_due && reply_burst[2]);
  assign reply_go   = reply_turn && fifo_room;
  assign depart     = !pair_active && head_due && !reply_turn;

  always_ff @(posedge clk) begin
    if (flush || depart) begin
      head_due <= 1'b0;
    end else begin
      head_due <= live[head_id] && !head_elapsed[11];
    end
  end

  // At most four replies go ahead of a pair that is due
  always_ff @(posedge clk) begin
    if (flush || depart) begin
      reply_burst <= '0;
    end else if (reply_go && head_due) begin
      reply_burst <= reply_burst + 3'd1;
    end
  end

  // A head without a partner leaves alone
  always_ff @(posedge clk) begin
    if (flush) begin
      head_id <= '0;
    end else if (depart) begin
      head_id <= live[head_follower] && joins[head_follower] ? head_id + 3'd2 : head_follower;
    end
  end

  // ==========================================================================
  // Pair readout
  // ==========================================================================

  assign pair_active = a_run || b_run;
  assign b_id        = a_id + 3'd1;

  assign a_written = a_parity
                   ? parity_done[a_id] || (a_id == parity_next_id && a_index[4:0] < parity_next_word)
                   : info_done[a_id] || (a_id == info_next_id && a_index < info_next_word);
  assign b_written = b_parity
                   ? parity_done[b_id] || (b_id == parity_next_id && b_index[4:0] < parity_next_word)
                   : info_done[b_id] || (b_id == info_next_id && b_index < info_next_word);

  // Words alternate A, B while both have words left
  assign pick_b       = b_run && (turn_b || !a_run);
  assign pick_id      = pick_b ? b_id : a_id;
  assign pick_parity  = pick_b ? b_parity : a_parity;
  assign pick_index   = pick_b ? b_index : a_index;
  assign pick_written = pick_b ? b_written : a_written;

  assign read_go  = pair_active && pick_written && fifo_room;
  assign a_step   = read_go && !pick_b;
  assign b_step   = read_go && pick_b;
  assign a_finish = a_step && a_parity && a_index[4:0] == LAST_PARITY;
  assign b_finish = b_step && b_parity && b_index[4:0] == LAST_PARITY;

  always_ff @(posedge clk) begin
    if (flush) begin
      a_run       <= 1'b0;
      b_run       <= 1'b0;
      turn_b      <= 1'b0;
      first_entry <= 1'b0;
    end else if (depart) begin
      a_run       <= 1'b1;
      b_run       <= live[head_follower] && joins[head_follower];
      turn_b      <= 1'b0;
      first_entry <= 1'b1;
    end else if (read_go) begin
      a_run       <= a_run && !a_finish;
      b_run       <= b_run && !b_finish;
      turn_b      <= !pick_b;
      first_entry <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (depart) begin
      a_id     <= head_id;
      a_parity <= 1'b0;
      a_index  <= '0;
      a_last   <= length[head_id] - 7'd1;
    end else if (a_step) begin
      a_parity <= a_parity || a_index == a_last;
      a_index  <= !a_parity && a_index == a_last ? 7'd0 : a_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (depart) begin
      b_parity <= 1'b0;
      b_index  <= '0;
      b_last   <= length[head_follower] - 7'd1;
    end else if (b_step) begin
      b_parity <= b_parity || b_index == b_last;
      b_index  <= !b_parity && b_index == b_last ? 7'd0 : b_index + 7'd1;
    end
  end

  // ==========================================================================
  // Reply queue
  // ==========================================================================

  assign reply_ready = (reply_tail[1:0] != reply_head[1:0]) || (reply_tail[2] == reply_head[2]);
  assign reply_free  = 3'd4 - (reply_tail - reply_head);

  // Only the length and index fields are kept, the other reply bits are zero
  always_ff @(posedge clk) begin
    if (reply_valid && reply_ready) begin
      reply_entry[reply_tail[1:0]] <= {reply_data[11:8], reply_data[6:0]};
    end
  end

  // The plan pointer runs ahead of the head, which frees an entry only once
  // its data has been copied into the read pipeline.
  always_ff @(posedge clk) begin
    if (flush) begin
      reply_tail <= '0;
      reply_plan <= '0;
      reply_head <= '0;
    end else begin
      if (reply_valid && reply_ready) begin
        reply_tail <= reply_tail + 3'd1;
      end
      if (reply_go) begin
        reply_plan <= reply_plan + 3'd1;
      end
      if (data_valid && data_reply) begin
        reply_head <= reply_head + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  assign fifo_reserve = read_go || reply_go;

  // Issue stage drives the macro port
  always_ff @(posedge clk) begin
    if (flush) begin
      issue_valid <= 1'b0;
      issue_macro <= '0;
    end else begin
      issue_valid <= read_go || reply_go;
      issue_macro <= read_go ? 4'b0001 << pick_id[1:0] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    issue_reply   <= reply_go;
    issue_start   <= reply_go || first_entry;
    issue_address <= pick_parity ? {2'b10, pick_id[2], pick_index[4:0]} : {1'b0, pick_index};
  end

  // Data stage takes the macro output
  always_ff @(posedge clk) begin
    if (flush) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_reply <= issue_reply;
    data_start <= issue_start;
    data_macro <= issue_macro;
  end

  always_comb begin
    read_word = '0;
    if (data_reply) begin
      read_word[11:8] = reply_entry[reply_head[1:0]][10:7];
      read_word[6:0]  = reply_entry[reply_head[1:0]][6:0];
    end
    for (int m = 0; m < 4; m++) begin
      read_word = read_word | (ram_read_data[m] & {128{data_macro[m]}});
    end
  end

  // Push stage registers the macro data before it fans out to the FIFO
  always_ff @(posedge clk) begin
    if (flush) begin
      fifo_push <= 1'b0;
    end else begin
      fifo_push <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    fifo_push_reply <= data_reply;
    fifo_push_start <= data_start;
    fifo_push_data  <= read_word;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A codeword's start age counts the cycles since its start word was taken
  start_age_in_range: assert property (@(posedge clk) disable iff (flush)
    !start_valid || (start_age != 12'd0 && !start_age[11]));

  // A wait of the reader is a gap on the egress inside a pair
  read_never_passes_write: assert property (
    @(posedge clk) disable iff (flush)
    !pair_active || pick_written
  );

  contexts_in_order: assert property (
    @(posedge clk) disable iff (flush)
    !start_valid || (start_id == start_next && !live[start_id])
  );

  info_in_order: assert property (
    @(posedge clk) disable iff (flush)
    !info_write || (info_id == info_next_id && info_word == info_next_word && live[info_id])
  );

  parity_in_order: assert property (
    @(posedge clk) disable iff (flush)
    !parity_write || (parity_id == parity_next_id && parity_word == parity_next_word && live[parity_id])
  );

endmodule
