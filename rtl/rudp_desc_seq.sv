// Descriptor sequencer

module rudp_desc_seq
  import rudp_pkg::*;
#(
  parameter int WINDOW_LLRS = 192
) (
  input  logic                     clk,
  input  logic                     axi_aclk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  ppdu_t                    ppdu_config,
  input  desc_t [RUS-1:0]          desc_config,
  input  logic                     start_request,
  input  logic                     abort_request,
  input  logic [5:1]               clear_request,
  output logic [5:0]               core_status,

  output logic                     ppdu_clear,
  output logic                     ppdu_run,
  output logic [SEGMENTS-1:0]      segment_used,
  output logic [39:0]              seg_tones,
  output logic [9:0]               n_sym,
  output logic                     release_valid,
  output logic                     release_copy,
  input  logic [SEGMENTS-1:0][1:0] copy_full,
  input  logic [SEGMENTS-1:0][1:0] copy_lost,
  input  logic [SEGMENTS-1:0]      overrun,
  input  logic [SEGMENTS-1:0]      format_error,

  input  logic                     dec_ready,

  output logic                     turn_active,
  output logic                     round_fire,
  output logic [SEGMENTS-1:0]      segment_read,
  output logic                     turn_two_streams,
  output logic                     turn_copy,
  output logic [39:0]              turn_base,
  output logic [4:0]               turn_d_tm,
  output logic [9:0]               turn_rows,
  output desc_t                    turn_desc,
  output logic                     turn_proportional,

  output logic                     round_valid,
  output logic [6:0]               round_llrs,
  output logic                     round_two_streams,
  output logic [3:0]               round_n_bpscs,
  output logic                     round_lost,

  output logic                     op_valid,
  output logic [2:0]               op_kind,
  output logic [5:0]               op_count,
  output logic [10:0]              op_offset,
  output logic [17:0]              op_tag,
  output logic                     op_first,
  output logic                     op_last,
  output logic                     op_err
);

  // Word operations
  localparam logic [2:0] OP_EMIT = 3'd0;
  localparam logic [2:0] OP_HOLD = 3'd1;
  localparam logic [2:0] OP_COMBINE = 3'd2;
  localparam logic [2:0] OP_DROP = 3'd3;
  localparam logic [2:0] OP_SHORTEN = 3'd4;
  localparam logic [2:0] OP_PUNCTURE = 3'd5;
  localparam logic [2:0] OP_FLUSH = 3'd6;

  // Pieces of a codeword, in stream order
  localparam logic [2:0] PIECE_START = 3'd0;
  localparam logic [2:0] PIECE_HOLD = 3'd1;
  localparam logic [2:0] PIECE_DATA = 3'd2;
  localparam logic [2:0] PIECE_SHORTEN = 3'd3;
  localparam logic [2:0] PIECE_PARITY = 3'd4;
  localparam logic [2:0] PIECE_PUNCTURE = 3'd5;
  localparam logic [2:0] PIECE_REPEAT = 3'd6;
  localparam logic [2:0] PIECE_FLUSH = 3'd7;

  // Sequencer phases
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_PREP = 3'd1;
  localparam logic [2:0] PHASE_READY = 3'd2;
  localparam logic [2:0] PHASE_TURN = 3'd3;
  localparam logic [2:0] PHASE_FINISH = 3'd4;

  localparam int DRAIN_CYCLES = 6;

  typedef struct packed {
    logic [10:0] length;
    logic [5:0]  first_count;
    logic [5:0]  next_count;
    logic        single;
    logic        nonzero;
  } piece_length_t;

  typedef struct packed {
    logic          exists;
    piece_length_t repeat_bits;
    piece_length_t data;
    piece_length_t shortening;
    piece_length_t parity;
    piece_length_t puncturing;
    logic [10:0]   shortening_position;
    logic [10:0]   puncturing_position;
  } codeword_t;

  typedef struct packed {
    logic stream;
    logic insert;
    logic flush;
    logic repeat_bits;
    logic presented;
  } piece_class_t;

  typedef struct packed {
    logic [15:0] codeword;
    logic [2:0]  kind;
    logic [10:0] left;
    logic [10:0] position;
    logic        presented;
  } context_t;

  typedef struct packed {
    logic [7:0] fill;
    logic       empty;
    logic       full_word;
    logic       room;
  } fill_state_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [5:0]  count;
    logic [10:0] offset;
    logic [17:0] tag;
    logic        first;
    logic        last;
    logic        err;
  } word_t;

  typedef struct packed {
    logic [12:0] rounds_left;
    logic       rounds_none;
    logic       rounds_one;
    logic [7:0] fill;
    logic [8:0] fill_round;
    logic [9:0] fill_two_rounds;
    logic       empty;
    logic       full_word;
    logic       covers;
    logic       covers_round;
    logic       round_ok;
  } turn_t;

  // Measure a piece length
  function automatic piece_length_t measure(logic [10:0] length);
    logic [10:0] after;
    after = length - 11'd48;
    measure.length = length;
    measure.first_count = (length >= 11'd48) ? 6'd48 : length[5:0];
    measure.next_count = (after >= 11'd48) ? 6'd48 : after[5:0];
    measure.single = length <= 11'd48;
    measure.nonzero = length != 11'd0;
  endfunction

  // Sort a piece kind into its issue classes
  function automatic piece_class_t classify(logic [2:0] kind);
    classify.stream = kind inside {PIECE_HOLD, PIECE_DATA, PIECE_PARITY, PIECE_REPEAT};
    classify.insert = kind inside {PIECE_SHORTEN, PIECE_PUNCTURE};
    classify.flush = kind == PIECE_FLUSH;
    classify.repeat_bits = kind == PIECE_REPEAT;
    classify.presented = kind inside {PIECE_DATA, PIECE_SHORTEN, PIECE_PARITY, PIECE_PUNCTURE,
                                      PIECE_FLUSH};
  endfunction

  // List non-empty pieces by kind
  function automatic logic [7:0] piece_mask(codeword_t record);
    piece_mask = {record.repeat_bits.nonzero, record.repeat_bits.nonzero,
                  record.puncturing.nonzero, 1'b1, record.shortening.nonzero,
                  record.data.nonzero, record.repeat_bits.nonzero, 1'b0};
  endfunction

  // Find the first non-empty piece after a kind
  function automatic logic [3:0] piece_after(logic [2:0] kind, logic [7:0] mask);
    piece_after = 4'd0;
    for (int k = 7; k >= 1; k--) begin
      if (mask[k] && k > int'(kind)) begin
        piece_after = {1'b1, 3'(k)};
      end
    end
  endfunction

  function automatic piece_length_t piece_length(logic [2:0] kind, codeword_t record);
    case (kind)
      PIECE_DATA: piece_length = record.data;
      PIECE_SHORTEN: piece_length = record.shortening;
      PIECE_PARITY: piece_length = record.parity;
      PIECE_PUNCTURE: piece_length = record.puncturing;
      default: piece_length = record.repeat_bits;
    endcase
  endfunction

  function automatic logic [10:0] piece_position(logic [2:0] kind, codeword_t record, logic [10:0] k_info);
    case (kind)
      PIECE_DATA: piece_position = record.repeat_bits.length;
      PIECE_SHORTEN: piece_position = record.shortening_position;
      PIECE_PARITY: piece_position = k_info;
      PIECE_PUNCTURE: piece_position = record.puncturing_position;
      default: piece_position = 11'd0;
    endcase
  endfunction

  // Describe the window fill after an issue
  function automatic fill_state_t assess_fill(logic [8:0] fill, logic [7:0] room);
    assess_fill.fill = fill[7:0];
    assess_fill.empty = fill == 9'd0;
    assess_fill.full_word = fill >= 9'd48;
    assess_fill.room = fill <= {1'b0, room};
  endfunction

  function automatic logic [1:0] lowest_ru(logic [3:0] candidates);
    lowest_ru = 2'd0;
    for (int d = 3; d >= 0; d--) begin
      if (candidates[d]) begin
        lowest_ru = 2'(d);
      end
    end
  endfunction

  // Requests and status
  logic       start_request_q;
  logic       abort_request_q;
  logic [5:1] clear_request_q;
  logic       start_edge;
  logic       abort_edge;
  logic [5:1] clear_edge;
  logic       start_pending;
  logic       start_armed;
  logic       busy;
  logic       busy_next;
  logic [5:1] status_set;
  logic [5:1] status_sticky;
  logic [2:0] drain;
  logic       start_accept;
  logic       start_refuse;
  logic       abort_now;
  logic       ppdu_done;

  // Configuration check and start image
  logic [RUS-1:0]                  check_refuse;
  logic                            check_ppdu_bad;
  logic [3:0]                      config_used;
  logic                            image_ok;
  logic [1:0]                      image_first;
  logic [3:0]                      image_used;
  logic [3:0]                      image_enabled;
  logic                            image_single_symbol;

  // Shadows
  logic            shadow_clock;
  ppdu_t           shadow_ppdu;
  desc_t [RUS-1:0] shadow_desc;
  logic [3:0]      used_mask;

  // Sequencer
  logic [2:0]      phase;
  logic [2:0]      prep_step;
  logic            prep_move;
  logic [1:0]      first_enabled;
  logic [1:0]      prep_target;
  logic            prep_save;
  logic [9:0]      symbol;
  logic            symbol_last;
  logic            in_symbol;
  logic            symbol_lost;
  logic            symbol_released;
  logic [3:0]      ru_finished;
  logic            last_turn;
  logic            release_soon;
  logic            release_late;
  logic            release_soon_copy;
  logic            release_late_copy;
  logic            symbol_ready;
  logic            symbol_loss;
  logic [1:0]      copy_hold;
  logic            turn_start;
  logic            turn_over;
  logic [3:0]      later_rus;
  logic [3:0]      unfinished;
  logic            symbol_empty;
  logic            symbol_close;
  logic            release_idle;
  logic [1:0]      first_ru;
  context_t [RUS-1:0] saved;

  // Issue decision
  logic            stream_piece;
  logic            insert_piece;
  logic            presenting;
  (* keep *) logic round_cand;
  logic            enough;
  logic            turn_dry;
  logic            effective_empty;
  logic            piece_ready;
  logic            take_full;
  logic            take_cut;
  logic            insert_word;
  logic            drop_word;
  (* keep *) logic op_cand;
  logic            ends_piece;
  logic            continues;
  logic            fire_ok;
  logic            op_fire;
  logic [5:0]      cut_count;
  logic [5:0]      drop_count;
  (* keep *) word_t word_next;

  // Working set of the RU in its turn
  desc_t           work;
  logic [1:0]      work_ru;
  logic [6:0]      round_size;
  logic [7:0]      round_room;
  logic            single_round;
  logic [12:0]     turn_rounds;
  logic            proportional;
  logic [10:0]     data_base;
  logic [10:0]     parity_base;
  logic [10:0]     shortening_base;
  logic [10:0]     puncturing_base;

  // Codeword parameter pipeline
  logic [16:0]     param_index;
  logic [1:0]      param_wait;
  logic            param_short;
  logic            param_punc;
  logic            param_rep;
  logic            param_exists;
  logic            raw_exists;
  logic [10:0]     raw_repeat;
  logic [10:0]     raw_data;
  logic [10:0]     raw_shortening;
  logic [10:0]     raw_parity;
  logic [10:0]     raw_puncturing;
  logic [10:0]     raw_shortening_position;
  logic [10:0]     raw_puncturing_position;
  codeword_t       next_record;
  codeword_t       record;
  logic            next_record_valid;

  // Piece cursor
  typedef struct packed {
    logic [15:0]   codeword;
    logic          presented;
    logic [2:0]    piece_kind;
    piece_class_t  piece_class;
    logic [10:0]   piece_left;
    logic [10:0]   piece_offset;
    logic [5:0]    word_count;
    logic [5:0]    word_count_after;
    logic          piece_single;
    logic [2:0]    next_kind;
    logic          next_crosses;
    logic          next_end;
    logic          next_valid;
    piece_length_t next_length;
    logic [10:0]   next_offset;
    logic [16:0]   param_index;
    logic [1:0]    param_wait;
    logic          work_done;
    logic          flush_block;
    logic          rolled;
    logic          cut_done;
    logic [5:0]    cut_taken;
  } cursor_t;

  cursor_t         cursor;
  (* keep *) cursor_t cursor_stay;
  (* keep *) cursor_t cursor_go;
  logic [15:0]     codeword;
  logic            presented;
  logic [2:0]      piece_kind;
  logic [10:0]     piece_left;
  logic [10:0]     piece_offset;
  logic [5:0]      word_count;
  logic [5:0]      word_count_after;
  logic            piece_single;
  logic [2:0]      next_kind;
  logic            next_crosses;
  logic            next_end;
  logic            next_valid;
  piece_length_t   next_length;
  logic            flush_block;
  logic            rolled;
  logic            work_done;
  logic [5:0]      refresh_count;

  assign codeword = cursor.codeword;
  assign presented = cursor.presented;
  assign piece_kind = cursor.piece_kind;
  assign piece_left = cursor.piece_left;
  assign piece_offset = cursor.piece_offset;
  assign word_count = cursor.word_count;
  assign word_count_after = cursor.word_count_after;
  assign piece_single = cursor.piece_single;
  assign next_kind = cursor.next_kind;
  assign next_crosses = cursor.next_crosses;
  assign next_end = cursor.next_end;
  assign next_valid = cursor.next_valid;
  assign next_length = cursor.next_length;
  assign param_index = cursor.param_index;
  assign param_wait = cursor.param_wait;
  assign work_done = cursor.work_done;
  assign flush_block = cursor.flush_block;
  assign rolled = cursor.rolled;

  assign refresh_count = (piece_left >= 11'd48) ? 6'd48 : piece_left[5:0];

  // Turn state
  turn_t           turn;
  logic [12:0]     rounds_left;
  logic            rounds_none;
  logic            rounds_one;
  logic [7:0]      window_fill;
  logic [8:0]      fill_round;
  logic [9:0]      fill_two_rounds;
  logic            fill_empty;
  logic            fill_full_word;
  logic            fill_covers;
  logic            fill_covers_round;

  assign rounds_left = turn.rounds_left;
  assign rounds_none = turn.rounds_none;
  assign rounds_one = turn.rounds_one;
  assign window_fill = turn.fill;
  assign fill_round = turn.fill_round;
  assign fill_two_rounds = turn.fill_two_rounds;
  assign fill_empty = turn.empty;
  assign fill_full_word = turn.full_word;
  assign fill_covers = turn.covers;
  assign fill_covers_round = turn.covers_round;

  // Requests
  assign start_edge = start_request & ~start_request_q;
  assign abort_edge = abort_request & ~abort_request_q;
  assign clear_edge = clear_request & ~clear_request_q;

  // Follow the requests through reset too, so a request that overlaps reset
  // shows no edge afterwards and is lost. The start detector is held high in
  // reset, because a START taken one edge before the core leaves reset
  // reaches the core only at that edge.
  always_ff @(posedge clk) begin
    start_request_q <= start_request | rst;
    abort_request_q <= abort_request;
    clear_request_q <= clear_request;
  end

  // Check each descriptor
  always_comb begin
    for (int d = 0; d < RUS; d++) begin
      desc_t descriptor;
      logic format_bad;
      logic second_bad;
      logic tones_bad;
      logic [10:0] tone_end;
      logic [12:0] info_most;
      logic [11:0] repeat_most;
      logic [11:0] puncture_most;
      logic [11:0] parity_bits;

      descriptor = desc_config[d];
      format_bad = descriptor.seg_mask == 4'd0
        || !(descriptor.n_bpscs inside {4'd1, 4'd2, 4'd4, 4'd6, 4'd8, 4'd10, 4'd12})
        || !(descriptor.cw_len inside {11'd648, 11'd1296, 11'd1944})
        || descriptor.k_info >= descriptor.cw_len
        || descriptor.d_tm == 5'd0 || descriptor.rows == 10'd0
        || descriptor.n_sd == 10'd0 || descriptor.n_cw == 16'd0;
      second_bad = (descriptor.second_mask & descriptor.seg_mask) != 4'd0
        && (descriptor.d_tm2 == 5'd0 || descriptor.rows2 == 10'd0 || descriptor.n_sd2 == 10'd0);
      tones_bad = 1'b0;
      for (int g = 0; g < SEGMENTS; g++) begin
        tone_end = 11'(descriptor.base[10*g +: 10])
          + 11'(descriptor.second_mask[g] ? descriptor.n_sd2 : descriptor.n_sd);
        tones_bad |= descriptor.seg_mask[g]
          && (ppdu_config.seg_tones[10*g +: 10] == 10'd0
              || tone_end > 11'(ppdu_config.seg_tones[10*g +: 10]));
      end
      info_most = 13'(descriptor.short_base) + 13'(descriptor.short_extra != 16'd0)
        + 13'(descriptor.rep_base) + 13'(descriptor.rep_extra != 16'd0);
      repeat_most = 12'(descriptor.rep_base) + 12'(descriptor.rep_extra != 16'd0);
      puncture_most = 12'(descriptor.punc_base) + 12'(descriptor.punc_extra != 16'd0);
      parity_bits = 12'(descriptor.cw_len) - 12'(descriptor.k_info);
      check_refuse[d] = format_bad || second_bad || tones_bad
        || info_most > 13'(descriptor.k_info)
        || repeat_most > 12'(REP_LLRS)
        || puncture_most >= parity_bits;
    end
    check_ppdu_bad = ppdu_config.n_sym == 10'd0 || ppdu_config.ru_enable == 4'd0;
  end

  // Find the segments the PPDU uses
  always_comb begin
    config_used = '0;
    for (int d = 0; d < RUS; d++) begin
      if (ppdu_config.ru_enable[d]) begin
        config_used |= desc_config[d].seg_mask;
      end
    end
  end

  // Copy the configuration after the START handshake
  // The check, the values used at start and the shadows load at the AXI edge
  // after the handshake, before the core takes the START, because an AXI
  // reset entered at that edge clears the registers. No other write can land
  // in between. A START that finds the core busy after that edge leaves them
  // to the running PPDU. The check stays on axi_aclk for its AXI cycle, and
  // the shadows load on clk at the second edge of the request.
  logic image_clock;

  rudp_clock_gate u_image_gate (
    .clk         (axi_aclk),
    .enable      ((start_request & ~busy_next) | rst),
    .test_enable (scan_en),
    .gated_clk   (image_clock)
  );

  always_ff @(posedge image_clock) begin
    image_ok <= !check_ppdu_bad && (ppdu_config.ru_enable & check_refuse) == 4'd0;
    image_first <= lowest_ru(ppdu_config.ru_enable);
    image_used <= config_used;
    image_enabled <= ppdu_config.ru_enable;
    image_single_symbol <= ppdu_config.n_sym == 10'd1;
  end

  rudp_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      ((start_request & start_request_q & ~busy_next) | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow_ppdu <= ppdu_config;
    shadow_desc <= desc_config;
  end

  // Take the start or abort
  assign start_accept = start_armed && !busy && drain == 3'd0 && image_ok;
  assign start_refuse = start_armed && (busy || (drain == 3'd0 && !image_ok));
  assign abort_now = abort_edge && busy;
  assign busy_next = start_accept || (busy && !abort_now && !ppdu_done);

  assign n_sym = shadow_ppdu.n_sym;
  assign seg_tones = shadow_ppdu.seg_tones;
  assign segment_used = used_mask;

  // Track status bits
  always_comb begin
    status_set = '0;
    status_set[ST_DONE] = ppdu_done;
    status_set[ST_OVERRUN] = |overrun;
    status_set[ST_CONFIG_ERR] = start_refuse;
    status_set[ST_FORMAT_ERR] = |format_error;
    status_set[ST_INCOMPLETE] = ppdu_done && unfinished != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      start_armed <= 1'b0;
      busy <= 1'b0;
      status_sticky <= '0;
      ppdu_clear <= 1'b0;
      ppdu_run <= 1'b0;
      used_mask <= '0;
    end else begin
      if (start_edge) begin
        start_pending <= 1'b1;
      end else if (start_accept || start_refuse) begin
        start_pending <= 1'b0;
      end
      start_armed <= start_pending && !start_accept && !start_refuse;
      busy <= busy_next;
      status_sticky <= (status_sticky & ~clear_edge) | status_set;
      ppdu_clear <= start_accept || abort_now;
      ppdu_run <= start_accept || (ppdu_run && !abort_now && !ppdu_done);
      if (start_accept) begin
        used_mask <= image_used;
      end
    end
  end

  assign core_status = {status_sticky, busy};

  // Count pipeline drain
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
    end else if (round_fire || op_fire) begin
      drain <= 3'(DRAIN_CYCLES);
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  // Find RUs still to take turns
  assign unfinished = ~ru_finished;
  assign later_rus = unfinished & (4'b1110 << work_ru);
  assign symbol_empty = ru_finished == 4'hf;

  // Wait for a closed symbol
  always_comb begin
    symbol_ready = 1'b1;
    symbol_loss = 1'b0;
    for (int g = 0; g < SEGMENTS; g++) begin
      if (used_mask[g]) begin
        symbol_ready &= copy_full[g][symbol[0]];
        symbol_loss |= copy_lost[g][symbol[0]];
      end
    end
    symbol_ready &= !copy_hold[symbol[0]];
  end

  assign copy_hold[0] = (release_soon && !release_soon_copy) || (release_late && !release_late_copy)
    || (release_valid && !release_copy);
  assign copy_hold[1] = (release_soon && release_soon_copy) || (release_late && release_late_copy)
    || (release_valid && release_copy);

  assign turn_start = phase == PHASE_READY && !symbol_empty && !abort_now
    && (in_symbol || symbol_ready);
  assign turn_over = turn_active && fill_empty
    && (work_done || (rounds_none && stream_piece));

  // Step the sequencer
  // Context preparation loads the RU, then sends codewords c and c + 1
  // through the parameter pipeline back to back, takes the record of c as it
  // leaves, finds the successor piece and finally steps off the start.
  assign first_ru = lowest_ru(unfinished);
  assign first_enabled = image_first;
  assign prep_move = prep_step <= 3'd1 || (prep_step == 3'd2 && param_wait == 2'd1)
    || (prep_step == 3'd3 && param_wait == 2'd0);
  assign release_idle = !release_soon && !release_late && !release_valid;
  assign symbol_close = (phase == PHASE_TURN && turn_over && later_rus == 4'd0)
    || (phase == PHASE_READY && symbol_empty && symbol_ready && release_idle);

  // An abort at the done edge finds the PPDU done and must not mask
  // STATUS.done. Its clear pulse is harmless, because the next start clears
  // the same state.
  assign ppdu_done = phase == PHASE_FINISH && drain == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      prep_step <= '0;
      prep_target <= '0;
      prep_save <= 1'b0;
      symbol <= '0;
      symbol_last <= 1'b0;
      in_symbol <= 1'b0;
      symbol_lost <= 1'b0;
      symbol_released <= 1'b0;
      last_turn <= 1'b0;
      turn_active <= 1'b0;
      release_late <= 1'b0;
      release_late_copy <= 1'b0;
      release_valid <= 1'b0;
      release_copy <= 1'b0;
    end else begin
      release_late <= release_soon;
      release_late_copy <= release_soon_copy;
      release_valid <= release_late;
      release_copy <= release_late_copy;
      if (abort_now) begin
        phase <= PHASE_IDLE;
        turn_active <= 1'b0;
        in_symbol <= 1'b0;
        release_late <= 1'b0;
        release_valid <= 1'b0;
      end else if (start_accept) begin
        phase <= PHASE_PREP;
        prep_step <= 3'd1;
        prep_target <= first_enabled;
        prep_save <= 1'b0;
        symbol <= '0;
        symbol_last <= image_single_symbol;
        in_symbol <= 1'b0;
        symbol_released <= 1'b0;
      end else begin
        case (phase)
          PHASE_PREP: begin
            if (prep_step == 3'd4) begin
              phase <= PHASE_READY;
              prep_step <= '0;
            end else if (prep_move) begin
              prep_step <= prep_step + 3'd1;
            end
          end
          PHASE_READY: begin
            if (turn_start) begin
              phase <= PHASE_TURN;
              turn_active <= 1'b1;
              last_turn <= later_rus == 4'd0;
              if (!in_symbol) begin
                in_symbol <= 1'b1;
                symbol_lost <= symbol_loss;
              end
            end
          end
          PHASE_TURN: begin
            if (turn_over) begin
              turn_active <= 1'b0;
            end
          end
          default: begin
          end
        endcase
        if (release_soon) begin
          symbol_released <= 1'b1;
        end
        // Move to the next RU or symbol
        if (phase == PHASE_TURN && turn_over && later_rus != 4'd0) begin
          phase <= PHASE_PREP;
          prep_step <= '0;
          prep_target <= lowest_ru(later_rus);
          prep_save <= 1'b1;
        end else if (symbol_close) begin
          in_symbol <= 1'b0;
          symbol_released <= 1'b0;
          if (!symbol_released && !release_soon) begin
            release_valid <= 1'b1;
            release_copy <= symbol[0];
          end
          if (symbol_last) begin
            phase <= PHASE_FINISH;
          end else begin
            symbol <= symbol + 10'd1;
            symbol_last <= symbol + 10'd2 == shadow_ppdu.n_sym;
            if (symbol_empty || first_ru == work_ru) begin
              phase <= PHASE_READY;
            end else begin
              phase <= PHASE_PREP;
              prep_step <= '0;
              prep_target <= first_ru;
              prep_save <= 1'b1;
            end
          end
        end
        if (ppdu_done) begin
          phase <= PHASE_IDLE;
        end
      end
    end
  end

  // Decide this cycle's issue
  // Every candidate below comes from registers, so dec_ready only gates the
  // final enables. A stream word takes min(48, piece left) once the window
  // holds that many, counting a round issued in the same cycle. When no round
  // of the turn is left to issue, the window holds the rest of the turn, and
  // a shorter word takes all of it.
  assign stream_piece = cursor.piece_class.stream;
  assign insert_piece = cursor.piece_class.insert || (cursor.piece_class.flush && !flush_block);
  assign presenting = cursor.piece_class.presented;

  assign round_cand = turn_active && turn.round_ok;
  assign enough = round_cand ? fill_covers_round : fill_covers;
  assign turn_dry = rounds_none || (rounds_one && round_cand);
  assign effective_empty = fill_empty && !round_cand;
  assign piece_ready = !piece_single || next_valid;

  assign take_full = turn_active && !work_done && stream_piece && enough && piece_ready;
  assign take_cut = turn_active && !work_done && stream_piece && !enough && turn_dry
    && !effective_empty;
  assign insert_word = turn_active && !work_done && insert_piece && piece_ready;
  assign drop_word = turn_active && work_done && !fill_empty;
  assign op_cand = take_full || take_cut || insert_word || drop_word;
  assign ends_piece = (take_full || insert_word) && piece_single;
  assign continues = (take_full || insert_word) && !piece_single;

  assign fire_ok = dec_ready && !abort_edge;
  assign round_fire = round_cand && fire_ok;
  assign op_fire = op_cand && fire_ok;

  assign cut_count = round_cand ? fill_round[5:0] : window_fill[5:0];
  assign drop_count = fill_full_word ? 6'd48 : window_fill[5:0];

  // Find the piece after the next one
  logic [3:0]      after_in_record;
  logic [3:0]      after_in_next;
  logic [3:0]      first_in_next;
  logic [2:0]      follow_kind;
  logic            follow_crosses;
  logic            follow_end;
  logic            follow_valid;
  piece_length_t   follow_length;
  logic [10:0]     follow_offset;

  assign after_in_record = piece_after(next_kind, piece_mask(record));
  assign after_in_next = piece_after(next_kind, piece_mask(next_record));
  assign first_in_next = piece_after(PIECE_START, piece_mask(next_record));

  always_comb begin
    follow_kind = next_kind;
    follow_crosses = 1'b0;
    follow_end = 1'b0;
    follow_valid = 1'b0;
    follow_length = piece_length(after_in_record[2:0], record);
    follow_offset = piece_position(after_in_record[2:0], record, work.k_info);
    // After a roll the record copy lags by a cycle, and the successor lies
    // in the next record either way.
    if (next_crosses || rolled) begin
      follow_kind = after_in_next[2:0];
      follow_valid = after_in_next[3];
      follow_length = piece_length(after_in_next[2:0], next_record);
      follow_offset = piece_position(after_in_next[2:0], next_record, work.k_info);
    end else if (after_in_record[3]) begin
      follow_kind = after_in_record[2:0];
      follow_valid = 1'b1;
    end else if (next_record_valid) begin
      follow_valid = 1'b1;
      if (next_record.exists) begin
        follow_kind = first_in_next[2:0];
        follow_crosses = 1'b1;
        follow_length = piece_length(first_in_next[2:0], next_record);
        follow_offset = piece_position(first_in_next[2:0], next_record, work.k_info);
      end else begin
        follow_end = 1'b1;
      end
    end
  end

  // Derive the RU constants
  // A proportional RU reads one unit of s LLRs per stream in each round, and
  // a turn has as many rounds as the RU has units in its segments.
  always_ff @(posedge clk) begin
    logic [4:0]  rank_llrs;
    logic [2:0]  ranks;
    logic [3:0]  unit_llrs;
    logic [12:0] units;
    logic        uneven;
    rank_llrs = work.two_streams ? {work.n_bpscs, 1'b0} : {1'b0, work.n_bpscs};
    ranks = 3'(work.seg_mask[0]) + 3'(work.seg_mask[1]) + 3'(work.seg_mask[2])
      + 3'(work.seg_mask[3]);
    unit_llrs = (work.n_bpscs == 4'd1) ? 4'd1 : {1'b0, work.n_bpscs[3:1]};
    units = '0;
    uneven = (work.second_mask & work.seg_mask) != 4'd0;
    for (int g = 0; g < SEGMENTS; g++) begin
      if (work.seg_mask[g]) begin
        units += 13'(work.second_mask[g] ? work.n_sd2 : work.n_sd);
        uneven |= work.ratio[2*g +: 2] != 2'd0;
      end
    end
    if (work.n_bpscs != 4'd1) begin
      units = units << 1;
    end
    if (!uneven) begin
      units = 13'(work.n_sd);
    end
    proportional <= uneven;
    if (uneven) begin
      round_size <= work.two_streams ? 7'(unit_llrs) << 1 : 7'(unit_llrs);
    end else begin
      case (ranks)
        3'd1: round_size <= 7'(rank_llrs);
        3'd2: round_size <= 7'(rank_llrs) << 1;
        3'd3: round_size <= 7'(rank_llrs) + (7'(rank_llrs) << 1);
        default: round_size <= 7'(rank_llrs) << 2;
      endcase
    end
    turn_rounds <= units;
    round_room <= 8'(WINDOW_LLRS) - 8'(round_size);
    single_round <= units == 13'd1;
    data_base <= work.k_info - work.short_base - work.rep_base;
    parity_base <= work.cw_len - work.k_info - work.punc_base;
    shortening_base <= work.k_info - work.short_base;
    puncturing_base <= work.cw_len - work.punc_base;
  end

  // Compute codeword parameters
  // Stage one compares the index with the EXTRA counts, stage two forms the
  // piece lengths and stage three measures them.
  always_ff @(posedge clk) begin
    param_short <= param_index < 17'(work.short_extra);
    param_punc <= param_index < 17'(work.punc_extra);
    param_rep <= param_index < 17'(work.rep_extra);
    param_exists <= param_index < 17'(work.n_cw);
    raw_exists <= param_exists;
    raw_repeat <= work.rep_base + 11'(param_rep);
    raw_shortening <= work.short_base + 11'(param_short);
    raw_puncturing <= work.punc_base + 11'(param_punc);
    raw_data <= data_base - 11'(param_short) - 11'(param_rep);
    raw_parity <= parity_base - 11'(param_punc);
    raw_shortening_position <= shortening_base - 11'(param_short);
    raw_puncturing_position <= puncturing_base - 11'(param_punc);
    next_record.exists <= raw_exists;
    next_record.repeat_bits <= measure(raw_repeat);
    next_record.data <= measure(raw_data);
    next_record.shortening <= measure(raw_shortening);
    next_record.parity <= measure(raw_parity);
    next_record.puncturing <= measure(raw_puncturing);
    next_record.shortening_position <= raw_shortening_position;
    next_record.puncturing_position <= raw_puncturing_position;
  end

  assign next_record_valid = param_wait == 2'd0;

  // Load, save and advance the piece cursor
  // Each cursor register takes either its value for an issue this cycle or
  // its value without one. Both are kept as nets, so synthesis leaves
  // dec_ready on the last mux instead of folding it into the decision.
  context_t        target_context;
  logic [10:0]     continue_left;
  logic [10:0]     after_continue;
  logic            refresh;

  assign target_context = saved[prep_target];
  assign continue_left = piece_left - 11'd48;
  assign after_continue = piece_left - 11'd96;
  assign refresh = phase == PHASE_READY;

  always_comb begin
    cursor_stay = cursor;
    cursor_stay.flush_block = 1'b0;
    cursor_stay.rolled = 1'b0;
    cursor_stay.cut_done = 1'b0;
    if (cursor.param_wait != 2'd0) begin
      cursor_stay.param_wait = cursor.param_wait - 2'd1;
    end
    if (start_accept) begin
      cursor_stay.work_done = 1'b0;
      cursor_stay.codeword = '0;
      cursor_stay.param_index = '0;
      cursor_stay.param_wait = 2'd3;
      cursor_stay.presented = 1'b0;
      cursor_stay.piece_kind = PIECE_START;
      cursor_stay.piece_class = classify(PIECE_START);
      cursor_stay.next_kind = PIECE_START;
      cursor_stay.next_crosses = 1'b0;
      cursor_stay.next_end = 1'b0;
      cursor_stay.next_valid = 1'b0;
    end else if (phase == PHASE_PREP) begin
      case (prep_step)
        3'd0: begin
          cursor_stay.work_done = 1'b0;
          cursor_stay.codeword = target_context.codeword;
          cursor_stay.param_index = 17'(target_context.codeword);
          cursor_stay.param_wait = 2'd3;
          cursor_stay.presented = target_context.presented;
          cursor_stay.piece_kind = target_context.kind;
          cursor_stay.piece_class = classify(target_context.kind);
          cursor_stay.piece_left = target_context.left;
          cursor_stay.piece_offset = target_context.position;
          cursor_stay.next_kind = target_context.kind;
          cursor_stay.next_crosses = 1'b0;
          cursor_stay.next_end = 1'b0;
          cursor_stay.next_valid = 1'b0;
        end
        3'd1: begin
          cursor_stay.param_index = cursor.param_index + 17'd1;
          cursor_stay.param_wait = 2'd3;
        end
        3'd3: begin
          if (prep_move) begin
            cursor_stay.next_kind = follow_kind;
            cursor_stay.next_crosses = follow_crosses;
            cursor_stay.next_end = follow_end;
            cursor_stay.next_valid = follow_valid;
            cursor_stay.next_length = follow_length;
            cursor_stay.next_offset = follow_offset;
          end
        end
        3'd4: begin
          if (cursor.piece_kind == PIECE_START) begin
            cursor_stay.piece_kind = cursor.next_kind;
            cursor_stay.piece_class = classify(cursor.next_kind);
            cursor_stay.piece_left = cursor.next_length.length;
            cursor_stay.piece_offset = cursor.next_offset;
            cursor_stay.next_kind = follow_kind;
            cursor_stay.next_crosses = follow_crosses;
            cursor_stay.next_end = follow_end;
            cursor_stay.next_valid = follow_valid;
            cursor_stay.next_length = follow_length;
            cursor_stay.next_offset = follow_offset;
          end
        end
        default: begin
        end
      endcase
    end else if (cursor.cut_done) begin
      // A cut word ends the turn, so the cursor takes its count one cycle
      // late, which keeps the sum of fill and round size off this update.
      cursor_stay.piece_left = cursor.piece_left - 11'(cursor.cut_taken);
      cursor_stay.piece_offset = cursor.piece_offset + 11'(cursor.cut_taken);
    end else if (refresh) begin
      cursor_stay.word_count = refresh_count;
      cursor_stay.word_count_after = (continue_left >= 11'd48) ? 6'd48 : continue_left[5:0];
      cursor_stay.piece_single = cursor.piece_left <= 11'd48;
    end
    // Fill in a successor that waited for the next codeword
    if (phase == PHASE_TURN && !cursor.next_valid && next_record_valid) begin
      cursor_stay.next_valid = 1'b1;
      if (next_record.exists) begin
        cursor_stay.next_kind = first_in_next[2:0];
        cursor_stay.next_crosses = 1'b1;
        cursor_stay.next_length = piece_length(first_in_next[2:0], next_record);
        cursor_stay.next_offset = piece_position(first_in_next[2:0], next_record, work.k_info);
      end else begin
        cursor_stay.next_end = 1'b1;
      end
    end

    cursor_go = cursor_stay;
    if (op_cand) begin
      cursor_go.flush_block = cursor.piece_class.repeat_bits && ends_piece;
      if (presenting) begin
        cursor_go.presented = 1'b1;
      end
      if (ends_piece) begin
        cursor_go.piece_kind = cursor.next_kind;
        cursor_go.piece_class = classify(cursor.next_kind);
        cursor_go.piece_left = cursor.next_length.length;
        cursor_go.piece_offset = cursor.next_offset;
        cursor_go.word_count = cursor.next_length.first_count;
        cursor_go.word_count_after = cursor.next_length.next_count;
        cursor_go.piece_single = cursor.next_length.single;
        cursor_go.next_kind = follow_kind;
        cursor_go.next_crosses = follow_crosses;
        cursor_go.next_end = follow_end;
        cursor_go.next_valid = follow_valid;
        cursor_go.next_length = follow_length;
        cursor_go.next_offset = follow_offset;
        if (cursor.next_end) begin
          cursor_go.work_done = 1'b1;
        end
        if (cursor.next_crosses) begin
          cursor_go.codeword = cursor.codeword + 16'd1;
          cursor_go.param_index = cursor.param_index + 17'd1;
          cursor_go.param_wait = 2'd3;
          cursor_go.presented = 1'b0;
          cursor_go.rolled = 1'b1;
        end
      end else if (continues) begin
        cursor_go.piece_left = continue_left;
        cursor_go.piece_offset = cursor.piece_offset + 11'd48;
        cursor_go.word_count = cursor.word_count_after;
        cursor_go.word_count_after = (after_continue >= 11'd48) ? 6'd48 : after_continue[5:0];
        cursor_go.piece_single = cursor.piece_left <= 11'd96;
      end else if (take_cut) begin
        cursor_go.cut_done = 1'b1;
        cursor_go.cut_taken = cut_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cursor <= '0;
      cursor.work_done <= 1'b1;
    end else if (fire_ok) begin
      cursor <= cursor_go;
    end else begin
      cursor <= cursor_stay;
    end
  end

  // Hold the RU contexts
  logic context_load;
  logic context_clock;

  assign context_load = start_accept || (phase == PHASE_PREP && prep_step == 3'd0);

  rudp_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load | rst),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    if (rst) begin
      saved <= '0;
      work_ru <= '0;
    end else if (start_accept) begin
      for (int d = 0; d < RUS; d++) begin
        saved[d].codeword <= '0;
        saved[d].kind <= PIECE_START;
        saved[d].presented <= 1'b0;
      end
      work_ru <= first_enabled;
    end else begin
      if (prep_save) begin
        saved[work_ru] <= '{codeword: codeword, kind: piece_kind, left: piece_left,
                            position: piece_offset, presented: presented};
      end
      work_ru <= prep_target;
    end
  end

  // Load the working descriptor
  always_ff @(posedge context_clock) begin
    work <= shadow_desc[start_accept ? first_enabled : prep_target];
  end

  // Mark finished RUs
  always_ff @(posedge clk) begin
    if (rst) begin
      ru_finished <= '1;
    end else if (start_accept) begin
      ru_finished <= ~image_enabled;
    end else if (phase == PHASE_TURN && work_done) begin
      ru_finished[work_ru] <= 1'b1;
    end
  end

  // Copy the codeword record
  logic record_load;
  logic record_clock;

  assign record_load = (phase == PHASE_PREP && prep_step == 3'd2 && prep_move) || rolled;

  rudp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record <= next_record;
  end

  // Count rounds and window fill
  // The fill after an issue is formed for each choice of round and word in
  // parallel with the choice itself. The fill plus one and two rounds is kept
  // in registers, so every compare follows at most one subtraction. Whether a
  // round may issue is kept as a flag too, since it selects among all of these.
  logic [9:0]   fill_base [2];
  logic [9:0]   fill_base_round [2];
  logic [9:0]   fill_base_rounds [2];
  logic [9:0]   fill_taken [2];
  logic [9:0]   fill_taken_round [2];
  logic [9:0]   fill_taken_rounds [2];
  fill_state_t  state_plain [2];
  fill_state_t  state_taken [2];
  logic [1:0]   covers_plain_keep;
  logic [1:0]   covers_plain_cont;
  logic [1:0]   covers_plain_next;
  logic [1:0]   covers_taken_cont;
  logic [1:0]   covers_taken_next;
  logic [1:0]   round_plain_keep;
  logic [1:0]   round_plain_cont;
  logic [1:0]   round_plain_next;
  logic [1:0]   round_taken_cont;
  logic [1:0]   round_taken_next;
  fill_state_t  state_issue;
  (* keep *) turn_t turn_stay;
  (* keep *) turn_t turn_go;
  logic [9:0]   round_issue;
  logic [9:0]   rounds_issue;
  logic         covers_issue;
  logic         covers_round_issue;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      fill_base[r] = r != 0 ? 10'(fill_round) : 10'(window_fill);
      fill_base_round[r] = r != 0 ? fill_two_rounds : 10'(fill_round);
      fill_base_rounds[r] = r != 0 ? fill_two_rounds + 10'(round_size) : fill_two_rounds;
      fill_taken[r] = fill_base[r] - 10'(word_count);
      fill_taken_round[r] = fill_base_round[r] - 10'(word_count);
      fill_taken_rounds[r] = fill_base_rounds[r] - 10'(word_count);
      state_plain[r] = assess_fill(9'(fill_base[r]), round_room);
      state_taken[r] = assess_fill(9'(fill_taken[r]), round_room);
      covers_plain_keep[r] = fill_base[r] >= 10'(word_count);
      covers_plain_cont[r] = fill_base[r] >= 10'(word_count_after);
      covers_plain_next[r] = fill_base[r] >= 10'(next_length.first_count);
      covers_taken_cont[r] = fill_taken[r] >= 10'(word_count_after);
      covers_taken_next[r] = fill_taken[r] >= 10'(next_length.first_count);
      round_plain_keep[r] = fill_base_round[r] >= 10'(word_count);
      round_plain_cont[r] = fill_base_round[r] >= 10'(word_count_after);
      round_plain_next[r] = fill_base_round[r] >= 10'(next_length.first_count);
      round_taken_cont[r] = fill_taken_round[r] >= 10'(word_count_after);
      round_taken_next[r] = fill_taken_round[r] >= 10'(next_length.first_count);
    end
  end

  always_comb begin
    int r;
    r = round_cand ? 1 : 0;
    state_issue = state_plain[r];
    round_issue = fill_base_round[r];
    rounds_issue = fill_base_rounds[r];
    covers_issue = covers_plain_keep[r];
    covers_round_issue = round_plain_keep[r];
    if (take_cut) begin
      state_issue = assess_fill(9'd0, round_room);
      round_issue = 10'(round_size);
      rounds_issue = 10'(round_size) << 1;
      covers_issue = 1'b0;
      covers_round_issue = 1'b0;
    end else if (drop_word) begin
      if (fill_full_word) begin
        state_issue = assess_fill(9'(window_fill) - 9'd48, round_room);
        round_issue = 10'(fill_round) - 10'd48;
        rounds_issue = fill_two_rounds - 10'd48;
      end else begin
        state_issue = assess_fill(9'd0, round_room);
        round_issue = 10'(round_size);
        rounds_issue = 10'(round_size) << 1;
      end
    end else if (take_full) begin
      state_issue = state_taken[r];
      round_issue = fill_taken_round[r];
      rounds_issue = fill_taken_rounds[r];
      covers_issue = ends_piece ? covers_taken_next[r] : covers_taken_cont[r];
      covers_round_issue = ends_piece ? round_taken_next[r] : round_taken_cont[r];
    end else if (insert_word) begin
      covers_issue = ends_piece ? covers_plain_next[r] : covers_plain_cont[r];
      covers_round_issue = ends_piece ? round_plain_next[r] : round_plain_cont[r];
    end
  end

  always_comb begin
    turn_stay = turn;
    if (turn_start) begin
      turn_stay.rounds_left = turn_rounds;
      turn_stay.rounds_none = 1'b0;
      turn_stay.rounds_one = single_round;
    end
    if (!turn_active) begin
      turn_stay.round_ok = turn_start;
      turn_stay.fill = '0;
      turn_stay.fill_round = 9'(round_size);
      turn_stay.fill_two_rounds = 10'(round_size) << 1;
      turn_stay.empty = 1'b1;
      turn_stay.full_word = 1'b0;
      turn_stay.covers = 1'b0;
      turn_stay.covers_round = 7'(refresh_count) <= round_size;
    end
    turn_go = turn_stay;
    if (turn_active) begin
      if (round_cand) begin
        turn_go.rounds_left = rounds_left - 13'd1;
        turn_go.rounds_none = rounds_one;
        turn_go.rounds_one = rounds_left == 13'd2;
      end
      turn_go.fill = state_issue.fill;
      turn_go.fill_round = round_issue[8:0];
      turn_go.fill_two_rounds = rounds_issue;
      turn_go.empty = state_issue.empty;
      turn_go.full_word = state_issue.full_word;
      turn_go.covers = covers_issue;
      turn_go.covers_round = covers_round_issue;
      turn_go.round_ok = state_issue.room && !turn_go.rounds_none && !cursor_go.work_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      turn.rounds_none <= 1'b1;
      turn.empty <= 1'b1;
    end else if (fire_ok) begin
      turn <= turn_go;
    end else begin
      turn <= turn_stay;
    end
  end

  // Schedule the copy release
  // The release follows the last round of the symbol by two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_soon <= 1'b0;
      release_soon_copy <= 1'b0;
    end else begin
      release_soon <= round_fire && rounds_one && last_turn;
      release_soon_copy <= symbol[0];
    end
  end

  // Drive the address generators
  assign segment_read = symbol_lost ? 4'd0 : work.seg_mask;
  assign turn_two_streams = work.two_streams;
  assign turn_copy = symbol[0];
  assign turn_base = work.base;
  assign turn_d_tm = work.d_tm;
  assign turn_rows = work.rows;
  assign turn_desc = work;
  assign turn_proportional = proportional;

  // Describe the candidate word
  always_comb begin
    case (piece_kind)
      PIECE_HOLD: word_next.kind = OP_HOLD;
      PIECE_SHORTEN: word_next.kind = OP_SHORTEN;
      PIECE_PUNCTURE: word_next.kind = OP_PUNCTURE;
      PIECE_REPEAT: word_next.kind = OP_COMBINE;
      PIECE_FLUSH: word_next.kind = OP_FLUSH;
      default: word_next.kind = OP_EMIT;
    endcase
    if (work_done) begin
      word_next.kind = OP_DROP;
    end
    word_next.count = take_cut ? cut_count : (drop_word ? drop_count : word_count);
    word_next.offset = piece_offset;
    word_next.tag = {work_ru, codeword};
    word_next.first = presenting && !presented && !work_done;
    word_next.last = presenting && ends_piece && (next_crosses || next_end);
    word_next.err = symbol_lost && stream_piece && !work_done;
  end

  // Load issue registers
  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      round_valid <= round_fire;
      op_valid <= op_fire;
    end
  end

  // Load the fields every cycle, since they count only with a valid
  always_ff @(posedge clk) begin
    round_llrs <= round_size;
    round_two_streams <= work.two_streams;
    round_n_bpscs <= work.n_bpscs;
    round_lost <= symbol_lost;
    {op_kind, op_count, op_offset, op_tag, op_first, op_last, op_err} <= word_next;
  end

endmodule
