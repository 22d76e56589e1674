// Batken-RUDP top-level testbench

`timescale 1ns/1ps

module rudp_tb;

  // Case storage sizes
  localparam int META_WORDS = 11;
  localparam int CFG_MAX = 128;
  localparam int TONE_MAX = 8192;
  localparam int EXPECT_MAX = 8192;
  localparam int SYMBOL_MAX = 128;

  // Interface limits
  localparam int SKID_WORDS = 6;
  localparam int ABORT_WORDS = 5;
  localparam int WRITE_PATH = 4;
  localparam int LATENCY_LIMIT = 6;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int START_GAP = 8;
  localparam int AXI_TIMEOUT = 512;
  localparam int ERROR_PRINTS = 30;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_EN = 12'h00C;
  localparam logic [11:0] PPDU = 12'h010;
  localparam logic [11:0] SEG_TONES01 = 12'h014;
  localparam logic [11:0] SEG_TONES23 = 12'h018;
  localparam logic [5:0] RU_CFG = 6'h00;
  localparam logic [5:0] TONE_MAP = 6'h04;
  localparam logic [5:0] BASE01 = 6'h08;
  localparam logic [5:0] BASE23 = 6'h0C;
  localparam logic [5:0] LDPC = 6'h10;
  localparam logic [5:0] N_CW = 6'h14;
  localparam logic [5:0] SHORT = 6'h18;
  localparam logic [5:0] PUNC = 6'h1C;
  localparam logic [5:0] REP = 6'h20;
  localparam logic [5:0] TONE_MAP2 = 6'h24;
  localparam logic [31:0] ID_VALUE = 32'h52554450;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Status bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int OVERRUN = 2;
  localparam int CONFIG_ERR = 3;
  localparam int FORMAT_ERR = 4;
  localparam int INCOMPLETE = 5;
  localparam logic [31:0] STICKY = 32'h3E;

  // Decoder ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_SKID = 2;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  // Segment ports
  logic [3:0] seg_valid = 4'b0;
  logic [3:0] seg_first = 4'b0;
  logic [119:0] seg_llr [4];

  // Decoder port
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [239:0] dec_llr;
  logic [17:0] dec_tag;
  logic [10:0] dec_offset;
  logic [5:0] dec_count;
  logic dec_first;
  logic dec_last;
  logic dec_err;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'h0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0] s_axi_wstrb = 4'h0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Interrupt and test
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  rudp dut (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .seg0_valid(seg_valid[0]),
    .seg0_first(seg_first[0]),
    .seg0_llr(seg_llr[0]),
    .seg1_valid(seg_valid[1]),
    .seg1_first(seg_first[1]),
    .seg1_llr(seg_llr[1]),
    .seg2_valid(seg_valid[2]),
    .seg2_first(seg_first[2]),
    .seg2_llr(seg_llr[2]),
    .seg3_valid(seg_valid[3]),
    .seg3_first(seg_first[3]),
    .seg3_llr(seg_llr[3]),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_llr(dec_llr),
    .dec_tag(dec_tag),
    .dec_offset(dec_offset),
    .dec_count(dec_count),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_err(dec_err),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int errors = 0;
  bit test_ran = 1'b0;
  bit bench_finished = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  logic [31:0] random_state = 32'h2545F491;

  // Case data
  string case_name = "";
  logic [31:0] meta [META_WORDS];
  logic [47:0] cfg_lines [CFG_MAX];
  logic [123:0] tones0 [TONE_MAX];
  logic [123:0] tones1 [TONE_MAX];
  logic [123:0] tones2 [TONE_MAX];
  logic [123:0] tones3 [TONE_MAX];
  logic [279:0] expect_words [EXPECT_MAX];
  int cfg_count = 0;
  int tone_count [4];
  int expect_count = 0;
  int symbol_count = 0;
  int symbol_start [4][SYMBOL_MAX];
  int symbol_end [4][SYMBOL_MAX];
  longint symbol_close [SYMBOL_MAX];
  longint symbol_opened [SYMBOL_MAX];
  logic [31:0] lost_mask = 32'h0;
  int symbol1_first = 0;
  int symbol1_last = 0;
  int symbol0_words = 0;

  // Case configuration as written by cfg.hex
  logic [3:0] ru_enable = 4'h0;
  logic [3:0] used_segments = 4'h0;
  int first_ru = 0;
  int rounds_per_symbol = 0;
  bit two_streams = 1'b0;
  bit incomplete_expected = 1'b0;

  // Checker state
  bit case_active = 1'b0;
  bit compare_words = 1'b1;
  int word_index = 0;
  longint word_edge [EXPECT_MAX];
  longint case_end_edge = 64'h7FFF_FFFF_FFFF_FFFF;
  longint abort_edge = 64'h7FFF_FFFF_FFFF_FFFF;
  int words_after_abort = 0;
  int ready_low_words = 0;
  int ready_falls = 0;
  int ready_low_edges = 0;
  int most_words_low = 0;
  int most_skid_fill = 0;
  bit ready_was_high = 1'b0;
  bit core_armed = 1'b0;
  bit axi_armed = 1'b0;
  logic [2:0] core_pin_history = 3'b111;
  logic [2:0] axi_pin_history = 3'b111;

  // Decoder model state
  int ready_mode = READY_LOW;
  int skid_fill = 0;
  bit decoder_stall = 1'b0;
  int stall_enter = 0;
  int stall_leave = 100;
  int pause_percent = 0;

  // Segment driver state
  bit stop_tones = 1'b0;
  bit sender_running = 1'b0;

  // AXI monitor state
  int outstanding_writes = 0;
  int outstanding_reads = 0;
  bit response_held = 1'b0;
  logic [1:0] held_bresp = 2'b00;
  bit read_held = 1'b0;
  logic [31:0] held_rdata = 32'h0;
  logic [1:0] held_rresp = 2'b00;

  // Register model, one word per 4-byte address
  logic [31:0] register_model [1024];

  // Latency results
  int page_latency [4][2][2];
  bit page_measured [4][2][2];

  // Reporting

  function automatic void fail(input string message);
    errors++;
    if (bench_finished)
      return;
    if (errors <= ERROR_PRINTS)
      $display("ERROR [%0d] %s", cycle, message);
    else if (errors == ERROR_PRINTS + 1)
      $display("ERROR [%0d] further errors are counted but not printed", cycle);
  endfunction

  function automatic void note(input string message);
    if (!bench_finished)
      $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  task automatic finish_bench();
    if (!test_ran)
      fail($sformatf("test %s did not run", test_name));
    bench_finished = 1'b1;
    if (errors == 0) begin
      $display("[%0d] %s: finished", cycle, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %s: %0d errors", cycle, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // Random numbers (xorshift, seeded by +seed)

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Clocks, with axi_aclk rising on every second clk rising edge

  real period_ns = 0.8333;
  real high_ns = 0.417;
  real low_ns = 0.416;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      axi_aclk = ~axi_aclk;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end

  // Reset pin history, so outputs are judged only once a reset has acted.
  // The pin passes two synchronizer flops, so an edge sees the logic in
  // reset when the pin was sampled low three edges before. Test mode
  // bypasses them, and the edge that samples the pin low sees it.
  wire core_quiet = test_mode ? !rst_n : !core_pin_history[2];
  wire axi_quiet = test_mode ? !axi_aresetn : !axi_pin_history[2];

  always @(posedge clk)
    core_pin_history <= {core_pin_history[1:0], rst_n};

  always @(posedge axi_aclk)
    axi_pin_history <= {axi_pin_history[1:0], axi_aresetn};

  // Word checker

  function automatic string word_text(input logic [279:0] word);
    return $sformatf("err %0d last %0d first %0d count %0d offset %0d tag %0d:%0d llr %060h",
                     word[277], word[276], word[275], word[274:269], word[268:258],
                     word[257:256], word[255:240], word[239:0]);
  endfunction

  task automatic accept_word();
    logic [279:0] got;
    logic [279:0] expected;
    got = {2'b00, dec_err, dec_last, dec_first, dec_count, dec_offset, dec_tag, dec_llr};
    if (!case_active || cycle > case_end_edge) begin
      fail($sformatf("unexpected word while no case runs: %s", word_text(got)));
      return;
    end
    if (!compare_words) begin
      word_index++;
      return;
    end
    if (word_index >= expect_count) begin
      fail($sformatf("%s: word %0d beyond the %0d expected: %s", case_name, word_index,
                     expect_count, word_text(got)));
      word_index++;
      return;
    end
    expected = expect_words[word_index];
    if (got !== expected) begin
      fail($sformatf("%s: word %0d differs", case_name, word_index));
      if (errors <= ERROR_PRINTS) begin
        $display("  expected %s", word_text(expected));
        $display("  got      %s", word_text(got));
      end
    end
    if (dec_count == 0 || dec_count > 48)
      fail($sformatf("%s: word %0d has count %0d", case_name, word_index, dec_count));
    else if ((dec_llr >> (5 * int'(dec_count))) != 240'h0)
      fail($sformatf("%s: word %0d has nonzero LLR slots at or above count %0d", case_name,
                     word_index, dec_count));
    word_edge[word_index] = cycle;
    if (cycle > abort_edge)
      words_after_abort++;
    word_index++;
  endtask

  always @(posedge clk) begin
    if (core_quiet) begin
      core_armed = 1'b1;
      ready_low_words = 0;
      if (dec_valid === 1'b1)
        fail("dec_valid high while the core is in reset");
    end else if (core_armed) begin
      if (dec_valid === 1'b1)
        accept_word();
      else if (dec_valid !== 1'b0)
        fail("dec_valid unknown");
      if (!dec_ready) begin
        ready_low_edges++;
        if (ready_was_high)
          ready_falls++;
        if (dec_valid) begin
          ready_low_words++;
          if (ready_low_words > most_words_low)
            most_words_low = ready_low_words;
          if (ready_low_words == SKID_WORDS + 1)
            fail($sformatf("more than %0d words presented while dec_ready was sampled low",
                           SKID_WORDS));
        end
      end else begin
        ready_low_words = 0;
      end
      ready_was_high = dec_ready;
    end
  end

  // Decoder model: an input register and six skid entries behind a
  // registered dec_ready. Ready is raised only with the buffer empty,
  // because one more word can still arrive at the edge that samples it.
  always @(posedge clk) begin
    int fill;
    case (ready_mode)
      READY_HIGH: dec_ready <= 1'b1;
      READY_LOW: dec_ready <= 1'b0;
      default: begin
        fill = skid_fill;
        if (core_armed && !core_quiet && dec_valid === 1'b1)
          fill++;
        if (fill > 0 && !decoder_stall)
          fill--;
        if (fill > SKID_WORDS + 1) begin
          fail($sformatf("decoder skid overflow: %0d words held", fill));
          fill = SKID_WORDS + 1;
        end
        skid_fill = fill;
        if (fill > most_skid_fill)
          most_skid_fill = fill;
        dec_ready <= fill == 0 && random_range(0, 99) >= pause_percent;
        if (decoder_stall)
          decoder_stall = random_range(0, 99) >= stall_leave;
        else
          decoder_stall = random_range(0, 99) < stall_enter;
      end
    endcase
  end

  // AXI monitor. The master drops its requests as the pin falls, so
  // handshakes are judged only while the pin has been high for four edges.
  always @(posedge axi_aclk) begin
    if (axi_quiet) begin
      axi_armed = 1'b1;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq)
        fail($sformatf("AXI outputs active in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
    end
    if (axi_quiet || !axi_aresetn || !(&axi_pin_history)) begin
      outstanding_writes = 0;
      outstanding_reads = 0;
      response_held = 1'b0;
      read_held = 1'b0;
    end else if (axi_armed) begin
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));

      // responses held until taken
      if (response_held && (!s_axi_bvalid || s_axi_bresp != held_bresp))
        fail("write response dropped or changed before bready");
      if (read_held && (!s_axi_rvalid || s_axi_rdata != held_rdata || s_axi_rresp != held_rresp))
        fail("read data dropped or changed before rready");
      response_held = s_axi_bvalid && !s_axi_bready;
      held_bresp = s_axi_bresp;
      read_held = s_axi_rvalid && !s_axi_rready;
      held_rdata = s_axi_rdata;
      held_rresp = s_axi_rresp;

      // one transfer at a time, each answered once
      if (s_axi_bvalid && outstanding_writes == 0)
        fail("write response without a write");
      if (s_axi_bvalid && s_axi_bready && outstanding_writes > 0)
        outstanding_writes--;
      if (s_axi_rvalid && outstanding_reads == 0)
        fail("read data without a read");
      if (s_axi_rvalid && s_axi_rready && outstanding_reads > 0)
        outstanding_reads--;
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready)
        outstanding_writes++;
      if (s_axi_arvalid && s_axi_arready)
        outstanding_reads++;
    end
  end

  // Register model

  function automatic logic [11:0] descriptor_address(input int d, input logic [5:0] offset);
    return 12'h100 + 12'(d * 'h40) + 12'(offset);
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    if (address <= SEG_TONES23)
      return 1'b1;
    return address >= 12'h100 && address < 12'h200 && address[5:0] <= TONE_MAP2;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (!is_mapped(address))
      return 32'h0;
    if (address >= 12'h100) begin
      case (address[5:0])
        RU_CFG: return 32'h00FF_FF1F;
        TONE_MAP, TONE_MAP2: return 32'hFFDF_03FF;
        BASE01, BASE23: return 32'h03FF_03FF;
        LDPC: return 32'h07FF_07FF;
        N_CW: return 32'h0000_FFFF;
        default: return 32'hFFFF_07FF;
      endcase
    end
    case (address)
      IRQ_EN: return 32'h0000_003E;
      PPDU: return 32'h000F_03FF;
      SEG_TONES01, SEG_TONES23: return 32'h03FF_03FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_rw(input logic [11:0] address);
    return field_mask(address) != 32'h0;
  endfunction

  function automatic logic [31:0] strobe_bytes(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe);
    logic [31:0] bytes;
    bytes = strobe_bytes(strobe);
    if (is_rw(address))
      register_model[address[11:2]] = ((register_model[address[11:2]] & ~bytes) | (data & bytes))
                                      & field_mask(address);
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 1024; i++)
      register_model[i] = 32'h0;
  endfunction

  // Stimulus from tasks changes at the clk falling edge only. Verilator
  // applies a task's nonblocking write before the design's flops sample at
  // the same rising edge, so driving there would shift every input by one
  // cycle. Outputs are sampled at rising edges.

  task automatic drive_point();
    @(negedge clk);
  endtask

  // AXI master. Each access starts at a drive point and is dropped when
  // the AXI reset pin falls, as a master must during reset.

  task automatic drop_axi_requests();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output logic [1:0] response,
                               output bit completed, output longint taken);
    int waited;
    completed = 1'b0;
    response = 2'b11;
    taken = -1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        return;
      if (s_axi_awready && s_axi_wready)
        break;
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail($sformatf("write to %03h not taken", address));
        drive_point();
        drop_axi_requests();
        return;
      end
    end
    taken = cycle;
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        return;
      if (s_axi_bvalid && s_axi_bready)
        break;
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail($sformatf("no write response for %03h", address));
        return;
      end
    end
    response = s_axi_bresp;
    completed = 1'b1;
  endtask

  task automatic axi_read_now(input logic [11:0] address, output logic [31:0] data,
                              output logic [1:0] response, output bit completed,
                              output longint taken);
    int waited;
    completed = 1'b0;
    response = 2'b11;
    data = 32'h0;
    taken = -1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        return;
      if (s_axi_arready)
        break;
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail($sformatf("read of %03h not taken", address));
        drive_point();
        drop_axi_requests();
        return;
      end
    end
    taken = cycle;
    drive_point();
    s_axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        return;
      if (s_axi_rvalid && s_axi_rready)
        break;
      waited++;
      if (waited == AXI_TIMEOUT) begin
        fail($sformatf("no read data for %03h", address));
        return;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    completed = 1'b1;
  endtask

  // Register accesses go through one master process, which checks the
  // response and the read data and keeps the register model. The tasks
  // below only post a request, so little code is repeated at each call.
  bit access_busy = 1'b0;
  bit access_write = 1'b0;
  logic [11:0] access_address = 12'h0;
  logic [31:0] access_data = 32'h0;
  logic [3:0] access_strobe = 4'h0;
  bit access_compare = 1'b0;
  logic [31:0] access_expected = 32'h0;
  string access_what = "";
  logic [31:0] access_result = 32'h0;

  initial
    forever begin
      logic [1:0] response;
      bit completed;
      longint taken;
      wait (access_busy);
      if (access_write) begin
        axi_write_now(access_address, access_data, access_strobe, response, completed, taken);
        if (!completed)
          fail($sformatf("write %08h to %03h did not complete", access_data, access_address));
        else if (access_address != ID && response != (is_mapped(access_address) ? OKAY : SLVERR))
          fail($sformatf("write to %03h answered %b", access_address, response));
        model_write(access_address, access_data, access_strobe);
      end else begin
        axi_read_now(access_address, access_result, response, completed, taken);
        if (!completed)
          fail($sformatf("read of %03h did not complete", access_address));
        else if (response != (is_mapped(access_address) ? OKAY : SLVERR))
          fail($sformatf("read of %03h answered %b", access_address, response));
        else if (!is_mapped(access_address) && access_result != 32'h0)
          fail($sformatf("read of unmapped %03h returned %08h", access_address, access_result));
        else if (access_compare && access_result !== access_expected)
          fail($sformatf("%s: %03h reads %08h, expected %08h", access_what, access_address,
                         access_result, access_expected));
      end
      access_busy = 1'b0;
    end

  // Access from the current drive point
  task automatic write_checked(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe);
    access_write = 1'b1;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_busy = 1'b1;
    wait (!access_busy);
  endtask

  task automatic read_checked(input logic [11:0] address, output logic [31:0] data);
    access_write = 1'b0;
    access_compare = 1'b0;
    access_address = address;
    access_busy = 1'b1;
    wait (!access_busy);
    data = access_result;
  endtask

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe);
    drive_point();
    write_checked(address, data, strobe);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_write_strobe(address, data, 4'hF);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    drive_point();
    read_checked(address, data);
  endtask

  function automatic logic [31:0] model_value(input logic [11:0] address);
    if (address == ID)
      return ID_VALUE;
    return is_rw(address) ? register_model[address[11:2]] : 32'h0;
  endfunction

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    drive_point();
    access_write = 1'b0;
    access_compare = 1'b1;
    access_expected = expected;
    access_what = what;
    access_address = address;
    access_busy = 1'b1;
    wait (!access_busy);
  endtask

  task automatic check_registers(input string what);
    for (int i = 0; i < 1024; i++) begin
      logic [11:0] address;
      address = 12'(i * 4);
      if (is_rw(address))
        reg_expect(address, register_model[i], what);
    end
    reg_expect(ID, ID_VALUE, what);
  endtask

  task automatic read_status(output logic [31:0] data);
    reg_read(STATUS, data);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    reg_expect(STATUS, expected, what);
  endtask

  task automatic clear_status();
    reg_write(STATUS, STICKY);
    expect_status(32'h0, "STATUS after clearing");
  endtask

  // irq is a flop behind STATUS and IRQ_EN, so allow a few axi_aclk edges
  task automatic expect_irq(input logic level, input string what);
    int waited;
    waited = 0;
    while (irq !== level && waited < 6) begin
      @(posedge axi_aclk);
      waited++;
    end
    if (irq !== level)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_status(data);
      polls++;
    end while (data[BUSY] && polls < 4000);
    if (data[BUSY])
      fail($sformatf("%s: STATUS.busy still set", what));
  endtask

  // Case loading

  function automatic logic [123:0] tone_word(input int segment, input int index);
    case (segment)
      0: return tones0[index];
      1: return tones1[index];
      2: return tones2[index];
      default: return tones3[index];
    endcase
  endfunction

  function automatic logic [31:0] cfg_value(input logic [11:0] address);
    logic [31:0] value;
    value = 32'h0;
    for (int i = 0; i < cfg_count; i++)
      if (cfg_lines[i][43:32] == address)
        value = cfg_lines[i][31:0];
    return value;
  endfunction

  // Loading and finishing a case run in their own processes, so their code
  // is not repeated at every call
  bit load_busy = 1'b0;
  string load_name = "";

  initial
    forever begin
      wait (load_busy);
      load_case_now(load_name);
      load_busy = 1'b0;
    end

  task automatic load_case(input string name);
    load_name = name;
    load_busy = 1'b1;
    wait (!load_busy);
  endtask

  task automatic load_case_now(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    note($sformatf("loading case %s", name));

    // sizes, with a marker that a missing or short file leaves in place
    foreach (meta[i])
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[META_WORDS - 1] === 32'hFFFF_FFFF) begin
      fail($sformatf("%smeta.hex is missing or short", folder));
      finish_bench();
    end

    cfg_count = int'(meta[0]);
    for (int g = 0; g < 4; g++)
      tone_count[g] = int'(meta[1 + g]);
    expect_count = int'(meta[5]);
    symbol_count = int'(meta[6]);
    lost_mask = meta[7];
    symbol1_first = int'(meta[8]);
    symbol1_last = int'(meta[9]);
    symbol0_words = int'(meta[10]);
    if (cfg_count < 1 || cfg_count > CFG_MAX || expect_count > EXPECT_MAX
        || symbol_count < 1 || symbol_count > SYMBOL_MAX
        || tone_count[0] > TONE_MAX || tone_count[1] > TONE_MAX
        || tone_count[2] > TONE_MAX || tone_count[3] > TONE_MAX) begin
      fail($sformatf("case %s does not fit the bench's arrays", name));
      finish_bench();
    end

    // contents, with the same marker on the last line each file must fill
    cfg_lines[cfg_count - 1] = '1;
    $readmemh({folder, "cfg.hex"}, cfg_lines);
    if (expect_count > 0)
      expect_words[expect_count - 1] = '1;
    $readmemh({folder, "expect.hex"}, expect_words);
    tones0[tone_count[0] > 0 ? tone_count[0] - 1 : 0] = '1;
    tones1[tone_count[1] > 0 ? tone_count[1] - 1 : 0] = '1;
    tones2[tone_count[2] > 0 ? tone_count[2] - 1 : 0] = '1;
    tones3[tone_count[3] > 0 ? tone_count[3] - 1 : 0] = '1;
    $readmemh({folder, "seg0.hex"}, tones0);
    $readmemh({folder, "seg1.hex"}, tones1);
    $readmemh({folder, "seg2.hex"}, tones2);
    $readmemh({folder, "seg3.hex"}, tones3);
    if (cfg_lines[cfg_count - 1][47:44] != 4'h0)
      fail($sformatf("%scfg.hex is missing or short", folder));
    if (expect_count > 0 && expect_words[expect_count - 1][279:278] != 2'b00)
      fail($sformatf("%sexpect.hex is missing or short", folder));
    for (int g = 0; g < 4; g++)
      if (tone_count[g] > 0 && tone_word(g, tone_count[g] - 1)[123:121] != 3'b000)
        fail($sformatf("%sseg%0d.hex is missing or short", folder, g));
    if (cfg_lines[cfg_count - 1] != {4'h0, CTRL, 32'h1})
      fail($sformatf("%scfg.hex does not end with the START write", folder));

    // symbol boundaries on every segment
    for (int g = 0; g < 4; g++) begin
      int found;
      found = 0;
      for (int i = 0; i < tone_count[g]; i++)
        if (tone_word(g, i)[120]) begin
          if (found < SYMBOL_MAX)
            symbol_start[g][found] = i;
          found++;
        end
      if (tone_count[g] > 0 && (found != symbol_count || !tone_word(g, 0)[120]))
        fail($sformatf("%sseg%0d.hex holds %0d symbols, meta says %0d", folder, g, found,
                       symbol_count));
      for (int n = 0; n < SYMBOL_MAX; n++) begin
        if (tone_count[g] == 0 || n >= found) begin
          symbol_start[g][n] = 0;
          symbol_end[g][n] = 0;
        end else begin
          symbol_end[g][n] = n + 1 < found ? symbol_start[g][n + 1] : tone_count[g];
        end
      end
    end

    // configuration summary
    ru_enable = cfg_value(PPDU)[19:16];
    used_segments = 4'h0;
    rounds_per_symbol = 0;
    first_ru = -1;
    incomplete_expected = 1'b0;
    for (int d = 3; d >= 0; d--)
      if (ru_enable[d]) begin
        logic [15:0] codewords;
        bit finished;
        first_ru = d;
        used_segments = used_segments | cfg_value(descriptor_address(d, RU_CFG))[3:0];
        rounds_per_symbol += case_rounds(d);
        codewords = cfg_value(descriptor_address(d, N_CW))[15:0];
        finished = 1'b0;
        for (int i = 0; i < expect_count; i++)
          if (expect_words[i][276] && expect_words[i][257:240] == {2'(d), codewords - 16'd1})
            finished = 1'b1;
        if (!finished)
          incomplete_expected = 1'b1;
      end
    two_streams = first_ru >= 0 ? cfg_value(descriptor_address(first_ru, RU_CFG))[4] : 1'b0;
    note($sformatf("case %s: %0d writes, %0d symbols, %0d words, segments %b, lost %0h, incomplete %0d",
                   name, cfg_count, symbol_count, expect_count, used_segments, lost_mask,
                   incomplete_expected));
  endtask

  // Rounds of one turn: tones per segment, or units of all segments for an RU
  // in proportional order
  function automatic int case_rounds(input int d);
    logic [31:0] ru_cfg;
    int tones [2];
    int units;
    ru_cfg = cfg_value(descriptor_address(d, RU_CFG));
    tones[0] = int'(cfg_value(descriptor_address(d, TONE_MAP))[9:0]);
    tones[1] = int'(cfg_value(descriptor_address(d, TONE_MAP2))[9:0]);
    if ((ru_cfg[15:12] & ru_cfg[3:0]) == 4'h0 && ru_cfg[23:16] == 8'h0)
      return tones[0];
    units = 0;
    for (int g = 0; g < 4; g++)
      if (ru_cfg[g])
        units += tones[ru_cfg[12 + g]] * (ru_cfg[11:8] == 4'd1 ? 1 : 2);
    return units;
  endfunction

  // Spacing of symbols: long enough for the read side to drain a symbol,
  // so no copy is overrun. A tight spacing overlaps the writing of one
  // symbol with the reading of the one before.
  function automatic int symbol_period(input int percent, input bit tight);
    int tones;
    int words;
    int load;
    tones = 0;
    for (int g = 0; g < 4; g++)
      if (symbol_end[g][0] - symbol_start[g][0] > tones)
        tones = symbol_end[g][0] - symbol_start[g][0];
    words = (expect_count + symbol_count - 1) / symbol_count;
    if (symbol0_words > words)
      words = symbol0_words;
    if (symbol1_last > symbol1_first && symbol1_last - symbol1_first + 1 > words)
      words = symbol1_last - symbol1_first + 1;
    if (tight) begin
      load = tones;
      if (rounds_per_symbol > load)
        load = rounds_per_symbol;
      if (words > load)
        load = words;
      load = 9 * load / 8 + 64;
    end else begin
      load = 5 * (rounds_per_symbol + words) / 4 + 96;
      if (tones + 32 > load)
        load = tones + 32;
    end
    return load * percent / 100;
  endfunction

  // Segment drivers

  task automatic idle_segment(input int segment);
    logic [127:0] noise;
    noise = {random_word(), random_word(), random_word(), random_word()};
    seg_valid[segment] = 1'b0;
    seg_first[segment] = noise[127];
    seg_llr[segment] = noise[119:0];
  endtask

  task automatic drive_segment(input int segment, input int symbol);
    longint last_edge;
    logic [123:0] tone;
    last_edge = -1;
    if (tone_count[segment] == 0)
      return;
    for (int i = symbol_start[segment][symbol]; i < symbol_end[segment][symbol]; i++) begin
      drive_point();
      if (stop_tones)
        break;
      tone = tone_word(segment, i);
      seg_valid[segment] = 1'b1;
      seg_first[segment] = tone[120];
      seg_llr[segment] = tone[119:0];
      if (i == symbol_start[segment][symbol] && cycle < symbol_opened[symbol])
        symbol_opened[symbol] = cycle;
      last_edge = cycle;
    end
    if (!stop_tones)
      drive_point();
    idle_segment(segment);
    if (last_edge > symbol_close[symbol])
      symbol_close[symbol] = last_edge;
  endtask

  // One driver process per segment port
  bit [3:0] segment_busy = 4'b0;
  int segment_symbol = 0;

  for (genvar g = 0; g < 4; g++) begin : segment_driver
    initial
      forever begin
        wait (segment_busy[g]);
        drive_segment(g, segment_symbol);
        segment_busy[g] = 1'b0;
      end
  end

  task automatic send_symbol(input int symbol);
    symbol_close[symbol] = 0;
    symbol_opened[symbol] = 64'h7FFF_FFFF_FFFF_FFFF;
    segment_symbol = symbol;
    segment_busy = 4'hF;
    wait (segment_busy == 4'h0);
  endtask

  task automatic drive_half_symbol(input int segment, input int symbol);
    for (int i = symbol_start[segment][symbol];
         i < (symbol_start[segment][symbol] + symbol_end[segment][symbol]) / 2; i++) begin
      drive_point();
      seg_valid[segment] = 1'b1;
      seg_first[segment] = tone_word(segment, i)[120];
      seg_llr[segment] = tone_word(segment, i)[119:0];
    end
    drive_point();
    idle_segment(segment);
  endtask

  task automatic send_symbols(input int first, input int last, input int period);
    for (int n = first; n <= last && !stop_tones; n++) begin
      longint start;
      start = cycle;
      send_symbol(n);
      while (n < last && cycle < start + period && !stop_tones)
        @(posedge clk);
    end
  endtask

  task automatic send_in_background(input int first, input int last, input int period);
    sender_running = 1'b1;
    fork
      begin
        send_symbols(first, last, period);
        sender_running = 1'b0;
      end
    join_none
  endtask

  // Case control

  task automatic arm_checker();
    word_index = 0;
    words_after_abort = 0;
    case_end_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    abort_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    stop_tones = 1'b0;
    case_active = 1'b1;
  endtask

  task automatic configure_case();
    for (int i = 0; i < cfg_count - 1; i++)
      reg_write(cfg_lines[i][43:32], cfg_lines[i][31:0]);
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // START, then the demapper's minimum gap before the first tone
  task automatic start_case();
    arm_checker();
    reg_write(CTRL, 32'h1);
    wait_clocks(START_GAP);
  endtask

  task automatic wait_for_words(input int count, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (word_index < count && cycle < deadline)
      @(posedge clk);
    if (word_index < count)
      fail($sformatf("%s: %0d of %0d words after %0d cycles", case_name, word_index, count,
                     limit));
  endtask

  function automatic logic [31:0] final_status(input logic [31:0] extra);
    logic [31:0] expected;
    expected = extra | (32'h1 << DONE);
    if (lost_mask != 0)
      expected |= 32'h1 << OVERRUN;
    if (incomplete_expected)
      expected |= 32'h1 << INCOMPLETE;
    return expected;
  endfunction

  bit finish_busy = 1'b0;
  logic [31:0] finish_extra = 32'h0;
  bit finish_clear = 1'b0;
  longint finish_limit = 0;

  initial
    forever begin
      wait (finish_busy);
      finish_case_now(finish_extra, finish_clear, finish_limit);
      finish_busy = 1'b0;
    end

  task automatic finish_case(input logic [31:0] extra, input bit clear, input longint limit);
    finish_extra = extra;
    finish_clear = clear;
    finish_limit = limit;
    finish_busy = 1'b1;
    wait (!finish_busy);
  endtask

  task automatic finish_case_now(input logic [31:0] extra, input bit clear, input longint limit);
    logic [31:0] status;
    wait_for_words(expect_count, limit);
    wait_not_busy(case_name);
    read_status(status);
    if (status !== final_status(extra))
      fail($sformatf("%s: STATUS %08h at the end, expected %08h", case_name, status,
                     final_status(extra)));
    wait_clocks(32);
    case_active = 1'b0;
    note($sformatf("case %s: %0d of %0d words checked, STATUS %08h", case_name, word_index,
                   expect_count, status));
    if (clear)
      clear_status();
  endtask

  task automatic run_case(input string name, input int percent, input bit tight);
    int period;
    load_case(name);
    configure_case();
    period = symbol_period(percent, tight);
    note($sformatf("sending %0d symbols, one every %0d cycles", symbol_count, period));
    start_case();
    send_symbols(0, symbol_count - 1, period);
    finish_case(32'h0, 1'b1, 8 * period + 20000);
  endtask

  // Resets of minimum length. At a drive point, cycle is the number of the
  // next rising edge, so fall_edge and rise_edge are the first edges that
  // sample the pin low and high.

  task automatic pulse_reset(input bit core, input bit axi, output longint fall_edge,
                             output longint rise_edge);
    drive_point();
    fall_edge = cycle;
    note($sformatf("reset (core %0d, AXI %0d) sampled low from edge %0d, axi_aclk phase %0d",
                   core, axi, fall_edge, fall_edge % 2));
    if (core)
      rst_n = 1'b0;
    if (axi) begin
      axi_aresetn = 1'b0;
      drop_axi_requests();
    end
    repeat (CORE_RESET_CYCLES)
      drive_point();
    rise_edge = cycle;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    if (axi)
      model_reset();
  endtask

  // Park at the drive point just before a given rising edge
  task automatic wait_drive_for(input longint sample_edge);
    do
      drive_point();
    while (cycle < sample_edge);
  endtask

  // The core leaves reset at the third clk edge that samples the pin high.
  // A request is driven so that the first axi_aclk edge from there sees it.
  task automatic wait_core_exit_access(input longint rise_edge);
    longint exit_edge;
    exit_edge = rise_edge + 2;
    wait_drive_for(exit_edge % 2 == 0 ? exit_edge : exit_edge + 1);
  endtask

  // The AXI domain leaves reset at the third axi_aclk edge that samples the
  // pin high; axi_aclk rises on even clk edges.
  task automatic wait_axi_exit_access(input longint rise_edge);
    longint first_edge;
    first_edge = rise_edge % 2 == 0 ? rise_edge : rise_edge + 1;
    wait_drive_for(first_edge + 4);
  endtask

  task automatic abort_case(output longint answered);
    logic [1:0] response;
    bit completed;
    longint taken;
    drive_point();
    axi_write_now(CTRL, 32'h2, 4'hF, response, completed, taken);
    answered = cycle;
    abort_edge = answered;
    if (!completed || response != OKAY)
      fail("abort write failed");
  endtask

  // Tests

  task automatic test_workload();
    longint symbol_cycles;
    load_case("workload");
    configure_case();
    start_case();
    note("sending 3 symbols on four segments, one every 2400 cycles");
    send_symbols(0, symbol_count - 1, 2400);
    finish_case(32'h0, 1'b1, 40000);
    if (symbol1_last <= symbol1_first || word_index <= symbol1_last) begin
      fail("symbol 1 words not seen");
    end else begin
      symbol_cycles = word_edge[symbol1_last] - word_edge[symbol1_first] + 1;
      note($sformatf("symbol 1 presented from edge %0d to edge %0d", word_edge[symbol1_first],
                     word_edge[symbol1_last]));
      $display("FIGURE symbol_cycles %0d", symbol_cycles);
    end
  endtask

  task automatic test_latency();
    int worst;
    int measured;
    worst = 0;
    measured = 0;
    foreach (page_measured[g, t, p])
      page_measured[g][t][p] = 1'b0;
    for (int g = 0; g < 4; g++)
      for (int streams = 1; streams <= 2; streams++) begin
        int segment;
        load_case($sformatf("lat_g%0d_ss%0d", g, streams));
        configure_case();
        start_case();
        segment = -1;
        for (int s = 0; s < 4; s++)
          if (used_segments[s])
            segment = s;
        if (symbol_count != 2 || $countones(used_segments) != 1 || symbol0_words < 1
            || symbol1_first < symbol0_words) begin
          fail($sformatf("%s is not a two-symbol single-segment case", case_name));
          continue;
        end

        // each symbol alone, with the block idle
        send_symbol(0);
        wait_for_words(symbol0_words, 2000);
        wait_clocks(40);
        send_symbol(1);
        finish_case(32'h0, 1'b1, 4000);
        for (int p = 0; p < 2; p++) begin
          int first;
          longint loaded;
          first = p == 0 ? 0 : symbol1_first;
          if (word_index <= first)
            continue;
          loaded = word_edge[first] - 1;
          page_latency[segment][two_streams][p] = int'(loaded - symbol_close[p] - WRITE_PATH);
          page_measured[segment][two_streams][p] = 1'b1;
          note($sformatf("symbol %0d closed at edge %0d, first word loaded at edge %0d", p,
                         symbol_close[p], loaded));
        end
      end
    for (int g = 0; g < 4; g++)
      for (int t = 0; t < 2; t++)
        for (int p = 0; p < 2; p++) begin
          if (!page_measured[g][t][p]) begin
            fail($sformatf("no latency for page g%0d_t%0d_p%0d", g, t, p));
            continue;
          end
          $display("LATENCY page g%0d_t%0d_p%0d %0d", g, t, p, page_latency[g][t][p]);
          measured++;
          if (page_latency[g][t][p] > worst)
            worst = page_latency[g][t][p];
          if (page_latency[g][t][p] > LATENCY_LIMIT)
            fail($sformatf("page g%0d_t%0d_p%0d latency %0d above %0d", g, t, p,
                           page_latency[g][t][p], LATENCY_LIMIT));
        end
    if (measured > 0)
      $display("FIGURE read_latency_cycles %0d", worst);
  endtask

  task automatic test_ready();
    stall_enter = 20;
    stall_leave = 30;
    pause_percent = 5;
    skid_fill = 0;
    decoder_stall = 1'b0;
    ready_mode = READY_SKID;
    run_case("ready", 300, 1'b0);
    ready_mode = READY_HIGH;
    note($sformatf("dec_ready fell %0d times, low on %0d edges, at most %0d words while low, skid held at most %0d",
                   ready_falls, ready_low_edges, most_words_low, most_skid_fill));
  endtask

  task automatic test_mu();
    stall_enter = 3;
    stall_leave = 50;
    pause_percent = 2;
    skid_fill = 0;
    decoder_stall = 1'b0;
    ready_mode = READY_SKID;
    run_case("mu", 150, 1'b0);
    ready_mode = READY_HIGH;
    note($sformatf("dec_ready fell %0d times, low on %0d edges, at most %0d words while low, skid held at most %0d",
                   ready_falls, ready_low_edges, most_words_low, most_skid_fill));
    test_mru();
  endtask

  task automatic test_copies();
    run_case("copies", 100, 1'b1);
  endtask

  task automatic test_overrun();
    overrun_case("overrun");
    overrun_case("overrun_wide");
  endtask

  task automatic overrun_case(input string name);
    int period;
    int last_lost;
    logic [31:0] status;
    ready_mode = READY_LOW;
    load_case(name);
    last_lost = -1;
    for (int n = 0; n < 32; n++)
      if (lost_mask[n])
        last_lost = n;
    if (last_lost < 2 || lost_mask != ((32'h1 << (last_lost + 1)) - 32'h4)
        || last_lost >= symbol_count - 1) begin
      fail($sformatf("overrun case loses symbols %b, the bench expects 2 up to a later one",
                     lost_mask));
      return;
    end
    period = symbol_period(100, 1'b0);
    configure_case();
    reg_write(IRQ_EN, 32'h1 << OVERRUN);
    start_case();
    expect_irq(1'b0, "irq before the overrun");

    // both copies fill, every later symbol is lost
    note($sformatf("sending symbols 0 to %0d with dec_ready low", last_lost));
    for (int n = 0; n <= last_lost; n++) begin
      send_symbol(n);
      wait_clocks(16);
    end
    if (word_index != 0)
      fail($sformatf("%0d words presented with dec_ready low from the start", word_index));
    read_status(status);
    if (!status[OVERRUN] || !status[BUSY])
      fail($sformatf("STATUS %08h after the lost symbols, expected busy and overrun", status));
    expect_irq(1'b1, "irq after the overrun");

    // drain, then the rest of the PPDU
    ready_mode = READY_HIGH;
    note("dec_ready raised");
    wait_clocks((last_lost + 2) * period);
    note($sformatf("%0d words so far, sending symbols %0d to %0d", word_index, last_lost + 1,
                   symbol_count - 1));
    send_symbols(last_lost + 1, symbol_count - 1, period);
    finish_case(32'h0, 1'b0, 8 * period + 20000);
    expect_irq(1'b1, "irq at the end");
    reg_write(STATUS, 32'h1 << OVERRUN);
    read_status(status);
    if (status[OVERRUN])
      fail("STATUS.overrun not cleared by writing 1");
    expect_irq(1'b0, "irq after clearing overrun");
    clear_status();
  endtask

  // One segment port alone, the others idle
  task automatic send_segment_symbol(input int segment, input int symbol);
    segment_symbol = symbol;
    segment_busy[segment] = 1'b1;
    wait (!segment_busy[segment]);
  endtask

  // Segment g runs two symbols ahead of segment h. Its third symbol finds
  // copy n mod 2 still holding symbol n - 2, which h has not closed, so
  // symbol n is lost on g alone and h later writes it in full.
  task automatic flush_err_case(input int lost, input bit lose_upper);
    int period;
    int low;
    int high;
    int g;
    int h;
    logic [31:0] status;
    load_case($sformatf("flush_err_%0d", lost));
    if (lost_mask != 32'h1 << lost || $countones(used_segments) != 2 || lost < 3
        || lost >= symbol_count) begin
      fail($sformatf("%s: lost %08h on segments %b, expected symbol %0d on two segments",
                     case_name, lost_mask, used_segments, lost));
      return;
    end
    low = -1;
    high = -1;
    for (int s = 0; s < 4; s++)
      if (used_segments[s]) begin
        if (low < 0)
          low = s;
        high = s;
      end
    g = lose_upper ? high : low;
    h = lose_upper ? low : high;
    period = symbol_period(100, 1'b0);
    configure_case();
    start_case();

    // both segments, each symbol once its copies are free
    note($sformatf("sending symbols 0 to %0d on segments %0d and %0d, one every %0d cycles",
                   lost - 3, g, h, period));
    send_symbols(0, lost - 3, period);
    wait_clocks(period);

    // segment g ahead by two symbols, then its third lost
    for (int n = lost - 2; n <= lost; n++) begin
      if (n == lost) begin
        read_status(status);
        if (status !== 32'h1)
          fail($sformatf("%s: STATUS %08h before symbol %0d on segment %0d, expected busy only",
                         case_name, status, n, g));
      end
      send_segment_symbol(g, n);
      wait_clocks(period);
    end
    read_status(status);
    if (status !== ((32'h1 << BUSY) | (32'h1 << OVERRUN)))
      fail($sformatf("%s: STATUS %08h after symbol %0d on segment %0d, expected busy and overrun",
                     case_name, status, lost, g));
    note($sformatf("symbol %0d lost on segment %0d, %0d words so far", lost, g, word_index));

    // segment h catches up, then both to the end
    for (int n = lost - 2; n <= lost; n++) begin
      send_segment_symbol(h, n);
      wait_clocks(period);
    end
    note($sformatf("segment %0d caught up, %0d words so far", h, word_index));
    if (lost + 1 < symbol_count) begin
      note($sformatf("sending symbols %0d to %0d", lost + 1, symbol_count - 1));
      send_symbols(lost + 1, symbol_count - 1, period);
    end
    finish_case(32'h0, 1'b1, 8 * period + 20000);
  endtask

  task automatic test_x20_flush_err();
    int symbols [5] = '{15, 16, 17, 29, 30};
    watchdog_cycles = cycle + 100000;
    ready_mode = READY_HIGH;
    clear_status();
    foreach (symbols[i])
      flush_err_case(symbols[i], i % 2 == 1);
  endtask

  task automatic test_bpsk_rep_abort();
    int period;
    int abort_after;
    longint answered;
    logic [31:0] status;
    run_case("bpsk_rep", 100, 1'b0);

    // again, aborted after a random number of words
    load_case("bpsk_rep");
    configure_case();
    period = symbol_period(100, 1'b0);
    abort_after = random_range(1, expect_count / 2 > 1 ? expect_count / 2 : 1);
    note($sformatf("aborting after %0d words", abort_after));
    start_case();
    send_in_background(0, symbol_count - 1, period);
    wait_for_words(abort_after, longint'(symbol_count) * period + 20000);
    abort_case(answered);
    note($sformatf("abort answered at edge %0d after %0d words", answered, word_index));
    wait_not_busy("abort");
    read_status(status);
    if (status[DONE] || status[BUSY] || status[OVERRUN] || status[CONFIG_ERR]
        || status[FORMAT_ERR])
      fail($sformatf("STATUS %08h after abort, expected busy and done low and no error", status));

    // tones after the abort are dropped and set nothing
    wait (!sender_running);
    wait_clocks(64);
    if (words_after_abort > ABORT_WORDS)
      fail($sformatf("%0d words presented after the abort response", words_after_abort));
    note($sformatf("%0d words after the abort response, %0d in all", words_after_abort,
                   word_index));
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h after tones of an aborted PPDU, expected 0", status));
    case_active = 1'b0;
    clear_status();

    run_case("small", 100, 1'b0);
  endtask

  // Start small again, run it to a random word and a random edge
  task automatic start_small_traffic(output int period);
    load_case("small");
    configure_case();
    period = symbol_period(100, 1'b0);
    start_case();
    send_in_background(0, symbol_count - 1, period);
    wait_for_words(random_range(1, expect_count - 2), longint'(symbol_count) * period + 20000);
    wait_clocks(random_range(0, 7));
  endtask

  // Warm-up run that leaves STATUS.done set and irq enabled on it
  task automatic warm_up();
    int period;
    load_case("small");
    configure_case();
    period = symbol_period(100, 1'b0);
    start_case();
    send_symbols(0, symbol_count - 1, period);
    finish_case(32'h0, 1'b0, 8 * period + 20000);
    reg_write(IRQ_EN, 32'h1 << DONE);
    expect_irq(1'b1, "irq on done");
  endtask

  task automatic test_reset_core();
    int period;
    longint fall_edge;
    longint rise_edge;
    logic [31:0] status;
    warm_up();
    start_small_traffic(period);

    // core reset in mid-traffic, with AXI accesses while it lasts
    note($sformatf("core reset after %0d words", word_index));
    stop_tones = 1'b1;
    case_end_edge = cycle + 3;
    fork
      pulse_reset(1'b1, 1'b0, fall_edge, rise_edge);
      begin
        reg_write(CTRL, 32'h1);
        read_status(status);
        if (status !== 32'h0)
          fail($sformatf("STATUS %08h during core reset", status));
        note("START written and STATUS read during the core reset");
      end
    join
    wait (!sender_running);
    note($sformatf("%0d words before the reset took effect", word_index));

    // access at the edge the core leaves reset, then START at once
    wait_core_exit_access(rise_edge);
    note($sformatf("STATUS read from the edge the core leaves reset (%0d)", rise_edge + 2));
    read_checked(STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h after core reset, expected 0 (START in reset lost)", status));
    expect_irq(1'b0, "irq after core reset");
    arm_checker();
    reg_write(CTRL, 32'h1);
    wait_clocks(START_GAP);
    note("PPDU restarted from the registers kept through the core reset");
    send_symbols(0, symbol_count - 1, period);
    finish_case(32'h0, 1'b0, 8 * period + 20000);
    expect_irq(1'b1, "irq on done after the restart");
    check_registers("registers after core reset");
    clear_status();
    expect_irq(1'b0, "irq after clearing");

    run_case("small", 100, 1'b0);
  endtask

  task automatic test_reset_axi();
    int period;
    longint fall_edge;
    longint rise_edge;
    logic [31:0] earlier;
    logic [31:0] status;
    warm_up();
    start_small_traffic(period);
    read_status(earlier);

    // AXI reset in mid-traffic; the PPDU runs on
    note($sformatf("AXI reset after %0d words", word_index));
    pulse_reset(1'b0, 1'b1, fall_edge, rise_edge);
    wait_axi_exit_access(rise_edge);
    note($sformatf("IRQ_EN written from the edge the AXI domain leaves reset (%0d)", cycle));
    write_checked(IRQ_EN, 32'h1 << DONE, 4'hF);
    read_status(status);
    if ((status & earlier & STICKY) != (earlier & STICKY))
      fail($sformatf("STATUS %08h after AXI reset lost bits of %08h", status, earlier));
    expect_irq(1'b1, "irq with done kept through the AXI reset");
    wait (!sender_running);
    finish_case(32'h0, 1'b0, 8 * period + 20000);
    check_registers("registers after AXI reset");
    clear_status();
    expect_irq(1'b0, "irq after clearing");

    // idle AXI reset, then configuration from the first edge and START
    wait_clocks(random_range(0, 3));
    pulse_reset(1'b0, 1'b1, fall_edge, rise_edge);
    wait_axi_exit_access(rise_edge);
    note($sformatf("configuration written from the edge the AXI domain leaves reset (%0d)", cycle));
    write_checked(cfg_lines[0][43:32], cfg_lines[0][31:0], 4'hF);
    for (int i = 1; i < cfg_count - 1; i++)
      reg_write(cfg_lines[i][43:32], cfg_lines[i][31:0]);
    start_case();
    send_symbols(0, symbol_count - 1, period);
    finish_case(32'h0, 1'b1, 8 * period + 20000);
    check_registers("registers after the run");
  endtask

  // Both resets while a write waits for its response (bready held low)
  task automatic reset_during_write(input int delay);
    longint fall_edge;
    longint rise_edge;
    bit taken;
    logic [31:0] status;
    drive_point();
    s_axi_bready = 1'b0;
    s_axi_awaddr = PPDU;
    s_axi_wdata = random_word();
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    taken = 1'b0;
    for (int i = 0; i < delay; i++) begin
      @(posedge axi_aclk);
      if (s_axi_awvalid && s_axi_awready) begin
        taken = 1'b1;
        drive_point();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    note($sformatf("reset with the write taken %0d, bvalid %b", taken, s_axi_bvalid));
    if (random_range(0, 1) == 1)
      drive_point();
    pulse_reset(1'b1, 1'b1, fall_edge, rise_edge);
    s_axi_bready = 1'b1;
    wait_axi_exit_access(rise_edge);
    note($sformatf("PPDU read from the edge the AXI domain leaves reset (%0d)", cycle));
    read_checked(PPDU, status);
    if (status !== 32'h0)
      fail($sformatf("PPDU reads %08h after the reset, expected 0", status));
    read_checked(STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h after both resets, expected 0", status));
  endtask

  task automatic test_reset_both();
    int period;
    longint fall_edge;
    longint rise_edge;
    warm_up();

    // reset points around one AXI write
    reset_during_write(random_range(0, 1));
    reset_during_write(random_range(2, 3));
    reset_during_write(random_range(4, 6));
    check_registers("registers after resets during a write");
    expect_irq(1'b0, "irq after both resets");

    // both in mid-traffic
    start_small_traffic(period);
    note($sformatf("both resets after %0d words", word_index));
    stop_tones = 1'b1;
    case_end_edge = cycle + 3;
    pulse_reset(1'b1, 1'b1, fall_edge, rise_edge);
    wait (!sender_running);
    note($sformatf("%0d words before the reset took effect", word_index));

    // configuration from the first AXI edge, then a clean run
    wait_axi_exit_access(rise_edge);
    note($sformatf("configuration written from the edge the AXI domain leaves reset (%0d)", cycle));
    write_checked(cfg_lines[0][43:32], cfg_lines[0][31:0], 4'hF);
    for (int i = 1; i < cfg_count - 1; i++)
      reg_write(cfg_lines[i][43:32], cfg_lines[i][31:0]);
    expect_status(32'h0, "STATUS after both resets");
    start_case();
    send_symbols(0, symbol_count - 1, period);
    finish_case(32'h0, 1'b1, 8 * period + 20000);
    check_registers("registers after the run");
    test_mode_reset();
  endtask

  // In test mode both reset pins bypass their synchronizers, so the AXI
  // domain takes a read first sampled at the edge that sees its pin high.
  // In functional mode the same read would wait for the third such edge.
  task automatic test_mode_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    longint fall_edge;
    longint rise_edge;
    longint taken;
    measure_handshakes();
    drive_point();
    fall_edge = cycle + 2 - cycle % 2;
    wait_drive_for(fall_edge);
    note($sformatf("test mode, both resets sampled low from edge %0d", fall_edge));
    test_mode = 1'b1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    drop_axi_requests();
    repeat (CORE_RESET_CYCLES)
      drive_point();
    rise_edge = cycle;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    model_reset();
    axi_read_now(ID, data, response, completed, taken);
    note($sformatf("ID read from pin rise at edge %0d taken at edge %0d", rise_edge, taken));
    if (!completed || data !== ID_VALUE || response != OKAY)
      fail($sformatf("ID read in test mode: completed %0d, data %08h, response %b", completed, data,
                     response));
    else if (taken != rise_edge + read_latency)
      fail($sformatf("ID read in test mode taken at edge %0d, expected %0d", taken,
                     rise_edge + read_latency));

    // back to functional mode through a reset
    drive_point();
    axi_aresetn = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    pulse_reset(1'b1, 1'b1, fall_edge, rise_edge);
    wait_axi_exit_access(rise_edge);
    check_registers("registers after test mode");
  endtask

  // Review rows X4, X7, X9 and X19

  // Requests placed at an exact edge. The slave's handshake latency is not
  // specified, so it is measured once and every placed request is checked.
  int write_latency = 0;
  int read_latency = 0;

  task automatic measure_handshakes();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    longint first;
    longint taken;
    drive_point();
    first = cycle + 2 - cycle % 2;
    wait_drive_for(first);
    axi_write_now(IRQ_EN, model_value(IRQ_EN), 4'hF, response, completed, taken);
    write_latency = int'(taken - first);
    drive_point();
    first = cycle + 2 - cycle % 2;
    wait_drive_for(first);
    axi_read_now(ID, data, response, completed, taken);
    read_latency = int'(taken - first);
    note($sformatf("write taken %0d and read taken %0d edges after the request is first sampled",
                   write_latency, read_latency));
    if (write_latency < 0 || write_latency % 2 != 0 || read_latency < 0 || read_latency % 2 != 0)
      fail("handshake latencies are not whole axi_aclk cycles");
  endtask

  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input longint target,
                          output logic [1:0] response, output bit completed, output longint taken);
    completed = 1'b0;
    response = 2'b11;
    taken = -1;
    if ((target - write_latency) % 2 != 0 || target - write_latency <= cycle) begin
      fail($sformatf("write to %03h cannot be placed at edge %0d", address, target));
      return;
    end
    wait_drive_for(target - write_latency);
    axi_write_now(address, data, 4'hF, response, completed, taken);
    model_write(address, data, 4'hF);
    if (completed && taken != target)
      fail($sformatf("write to %03h taken at edge %0d, placed for edge %0d", address, taken, target));
  endtask

  task automatic read_at(input logic [11:0] address, input longint target, output logic [31:0] data,
                         output bit completed);
    logic [1:0] response;
    longint taken;
    completed = 1'b0;
    data = 32'h0;
    if ((target - read_latency) % 2 != 0 || target - read_latency <= cycle) begin
      fail($sformatf("read of %03h cannot be placed at edge %0d", address, target));
      return;
    end
    wait_drive_for(target - read_latency);
    axi_read_now(address, data, response, completed, taken);
    if (completed && taken != target)
      fail($sformatf("read of %03h taken at edge %0d, placed for edge %0d", address, taken, target));
    if (completed && response != OKAY)
      fail($sformatf("read of %03h answered %b", address, response));
  endtask

  // Reset pins low for their minimum length, first sampled low at edge fall.
  // Sixteen clk edges hold axi_aresetn low for eight axi_aclk edges at
  // either phase.
  task automatic pulse_from(input bit core, input bit axi, input longint fall, output longint rise);
    wait_drive_for(fall);
    if (core)
      rst_n = 1'b0;
    if (axi) begin
      axi_aresetn = 1'b0;
      drop_axi_requests();
    end
    repeat (CORE_RESET_CYCLES)
      drive_point();
    rise = cycle;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    if (axi)
      model_reset();
  endtask

  function automatic longint core_exit(input longint rise);
    return rise + 2;
  endfunction

  function automatic string reset_kind(input bit core, input bit axi);
    if (core && axi)
      return "both resets";
    return core ? "core reset" : "AXI reset";
  endfunction

  // X7: START around a core reset. Taken before the edge at which the core
  // leaves reset it is lost, and taken from that edge on it starts the PPDU.
  // Each trial moves the reset by one edge where needed, so the write lands
  // on an axi_aclk edge. +x7_shift=N moves every write N edges later than
  // its trial assumes.
  int x7_shift = 0;

  task automatic x7_trial(input bit at_exit, input int offset, input bit send_tones);
    longint fall;
    longint rise;
    longint target;
    longint taken;
    longint reference;
    logic [1:0] response;
    bit completed;
    bit started;
    logic [31:0] status;
    int period;
    period = symbol_period(100, 1'b0);
    started = at_exit && offset >= 0;

    // place the reset so that the write lands on its edge
    drive_point();
    fall = cycle + 12;
    target = (at_exit ? core_exit(fall + CORE_RESET_CYCLES) : fall + 2) + offset + x7_shift;
    if ((target - write_latency) % 2 != 0) begin
      fall++;
      target++;
    end
    fork
      pulse_from(1'b1, 1'b0, fall, rise);
      write_at(CTRL, 32'h1, target, response, completed, taken);
    join
    reference = at_exit ? core_exit(rise) : fall + 2;
    note($sformatf("X7: START taken at edge %0d, %0d from the edge the core %s reset (%0d)", taken,
                   taken - reference, at_exit ? "leaves" : "enters", reference));
    if (!completed || response != OKAY)
      fail("X7: START write during the core reset did not complete with OKAY");

    // outcome
    wait_drive_for(core_exit(rise) + 24);
    read_checked(STATUS, status);
    if (started) begin
      if (status !== 32'h1)
        fail($sformatf("X7: STATUS %08h after a START taken %0d edges after the core left reset, expected busy",
                       status, taken - reference));
      if (send_tones) begin
        note("X7: PPDU of that START sent and checked");
        arm_checker();
        send_symbols(0, symbol_count - 1, period);
        finish_case(32'h0, 1'b1, 8 * period + 20000);
      end else begin
        reg_write(CTRL, 32'h2);
        wait_not_busy("X7 abort");
        clear_status();
      end
    end else begin
      if (status !== 32'h0)
        fail($sformatf("X7: STATUS %08h after a START taken %0d edges from the edge the core %s reset, expected 0",
                       status, taken - reference, at_exit ? "leaves" : "enters"));
      if (status[BUSY]) begin
        reg_write(CTRL, 32'h2);
        wait_not_busy("X7 abort");
      end
      if (send_tones) begin
        note("X7: tones of the PPDU sent after the lost START, no word expected");
        case_active = 1'b0;
        send_symbols(0, symbol_count - 1, period);
        wait_clocks(64);
        expect_status(32'h0, "X7: STATUS after tones with no PPDU");
      end
      if (status != 32'h0)
        clear_status();
    end
  endtask

  task automatic test_x7_start_reset();
    watchdog_cycles = cycle + 100000;
    void'($value$plusargs("x7_shift=%d", x7_shift));
    ready_mode = READY_HIGH;
    load_case("small");
    configure_case();
    reg_write(STATUS, STICKY);
    expect_status(32'h0, "X7: STATUS before the trials");
    measure_handshakes();

    // around the edge the core leaves reset
    for (int offset = -4; offset <= 1; offset++)
      x7_trial(1'b1, offset, offset >= -2 && offset <= 0);

    // around the edge the core enters reset
    for (int offset = -4; offset <= 4; offset++)
      x7_trial(1'b0, offset, 1'b0);
    run_case("small", 100, 1'b0);
  endtask

  // X9: START or abort taken at each edge of a window around the end of the
  // PPDU. The end edge is the last edge at which a STATUS read taken with
  // the write returns busy. Where each request is detected follows from
  // port events: STATUS.busy after a request gives bounds, and the last word
  // of an abort in mid-stream gives a lower bound for the abort, because
  // with dec_ready high a word reaches the port five edges after its last
  // read issue (the design's figure in the specification). Every outcome
  // must be allowed, each request must change outcome once over the window,
  // and where the bounds place the detection on either side of the end edge
  // the outcome must be the specified one.
  localparam int X9_BEFORE = 10;
  localparam int X9_AFTER = 3;
  localparam int X9_SPAN = X9_BEFORE + X9_AFTER + 1;
  localparam int DESIGN_LATENCY = 5;

  // +x9_shift=N moves every write of the sweep N edges later than its trial
  // assumes
  int x9_shift = 0;

  // Run the small case with the last symbol's first tone at an edge of the
  // given parity
  task automatic x9_send(input int align, input int period, output longint close);
    arm_checker();
    reg_write(CTRL, 32'h1);
    wait_clocks(START_GAP);
    send_symbols(0, symbol_count - 2, period);
    wait_clocks(period);
    drive_point();
    if (cycle % 2 != align)
      drive_point();
    send_symbol(symbol_count - 1);
    close = symbol_close[symbol_count - 1];
  endtask

  // Outcome 0: the abort ended the PPDU or the START was refused; outcome 1:
  // the abort found the PPDU done or the START began a new PPDU
  task automatic x9_trial(input bit start, input int offset, input longint close_parity, input int period,
                          output int outcome, output bit busy_seen);
    longint close;
    longint target;
    longint taken;
    logic [1:0] response;
    bit completed;
    bit read_done;
    logic [31:0] sampled;
    logic [31:0] status;
    string what;
    int align;
    what = $sformatf("X9: %s taken %0d edges after the last tone", start ? "START" : "abort", offset);
    outcome = -1;
    busy_seen = 1'b0;
    align = int'((close_parity + 64'(offset) + 64'(write_latency)) % 2);
    x9_send(align, period, close);
    target = close + offset;
    fork
      write_at(CTRL, start ? 32'h1 : 32'h2, target + x9_shift, response, completed, taken);
      read_at(STATUS, target, sampled, read_done);
    join
    abort_edge = start ? abort_edge : cycle;
    busy_seen = sampled[BUSY];
    if (!completed || !read_done || response != OKAY) begin
      fail({what, ": write or STATUS read failed"});
      return;
    end

    if (start) begin
      wait_for_words(expect_count, 4 * period + 4000);
      wait_clocks(64);
      read_status(status);
      if (status === final_status(32'h1 << CONFIG_ERR)) begin
        outcome = 0;
      end else if (status === (final_status(32'h0) | 32'h1)) begin
        outcome = 1;
        reg_write(CTRL, 32'h2);
        wait_not_busy(what);
        expect_status(final_status(32'h0), {what, ", second PPDU aborted"});
      end else begin
        fail($sformatf("%s: STATUS %08h, expected %08h (refused) or %08h (started)", what, status,
                       final_status(32'h1 << CONFIG_ERR), final_status(32'h0) | 32'h1));
      end
    end else begin
      wait_not_busy(what);
      wait_clocks(64);
      read_status(status);
      if (status === final_status(32'h0) && word_index == expect_count)
        outcome = 1;
      else if (status === 32'h0 && words_after_abort <= ABORT_WORDS)
        outcome = 0;
      else
        fail($sformatf("%s: STATUS %08h with %0d of %0d words and %0d after the abort response", what,
                       status, word_index, expect_count, words_after_abort));
    end
    case_active = 1'b0;
    reg_write(STATUS, STICKY);
    expect_status(32'h0, {what, ", STATUS cleared"});
  endtask

  // STATUS.busy read a given even number of edges after a START (from
  // idle) or an abort (in a PPDU) is taken: true once the request shows
  task automatic x9_busy_after(input bit start, input int distance, output bit changed);
    longint target;
    longint taken;
    logic [1:0] response;
    bit completed;
    bit read_done;
    logic [31:0] status;
    if (!start) begin
      reg_write(CTRL, 32'h1);
      expect_status(32'h1, "X9: STATUS after START");
    end
    drive_point();
    target = cycle + 8 + write_latency;
    if ((target - write_latency) % 2 != 0)
      target++;
    fork
      write_at(CTRL, start ? 32'h1 : 32'h2, target, response, completed, taken);
      read_at(STATUS, target + distance, status, read_done);
    join
    changed = status[BUSY] == start;
    if (!completed || !read_done)
      fail("X9: request or STATUS read failed");
    if (start) begin
      wait_clocks(16);
      reg_write(CTRL, 32'h2);
    end
    wait_not_busy("X9 latency");
    reg_write(STATUS, STICKY);
  endtask

  task automatic x9_latency_bounds(input bit start, output int low, output int high);
    bit changed;
    low = 0;
    high = -1;
    for (int distance = 2; distance <= 16 && high < 0; distance += 2) begin
      x9_busy_after(start, distance, changed);
      if (changed) begin
        low = distance - 2;
        high = distance - 1;
      end
    end
    if (high < 0)
      fail($sformatf("X9: STATUS.busy did not change within 16 edges of a %s", start ? "START" : "abort"));
  endtask

  // The last word of an abort in mid-stream was issued before the abort was
  // detected, so detection is at least its edge less the read latency
  task automatic x9_abort_words(input int words, input int period, output int low);
    longint target;
    longint taken;
    logic [1:0] response;
    bit completed;
    arm_checker();
    reg_write(CTRL, 32'h1);
    wait_clocks(START_GAP);
    send_in_background(0, symbol_count - 1, period);
    wait_for_words(words, longint'(symbol_count) * period + 20000);
    drive_point();
    target = cycle + 2 + write_latency;
    if ((target - write_latency) % 2 != 0)
      target++;
    write_at(CTRL, 32'h2, target, response, completed, taken);
    wait_not_busy("X9 abort in mid-stream");
    wait (!sender_running);
    wait_clocks(32);
    low = int'(word_edge[word_index - 1] - target) - DESIGN_LATENCY;
    note($sformatf("X9: abort taken at edge %0d, last word at edge %0d after %0d words", target,
                   word_edge[word_index - 1], word_index));
    case_active = 1'b0;
    reg_write(STATUS, STICKY);
  endtask

  task automatic test_x9_end_edge();
    int period;
    longint close;
    longint idle_read;
    longint taken;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int first_offset;
    int outcome [2][X9_SPAN];
    bit busy_seen [2][X9_SPAN];
    int last_busy [2];
    int low [2];
    int high [2];
    int words_low;
    int last_word;
    watchdog_cycles = cycle + 200000;
    void'($value$plusargs("x9_shift=%d", x9_shift));
    ready_mode = READY_HIGH;
    load_case("small");
    configure_case();
    reg_write(STATUS, STICKY);
    measure_handshakes();
    period = symbol_period(100, 1'b0);

    // where each request is detected
    x9_latency_bounds(1'b1, low[0], high[0]);
    x9_latency_bounds(1'b0, low[1], high[1]);
    for (int i = 0; i < 4; i++) begin
      x9_abort_words(symbol0_words + 5 + 7 * i, period, words_low);
      if (words_low > low[1])
        low[1] = words_low;
    end
    note($sformatf("X9: START detected %0d to %0d edges and abort %0d to %0d edges after the write",
                   low[0], high[0], low[1], high[1]));
    if (low[1] > high[1])
      fail("X9: the abort's word stream and STATUS.busy disagree on its detection");

    // find roughly where STATUS.busy falls
    x9_send(0, period, close);
    idle_read = -1;
    while (idle_read < 0 && cycle < close + 4000) begin
      drive_point();
      axi_read_now(STATUS, data, response, completed, taken);
      if (completed && !data[BUSY])
        idle_read = taken;
    end
    finish_case(32'h0, 1'b1, 8 * period + 20000);
    last_word = int'(word_edge[expect_count - 1] - close);
    if (idle_read < 0) begin
      fail("X9: STATUS.busy never fell");
      return;
    end
    first_offset = int'(idle_read - close) - X9_BEFORE;
    note($sformatf("X9: last tone at edge %0d, STATUS first read idle at edge %0d; writes swept from %0d to %0d edges after the last tone",
                   close, idle_read, first_offset, first_offset + X9_SPAN - 1));

    // one trial per request and edge
    for (int request = 0; request < 2; request++)
      for (int i = 0; i < X9_SPAN; i++)
        x9_trial(request == 0, first_offset + i, close % 2, period, outcome[request][i],
                 busy_seen[request][i]);

    // the end edge is the last write edge at which STATUS reads busy
    for (int request = 0; request < 2; request++) begin
      string name;
      int changes;
      int last_early;
      name = request == 0 ? "START" : "abort";
      last_busy[request] = -1;
      for (int i = 0; i < X9_SPAN; i++)
        if (busy_seen[request][i])
          last_busy[request] = i;
      for (int i = 0; i < X9_SPAN; i++)
        if (busy_seen[request][i] != (i <= last_busy[request]))
          fail($sformatf("X9: STATUS.busy read with the %s rises again %0d edges after the last tone", name,
                         first_offset + i));
      if (last_busy[request] < 0 || last_busy[request] == X9_SPAN - 1)
        fail($sformatf("X9: STATUS.busy does not fall inside the window of the %s sweep", name));

      // one change of outcome, early to late, and late once busy has fallen
      changes = 0;
      last_early = -1;
      for (int i = 0; i < X9_SPAN; i++) begin
        if (outcome[request][i] == 0)
          last_early = i;
        if (i > 0 && outcome[request][i] != outcome[request][i - 1])
          changes++;
        if (i > last_busy[request] && outcome[request][i] != 1)
          fail($sformatf("X9: %s taken %0d edges after the end of the PPDU did not find it done", name,
                         i - last_busy[request]));

        // detection before the end edge, at it, or after it; a START at the
        // end edge is refused and an abort there finds the PPDU done
        if (request == 0 && i + high[0] <= last_busy[0] && outcome[0][i] != 0)
          fail($sformatf("X9: START detected %0d to %0d edges after the end edge started a PPDU",
                         i + low[0] - last_busy[0], i + high[0] - last_busy[0]));
        if (request == 0 && i + low[0] > last_busy[0] && outcome[0][i] != 1)
          fail($sformatf("X9: START detected %0d to %0d edges after the end edge was refused",
                         i + low[0] - last_busy[0], i + high[0] - last_busy[0]));
        if (request == 1 && i + high[1] < last_busy[1] && outcome[1][i] != 0)
          fail($sformatf("X9: abort detected %0d to %0d edges after the end edge found the PPDU done",
                         i + low[1] - last_busy[1], i + high[1] - last_busy[1]));
        if (request == 1 && i + low[1] >= last_busy[1] && outcome[1][i] != 1)
          fail($sformatf("X9: abort detected %0d to %0d edges after the end edge ended the PPDU instead of finding it done",
                         i + low[1] - last_busy[1], i + high[1] - last_busy[1]));
      end
      if (changes != 1 || outcome[request][0] != 0 || outcome[request][X9_SPAN - 1] != 1)
        fail($sformatf("X9: %s outcomes over the window are not one early run followed by one late run",
                       name));
      note($sformatf("X9: end edge %0d edges after the last tone; the last %s with the early outcome was taken %0d edges before it",
                     first_offset + last_busy[request], name, last_busy[request] - last_early));
    end
    if (last_busy[0] != last_busy[1])
      fail("X9: the end edge differs between the START and abort sweeps");

    // With dec_ready high the PPDU is done only after its pipeline has
    // drained, so no word of it comes after the end edge
    note($sformatf("X9: last word of the PPDU %0d edges after the last tone, end edge %0d", last_word,
                   first_offset + last_busy[1]));
    if (last_word > first_offset + last_busy[1])
      fail($sformatf("X9: the last word of the PPDU came %0d edges after the end edge",
                     last_word - first_offset - last_busy[1]));
    run_case("small", 100, 1'b0);
  endtask

  // X4 reset matrix: each reset alone and both together, at minimum length.
  // +x4_shift=N moves every reset pin N edges later than its trial assumes.
  int x4_shift = 0;

  // A write (AW alone, then W, then B held two cycles) or a read (AR, then R
  // held two cycles), with the reset pin falling at a given edge from the
  // first request. Returns whether the transfer completed.
  task automatic matrix_master(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input longint first, output bit completed, output logic [31:0] read_data);
    int waited;
    bit taken;
    completed = 1'b0;
    read_data = 32'h0;
    wait_drive_for(first);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b0;
      s_axi_awvalid = axi_aresetn;
    end else begin
      s_axi_araddr = address;
      s_axi_rready = 1'b0;
      s_axi_arvalid = axi_aresetn;
    end

    // request until taken
    taken = 1'b0;
    waited = 0;
    while (!taken && waited < 16) begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        return;
      taken = write ? s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready
                    : s_axi_arvalid && s_axi_arready;
      drive_point();
      if (!axi_aresetn)
        return;
      if (taken)
        drop_axi_requests();
      else if (write)
        s_axi_wvalid = 1'b1;
      waited++;
    end
    if (!taken)
      return;

    // response held two cycles, then taken
    waited = 0;
    while (waited < 2) begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        return;
      if (write ? s_axi_bvalid : s_axi_rvalid)
        waited++;
    end
    drive_point();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge axi_aclk);
    if (!axi_aresetn)
      return;
    if (write) begin
      completed = s_axi_bvalid && s_axi_bresp == OKAY;
    end else begin
      completed = s_axi_rvalid && s_axi_rresp == OKAY;
      read_data = s_axi_rdata;
    end
  endtask

  // Before each trial STATUS.config_err is set by a refused START and
  // enabled on irq, so each reset's effect on both shows
  task automatic matrix_mark();
    reg_write(IRQ_EN, 32'h1 << CONFIG_ERR);
    reg_write(CTRL, 32'h1);
    expect_status(32'h1 << CONFIG_ERR, "X4: STATUS after a refused START");
    expect_irq(1'b1, "X4: irq on config_err");
  endtask

  task automatic matrix_after(input bit core, input bit axi, input longint rise, input string what);
    logic [31:0] status;
    logic [11:0] address;
    logic [31:0] data;
    address = descriptor_address(random_range(0, 3), 6'(4 * random_range(0, 8)));
    data = random_word();

    // first access from the edge the domain leaves reset
    if (axi) begin
      wait_axi_exit_access(rise);
      write_checked(address, data, 4'hF);
      reg_expect(address, model_value(address), {what, ", first write after the AXI reset"});
      reg_expect(IRQ_EN, 32'h0, {what, ", IRQ_EN after the AXI reset"});
      read_status(status);
    end else begin
      wait_core_exit_access(rise);
      read_checked(STATUS, status);
      reg_expect(IRQ_EN, 32'h1 << CONFIG_ERR, {what, ", IRQ_EN kept through the core reset"});
    end
    if (status !== (core ? 32'h0 : 32'h1 << CONFIG_ERR))
      fail($sformatf("%s: STATUS %08h after the reset, expected %08h", what, status,
                     core ? 32'h0 : 32'h1 << CONFIG_ERR));
    expect_irq(1'b0, {what, ", irq after the reset"});
    reg_write(STATUS, STICKY);
  endtask

  task automatic matrix_transfer(input bit core, input bit axi, input bit write, input int offset);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] expected;
    longint first;
    longint rise;
    bit completed;
    string what;
    what = $sformatf("X4: %s from edge %0d of an AXI write", reset_kind(core, axi), offset);
    if (!write)
      what = $sformatf("X4: %s from edge %0d of an AXI read", reset_kind(core, axi), offset);
    matrix_mark();
    address = descriptor_address(random_range(0, 3), 6'(4 * random_range(0, 8)));
    data = random_word();
    expected = model_value(address);
    drive_point();
    first = cycle + 4 - cycle % 2;
    fork
      pulse_from(core, axi, first + offset + x4_shift, rise);
      matrix_master(write, address, data, first, completed, read_data);
    join
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    note($sformatf("%s: %s", what, completed ? "transfer completed" : "transfer cut by the reset"));

    // a core reset alone leaves the AXI side running
    if (!axi && !completed)
      fail({what, ": transfer not completed with OKAY"});
    if (completed && !write && read_data !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, read_data, expected));
    if (!axi && completed && write)
      model_write(address, data, 4'hF);
    matrix_after(core, axi, rise, what);
    if (!axi)
      reg_expect(address, model_value(address), {what, ", register after the reset"});
  endtask

  // Core reset with its pin falling around a STATUS read. The read returns
  // the bits as they were until the core enters reset, and zero after. At
  // the entry edge itself either is taken.
  task automatic matrix_status_read(input int offset);
    longint target;
    longint fall;
    longint rise;
    logic [31:0] status;
    bit completed;
    string what;
    what = $sformatf("X4: core reset falling %0d edges before a STATUS read", offset);
    matrix_mark();
    drive_point();
    target = cycle + 12 + read_latency;
    if ((target - read_latency) % 2 != 0)
      target++;
    fall = target - offset + x4_shift;
    fork
      pulse_from(1'b1, 1'b0, fall, rise);
      read_at(STATUS, target, status, completed);
    join
    if (!completed)
      fail({what, ": read not completed"});
    else if (offset <= 1 && status !== 32'h1 << CONFIG_ERR || offset >= 3 && status !== 32'h0
             || offset == 2 && status !== 32'h0 && status !== 32'h1 << CONFIG_ERR)
      fail($sformatf("%s: read %08h", what, status));
    matrix_after(1'b1, 1'b0, rise, what);
  endtask

  // START or STATUS clear taken just before the AXI reset pin falls. The
  // write completed, so it acts: a PPDU started by it runs on from its
  // shadow registers, and a cleared bit stays clear.
  task automatic matrix_crossing(input bit core, input bit start, input int offset, input bit send_tones);
    longint target;
    longint taken;
    longint rise;
    logic [1:0] response;
    bit completed;
    logic [31:0] status;
    string what;
    int period;
    what = $sformatf("X4: %s falling %0d edges after a START", reset_kind(core, 1'b1), offset);
    if (!start)
      what = $sformatf("X4: %s falling %0d edges after a STATUS clear", reset_kind(core, 1'b1), offset);
    load_case("small");
    period = symbol_period(100, 1'b0);
    if (start) begin
      configure_case();
    end else begin
      reg_write(CTRL, 32'h1);
      expect_status(32'h1 << CONFIG_ERR, {what, ", STATUS before"});
    end
    drive_point();
    target = cycle + 8 + write_latency;
    if ((target - write_latency) % 2 != 0)
      target++;
    fork
      write_at(start ? CTRL : STATUS, start ? 32'h1 : 32'h1 << CONFIG_ERR, target, response, completed,
               taken);
      pulse_from(core, 1'b1, target + offset + x4_shift, rise);
    join
    wait_axi_exit_access(rise);
    read_checked(STATUS, status);
    if (status !== (start && !core ? 32'h1 : 32'h0))
      fail($sformatf("%s: STATUS %08h after the reset, expected %08h", what, status,
                     start && !core ? 32'h1 : 32'h0));
    if (start && !core && status[BUSY]) begin
      if (send_tones) begin
        note({what, ": PPDU sent and checked with the registers reset"});
        arm_checker();
        send_symbols(0, symbol_count - 1, period);
        finish_case(32'h0, 1'b1, 8 * period + 20000);
      end else begin
        reg_write(CTRL, 32'h2);
        wait_not_busy(what);
      end
    end
    reg_write(STATUS, STICKY);
    expect_status(32'h0, {what, ", STATUS cleared"});
  endtask

  // Random activity on every port, then a reset at a random edge. Tones go
  // on through the reset; the core ignores them while in reset.
  bit noise_running = 1'b0;

  task automatic segment_noise();
    while (noise_running) begin
      drive_point();
      for (int g = 0; g < 4; g++)
        if (random_range(0, 99) < 70) begin
          seg_valid[g] = 1'b1;
          seg_first[g] = random_range(0, 99) < 2;
          seg_llr[g] = {random_word(), random_word(), random_word(), random_word()};
        end else begin
          idle_segment(g);
        end
    end
    for (int g = 0; g < 4; g++)
      idle_segment(g);
  endtask

  task automatic matrix_random(input bit core, input bit axi);
    longint fall;
    longint rise;
    logic [31:0] earlier;
    logic [31:0] status;
    string what;
    what = $sformatf("X4: %s from random activity", reset_kind(core, axi));
    load_case("small");
    configure_case();
    arm_checker();
    compare_words = 1'b0;
    stall_enter = 10;
    stall_leave = 30;
    pause_percent = 10;
    skid_fill = 0;
    decoder_stall = 1'b0;
    ready_mode = READY_SKID;
    noise_running = 1'b1;
    fork
      segment_noise();
    join_none

    // random register traffic
    repeat (random_range(12, 40)) begin
      case (random_range(0, 9))
        0, 1, 2: reg_write(CTRL, 32'h1);
        3: reg_write(CTRL, 32'h2);
        4: reg_write(STATUS, random_word() & STICKY);
        5: reg_write(IRQ_EN, random_word());
        6, 7: read_status(status);
        default: wait_clocks(random_range(1, 300));
      endcase
    end
    read_status(earlier);
    wait_clocks(random_range(0, 7));
    drive_point();
    fall = cycle + 1;
    note($sformatf("%s: STATUS %08h, %0d words so far, pin low from edge %0d", what, earlier, word_index,
                   fall));
    if (core)
      case_end_edge = fall + 2;
    pulse_from(core, axi, fall, rise);
    noise_running = 1'b0;

    // registers and status as each reset leaves them
    wait_axi_exit_access(rise);
    check_registers({what, ", registers"});
    read_status(status);
    if (core && status !== 32'h0)
      fail($sformatf("%s: STATUS %08h after the reset, expected 0", what, status));
    if (!core && (status & earlier & STICKY) != (earlier & STICKY))
      fail($sformatf("%s: STATUS %08h after the reset lost bits of %08h", what, status, earlier));
    ready_mode = READY_HIGH;
    if (status[BUSY]) begin
      reg_write(CTRL, 32'h2);
      wait_not_busy(what);
    end
    wait_clocks(32);
    case_active = 1'b0;
    compare_words = 1'b1;
    reg_write(STATUS, STICKY);
    expect_status(32'h0, {what, ", STATUS cleared"});

    // a checked PPDU from there
    run_case("small", 100, 1'b0);
    reg_write(PPDU, 32'h0);
  endtask

  task automatic test_x4_reset_matrix();
    bit core;
    bit axi;
    watchdog_cycles = cycle + 400000;
    void'($value$plusargs("x4_shift=%d", x4_shift));
    ready_mode = READY_HIGH;
    measure_handshakes();

    // refuse every START unless a trial configures one
    reg_write(PPDU, 32'h0);
    reg_write(STATUS, STICKY);
    expect_status(32'h0, "X4: STATUS before the trials");

    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      axi = kind != 0;
      note($sformatf("X4: %s at each edge of an AXI write and read", reset_kind(core, axi)));
      for (int offset = -2; offset <= 14; offset++)
        matrix_transfer(core, axi, 1'b1, offset);
      for (int offset = -2; offset <= 10; offset++)
        matrix_transfer(core, axi, 1'b0, offset);
    end

    note("X4: core reset at each edge around a STATUS read");
    for (int offset = -2; offset <= 5; offset++)
      matrix_status_read(offset);

    note("X4: AXI reset and both resets just after a START or a STATUS clear");
    for (int offset = 1; offset <= 6; offset++) begin
      matrix_crossing(1'b0, 1'b1, offset, offset == 1);
      matrix_crossing(1'b1, 1'b1, offset, 1'b0);
      matrix_crossing(1'b0, 1'b0, offset, 1'b0);
    end
    reg_write(PPDU, 32'h0);

    note("X4: each reset from random activity");
    matrix_random(1'b1, 1'b0);
    matrix_random(1'b0, 1'b1);
    matrix_random(1'b1, 1'b1);
    check_registers("X4: registers at the end");
  endtask

  // X19: START around an AXI reset. The AXI domain runs until the edge at
  // which it enters reset, so a START taken up to two axi_aclk edges after
  // the pin is first sampled low starts the PPDU from the registers as they
  // were, and the PPDU runs on from its shadow registers. A START taken at
  // the entry edge is lost, since the registers take their reset values
  // there.
  task automatic x19_start_at(input longint target, input longint entry, output longint taken);
    taken = -1;
    wait_drive_for(target - write_latency);
    s_axi_awaddr = CTRL;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;

    // held through the pin's fall, up to the entry edge
    do begin
      @(posedge axi_aclk);
      if (s_axi_awready && s_axi_wready)
        taken = cycle;
    end while (taken < 0 && cycle < entry);
    drive_point();
    drop_axi_requests();
  endtask

  // The master keeps its request while the pin is low, so this pulse does
  // not drop it as pulse_from does
  task automatic x19_pulse(input longint fall, output longint rise);
    wait_drive_for(fall);
    axi_aresetn = 1'b0;
    repeat (CORE_RESET_CYCLES)
      drive_point();
    rise = cycle;
    axi_aresetn = 1'b1;
    model_reset();
  endtask

  task automatic x19_trial(input int offset);
    longint fall;
    longint entry;
    longint target;
    longint taken;
    longint rise;
    logic [31:0] status;
    bit started;
    int period;
    string what;
    period = symbol_period(100, 1'b0);
    started = offset < 0;
    what = $sformatf("X19: START placed %0d edges from the AXI reset entry", offset);
    configure_case();

    // pin first sampled low at an axi_aclk edge, START placed from the entry edge
    drive_point();
    fall = cycle + 12 + cycle % 2;
    entry = fall + 4;
    target = entry + offset;
    fork
      x19_pulse(fall, rise);
      x19_start_at(target, entry, taken);
    join
    if (taken >= 0)
      note($sformatf("%s: taken at edge %0d, pin sampled low from %0d, entry at %0d", what, taken,
                     fall, entry));
    else
      note($sformatf("%s: not taken before the entry edge %0d", what, entry));
    if (started && taken != target)
      fail($sformatf("%s: taken at edge %0d, placed for edge %0d", what, taken, target));

    // registers reset, STATUS from the core
    wait_axi_exit_access(rise);
    read_checked(STATUS, status);
    if (status !== (started ? 32'h1 : 32'h0))
      fail($sformatf("%s: STATUS %08h after the AXI reset, expected %08h", what, status,
                     started ? 32'h1 : 32'h0));
    check_registers({what, ", registers after the AXI reset"});

    if (started) begin
      note($sformatf("%s: PPDU sent and checked against case %s", what, case_name));
      arm_checker();
      send_symbols(0, symbol_count - 1, period);
      wait_for_words(expect_count, 4 * period + 2000);
      if (word_index == expect_count) begin
        finish_case(32'h0, 1'b1, period);
        return;
      end

      // stuck PPDU: report it and abort, so the next trial starts clean
      read_status(status);
      fail($sformatf("%s: STATUS %08h with %0d of %0d words, expected done", what, status,
                     word_index, expect_count));
      reg_write(CTRL, 32'h2);
      wait_not_busy({what, ", abort"});
      wait_clocks(32);
      case_active = 1'b0;
      clear_status();
    end else begin
      note({what, ": tones sent after the lost START, no word expected"});
      case_active = 1'b0;
      send_symbols(0, symbol_count - 1, period);
      wait_clocks(64);
      read_status(status);
      if (status !== 32'h0)
        fail($sformatf("%s: STATUS %08h after tones with no PPDU, expected 0", what, status));
      if (status[BUSY]) begin
        reg_write(CTRL, 32'h2);
        wait_not_busy({what, ", abort"});
      end
      if (status != 32'h0)
        clear_status();
    end
  endtask

  task automatic test_x19_start_axi_reset();
    watchdog_cycles = cycle + 100000;
    ready_mode = READY_HIGH;
    load_case("small");
    reg_write(STATUS, STICKY);
    expect_status(32'h0, "X19: STATUS before the trials");
    measure_handshakes();

    // before the fall, in each of the two cycles after it, at the entry edge
    for (int offset = -6; offset <= 0; offset += 2)
      x19_trial(offset);

    // both cycles after the fall again, four RUs on several segments
    load_case("mix5");
    for (int offset = -4; offset <= -2; offset += 2)
      x19_trial(offset);
    run_case("small", 100, 1'b0);
  endtask

  // Tests of this block by name, also as a second test of a run (+then)
  task automatic run_review_test(input string name);
    test_name = name;
    case (name)
      "x7_start_reset": test_x7_start_reset();
      "x9_end_edge": test_x9_end_edge();
      "x4_reset_matrix": test_x4_reset_matrix();
      "x19_start_axi_reset": test_x19_start_axi_reset();
      "x20_flush_err": test_x20_flush_err();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Write and read of one register taken at the same edge
  task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] earlier;
    logic [31:0] read_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    longint write_taken;
    longint read_taken;
    earlier = model_value(address);
    drive_point();
    fork
      axi_write_now(address, data, 4'hF, write_response, write_done, write_taken);
      axi_read_now(address, read_value, read_response, read_done, read_taken);
    join
    model_write(address, data, 4'hF);
    if (!write_done || !read_done || write_response != OKAY || read_response != OKAY)
      fail($sformatf("same-cycle access to %03h failed", address));
    if (write_taken != read_taken)
      fail($sformatf("same-cycle write and read of %03h taken at edges %0d and %0d", address,
                     write_taken, read_taken));
    if (read_value !== earlier)
      fail($sformatf("same-cycle read of %03h returned %08h, expected the old %08h", address,
                     read_value, earlier));
    reg_expect(address, model_value(address), "after a same-cycle access");
  endtask

  // Read with rready low for a number of axi_aclk edges after the data
  // appears; the AXI monitor checks that the data stay put
  task automatic read_rready_low(input logic [11:0] address, input int hold);
    int waited;
    drive_point();
    s_axi_rready = 1'b0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (!s_axi_arready && waited < AXI_TIMEOUT);
    drive_point();
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (!s_axi_rvalid && waited < AXI_TIMEOUT) begin
      @(posedge axi_aclk);
      waited++;
    end
    repeat (hold)
      @(posedge axi_aclk);
    if (!s_axi_rvalid || s_axi_rresp != OKAY || s_axi_rdata !== model_value(address))
      fail($sformatf("read of %03h with rready low: rvalid %b, rresp %b, data %08h, expected %08h",
                     address, s_axi_rvalid, s_axi_rresp, s_axi_rdata, model_value(address)));
    drive_point();
    s_axi_rready = 1'b1;
    @(posedge axi_aclk);
    drive_point();
    if (s_axi_rvalid)
      fail($sformatf("read of %03h: rvalid still high after rready", address));
  endtask

  // START of a configuration that must be refused
  task automatic expect_refused(input logic [11:0] address, input logic [31:0] value,
                                input string rule);
    logic [31:0] status;
    reg_write(address, value);
    reg_write(CTRL, 32'h1);
    for (int i = 0; i < 3; i++) begin
      read_status(status);
      if (status !== (32'h1 << CONFIG_ERR)) begin
        fail($sformatf("refusal of %s: STATUS %08h, expected config_err only", rule, status));
        if (status[BUSY])
          wait_not_busy(rule);
        break;
      end
      wait_clocks(8);
    end
    reg_write(STATUS, 32'h1 << CONFIG_ERR);
    reg_write(address, cfg_value(address));
  endtask

  // Refusal sweep: four valid descriptors from the small case, enabled
  // together, and one field of one descriptor moved to either side of a
  // START rule
  logic [31:0] sweep_base [4][10];
  int sweep_checks = 0;

  function automatic logic [11:0] sweep_address(input int d, input int word);
    return descriptor_address(d, 6'(4 * word));
  endfunction

  task automatic sweep_outcome(input bit accepted, input string rule);
    logic [31:0] status;
    sweep_checks++;
    reg_write(CTRL, 32'h1);
    read_status(status);
    if (accepted) begin
      if (status !== 32'h1)
        fail($sformatf("%s: STATUS %08h after START, expected busy only", rule, status));
      reg_write(CTRL, 32'h2);
      wait_not_busy(rule);
      expect_status(32'h0, {rule, ", aborted"});
    end else begin
      if (status !== (32'h1 << CONFIG_ERR))
        fail($sformatf("%s: STATUS %08h after START, expected config_err only", rule, status));
      if (status[BUSY]) begin
        reg_write(CTRL, 32'h2);
        wait_not_busy(rule);
      end
      reg_write(STATUS, STICKY);
    end
  endtask

  // Write up to two words of descriptor d, START, then restore them
  task automatic sweep_two(input int d, input int word, input logic [31:0] value,
                           input int other, input logic [31:0] other_value,
                           input bit accepted, input string rule);
    string what;
    what = $sformatf("descriptor %0d, %s", d, rule);
    reg_write(sweep_address(d, word), value);
    if (other >= 0)
      reg_write(sweep_address(d, other), other_value);
    sweep_outcome(accepted, what);
    reg_write(sweep_address(d, word), sweep_base[d][word]);
    if (other >= 0)
      reg_write(sweep_address(d, other), sweep_base[d][other]);
  endtask

  task automatic sweep_one(input int d, input int word, input logic [31:0] value,
                           input bit accepted, input string rule);
    sweep_two(d, word, value, -1, 32'h0, accepted, rule);
  endtask

  // Sums against K: SHORT and REP written together, with PUNC cleared
  task automatic sweep_info(input int d, input int length, input int k,
                            input logic [31:0] short_value, input logic [31:0] rep_value,
                            input bit accepted);
    string what;
    what = $sformatf("descriptor %0d, L %0d, K %0d, SHORT %08h, REP %08h", d, length, k,
                     short_value, rep_value);
    reg_write(sweep_address(d, 4), 32'(length) | (32'(k) << 16));
    reg_write(sweep_address(d, 6), short_value);
    reg_write(sweep_address(d, 7), 32'h0);
    reg_write(sweep_address(d, 8), rep_value);
    sweep_outcome(accepted, what);
    for (int word = 4; word <= 8; word++)
      if (word != 5)
        reg_write(sweep_address(d, word), sweep_base[d][word]);
  endtask

  task automatic refusal_sweep();
    int ks [4] = '{864, 1022, 1535, 323};
    int lengths [4] = '{1296, 1296, 1944, 648};
    int spare;
    logic [31:0] value;
    note("refusal rules on every descriptor");
    load_case("small");
    for (int d = 0; d < 4; d++)
      for (int word = 0; word < 10; word++)
        sweep_base[d][word] = cfg_value(descriptor_address(0, 6'(4 * word)));
    for (int d = 0; d < 4; d++)
      for (int word = 0; word < 10; word++)
        reg_write(sweep_address(d, word), sweep_base[d][word]);
    reg_write(PPDU, 32'h000F_0003);
    reg_write(SEG_TONES01, 32'h03E8_03E8);
    reg_write(SEG_TONES23, 32'h03E8_03E8);
    clear_status();
    sweep_outcome(1'b1, "four valid descriptors");

    for (int d = 0; d < 4; d++) begin
      // segment mask and N_BPSCS
      sweep_one(d, 0, sweep_base[d][0] & ~32'hF, 1'b0, "empty segment mask");
      for (int bits = 0; bits < 16; bits++)
        sweep_one(d, 0, (sweep_base[d][0] & ~32'hF00) | (32'(bits) << 8),
                  bits inside {1, 2, 4, 6, 8, 10, 12}, $sformatf("N_BPSCS %0d", bits));

      // L and K
      foreach (lengths[i]) begin
        for (int step = -1; step <= 1; step++)
          sweep_two(d, 4, 32'(lengths[i] + step) | (32'(lengths[i] / 2) << 16), 7, 32'h0,
                    step == 0, $sformatf("L %0d", lengths[i] + step));
      end
      sweep_two(d, 4, 32'h0200_07FF, 7, 32'h0, 1'b0, "L 2047");
      sweep_two(d, 4, 32'h0000_0000, 7, 32'h0, 1'b0, "L 0");
      sweep_two(d, 4, 32'h050F_0510, 7, 32'h0, 1'b1, "K one below L");
      sweep_two(d, 4, 32'h0510_0510, 7, 32'h0, 1'b0, "K equal to L");
      sweep_two(d, 4, 32'h07FF_0510, 7, 32'h0, 1'b0, "K 2047");

      // zero fields of the tone map and N_CW
      value = sweep_base[d][1];
      sweep_one(d, 1, value & ~32'h001F_0000, 1'b0, "D_TM 0");
      sweep_one(d, 1, value & ~32'hFFC0_0000, 1'b0, "ROWS 0");
      sweep_one(d, 1, value & ~32'h3FF, 1'b0, "N_SD 0");
      sweep_one(d, 1, (value & ~32'hFFDF_0000) | 32'h0041_0000, 1'b1, "D_TM 1 and ROWS 1");
      sweep_one(d, 5, 32'h0, 1'b0, "N_CW 0");
      sweep_one(d, 5, 32'h1, 1'b1, "N_CW 1");
      sweep_one(d, 5, 32'hFFFF, 1'b1, "N_CW 65535");

      // second tone map on the used segment 0, then on unused segment 1
      value = sweep_base[d][0] | 32'h0000_1000;
      sweep_two(d, 0, value, 9, 32'h0, 1'b0, "second map of zeros");
      sweep_two(d, 0, value, 9, 32'h0680_0009, 1'b0, "second map D_TM 0");
      sweep_two(d, 0, value, 9, 32'h0009_00EA, 1'b0, "second map ROWS 0");
      sweep_two(d, 0, value, 9, 32'h0689_0000, 1'b0, "second map N_SD 0");
      sweep_two(d, 0, value, 9, 32'h0689_00EA, 1'b1, "second map N_SD 234");
      sweep_two(d, 0, value | 32'h00FF_0000, 9, 32'h1F48_03E8, 1'b1,
                "second map N_SD 1000 and every m(g) 4");
      sweep_two(d, 0, value, 9, 32'h23C7_03E9, 1'b0, "second map N_SD 1001");
      sweep_two(d, 0, sweep_base[d][0] | 32'h0000_2000, 9, 32'h0, 1'b1,
                "second map of zeros on an unused segment");

      // tones of each segment: base 5 + d and N_SD 234
      for (int g = 0; g < 4; g++) begin
        logic [11:0] tones_address;
        int shift;
        tones_address = g < 2 ? SEG_TONES01 : SEG_TONES23;
        shift = 16 * (g % 2);
        reg_write(sweep_address(d, 0), (sweep_base[d][0] & ~32'hF) | (32'h1 << g));
        reg_write(sweep_address(d, g < 2 ? 2 : 3), 32'(5 + d) << shift);
        for (int tones = 237 + d; tones <= 240 + d; tones++) begin
          reg_write(tones_address, (32'h03E8_03E8 & ~(32'h3FF << shift)) | (32'(tones) << shift));
          sweep_outcome(tones >= 239 + d, $sformatf("descriptor %0d, base %0d and SEG_TONES(%0d) %0d",
                                                    d, 5 + d, g, tones));
        end
        reg_write(tones_address, 32'h03E8_03E8 & ~(32'h3FF << shift));
        sweep_outcome(1'b0, $sformatf("descriptor %0d, SEG_TONES(%0d) 0", d, g));
        reg_write(sweep_address(d, g < 2 ? 2 : 3), 32'h3FF << shift);
        reg_write(tones_address, 32'h03E8_03E8);
        sweep_outcome(1'b0, $sformatf("descriptor %0d, base 1023 in segment %0d", d, g));
        reg_write(sweep_address(d, 0), sweep_base[d][0]);
        reg_write(sweep_address(d, g < 2 ? 2 : 3), 32'h0);
      end

      // shortening and repetition against K, at several K
      foreach (ks[i]) begin
        spare = 3 + 5 * d + i;
        sweep_info(d, lengths[i], ks[i], 32'(ks[i] - spare), 32'(spare), 1'b1);
        sweep_info(d, lengths[i], ks[i], 32'(ks[i] - spare + 1), 32'(spare), 1'b0);
        sweep_info(d, lengths[i], ks[i], 32'h0001_0000 | 32'(ks[i] - spare - 2), 32'h0001_0000 | 32'(spare),
                   1'b1);
        sweep_info(d, lengths[i], ks[i], 32'h0001_0000 | 32'(ks[i] - spare - 1), 32'h0001_0000 | 32'(spare),
                   1'b0);
      end
      sweep_info(d, 1296, 864, 32'h7FF, 32'h0, 1'b0);
      for (int b = 0; b < 16; b++) begin
        sweep_info(d, 1296, 864, (32'h1 << (16 + b)) | 32'd854, 32'd10, 1'b0);
        sweep_info(d, 1296, 864, 32'd854, (32'h1 << (16 + b)) | 32'd10, 1'b0);
      end

      // repetition limit, with shortening cleared
      sweep_two(d, 8, 32'd96, 6, 32'h0, 1'b1, "REP 96");
      sweep_two(d, 8, 32'd97, 6, 32'h0, 1'b0, "REP 97");
      sweep_two(d, 8, 32'h7FF, 6, 32'h0, 1'b0, "REP 2047");
      for (int b = 0; b < 16; b++) begin
        sweep_two(d, 8, (32'h1 << (16 + b)) | 32'd95, 6, 32'h0, 1'b1,
                  $sformatf("REP 95 with EXTRA bit %0d", b));
        sweep_two(d, 8, (32'h1 << (16 + b)) | 32'd96, 6, 32'h0, 1'b0,
                  $sformatf("REP 96 with EXTRA bit %0d", b));
      end

      // puncturing against L - K, at several K
      foreach (ks[i]) begin
        int parity;
        parity = lengths[i] - ks[i];
        value = 32'(lengths[i]) | (32'(ks[i]) << 16);
        sweep_two(d, 4, value, 7, 32'(parity - 1), 1'b1, $sformatf("PUNC %0d of %0d", parity - 1, parity));
        sweep_two(d, 4, value, 7, 32'(parity), 1'b0, $sformatf("PUNC %0d of %0d", parity, parity));
        sweep_two(d, 4, value, 7, 32'h0001_0000 | 32'(parity - 2), 1'b1,
                  $sformatf("PUNC %0d with EXTRA of %0d", parity - 2, parity));
        sweep_two(d, 4, value, 7, 32'h0001_0000 | 32'(parity - 1), 1'b0,
                  $sformatf("PUNC %0d with EXTRA of %0d", parity - 1, parity));
      end
      sweep_one(d, 7, 32'h7FF, 1'b0, "PUNC 2047");
      for (int b = 0; b < 16; b++)
        sweep_one(d, 7, (32'h1 << (16 + b)) | 32'd431, 1'b0, $sformatf("PUNC 431 with EXTRA bit %0d", b));
    end
    note($sformatf("%0d STARTs in the refusal sweep", sweep_checks));
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    longint taken;
    logic [11:0] unmapped [15];
    int d;
    int g;
    int period;
    longint answered;
    logic [31:0] ldpc;
    logic [31:0] rep;
    logic [31:0] short_total;
    logic [31:0] rep_total;

    // identification and reset values
    note("reset values");
    reg_expect(ID, ID_VALUE, "ID");
    reg_expect(CTRL, 32'h0, "CTRL");
    expect_status(32'h0, "STATUS");
    check_registers("reset values");
    expect_irq(1'b0, "irq after reset");

    // unmapped addresses
    note("unmapped addresses");
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h128, 12'h13C, 12'h168, 12'h1A8, 12'h1EC,
                 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h002, 12'h00D, 12'h103};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write(unmapped[i], random_word());
    end

    // fields, strobes and byte lanes
    note("register fields and write strobes");
    for (int i = 0; i < 1024; i++)
      if (is_rw(12'(i * 4)))
        reg_write(12'(i * 4), 32'hFFFF_FFFF);
    check_registers("all ones written");
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 1024; i++)
        if (is_rw(12'(i * 4)))
          reg_write_strobe(12'(i * 4), random_word(), 4'(random_range(0, 15)));
      check_registers("random data and strobes");
    end
    for (int lane = 0; lane < 4; lane++)
      reg_write_strobe(descriptor_address(1, TONE_MAP), 32'hA5A5_A5A5 ^ (32'hFF << (8 * lane)),
                       4'h1 << lane);
    reg_expect(descriptor_address(1, TONE_MAP), model_value(descriptor_address(1, TONE_MAP)),
               "single byte lanes");
    for (int i = 0; i < 1024; i++)
      if (is_rw(12'(i * 4)))
        reg_write(12'(i * 4), 32'h0);
    check_registers("zeros written");

    // read-only and write-only registers
    drive_point();
    axi_write_now(ID, 32'h0, 4'hF, response, completed, taken);
    note($sformatf("write to ID answered %b", response));
    reg_expect(ID, ID_VALUE, "ID after a write");
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, 32'h0, "CTRL after a write");
    expect_status(32'h0, "STATUS after CTRL 0");

    // same-cycle read and write
    note("same-cycle read and write");
    reg_write(IRQ_EN, 32'h0A);
    same_cycle_access(IRQ_EN, 32'h34);
    reg_write(descriptor_address(2, LDPC), 32'h0123_0456);
    same_cycle_access(descriptor_address(2, LDPC), 32'h0654_0321);
    same_cycle_access(PPDU, 32'h0005_0002);
    reg_write(IRQ_EN, 32'h0);
    reg_write(descriptor_address(2, LDPC), 32'h0);
    reg_write(PPDU, 32'h0);

    // read data held until rready
    note("read data held while rready is low");
    read_rready_low(ID, 5);
    reg_write(descriptor_address(3, REP), 32'h0042_0017);
    read_rready_low(descriptor_address(3, REP), 3);
    reg_write(descriptor_address(3, REP), 32'h0);

    // STATUS clearing and irq
    note("STATUS write-one-to-clear and irq");
    reg_write(CTRL, 32'h1);
    expect_status(32'h1 << CONFIG_ERR, "START with everything zero");
    expect_irq(1'b0, "irq with IRQ_EN zero");
    reg_write(IRQ_EN, 32'h1 << CONFIG_ERR);
    expect_irq(1'b1, "irq on config_err");
    reg_write(IRQ_EN, STICKY & ~(32'h1 << CONFIG_ERR));
    expect_irq(1'b0, "irq with config_err masked");
    reg_write(IRQ_EN, 32'hFFFF_FFFF);
    expect_irq(1'b1, "irq with all enables");
    reg_write(STATUS, 32'h0);
    reg_write_strobe(STATUS, 32'h1 << CONFIG_ERR, 4'h0);
    reg_write_strobe(STATUS, 32'h1 << CONFIG_ERR, 4'hE);
    reg_write(STATUS, 32'hFFFF_FFFF & ~(32'h1 << CONFIG_ERR));
    expect_status(32'h1 << CONFIG_ERR, "STATUS after writes that clear nothing");
    reg_write_strobe(STATUS, 32'h1 << CONFIG_ERR, 4'h1);
    expect_status(32'h0, "STATUS after clearing config_err");
    expect_irq(1'b0, "irq after clearing");

    // start and abort together while idle
    reg_write(CTRL, 32'h3);
    wait_clocks(16);
    expect_status(32'h0, "START with abort while idle");

    // refused configurations
    note("refused configurations");
    load_case("small");
    configure_case();
    d = first_ru;
    g = 0;
    while (g < 3 && !used_segments[g])
      g++;
    ldpc = cfg_value(descriptor_address(d, LDPC));
    rep = cfg_value(descriptor_address(d, REP));
    short_total = cfg_value(descriptor_address(d, SHORT))[10:0]
                  + (cfg_value(descriptor_address(d, SHORT))[31:16] != 0 ? 1 : 0);
    rep_total = rep[10:0] + (rep[31:16] != 0 ? 1 : 0);
    value = cfg_value(PPDU);
    expect_refused(PPDU, value & ~32'h3FF, "N_SYM 0");
    expect_refused(PPDU, value & ~32'hF_0000, "no RU enabled");
    value = cfg_value(descriptor_address(d, RU_CFG));
    expect_refused(descriptor_address(d, RU_CFG), value & ~32'hF, "empty segment mask");
    expect_refused(descriptor_address(d, RU_CFG), (value & ~32'hF00) | 32'h300, "N_BPSCS 3");
    expect_refused(descriptor_address(d, RU_CFG), value & ~32'hF00, "N_BPSCS 0");
    expect_refused(descriptor_address(d, RU_CFG), (value & ~32'hF00) | 32'hE00, "N_BPSCS 14");
    expect_refused(descriptor_address(d, LDPC), (ldpc & ~32'h7FF) | 32'd1000, "L 1000");
    expect_refused(descriptor_address(d, LDPC), (ldpc & ~32'h07FF_0000) | (ldpc[10:0] << 16),
                   "K equal to L");
    value = cfg_value(descriptor_address(d, TONE_MAP));
    expect_refused(descriptor_address(d, TONE_MAP), value & ~32'h001F_0000, "D_TM 0");
    expect_refused(descriptor_address(d, TONE_MAP), value & ~32'hFFC0_0000, "ROWS 0");
    expect_refused(descriptor_address(d, TONE_MAP), value & ~32'h3FF, "N_SD 0");
    expect_refused(descriptor_address(d, N_CW), 32'h0, "N_CW 0");
    value = cfg_value(g < 2 ? SEG_TONES01 : SEG_TONES23);
    expect_refused(g < 2 ? SEG_TONES01 : SEG_TONES23, value & ~(32'h3FF << (16 * (g % 2))),
                   "SEG_TONES 0");
    begin
      logic [31:0] base;
      logic [31:0] limit;
      base = cfg_value(descriptor_address(d, g < 2 ? BASE01 : BASE23)) >> (16 * (g % 2));
      limit = (base & 32'h3FF) + cfg_value(descriptor_address(d, TONE_MAP))[9:0] - 1;
      expect_refused(g < 2 ? SEG_TONES01 : SEG_TONES23,
                     (value & ~(32'h3FF << (16 * (g % 2)))) | (limit << (16 * (g % 2))),
                     "base + N_SD one above SEG_TONES");
    end
    expect_refused(descriptor_address(d, SHORT),
                   32'(ldpc[26:16] - rep_total[10:0] + 1), "shortening + repetition one above K");
    expect_refused(descriptor_address(d, REP), 32'd97, "REP 97");
    expect_refused(descriptor_address(d, REP), 32'h0001_0060, "REP 96 with EXTRA");
    expect_refused(descriptor_address(d, PUNC), 32'(ldpc[10:0] - ldpc[26:16]),
                   "PUNC equal to L - K");
    expect_refused(descriptor_address(d, PUNC), 32'h0001_0000 | 32'(ldpc[10:0] - ldpc[26:16] - 1),
                   "PUNC L - K - 1 with EXTRA");
    note($sformatf("shortening %0d and repetition %0d of K %0d", short_total, rep_total,
                   ldpc[26:16]));

    // a disabled descriptor is not checked
    if (d != 3) begin
      reg_write(descriptor_address(3, RU_CFG), 32'h0000_0310);
      reg_write(descriptor_address(3, LDPC), 32'h0);
    end

    // running PPDU: a format error, START while busy, writes to shadowed registers
    note("PPDU with a stray tone, a second START and register writes");
    period = symbol_period(100, 1'b0);
    start_case();
    expect_status(32'h1 << BUSY, "STATUS after START");
    drive_point();
    seg_valid[g] = 1'b1;
    seg_first[g] = 1'b0;
    seg_llr[g] = {random_word(), random_word(), random_word(), random_word()};
    drive_point();
    idle_segment(g);
    wait_clocks(4);
    expect_status((32'h1 << BUSY) | (32'h1 << FORMAT_ERR), "STATUS after a tone with no symbol open");
    reg_write(STATUS, 32'h1 << FORMAT_ERR);
    expect_status(32'h1 << BUSY, "STATUS after clearing format_err while running");
    send_symbols(0, 0, period);
    reg_write(CTRL, 32'h1);
    reg_write(descriptor_address(d, RU_CFG), 32'h0);
    reg_write(descriptor_address(d, LDPC), 32'h0);
    reg_write(PPDU, 32'h0);
    wait_clocks(period);
    send_symbols(1, symbol_count - 1, period);

    // a tone after the last symbol is dropped and flagged
    drive_point();
    seg_valid[g] = 1'b1;
    seg_first[g] = 1'b1;
    seg_llr[g] = {random_word(), random_word(), random_word(), random_word()};
    drive_point();
    idle_segment(g);
    finish_case((32'h1 << CONFIG_ERR) | (32'h1 << FORMAT_ERR), 1'b0, 8 * period + 20000);

    // the registers written while running apply to the next START
    reg_write(CTRL, 32'h1);
    expect_status((32'h1 << DONE) | (32'h1 << CONFIG_ERR) | (32'h1 << FORMAT_ERR)
                  | (incomplete_expected ? 32'h1 << INCOMPLETE : 32'h0),
                  "START after the registers were cleared");

    // sticky bits cleared one at a time
    reg_write(IRQ_EN, 32'h1 << DONE);
    expect_irq(1'b1, "irq on done");
    reg_write(STATUS, 32'h1 << DONE);
    expect_irq(1'b0, "irq after clearing done");
    expect_status((32'h1 << CONFIG_ERR) | (32'h1 << FORMAT_ERR), "STATUS after clearing done");
    reg_write(IRQ_EN, 32'h1 << FORMAT_ERR);
    expect_irq(1'b1, "irq on format_err");
    reg_write(STATUS, 32'h1 << FORMAT_ERR);
    expect_irq(1'b0, "irq after clearing format_err");
    expect_status(32'h1 << CONFIG_ERR, "STATUS after clearing format_err");
    reg_write(STATUS, 32'h1 << CONFIG_ERR);
    expect_status(32'h0, "STATUS after clearing config_err");
    reg_write(IRQ_EN, 32'h0);

    // START with abort in a running PPDU
    note("START with abort while running");
    configure_case();
    start_case();
    send_in_background(0, symbol_count - 1, period);
    wait_for_words(random_range(1, expect_count / 2), longint'(symbol_count) * period + 20000);
    drive_point();
    axi_write_now(CTRL, 32'h3, 4'hF, response, completed, taken);
    answered = cycle;
    abort_edge = answered;
    wait_not_busy("START with abort");
    wait (!sender_running);
    wait_clocks(64);
    if (words_after_abort > ABORT_WORDS)
      fail($sformatf("%0d words presented after the abort response", words_after_abort));
    note($sformatf("%0d words after the abort response, %0d in all", words_after_abort,
                   word_index));
    expect_status(32'h0, "STATUS after START with abort");
    case_active = 1'b0;
    clear_status();

    // first tones while a symbol is open, the last time in the last symbol;
    // words of the cut symbols hold stale LLRs and are only counted
    note("first tones while a symbol is open");
    configure_case();
    start_case();
    compare_words = 1'b0;
    drive_half_symbol(g, 0);
    for (int n = 0; n + 2 < symbol_count; n++)
      send_symbol(n);
    drive_half_symbol(g, 1);
    drive_point();
    seg_valid[g] = 1'b1;
    seg_first[g] = 1'b1;
    drive_point();
    idle_segment(g);
    wait_not_busy("PPDU with symbols cut short");
    wait_clocks(32);
    note($sformatf("%0d words from the PPDU with symbols cut short", word_index));
    case_active = 1'b0;
    compare_words = 1'b1;
    read_status(value);
    if (!value[DONE] || !value[FORMAT_ERR] || value[BUSY])
      fail($sformatf("STATUS %08h after symbols cut short, expected done and format_err", value));
    clear_status();

    refusal_sweep();
    run_case("small", 100, 1'b0);
    check_registers("registers at the end");
  endtask

  // START, then tone 0 of symbol 0 sampled at the edge at which a STATUS
  // read is taken. The read must return busy, so the tone belongs to the PPDU.
  task automatic early_first_tone(input string name);
    int period;
    longint handshake;
    longint read_taken;
    longint write_taken;
    logic [31:0] status;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    load_case(name);
    configure_case();
    period = symbol_period(100, 1'b0);
    note("first tone at the edge STATUS.busy is first read");
    arm_checker();
    drive_point();
    fork
      axi_write_now(CTRL, 32'h1, 4'hF, write_response, write_done, write_taken);
      begin
        do
          @(posedge axi_aclk);
        while (!(s_axi_awvalid && s_axi_awready));
        handshake = cycle;
        fork
          begin
            drive_point();
            axi_read_now(STATUS, status, read_response, read_done, read_taken);
          end
          begin
            wait_clocks(3);
            send_symbol(0);
          end
        join
      end
    join
    if (!write_done || !read_done)
      fail("START write or STATUS read did not complete");
    else if (read_taken != symbol_opened[0])
      fail($sformatf("STATUS read taken at edge %0d, first tone sampled at edge %0d", read_taken,
                     symbol_opened[0]));
    else if (status !== 32'h1)
      fail($sformatf("STATUS %08h at edge %0d, %0d edges after the START write, expected busy only",
                     status, read_taken, read_taken - handshake));
    wait_clocks(period);
    send_symbols(1, symbol_count - 1, period);
    finish_case(32'h0, 1'b1, 8 * period + 20000);
  endtask

  // Symbols 0 and 1 stored, the read side held in symbol 1, symbol 2 stored
  // and symbol 3 lost. The read side then resumes, and tone 0 of symbol 4
  // arrives a given number of edges later, while copy 0 still holds symbol 2,
  // so symbol 4 is lost too, whenever copy 1 is released.
  task automatic race_trial(input int offset, output longint symbol1_delay);
    int period;
    longint resumed;
    period = symbol_period(100, 1'b0);
    ready_mode = READY_LOW;
    configure_case();
    start_case();
    send_symbol(0);
    send_symbol(1);
    wait_clocks(8);
    ready_mode = READY_HIGH;
    wait_for_words(symbol0_words, 4 * period);
    ready_mode = READY_LOW;
    wait_clocks(16);
    send_symbol(2);
    send_symbol(3);
    wait_clocks(8);
    drive_point();
    ready_mode = READY_HIGH;
    resumed = cycle;
    wait_clocks(offset);
    send_symbol(4);
    wait_for_words(symbol1_last + 1, 4 * period);
    symbol1_delay = word_edge[symbol1_last] - resumed;
    wait_clocks(4 * period);
    send_symbol(5);
    finish_case(32'h0, 1'b1, 8 * period + 20000);
  endtask

  task automatic release_race();
    longint delay;
    longint ignored;
    load_case("race");
    if (lost_mask != 32'h18) begin
      fail($sformatf("race case loses symbols %b, expected 3 and 4", lost_mask));
      return;
    end
    race_trial(0, delay);
    note($sformatf("last word of symbol 1 %0d edges after dec_ready rose", delay));
    for (int offset = int'(delay) - 12; offset <= int'(delay) + 1; offset++)
      race_trial(offset, ignored);
    ready_mode = READY_HIGH;
  endtask

  // MRUs with unequal subblocks
  task automatic run_mru_case(input string name, input bit tight);
    run_case(name, 100, tight);
    if (symbol1_last > symbol1_first)
      note($sformatf("case %s: words of symbol 1 presented over %0d cycles", name,
                     word_edge[symbol1_last] - word_edge[symbol1_first] + 1));
  endtask

  task automatic test_mru();
    run_mru_case("mru_996_484", 1'b0);
    run_mru_case("mru_996_484_242", 1'b1);
    run_mru_case("mru_3x996_484", 1'b0);
    run_mru_case("mru_punctured", 1'b0);
    run_mru_case("mru_small", 1'b1);

    // flow control in proportional rounds
    stall_enter = 5;
    stall_leave = 20;
    pause_percent = 3;
    skid_fill = 0;
    decoder_stall = 1'b0;
    ready_mode = READY_SKID;
    run_mru_case("mru_2x996_484", 1'b0);
    ready_mode = READY_HIGH;
  endtask

  task automatic test_corners();
    early_first_tone("small");
    release_race();
    run_case("seg_sizes", 100, 1'b0);
    run_case("rep_offsets", 100, 1'b0);
    for (int i = 0; i < 8; i++)
      run_case($sformatf("mix%0d", i), 100, 1'b0);
  endtask

  // Main sequence

  initial begin
    int seed;
    seed = 1;
    errors = 0;
    cycle = 0;
    model_reset();
    for (int g = 0; g < 4; g++) begin
      seg_llr[g] = 120'h0;
      tone_count[g] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name inside {"mu", "mru"})
      watchdog_cycles = 200000;
    random_state = 32'(seed) * 32'h9E37_79B1 ^ 32'h2545_F491;
    if (random_state == 32'h0)
      random_state = 32'h1;
    note($sformatf("seed %0d, clk period %0.4f ns", seed, period_ns));

    // both resets from the first edge, longer than the minimum
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    ready_mode = test_name == "overrun" ? READY_LOW : READY_HIGH;
    wait_clocks(24);
    drive_point();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_clocks(8);

    case (test_name)
      "x7_start_reset", "x9_end_edge", "x4_reset_matrix", "x19_start_axi_reset",
      "x20_flush_err":
        run_review_test(test_name);
      "workload": test_workload();
      "latency": test_latency();
      "ready": test_ready();
      "mu": test_mu();
      "bpsk_rep_abort": test_bpsk_rep_abort();
      "overrun": test_overrun();
      "copies": test_copies();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "axi": test_axi();
      "corners": test_corners();
      "mru": test_mru();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($value$plusargs("then=%s", test_name))
      run_review_test(test_name);
    test_ran = 1'b1;
    finish_bench();
  end

endmodule
