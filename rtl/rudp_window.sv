// LLR window

module rudp_window
  import rudp_pkg::*;
#(
  parameter int WINDOW_LLRS = 192
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                clear,
  input  logic                                round_valid,
  input  logic [6:0]                          round_llrs,
  input  logic                                op_valid,
  input  logic [2:0]                          op_kind,
  input  logic [5:0]                          op_count,
  input  logic [ROUND_LLRS-1:0][LLR_BITS-1:0] append_llr,
  output logic [WORD_LLRS-1:0][LLR_BITS-1:0]  head_llr
);

  localparam logic [2:0] OP_DROP = 3'd3;
  localparam int POSITION_BITS = $clog2(WINDOW_LLRS + 1);
  localparam int TAKE_STAGES = 6;
  localparam int PLACE_STAGES = POSITION_BITS;
  localparam int GROUP_SLOTS = 8;
  localparam int GROUPS = (WINDOW_LLRS + GROUP_SLOTS - 1) / GROUP_SLOTS;

  // Count LLRs added and taken per issue
  logic [6:0]        added;
  logic [5:0]        take;
  logic signed [8:0] change;

  assign added = round_valid ? round_llrs : 7'd0;
  assign take = (op_valid && op_kind <= OP_DROP) ? op_count : 6'd0;
  assign change = signed'({2'b00, added}) - signed'({3'b000, take});

  // Delay to the finisher stage
  logic [4:1][5:0] take_stage;
  logic [3:1]      append_stage;
  logic [3:1][8:0] change_stage;
  logic            window_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_stage <= '0;
      append_stage <= '0;
      change_stage <= '0;
      window_load <= 1'b0;
    end else begin
      take_stage <= {take_stage[3:1], take};
      append_stage <= {append_stage[2:1], round_valid};
      change_stage <= {change_stage[2:1], change};
      window_load <= append_stage[2] || take_stage[3] != 6'd0;
    end
  end

  // Empty the window once nothing is in flight
  // An abort clears while its last rounds and words still drain, so the
  // clear waits for them instead of acting at once.
  logic clear_pending;
  logic drained;
  logic empty_now;

  assign drained = !round_valid && take == '0 && append_stage == '0 && take_stage == '0;
  assign empty_now = (clear || clear_pending) && drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= (clear || clear_pending) && !drained;
    end
  end

  // Precompute the append position and keep mask
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] position_next;
  logic [WINDOW_LLRS-1:0]   keep;

  assign position_next = empty_now
                       ? '0
                       : POSITION_BITS'(signed'({1'b0, position}) + signed'(change_stage[3]));

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      keep <= '0;
    end else begin
      position <= position_next;
      for (int i = 0; i < WINDOW_LLRS; i++) begin
        keep[i] <= i < int'(position_next);
      end
    end
  end

  // Copy the shifter selects per slot group
  // Each group keeps its own copy, cleared when no kept or appended slot
  // depends on the group's muxes, so the copies stay distinct in synthesis
  // and each drives few loads. The shifters apply their largest stage first,
  // which bounds how far a mux at one slot can reach.
  logic [GROUPS-1:0][TAKE_STAGES-1:0]  take_select;
  logic [GROUPS-1:0][PLACE_STAGES-1:0] place_select;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int b = 0; b < TAKE_STAGES; b++) begin
        take_select[group][b] <= take_stage[3][b]
          && group * GROUP_SLOTS - 2 ** b + 1 < int'(position_next);
      end
      for (int b = 0; b < PLACE_STAGES; b++) begin
        place_select[group][b] <= position_next[b]
          && group * GROUP_SLOTS <= int'(position_next) + ROUND_LLRS - 1
          && group * GROUP_SLOTS + GROUP_SLOTS - 1 + 2 ** b - 1 >= int'(position_next);
      end
    end
  end

  // Shift out the taken LLRs
  logic [WINDOW_LLRS-1:0][LLR_BITS-1:0] window;
  logic [WINDOW_LLRS-1:0][LLR_BITS-1:0] take_level [TAKE_STAGES+1];

  always_comb begin
    take_level[0] = window;
    for (int s = 0; s < TAKE_STAGES; s++) begin
      for (int i = 0; i < WINDOW_LLRS; i++) begin
        int b;
        b = TAKE_STAGES - 1 - s;
        if (!take_select[i/GROUP_SLOTS][b]) begin
          take_level[s+1][i] = take_level[s][i];
        end else if (i + 2 ** b < WINDOW_LLRS) begin
          take_level[s+1][i] = take_level[s][i+2**b];
        end else begin
          take_level[s+1][i] = '0;
        end
      end
    end
  end

  // Move the round to the append position
  logic [WINDOW_LLRS-1:0][LLR_BITS-1:0] place_level [PLACE_STAGES+1];

  always_comb begin
    for (int i = 0; i < WINDOW_LLRS; i++) begin
      place_level[0][i] = (i < ROUND_LLRS) ? append_llr[i] : '0;
    end
    for (int s = 0; s < PLACE_STAGES; s++) begin
      for (int i = 0; i < WINDOW_LLRS; i++) begin
        int b;
        b = PLACE_STAGES - 1 - s;
        if (!place_select[i/GROUP_SLOTS][b]) begin
          place_level[s+1][i] = place_level[s][i];
        end else if (i >= 2 ** b) begin
          place_level[s+1][i] = place_level[s][i-2**b];
        end else begin
          place_level[s+1][i] = '0;
        end
      end
    end
  end

  // Load the window slots when LLRs move
  logic window_clk;

  rudp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < WINDOW_LLRS; i++) begin
      window[i] <= keep[i] ? take_level[TAKE_STAGES][i] : place_level[PLACE_STAGES][i];
    end
  end

  assign head_llr = window[WORD_LLRS-1:0];

endmodule
