// Codeword finisher

module rudp_cw_finisher
  import rudp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               op_valid,
  input  logic [2:0]                         op_kind,
  input  logic [5:0]                         op_count,
  input  logic [10:0]                        op_offset,
  input  logic [17:0]                        op_tag,
  input  logic                               op_first,
  input  logic                               op_last,
  input  logic                               op_err,
  input  logic [WORD_LLRS-1:0][LLR_BITS-1:0] head_llr,
  output logic                               dec_valid,
  output logic [WORD_LLRS-1:0][LLR_BITS-1:0] dec_llr,
  output logic [17:0]                        dec_tag,
  output logic [10:0]                        dec_offset,
  output logic [5:0]                         dec_count,
  output logic                               dec_first,
  output logic                               dec_last,
  output logic                               dec_err
);

  localparam logic [2:0] OP_EMIT = 3'd0;
  localparam logic [2:0] OP_HOLD = 3'd1;
  localparam logic [2:0] OP_COMBINE = 3'd2;
  localparam logic [2:0] OP_SHORTEN = 3'd4;
  localparam logic [2:0] OP_PUNCTURE = 3'd5;
  localparam logic [2:0] OP_FLUSH = 3'd6;
  localparam logic [LLR_BITS-1:0] LLR_MAX = {1'b0, {(LLR_BITS-1){1'b1}}};
  localparam int ROTATE_STAGES = $clog2(WORD_LLRS);
  localparam int GROUP_LANES = 4;
  localparam int GROUPS = WORD_LLRS / GROUP_LANES;

  typedef struct packed {
    logic [5:0]  count;
    logic [10:0] offset;
    logic [17:0] tag;
    logic        first;
    logic        last;
    logic        err;
  } word_fields_t;

  typedef struct packed {
    logic [2:0]   kind;
    word_fields_t word;
  } operation_t;

  function automatic logic [LLR_BITS-1:0] saturate_add(logic [LLR_BITS-1:0] left, logic [LLR_BITS-1:0] right);
    logic [LLR_BITS:0] sum;
    sum = {left[LLR_BITS-1], left} + {right[LLR_BITS-1], right};
    if (sum[LLR_BITS] != sum[LLR_BITS-1]) begin
      return {sum[LLR_BITS], {(LLR_BITS-1){~sum[LLR_BITS]}}};
    end
    return sum[LLR_BITS-1:0];
  endfunction

  // Delay the operation by three stages
  operation_t       operation;
  operation_t [3:1] operation_stage;
  logic [3:1]       valid_stage;
  operation_t       late;

  assign operation = '{kind: op_kind,
                       word: '{count: op_count, offset: op_offset, tag: op_tag,
                               first: op_first, last: op_last, err: op_err}};
  assign late = operation_stage[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:1], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    operation_stage <= {operation_stage[2:1], operation};
  end

  // Find the store lane span two stages ahead
  // Head LLR j of a hold or combine goes to store position offset + j, which
  // is lane (offset + j) mod 48 of the lower or upper half.
  logic [10:0] middle_offset;
  logic [5:0]  middle_count;
  logic [5:0]  span_start;
  logic [6:0]  span_end;
  logic        span_upper;

  assign middle_offset = operation_stage[2].word.offset;
  assign middle_count = operation_stage[2].word.count;

  always_ff @(posedge clk) begin
    span_upper <= middle_offset >= 11'(WORD_LLRS);
    if (middle_offset >= 11'(WORD_LLRS)) begin
      span_start <= 6'(middle_offset - 11'(WORD_LLRS));
      span_end <= 7'(middle_offset - 11'(WORD_LLRS) + 11'(middle_count));
    end else begin
      span_start <= middle_offset[5:0];
      span_end <= 7'(middle_offset + 11'(middle_count));
    end
  end

  // Decode the finisher stage one cycle ahead
  word_fields_t         finish;
  logic                 present;
  logic                 update;
  logic                 flush;
  logic                 restart;
  logic                 flush_upper;
  logic [1:0]           ru;

  always_ff @(posedge clk) begin
    if (rst) begin
      present <= 1'b0;
      update <= 1'b0;
    end else begin
      present <= valid_stage[3] && late.kind inside {OP_EMIT, OP_SHORTEN, OP_PUNCTURE, OP_FLUSH};
      update <= valid_stage[3] && late.kind inside {OP_HOLD, OP_COMBINE};
    end
  end

  always_ff @(posedge clk) begin
    finish <= late.word;
    flush <= late.kind == OP_FLUSH;
    restart <= late.kind == OP_HOLD && late.word.offset == '0;
    flush_upper <= late.word.offset >= 11'(WORD_LLRS);
    ru <= late.word.tag[17:16];
  end

  // Copy the rotator selects per lane group
  // With the largest stage first, stage b at lane v reaches only lanes v to
  // v + 2^b - 1. A group's copy is cleared when none of those lanes is
  // written, so the copies stay distinct in synthesis and each drives few
  // loads. Written lanes are counted past 48 where the span wraps.
  logic [GROUPS-1:0][ROTATE_STAGES-1:0] rotate_select;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int b = 0; b < ROTATE_STAGES; b++) begin
        int first;
        int reach;
        first = group * GROUP_LANES;
        reach = first + GROUP_LANES + 2 ** b - 1;
        rotate_select[group][b] <= span_start[b]
          && ((first < int'(span_end) && int'(span_start) < reach)
              || (first + WORD_LLRS < int'(span_end) && int'(span_start) < reach + WORD_LLRS));
      end
    end
  end

  // Mark the store lanes written in each half
  // The RU and the combine flag are kept per lane and cleared on lanes not
  // written, again to keep each copy distinct and its fanout small.
  logic                      lane_clk;
  logic [REP_LLRS-1:0]       lane_write;
  logic [WORD_LLRS-1:0][1:0] lane_store_ru;
  logic [WORD_LLRS-1:0]      lane_combine;

  rudp_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      ((valid_stage[3] && late.kind inside {OP_HOLD, OP_COMBINE}) | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int u = 0; u < WORD_LLRS; u++) begin
      logic wrapped;
      logic written;
      wrapped = u < int'(span_start);
      written = wrapped ? u + WORD_LLRS < int'(span_end) : u < int'(span_end);
      lane_write[u] <= written && !wrapped && !span_upper;
      lane_write[WORD_LLRS+u] <= written && (wrapped || span_upper);
      lane_store_ru[u] <= written ? late.word.tag[17:16] : 2'd0;
      lane_combine[u] <= written && late.kind == OP_COMBINE;
    end
  end

  // Check the store ranges
  always_ff @(posedge clk) begin
    if (!rst && valid_stage[3] && late.kind == OP_FLUSH) begin
      assert (late.word.offset == '0 || late.word.offset == 11'(WORD_LLRS))
        else $error("flush word at offset %0d", late.word.offset);
    end
    if (!rst && valid_stage[3] && late.kind inside {OP_HOLD, OP_COMBINE}) begin
      assert (late.word.offset + 11'(late.word.count) <= 11'(REP_LLRS))
        else $error("store write past %0d at offset %0d", REP_LLRS, late.word.offset);
    end
  end

  // Decode the word source per lane
  // Every lane has its own source flags and store select, cleared past the
  // count, so no single register drives the whole word.
  logic [WORD_LLRS-1:0]      lane_emit;
  logic [WORD_LLRS-1:0]      lane_shorten;
  logic [WORD_LLRS-1:0]      lane_flush;
  logic [WORD_LLRS-1:0][1:0] lane_ru;
  logic [WORD_LLRS-1:0]      lane_upper;

  always_ff @(posedge clk) begin
    for (int j = 0; j < WORD_LLRS; j++) begin
      lane_emit[j] <= late.kind == OP_EMIT && j < int'(late.word.count);
      lane_shorten[j] <= late.kind == OP_SHORTEN && j < int'(late.word.count);
      lane_flush[j] <= late.kind == OP_FLUSH && j < int'(late.word.count);
      lane_ru[j] <= (late.kind == OP_FLUSH && j < int'(late.word.count)) ? late.word.tag[17:16] : 2'd0;
      lane_upper[j] <= late.kind == OP_FLUSH && j < int'(late.word.count) && late.word.offset >= 11'(WORD_LLRS);
    end
  end

  // Select the word source
  logic [REP_LLRS-1:0][LLR_BITS-1:0]  store [RUS];
  logic [RUS-1:0][1:0]                store_err;
  logic [WORD_LLRS-1:0][LLR_BITS-1:0] word;

  always_comb begin
    for (int j = 0; j < WORD_LLRS; j++) begin
      if (lane_emit[j]) begin
        word[j] = head_llr[j];
      end else if (lane_flush[j]) begin
        word[j] = store[lane_ru[j]][lane_upper[j] ? WORD_LLRS + j : j];
      end else if (lane_shorten[j]) begin
        word[j] = LLR_MAX;
      end else begin
        word[j] = '0;
      end
    end
  end

  // Load the decoder port registers
  logic port_clk;

  rudp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (present | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= present;
    end
  end

  always_ff @(posedge port_clk) begin
    dec_llr <= word;
    dec_tag <= finish.tag;
    dec_offset <= finish.offset;
    dec_count <= finish.count;
    dec_first <= finish.first;
    dec_last <= finish.last;
    dec_err <= flush ? store_err[ru][flush_upper] : finish.err;
  end

  // Rotate the head to its store lanes
  logic [WORD_LLRS-1:0][LLR_BITS-1:0] rotate_level [ROTATE_STAGES+1];

  always_comb begin
    rotate_level[0] = head_llr;
    for (int s = 0; s < ROTATE_STAGES; s++) begin
      for (int u = 0; u < WORD_LLRS; u++) begin
        int b;
        b = ROTATE_STAGES - 1 - s;
        rotate_level[s+1][u] = rotate_select[u/GROUP_LANES][b]
                             ? rotate_level[s][(u + WORD_LLRS - 2 ** b) % WORD_LLRS]
                             : rotate_level[s][u];
      end
    end
  end

  // Capture the store update
  logic                               update_clk;
  logic [RUS-1:0]                     update_enable;
  logic [WORD_LLRS-1:0][LLR_BITS-1:0] update_llr;
  logic [REP_LLRS-1:0]                update_write;
  logic [WORD_LLRS-1:0][1:0]          update_ru;
  logic [WORD_LLRS-1:0]               update_combine;
  logic                               update_restart;
  logic                               update_err;
  logic [1:0]                         update_half;

  rudp_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update | rst),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      update_enable <= '0;
    end else begin
      for (int r = 0; r < RUS; r++) begin
        update_enable[r] <= update && ru == 2'(r);
      end
    end
  end

  always_ff @(posedge update_clk) begin
    update_llr <= rotate_level[ROTATE_STAGES];
    update_write <= lane_write;
    update_ru <= lane_store_ru;
    update_combine <= lane_combine;
    update_restart <= restart;
    update_err <= finish.err;
    update_half <= {|lane_write[REP_LLRS-1:WORD_LLRS], |lane_write[WORD_LLRS-1:0]};
  end

  // Form held or combined values
  logic [REP_LLRS-1:0][LLR_BITS-1:0] store_value;

  always_comb begin
    for (int i = 0; i < REP_LLRS; i++) begin
      store_value[i] = update_combine[i%WORD_LLRS]
                     ? saturate_add(store[update_ru[i%WORD_LLRS]][i], update_llr[i%WORD_LLRS])
                     : update_llr[i%WORD_LLRS];
    end
  end

  // Update the repetition store, one clock gate per RU
  for (genvar r = 0; r < RUS; r++) begin : g_store
    logic                              store_clk;
    logic [REP_LLRS-1:0][LLR_BITS-1:0] llr;

    rudp_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (update_enable[r] | rst),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      for (int i = 0; i < REP_LLRS; i++) begin
        if (update_write[i]) begin
          llr[i] <= store_value[i];
        end
      end
    end

    assign store[r] = llr;
  end

  // Track the error flags per RU and store half
  // Each flush word reads one half, so a lost symbol flags only the half
  // that its hold or combine word wrote. The hold at offset 0 clears both.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_err <= '0;
    end else begin
      for (int r = 0; r < RUS; r++) begin
        for (int h = 0; h < 2; h++) begin
          if (update_enable[r]) begin
            store_err[r][h] <= (store_err[r][h] && !update_restart) || (update_err && update_half[h]);
          end
        end
      end
    end
  end

endmodule
