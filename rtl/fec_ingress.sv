// ============================================================================
// fec_ingress.sv
// Stream parser, profile table and block store
// ============================================================================

module fec_ingress
  import fec_matrix_pkg::*;
#(
  parameter int LANES  = 2,
  parameter int BLOCKS = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              test_mode,

  input  logic              ingress_valid,
  output logic              ingress_ready,
  input  logic [63:0]       ingress_data,
  input  logic              ingress_start,
  input  logic [3:0]        ingress_profile,
  input  logic [1:0]        ingress_type,

  output logic              start_valid,
  output logic [2:0]        start_id,
  output logic [6:0]        start_length,
  output logic [11:0]       start_age,
  input  logic [7:0]        context_busy,

  output logic              info_valid,
  output logic [2:0]        info_id,
  output logic [6:0]        info_word,
  output logic [127:0]      info_data,
  input  logic              info_ready,

  output logic              reply_valid,
  output logic [63:0]       reply_data,
  input  logic              reply_ready,
  input  logic [2:0]        reply_free,

  output logic [255:0]      block_data   [BLOCKS],
  output logic [5:0]        block_column [BLOCKS],
  output logic [2:0]        block_id     [BLOCKS],
  output logic [BLOCKS-1:0] block_last,
  output logic [BLOCKS-1:0] block_ready  [LANES],
  input  logic [LANES-1:0]  lane_take,
  input  logic [1:0]        lane_take_entry    [LANES],
  input  logic [LANES-1:0]  lane_release,
  input  logic [1:0]        lane_release_entry [LANES]
);

  localparam logic [1:0] TYPE_CODEWORD = 2'b00;
  localparam logic [1:0] TYPE_WRITE    = 2'b01;
  localparam logic [1:0] TYPE_READ     = 2'b10;
  localparam logic [6:0] RESET_LENGTH  = 7'(MAX_INFO_WORDS);

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    next_entry = (entry == 2'(BLOCKS - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic              ready_reg;

  logic              hold_valid;
  logic [11:0]       hold_time;
  logic [63:0]       hold_data;
  logic [3:0]        hold_profile;
  logic [1:0]        hold_type;

  logic              in_codeword;
  logic [7:0]        word_count;
  logic [7:0]        last_word;
  logic [5:0]        last_block;
  logic              odd_length;
  logic [2:0]        codeword_id;
  logic [2:0]        next_id;

  logic [6:0]        profile_table [16];

  logic [1:0]        tail;
  logic [BLOCKS-1:0] entry_full;
  logic [BLOCKS-1:0] entry_single;
  logic [BLOCKS-1:0] entry_sent;
  logic [BLOCKS-1:0] entry_taken    [LANES];
  logic [BLOCKS-1:0] entry_released [LANES];

  logic [1:0]        info_entry;
  logic              info_half;

  logic [6:0]        reply_length;
  logic [3:0]        reply_index;

  // --------------------------------------------------------------------------
  // Port register and skid entry
  // --------------------------------------------------------------------------

  // Every ingress input lands on the port register before any decode, and
  // ingress_ready comes from a flop. The skid entry takes the word that
  // arrives in the cycle after the parser stops taking, so the port ready
  // can be a cycle late without losing a word. Both registers load on
  // enables made of registered state only: the port inputs reach data and
  // valid inputs of flops and nothing else.
  logic [11:0] cycle;

  logic        port_valid;
  logic [11:0] port_time;
  logic [63:0] port_data;
  logic        port_start;
  logic [3:0]  port_profile;
  logic [1:0]  port_type;

  logic        skid_valid;
  logic [11:0] skid_time;
  logic [63:0] skid_data;
  logic        skid_start;
  logic [3:0]  skid_profile;
  logic [1:0]  skid_type;

  logic        port_ready;
  logic        port_pop;
  logic        port_load;
  logic        skid_load;
  logic        accept;

  assign accept    = ingress_valid & port_ready;
  assign port_pop  = port_valid & ready_reg;
  assign port_load = !port_valid | port_pop;
  assign skid_load = port_valid & !port_pop & !skid_valid;

  // Replies leave only between pairs, so a read without a reply slot can
  // stop the decode for a whole pair. The port takes a word only while each
  // read that it holds, and this word if it is one, has a slot, so no start
  // word is ever taken ahead of such a stop.
  logic       port_read;
  logic       skid_read;
  logic       hold_read;
  logic [2:0] reads_held;
  logic [2:0] reply_slots;
  logic       incoming_read;
  logic       read_room;

  assign port_read     = port_valid & port_start & (port_type == TYPE_READ);
  assign skid_read     = skid_valid & skid_start & (skid_type == TYPE_READ);
  assign hold_read     = hold_valid & (hold_type == TYPE_READ);
  assign reads_held    = 3'(port_read) + 3'(skid_read) + 3'(hold_read);
  assign reply_slots   = reply_free + 3'(!reply_valid);
  assign incoming_read = accept & ingress_start & (ingress_type == TYPE_READ);
  assign read_room     = reply_slots > reads_held + 3'(incoming_read);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cycle      <= '0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      cycle <= cycle + 12'd1;
      if (port_load) begin
        port_valid <= skid_valid | accept;
      end
      if (port_load) begin
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= accept;
      end
      // Room next cycle: the skid entry stays empty or is emptied now
      port_ready <= (port_load | (skid_load & !accept)) & read_room;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_time    <= skid_valid ? skid_time    : cycle;
      port_data    <= skid_valid ? skid_data    : ingress_data;
      port_start   <= skid_valid ? skid_start   : ingress_start;
      port_profile <= skid_valid ? skid_profile : ingress_profile;
      port_type    <= skid_valid ? skid_type    : ingress_type;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_time    <= cycle;
      skid_data    <= ingress_data;
      skid_start   <= ingress_start;
      skid_profile <= ingress_profile;
      skid_type    <= ingress_type;
    end
  end

  assign ingress_ready = port_ready;

  // --------------------------------------------------------------------------
  // Word source
  // --------------------------------------------------------------------------

  // A start word that cannot be handled at once waits in the hold register.
  // Ready is low while it waits, so the port register and the hold never
  // both offer.
  logic        take;
  logic        present;
  logic [63:0] word_data;
  logic        word_start;
  logic [3:0]  word_profile;
  logic [1:0]  word_type;
  logic [6:0]  word_length;

  assign take         = port_pop;
  assign present      = take | hold_valid;
  assign word_data    = hold_valid ? hold_data : port_data;
  assign word_start   = hold_valid | port_start;
  assign word_profile = hold_valid ? hold_profile : port_profile;
  assign word_type    = hold_valid ? hold_type : port_type;
  assign word_length  = profile_table[word_profile];

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------

  logic tail_free;
  logic packet;
  logic codeword_word;
  logic early_end;
  logic open_request;
  logic open_codeword;
  logic read_request;
  logic profile_read;
  logic profile_write;
  logic length_legal;
  logic park;
  logic fill;

  assign tail_free     = !entry_full[tail];
  assign packet        = present & !in_codeword & word_start;
  assign codeword_word = present & in_codeword & !word_start;
  assign early_end     = present & in_codeword & word_start;
  assign open_request  = packet & (word_type == TYPE_CODEWORD);
  assign open_codeword = open_request & !context_busy[next_id] & tail_free;
  assign read_request  = packet & (word_type == TYPE_READ);
  assign profile_read  = read_request & !reply_valid;
  assign length_legal  = (word_data[6:0] >= 7'(MIN_INFO_WORDS)) & (word_data[6:0] <= 7'(MAX_INFO_WORDS));
  assign profile_write = packet & (word_type == TYPE_WRITE) & length_legal;
  assign park          = early_end | (open_request & !open_codeword) | (read_request & !profile_read);
  assign fill          = hold_valid & in_codeword & tail_free;

  // --------------------------------------------------------------------------
  // Block assembly
  // --------------------------------------------------------------------------

  logic [1:0]  slot;
  logic        final_word;
  logic        word_write;
  logic        block_done;
  logic        codeword_done;
  logic [3:0]  slot_write;

  assign slot          = word_count[1:0];
  assign final_word    = word_count == last_word;
  assign word_write    = codeword_word | open_codeword;
  assign block_done    = (codeword_word & ((slot == 2'd3) | final_word)) | fill;
  assign codeword_done = (codeword_word & final_word) | (fill & (word_count[7:2] == last_block));

  // The slots after the last word of a block are zeroed, so an odd length
  // and an early end leave no stale data in the entry. The data select uses
  // registered state only, which keeps the port inputs off its fanout.
  logic [3:0] keep_word;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      keep_word[q]  = !fill & (slot == 2'(q));
      slot_write[q] = (word_write & (slot == 2'(q)))
                    | (codeword_word & final_word & (2'(q) > slot))
                    | (fill & (2'(q) >= slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      in_codeword <= 1'b0;
      word_count  <= 8'd0;
      codeword_id <= 3'd0;
      next_id     <= 3'd0;
    end else if (open_codeword) begin
      in_codeword <= 1'b1;
      word_count  <= 8'd1;
      codeword_id <= next_id;
      next_id     <= next_id + 3'd1;
    end else if (codeword_done) begin
      in_codeword <= 1'b0;
      word_count  <= 8'd0;
    end else if (fill) begin
      word_count  <= {word_count[7:2] + 6'd1, 2'b00};
    end else if (codeword_word) begin
      word_count  <= word_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_codeword) begin
      last_word  <= {word_length, 1'b0} - 8'd1;
      last_block <= 6'((word_length - 7'd1) >> 1);
      odd_length <= word_length[0];
    end
  end

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= park;
    end
  end

  logic hold_clk;

  fec_clock_gate hold_gate (
    .clk       (clk),
    .enable    (take & port_start),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_time    <= port_time;
    hold_data    <= port_data;
    hold_profile <= port_profile;
    hold_type    <= port_type;
  end

  // --------------------------------------------------------------------------
  // Codeword start
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= open_codeword;
    end
  end

  always_ff @(posedge clk) begin
    if (open_codeword) begin
      start_id     <= next_id;
      start_length <= word_length;
      start_age    <= cycle - (hold_valid ? hold_time : port_time);
    end
  end

  // --------------------------------------------------------------------------
  // Profile table
  // --------------------------------------------------------------------------

  // Entries keep their value through a flush and return to full length only
  // on a core reset.
  for (genvar p = 0; p < 16; p++) begin : g_profile
    logic table_clk;

    fec_clock_gate gate (
      .clk       (clk),
      .enable    (!rst_n | (profile_write & (word_profile == 4'(p)))),
      .test_mode (test_mode),
      .gated_clk (table_clk)
    );

    logic [6:0] length;

    always_ff @(posedge table_clk) begin
      if (!rst_n) begin
        length <= RESET_LENGTH;
      end else begin
        length <= word_data[6:0];
      end
    end

    assign profile_table[p] = length;
  end

  // --------------------------------------------------------------------------
  // Profile read reply
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      reply_valid <= 1'b0;
    end else if (profile_read) begin
      reply_valid <= 1'b1;
    end else if (reply_ready) begin
      reply_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (profile_read) begin
      reply_length <= word_length;
      reply_index  <= word_profile;
    end
  end

  assign reply_data = {52'd0, reply_index, 1'b0, reply_length};

  // --------------------------------------------------------------------------
  // Block store data
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < BLOCKS; e++) begin : g_entry
    for (genvar q = 0; q < 4; q++) begin : g_slot
      logic slot_clk;

      fec_clock_gate gate (
        .clk       (clk),
        .enable    (slot_write[q] & (tail == 2'(e))),
        .test_mode (test_mode),
        .gated_clk (slot_clk)
      );

      logic [63:0] stored;

      always_ff @(posedge slot_clk) begin
        stored <= keep_word[q] ? word_data : 64'd0;
      end

      assign block_data[e][64*q +: 64] = stored;
    end

    always_ff @(posedge clk) begin
      if (block_done && tail == 2'(e)) begin
        block_column[e]  <= word_count[7:2];
        block_id[e]      <= codeword_id;
        block_last[e]    <= codeword_done;
        entry_single[e]  <= codeword_done & odd_length;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Information words
  // --------------------------------------------------------------------------

  logic info_accept;
  logic info_finish;

  assign info_valid  = entry_full[info_entry] & !entry_sent[info_entry];
  assign info_id     = block_id[info_entry];
  assign info_word   = {block_column[info_entry], info_half};
  assign info_data   = info_half ? block_data[info_entry][255:128] : block_data[info_entry][127:0];
  assign info_accept = info_valid & info_ready;
  assign info_finish = info_accept & (info_half | entry_single[info_entry]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      info_entry      <= 2'd0;
      info_half       <= 1'b0;
    end else if (info_finish) begin
      info_entry      <= next_entry(info_entry);
      info_half       <= 1'b0;
    end else if (info_accept) begin
      info_half       <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Block store control
  // --------------------------------------------------------------------------

  // An entry is free once every lane has moved its last update past the
  // rotator input and both buffer words have been accepted.
  logic [BLOCKS-1:0] entry_free;
  logic [BLOCKS-1:0] entry_complete;
  logic [BLOCKS-1:0] full_next;
  logic [1:0]        tail_next;

  always_comb begin
    for (int e = 0; e < BLOCKS; e++) begin
      entry_free[e] = entry_full[e] & (entry_sent[e] | (info_finish & (info_entry == 2'(e))));
      for (int l = 0; l < LANES; l++) begin
        entry_free[e] = entry_free[e] & (entry_released[l][e] | (lane_release[l] & (lane_release_entry[l] == 2'(e))));
      end
      entry_complete[e] = block_done & (tail == 2'(e));
      full_next[e]      = entry_complete[e] | (entry_full[e] & !entry_free[e]);
    end
  end

  assign tail_next = block_done ? next_entry(tail) : tail;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail       <= 2'd0;
      entry_full <= '0;
      entry_sent <= '0;
    end else begin
      tail       <= tail_next;
      entry_full <= full_next;
      for (int e = 0; e < BLOCKS; e++) begin
        if (entry_free[e]) begin
          entry_sent[e] <= 1'b0;
        end else if (info_finish && info_entry == 2'(e)) begin
          entry_sent[e] <= 1'b1;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        entry_taken[l]    <= '0;
        entry_released[l] <= '0;
      end else begin
        for (int e = 0; e < BLOCKS; e++) begin
          if (entry_free[e]) begin
            entry_taken[l][e]    <= 1'b0;
            entry_released[l][e] <= 1'b0;
          end else begin
            if (lane_take[l] && lane_take_entry[l] == 2'(e)) begin
              entry_taken[l][e] <= 1'b1;
            end
            if (lane_release[l] && lane_release_entry[l] == 2'(e)) begin
              entry_released[l][e] <= 1'b1;
            end
          end
        end
      end
    end

    assign block_ready[l] = entry_full & ~entry_taken[l];
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready promises room for whatever word comes next, so it asks for a free
  // tail entry even when the next word turns out not to need one. An entry
  // freed in this cycle counts only from the next one, which keeps the late
  // ready inputs of the buffer side off this path.
  logic [BLOCKS-1:0] held;

  assign held = entry_full | entry_complete;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= !park & !held[tail_next];
    end
  end


  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_skid_room : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !port_ready || !skid_valid);

  a_skid_behind_port : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !skid_valid || port_valid);

  a_hold_alone : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !hold_valid || !take);

  a_tail_room : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !(word_write || fill) || tail_free);

  a_read_no_wait : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !(read_request && reply_valid) || reply_ready);

  a_hold_start_only : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !(take && !port_start) || !park);

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    a_take_ready : assert property (@(posedge clk) disable iff (!rst_n || flush)
      !lane_take[l] || block_ready[l][lane_take_entry[l]]);

    a_release_taken : assert property (@(posedge clk) disable iff (!rst_n || flush)
      !lane_release[l] || entry_taken[l][lane_release_entry[l]]);
  end

endmodule
