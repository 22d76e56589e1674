// Batken-RUDP X check after reset

`timescale 1ns/1ps

module rudp_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int UNKNOWN_CYCLES = 3;
  localparam int RUN_CYCLES = 300;
  localparam logic [31:0] ID_VALUE = 32'h52554450;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'bx;
  logic axi_aresetn = 1'bx;

  // Control inputs known, data inputs unknown
  logic [3:0] seg_valid = 4'b0;
  logic [3:0] seg_first = 4'bx;
  logic [119:0] seg_llr0 = 'x;
  logic [119:0] seg_llr1 = 'x;
  logic [119:0] seg_llr2 = 'x;
  logic [119:0] seg_llr3 = 'x;
  logic dec_ready = 1'b1;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = 'x;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 'x;

  // Outputs
  logic dec_valid;
  logic [239:0] dec_llr;
  logic [17:0] dec_tag;
  logic [10:0] dec_offset;
  logic [5:0] dec_count;
  logic dec_first;
  logic dec_last;
  logic dec_err;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic [15:0] scan_out;

  rudp dut (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .seg0_valid(seg_valid[0]),
    .seg0_first(seg_first[0]),
    .seg0_llr(seg_llr0),
    .seg1_valid(seg_valid[1]),
    .seg1_first(seg_first[1]),
    .seg1_llr(seg_llr1),
    .seg2_valid(seg_valid[2]),
    .seg2_first(seg_first[2]),
    .seg2_llr(seg_llr2),
    .seg3_valid(seg_valid[3]),
    .seg3_first(seg_first[3]),
    .seg3_llr(seg_llr3),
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

  int errors = 0;
  int cycle = 0;
  int core_checks = 0;
  int axi_checks = 0;
  bit core_judged = 1'b0;
  bit axi_judged = 1'b0;
  bit read_seen = 1'b0;

  // Clocks, with axi_aclk rising on every second clk rising edge
  initial
    forever begin
      #0.416;
      axi_aclk = ~axi_aclk;
      clk = 1'b1;
      #0.417;
      clk = 1'b0;
    end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic report(input bit failed, input string what);
    if (failed) begin
      errors++;
      $display("FAIL %s", what);
    end else begin
      $display("PASS %s", what);
    end
  endtask

  // Core controls, once the core reset has acted
  always @(posedge clk)
    if (core_judged) begin
      core_checks++;
      if (unknown(dec_valid)) begin
        errors++;
        if (errors < 20)
          $display("FAIL dec_valid is %b at clk edge %0d", dec_valid, cycle);
      end
    end

  // AXI controls, once the AXI reset has acted
  always @(posedge axi_aclk)
    if (axi_judged) begin
      axi_checks++;
      if (unknown(s_axi_awready) || unknown(s_axi_wready) || unknown(s_axi_bvalid)
          || unknown(s_axi_arready) || unknown(s_axi_rvalid) || unknown(irq)) begin
        errors++;
        if (errors < 20)
          $display("FAIL at axi_aclk edge %0d: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                   cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                   irq);
      end
    end

  // Read of ID with every other AXI input unknown
  task automatic read_id();
    int waited;
    @(negedge clk);
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 64);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < 64);
    read_seen = s_axi_rvalid === 1'b1;
    report(!read_seen || s_axi_rdata !== ID_VALUE || s_axi_rresp !== 2'b00,
           $sformatf("ID read returns %h, response %b", s_axi_rdata, s_axi_rresp));
  endtask

  initial begin
    $display("xcheck: unknown pins for %0d cycles, then both resets for the minimum length",
             UNKNOWN_CYCLES);

    // pins unknown at power-up, then both resets at their minimum length
    repeat (UNKNOWN_CYCLES)
      @(negedge clk);
`ifdef XCHECK_NO_RESET
    // Leave the core reset pin high, a planted fault that the check must catch
    rst_n = 1'b1;
`else
    rst_n = 1'b0;
`endif
    axi_aresetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES)
          @(negedge clk);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
      end

      // each reset passes two synchronizer flops before it acts
      begin
        repeat (4)
          @(posedge clk);
        core_judged = 1'b1;
      end
      begin
        repeat (4)
          @(posedge axi_aclk);
        axi_judged = 1'b1;
      end
    join
    repeat (6)
      @(posedge clk);
    report(core_checks == 0 || axi_checks == 0 || errors != 0, "controls known in reset");

    // idle after reset, then a register read
    repeat (RUN_CYCLES)
      @(posedge clk);
    read_id();
    repeat (20)
      @(posedge clk);
    report(core_checks < RUN_CYCLES || axi_checks < RUN_CYCLES / 2 || errors != 0,
           $sformatf("dec_valid known on %0d clk edges, AXI controls and irq on %0d axi_aclk edges",
                     core_checks, axi_checks));
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
