// Scan shift test of the laid-out Batken-RUDP

`timescale 1ns/1ps

// Flop models
// These replace the kit's flop models, whose outputs follow the clock by delta
// cycles only. In a zero-delay netlist a flop behind a deeper clock tree would
// then take its neighbour's new value. The Liberty function is kept, with the
// update made by a nonblocking assignment.
`define RUDP_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define RUDP_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`RUDP_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`RUDP_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`RUDP_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`RUDP_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`RUDP_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`RUDP_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`RUDP_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`RUDP_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`RUDP_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`RUDP_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`RUDP_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`RUDP_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`RUDP_FLOP(DFFHQNx1_ASAP7_75t_L)
`RUDP_FLOP(DFFHQNx1_ASAP7_75t_R)
`RUDP_FLOP(DFFHQNx1_ASAP7_75t_SL)
`RUDP_FLOP(DFFHQNx2_ASAP7_75t_L)
`RUDP_FLOP(DFFHQNx2_ASAP7_75t_R)
`RUDP_FLOP(DFFHQNx2_ASAP7_75t_SL)
`RUDP_FLOP(DFFHQNx3_ASAP7_75t_L)
`RUDP_FLOP(DFFHQNx3_ASAP7_75t_R)
`RUDP_FLOP(DFFHQNx3_ASAP7_75t_SL)

module rudp_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN_CYCLES = 64;
  localparam int FLOP_REPORTS = 3;

  // Shift mode, resets held inactive
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Functional inputs held low
  logic [119:0] seg_llr = '0;
  logic seg_bit = 1'b0;
  logic [11:0] axi_address = '0;
  logic [31:0] axi_data = '0;
  logic [3:0] axi_strobe = '0;

  // Functional outputs left open
  wire dec_valid;
  wire [239:0] dec_llr;
  wire [17:0] dec_tag;
  wire [10:0] dec_offset;
  wire [5:0] dec_count;
  wire dec_first;
  wire dec_last;
  wire dec_err;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;

  rudp dut (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .seg0_valid(seg_bit),
    .seg0_first(seg_bit),
    .seg0_llr(seg_llr),
    .seg1_valid(seg_bit),
    .seg1_first(seg_bit),
    .seg1_llr(seg_llr),
    .seg2_valid(seg_bit),
    .seg2_first(seg_bit),
    .seg2_llr(seg_llr),
    .seg3_valid(seg_bit),
    .seg3_first(seg_bit),
    .seg3_llr(seg_llr),
    .dec_valid(dec_valid),
    .dec_ready(seg_bit),
    .dec_llr(dec_llr),
    .dec_tag(dec_tag),
    .dec_offset(dec_offset),
    .dec_count(dec_count),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_err(dec_err),
    .s_axi_awvalid(seg_bit),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(axi_address),
    .s_axi_wvalid(seg_bit),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(axi_data),
    .s_axi_wstrb(axi_strobe),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(seg_bit),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(seg_bit),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(axi_address),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(seg_bit),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths and flop probes, generated from the chain list
  `include "scan_chains.svh"

  logic [15:0] stimulus [];
  logic [15:0] observed [];
  int cycles;
  int flop_errors [CHAINS];
  int flop_first [CHAINS];
  string flop_first_name [CHAINS];

  // Pick one chain's bit of a cycle
  // Icarus takes no bit select on an element of a dynamic array, hence the copy.
  // Its $isunknown also reads 1 on any function result, so callers test a variable.
  function automatic logic input_bit(input int n, input int chain);
    logic [15:0] word;
    word = stimulus[n];
    return word[chain];
  endfunction

  function automatic logic output_bit(input int n, input int chain);
    logic [15:0] word;
    word = observed[n];
    return word[chain];
  endfunction

  // Draw the next word of a 32-bit xorshift sequence
  function automatic logic [31:0] next_word(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Compare one flop with the value shifted into it
  // After the last edge, position k holds the input driven k cycles before
  // the last one, inverted once per stage passed.
  task automatic check_flop(input int chain, input int position, input logic value, input string name);
    logic expected;
    expected = input_bit(cycles - 1 - position, chain) ^ ((position + 1) % 2);
    if (value !== expected) begin
      if (flop_errors[chain] == 0) begin
        flop_first[chain] = position;
        flop_first_name[chain] = name;
      end
      if (flop_errors[chain] < FLOP_REPORTS)
        $display("    chain %0d position %0d %s holds %b, expected %b", chain, position, name, value, expected);
      flop_errors[chain]++;
    end
  endtask

  // Look for the input, delay and polarity that the output follows
  task automatic explain(input int chain);
    int zeros;
    int ones;
    int unknown;
    int compared;
    bit match;
    logic value;
    int source;
    string polarity;
    zeros = 0;
    ones = 0;
    unknown = 0;
    for (int n = 0; n < cycles; n++) begin
      if (output_bit(n, chain) === 1'b0)
        zeros++;
      else if (output_bit(n, chain) === 1'b1)
        ones++;
      else
        unknown++;
    end
    $display("    scan_out[%0d] read 0 %0d times, 1 %0d times, X or Z %0d times in %0d cycles",
             chain, zeros, ones, unknown, cycles);
    if (zeros + ones < MARGIN_CYCLES / 2)
      return;
    for (int offset = 0; offset < CHAINS; offset++)
      for (int delay = 0; delay + MARGIN_CYCLES / 2 <= cycles; delay++)
        for (int invert = 0; invert < 2; invert++) begin
          source = (chain + offset) % CHAINS;
          match = 1'b1;
          compared = 0;
          for (int n = delay; n < cycles && match; n++) begin
            value = output_bit(n, chain);
            if (!$isunknown(value)) begin
              match = value === (input_bit(n - delay, source) ^ invert[0]);
              compared++;
            end
          end
          if (match && compared >= MARGIN_CYCLES / 2) begin
            polarity = invert ? " and inverted" : "";
            $display("    scan_out[%0d] follows scan_in[%0d] delayed by %0d cycles%s, apart from X or Z",
                     chain, source, delay, polarity);
            return;
          end
        end
    $display("    scan_out[%0d] follows no delayed scan_in", chain);
  endtask

  // Shift
  initial begin
    logic [31:0] state;
    int longest;
    int failures;
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
    cycles = longest + MARGIN_CYCLES;
    stimulus = new[cycles];
    observed = new[cycles];
    for (int n = 0; n < cycles; n++) begin
      state = next_word(state);
      stimulus[n] = state[31:16];
    end
    $display("shifting %0d cycles, longest chain %0d flops, seed %0d", cycles, longest, seed);
    $fflush();

    // Sample scan_out, then drive scan_in, ahead of each common rising edge
    for (int n = 0; n < cycles; n++) begin
      #(PERIOD_NS / 4);
      observed[n] = scan_out;
      scan_in = stimulus[n];
      #(PERIOD_NS / 4);
      clk = 1'b1;
      axi_aclk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      axi_aclk = 1'b0;
      if ((n + 1) % 200 == 0) begin
        $display("  cycle %0d of %0d", n + 1, cycles);
        $fflush();
      end
    end
    #(PERIOD_NS / 4);

    // Check every flop
    $display("checking the flops");
    foreach (flop_errors[chain]) begin
      flop_errors[chain] = 0;
      flop_first[chain] = -1;
    end
    check_flops();

    // Check every output
    $display("checking the chain outputs");
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int unknown;
      int unknown_at_one;
      int first;
      logic expected;
      logic value;
      length = chain_length(chain);
      wrong = 0;
      unknown = 0;
      unknown_at_one = 0;
      first = -1;
      for (int n = length; n < cycles; n++) begin
        expected = length == 0 ? 1'b0 : input_bit(n - length, chain) ^ length[0];
        value = output_bit(n, chain);
        if (value !== expected) begin
          if (first < 0)
            first = n;
          if ($isunknown(value)) begin
            unknown++;
            unknown_at_one += expected;
          end else
            wrong++;
        end
      end
      if (wrong == 0 && unknown == 0 && flop_errors[chain] == 0) begin
        if (length == 0)
          $display("PASS chain %0d unused, scan_out[%0d] constant 0", chain, chain);
        else
          $display("PASS chain %0d length %0d", chain, length);
      end else begin
        failures++;
        $display("FAIL chain %0d length %0d, %0d of %0d outputs wrong, %0d X or Z, first at cycle %0d, %0d flops wrong",
                 chain, length, wrong, cycles - length, unknown, first, flop_errors[chain]);
        if (unknown > 0)
          $display("    X or Z read %0d times where 1 was due and %0d times where 0 was due",
                   unknown_at_one, unknown - unknown_at_one);
        if (flop_errors[chain] > 0)
          $display("    first wrong flop at position %0d, %s", flop_first[chain], flop_first_name[chain]);
        if (wrong > 0 || unknown > 0)
          explain(chain);
      end
      $fflush();
    end

    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
