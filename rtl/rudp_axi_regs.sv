// AXI4-Lite registers

module rudp_axi_regs
  import rudp_pkg::*;
(
  input  logic        axi_aclk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  output ppdu_t       ppdu_config,
  output desc_t [3:0] desc_config,
  output logic        start_request,
  output logic        abort_request,
  output logic [5:1]  clear_request,
  input  logic [5:0]  core_status
);

  localparam logic [31:0] IDENTIFIER = 32'h5255_4450;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Defined bits of PPDU, SEG_TONES01 and SEG_TONES23
  localparam logic [31:0] PPDU_MASK [3] = '{32'h000F_03FF, 32'h03FF_03FF, 32'h03FF_03FF};

  // Defined bits of RU_CFG to TONE_MAP2
  localparam int DESC_WORDS = 10;
  localparam logic [31:0] DESC_MASK [DESC_WORDS] = '{
    32'h00FF_FF1F,
    32'hFFDF_03FF,
    32'h03FF_03FF,
    32'h03FF_03FF,
    32'h07FF_07FF,
    32'h0000_FFFF,
    32'hFFFF_07FF,
    32'hFFFF_07FF,
    32'hFFFF_07FF,
    32'hFFDF_03FF
  };

  logic [2:0][31:0]                 ppdu_word;
  logic [3:0][DESC_WORDS-1:0][31:0] desc_word;
  logic [5:1]            irq_enable;
  logic [5:0]            status;
  logic [11:0]           write_address;
  logic [11:0]           read_address;
  logic                  write_fire;
  logic                  write_take;
  logic                  read_fire;
  logic [9:0]            write_index;
  logic [9:0]            read_index;
  logic                  write_top;
  logic                  write_desc;
  logic                  write_mapped;
  logic [31:0]           read_value;
  logic                  read_mapped;

  // Merge strobed bytes into a word
  function automatic logic [31:0] merge_bytes(logic [31:0] old_value);
    for (int b = 0; b < 4; b++)
      if (s_axi_wstrb[b])
        old_value[8*b +: 8] = s_axi_wdata[8*b +: 8];
    return old_value;
  endfunction

  // Read status as reset while the core is in reset
  assign status = core_rst ? 6'd0 : core_status;

  // Accept one write and one read at a time
  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_fire = s_axi_arready & s_axi_arvalid;

  always_ff @(posedge axi_aclk) begin
    if (rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid;
      s_axi_wready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid;
      s_axi_arready <= s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid;
      if (write_fire)
        s_axi_bvalid <= 1'b1;
      else if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
      if (read_fire)
        s_axi_rvalid <= 1'b1;
      else if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
    end
  end

  // Register the addresses
  // Ready follows valid by one cycle, and the address must stay unchanged
  // until it is accepted, so the copy taken at the edge that raises ready
  // is the address of the transfer. Decoding the copy keeps the input ports
  // off the word clock gates and the read multiplexer.
  always_ff @(posedge axi_aclk) begin
    if (s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid)
      write_address <= s_axi_awaddr;
    if (s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid)
      read_address <= s_axi_araddr;
  end

  // Decode write address, unaligned ones unmapped
  assign write_take = write_fire & write_address[1:0] == 2'd0;
  assign write_index = write_address[11:2];
  assign write_top = write_index[9:3] == 7'd0 & write_index[2:0] != 3'd7;
  assign write_desc = write_index[9:6] == 4'd1 & write_index[3:0] < 4'(DESC_WORDS);
  assign write_mapped = (write_top | write_desc) & write_address[1:0] == 2'd0;

  always_ff @(posedge axi_aclk) begin
    if (write_fire)
      s_axi_bresp <= write_mapped ? OKAY : SLVERR;
  end

  // Pulse requests and interrupt
  always_ff @(posedge axi_aclk) begin
    if (rst) begin
      start_request <= 1'b0;
      abort_request <= 1'b0;
      clear_request <= 5'd0;
      irq_enable <= 5'd0;
      irq <= 1'b0;
    end else begin
      start_request <= write_take & write_index == 10'd1 & s_axi_wstrb[0] & s_axi_wdata[0] & ~s_axi_wdata[1];
      abort_request <= write_take & write_index == 10'd1 & s_axi_wstrb[0] & s_axi_wdata[1];
      clear_request <= write_take & write_index == 10'd2 & s_axi_wstrb[0] ? s_axi_wdata[5:1] : 5'd0;
      if (write_take & write_index == 10'd3 & s_axi_wstrb[0])
        irq_enable <= s_axi_wdata[5:1];
      irq <= |(status[5:1] & irq_enable);
    end
  end

  // Gate PPDU and SEG_TONES words
  for (genvar w = 0; w < 3; w++) begin : gen_ppdu
    logic        word_clk;
    logic [31:0] word;

    rudp_clock_gate u_gate (
      .clk         (axi_aclk),
      .enable      ((write_take & write_index == 10'(4 + w)) | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst)
        word <= '0;
      else
        word <= merge_bytes(word) & PPDU_MASK[w];
    end

    assign ppdu_word[w] = word;
  end

  // Gate descriptor words
  for (genvar d = 0; d < 4; d++) begin : gen_desc
    for (genvar r = 0; r < DESC_WORDS; r++) begin : gen_word
      logic        word_clk;
      logic [31:0] word;

      rudp_clock_gate u_gate (
        .clk         (axi_aclk),
        .enable      ((write_take & write_index == 10'(64 + 16 * d + r)) | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (rst)
          word <= '0;
        else
          word <= merge_bytes(word) & DESC_MASK[r];
      end

      assign desc_word[d][r] = word;
    end
  end

  // Select read data
  assign read_index = read_address[11:2];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_address[1:0] != 2'd0) begin
      read_mapped = 1'b0;
    end else if (read_index[9:3] == 7'd0) begin
      case (read_index[2:0])
        3'd0: read_value = IDENTIFIER;
        3'd1: read_value = '0;
        3'd2: read_value = {26'd0, status};
        3'd3: read_value = {26'd0, irq_enable, 1'b0};
        3'd4: read_value = ppdu_word[0];
        3'd5: read_value = ppdu_word[1];
        3'd6: read_value = ppdu_word[2];
        default: read_mapped = 1'b0;
      endcase
    end else if (read_index[9:6] == 4'd1 & read_index[3:0] < 4'(DESC_WORDS)) begin
      read_value = desc_word[read_index[5:4]][read_index[3:0]];
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (read_fire) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end

  // Unpack configuration
  assign ppdu_config.n_sym = ppdu_word[0][9:0];
  assign ppdu_config.ru_enable = ppdu_word[0][19:16];
  assign ppdu_config.seg_tones = {ppdu_word[2][25:16], ppdu_word[2][9:0], ppdu_word[1][25:16], ppdu_word[1][9:0]};

  for (genvar d = 0; d < 4; d++) begin : gen_unpack
    assign desc_config[d].seg_mask = desc_word[d][0][3:0];
    assign desc_config[d].two_streams = desc_word[d][0][4];
    assign desc_config[d].n_bpscs = desc_word[d][0][11:8];
    assign desc_config[d].n_sd = desc_word[d][1][9:0];
    assign desc_config[d].d_tm = desc_word[d][1][20:16];
    assign desc_config[d].rows = desc_word[d][1][31:22];
    assign desc_config[d].base = {desc_word[d][3][25:16], desc_word[d][3][9:0], desc_word[d][2][25:16], desc_word[d][2][9:0]};
    assign desc_config[d].cw_len = desc_word[d][4][10:0];
    assign desc_config[d].k_info = desc_word[d][4][26:16];
    assign desc_config[d].n_cw = desc_word[d][5][15:0];
    assign desc_config[d].short_base = desc_word[d][6][10:0];
    assign desc_config[d].short_extra = desc_word[d][6][31:16];
    assign desc_config[d].punc_base = desc_word[d][7][10:0];
    assign desc_config[d].punc_extra = desc_word[d][7][31:16];
    assign desc_config[d].rep_base = desc_word[d][8][10:0];
    assign desc_config[d].rep_extra = desc_word[d][8][31:16];
    assign desc_config[d].second_mask = desc_word[d][0][15:12];
    assign desc_config[d].ratio = desc_word[d][0][23:16];
    assign desc_config[d].n_sd2 = desc_word[d][9][9:0];
    assign desc_config[d].d_tm2 = desc_word[d][9][20:16];
    assign desc_config[d].rows2 = desc_word[d][9][31:22];
  end

endmodule
