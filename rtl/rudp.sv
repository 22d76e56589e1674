// Batken-RUDP top

module rudp
  import rudp_pkg::*;
#(
  parameter int WINDOW_LLRS = 144
) (
  input  logic          clk,
  input  logic          axi_aclk,
  input  logic          rst_n,
  input  logic          axi_aresetn,
  input  logic          seg0_valid,
  input  logic          seg0_first,
  input  logic [119:0]  seg0_llr,
  input  logic          seg1_valid,
  input  logic          seg1_first,
  input  logic [119:0]  seg1_llr,
  input  logic          seg2_valid,
  input  logic          seg2_first,
  input  logic [119:0]  seg2_llr,
  input  logic          seg3_valid,
  input  logic          seg3_first,
  input  logic [119:0]  seg3_llr,
  output logic          dec_valid,
  input  logic          dec_ready,
  output logic [239:0]  dec_llr,
  output logic [17:0]   dec_tag,
  output logic [10:0]   dec_offset,
  output logic [5:0]    dec_count,
  output logic          dec_first,
  output logic          dec_last,
  output logic          dec_err,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          irq,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Resets
  logic core_rst;
  logic axi_rst;

  rudp_reset_sync u_reset_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_rst)
  );

  rudp_reset_sync u_reset_axi (
    .clk       (axi_aclk),
    .reset_n   (axi_aresetn),
    .test_mode (test_mode),
    .reset     (axi_rst)
  );

  // Registers
  ppdu_t           ppdu_config;
  desc_t [RUS-1:0] desc_config;
  logic            start_request;
  logic            abort_request;
  logic [5:1]      clear_request;
  logic [5:0]      core_status;

  rudp_axi_regs u_regs (
    .axi_aclk      (axi_aclk),
    .rst           (axi_rst),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .ppdu_config   (ppdu_config),
    .desc_config   (desc_config),
    .start_request (start_request),
    .abort_request (abort_request),
    .clear_request (clear_request),
    .core_status   (core_status)
  );

  // Sequencer
  logic                     ppdu_clear;
  logic                     ppdu_run;
  logic [SEGMENTS-1:0]      segment_used;
  logic [39:0]              seg_tones;
  logic [9:0]               n_sym;
  logic                     release_valid;
  logic                     release_copy;
  logic [SEGMENTS-1:0][1:0] copy_full;
  logic [SEGMENTS-1:0][1:0] copy_lost;
  logic [SEGMENTS-1:0]      overrun;
  logic [SEGMENTS-1:0]      format_error;
  logic                     turn_active;
  logic                     round_fire;
  logic [SEGMENTS-1:0]      segment_read;
  logic                     turn_two_streams;
  logic                     turn_copy;
  logic [39:0]              turn_base;
  logic [4:0]               turn_d_tm;
  logic [9:0]               turn_rows;
  desc_t                    turn_desc;
  logic                     turn_proportional;
  logic                     round_valid;
  logic [6:0]               round_llrs;
  logic                     round_two_streams;
  logic [3:0]               round_n_bpscs;
  logic                     round_lost;
  logic                     op_valid;
  logic [2:0]               op_kind;
  logic [5:0]               op_count;
  logic [10:0]              op_offset;
  logic [17:0]              op_tag;
  logic                     op_first;
  logic                     op_last;
  logic                     op_err;

  rudp_desc_seq #(
    .WINDOW_LLRS (WINDOW_LLRS)
  ) u_seq (
    .clk               (clk),
    .axi_aclk          (axi_aclk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .ppdu_config       (ppdu_config),
    .desc_config       (desc_config),
    .start_request     (start_request),
    .abort_request     (abort_request),
    .clear_request     (clear_request),
    .core_status       (core_status),
    .ppdu_clear        (ppdu_clear),
    .ppdu_run          (ppdu_run),
    .segment_used      (segment_used),
    .seg_tones         (seg_tones),
    .n_sym             (n_sym),
    .release_valid     (release_valid),
    .release_copy      (release_copy),
    .copy_full         (copy_full),
    .copy_lost         (copy_lost),
    .overrun           (overrun),
    .format_error      (format_error),
    .dec_ready         (dec_ready),
    .turn_active       (turn_active),
    .round_fire        (round_fire),
    .segment_read      (segment_read),
    .turn_two_streams  (turn_two_streams),
    .turn_copy         (turn_copy),
    .turn_base         (turn_base),
    .turn_d_tm         (turn_d_tm),
    .turn_rows         (turn_rows),
    .turn_desc         (turn_desc),
    .turn_proportional (turn_proportional),
    .round_valid       (round_valid),
    .round_llrs        (round_llrs),
    .round_two_streams (round_two_streams),
    .round_n_bpscs     (round_n_bpscs),
    .round_lost        (round_lost),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_count          (op_count),
    .op_offset         (op_offset),
    .op_tag            (op_tag),
    .op_first          (op_first),
    .op_last           (op_last),
    .op_err            (op_err)
  );

  // Segment writers
  logic [SEGMENTS-1:0]        write_enable;
  logic [SEGMENTS-1:0]        write_copy;
  logic [SEGMENTS-1:0][7:0]   write_address;
  logic [SEGMENTS-1:0][239:0] write_data_s0;
  logic [SEGMENTS-1:0][239:0] write_data_s1;

  rudp_seg_writer u_writer_g0 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .seg_valid     (seg0_valid),
    .seg_first     (seg0_first),
    .seg_llr       (seg0_llr),
    .ppdu_clear    (ppdu_clear),
    .ppdu_run      (ppdu_run),
    .segment_used  (segment_used[0]),
    .seg_tones     (seg_tones[9:0]),
    .n_sym         (n_sym),
    .release_valid (release_valid),
    .release_copy  (release_copy),
    .copy_full     (copy_full[0]),
    .copy_lost     (copy_lost[0]),
    .overrun       (overrun[0]),
    .format_error  (format_error[0]),
    .write_enable  (write_enable[0]),
    .write_copy    (write_copy[0]),
    .write_address (write_address[0]),
    .write_data_s0 (write_data_s0[0]),
    .write_data_s1 (write_data_s1[0])
  );

  rudp_seg_writer u_writer_g1 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .seg_valid     (seg1_valid),
    .seg_first     (seg1_first),
    .seg_llr       (seg1_llr),
    .ppdu_clear    (ppdu_clear),
    .ppdu_run      (ppdu_run),
    .segment_used  (segment_used[1]),
    .seg_tones     (seg_tones[19:10]),
    .n_sym         (n_sym),
    .release_valid (release_valid),
    .release_copy  (release_copy),
    .copy_full     (copy_full[1]),
    .copy_lost     (copy_lost[1]),
    .overrun       (overrun[1]),
    .format_error  (format_error[1]),
    .write_enable  (write_enable[1]),
    .write_copy    (write_copy[1]),
    .write_address (write_address[1]),
    .write_data_s0 (write_data_s0[1]),
    .write_data_s1 (write_data_s1[1])
  );

  rudp_seg_writer u_writer_g2 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .seg_valid     (seg2_valid),
    .seg_first     (seg2_first),
    .seg_llr       (seg2_llr),
    .ppdu_clear    (ppdu_clear),
    .ppdu_run      (ppdu_run),
    .segment_used  (segment_used[2]),
    .seg_tones     (seg_tones[29:20]),
    .n_sym         (n_sym),
    .release_valid (release_valid),
    .release_copy  (release_copy),
    .copy_full     (copy_full[2]),
    .copy_lost     (copy_lost[2]),
    .overrun       (overrun[2]),
    .format_error  (format_error[2]),
    .write_enable  (write_enable[2]),
    .write_copy    (write_copy[2]),
    .write_address (write_address[2]),
    .write_data_s0 (write_data_s0[2]),
    .write_data_s1 (write_data_s1[2])
  );

  rudp_seg_writer u_writer_g3 (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .seg_valid     (seg3_valid),
    .seg_first     (seg3_first),
    .seg_llr       (seg3_llr),
    .ppdu_clear    (ppdu_clear),
    .ppdu_run      (ppdu_run),
    .segment_used  (segment_used[3]),
    .seg_tones     (seg_tones[39:30]),
    .n_sym         (n_sym),
    .release_valid (release_valid),
    .release_copy  (release_copy),
    .copy_full     (copy_full[3]),
    .copy_lost     (copy_lost[3]),
    .overrun       (overrun[3]),
    .format_error  (format_error[3]),
    .write_enable  (write_enable[3]),
    .write_copy    (write_copy[3]),
    .write_address (write_address[3]),
    .write_data_s0 (write_data_s0[3]),
    .write_data_s1 (write_data_s1[3])
  );

  // Proportional unit schedule
  logic [SEGMENTS-1:0] pick_mask;
  logic [SEGMENTS-1:0] segment_step;
  logic [SEGMENTS-1:0] round_seg_mask;
  logic                round_upper;
  logic [SEGMENTS-1:0] pick_read;

  rudp_unit_sched u_sched (
    .clk          (clk),
    .rst          (core_rst),
    .turn_active  (turn_active),
    .round_fire   (round_fire),
    .proportional (turn_proportional),
    .seg_mask     (turn_desc.seg_mask),
    .second_mask  (turn_desc.second_mask),
    .ratio        (turn_desc.ratio),
    .n_sd         (turn_desc.n_sd),
    .n_sd2        (turn_desc.n_sd2),
    .n_bpscs      (turn_desc.n_bpscs),
    .pick_mask    (pick_mask),
    .step         (segment_step),
    .round_mask   (round_seg_mask),
    .round_upper  (round_upper)
  );

  assign pick_read = segment_read & pick_mask;

  // Choose each segment's tone map
  logic [SEGMENTS-1:0][4:0] segment_d_tm;
  logic [SEGMENTS-1:0][9:0] segment_rows;

  always_comb begin
    for (int g = 0; g < SEGMENTS; g++) begin
      segment_d_tm[g] = turn_desc.second_mask[g] ? turn_desc.d_tm2 : turn_d_tm;
      segment_rows[g] = turn_desc.second_mask[g] ? turn_desc.rows2 : turn_rows;
    end
  end

  // Address generators
  logic [SEGMENTS-1:0]      read_enable;
  logic [SEGMENTS-1:0]      read_enable_s1;
  logic [SEGMENTS-1:0]      read_copy;
  logic [SEGMENTS-1:0][7:0] read_address;
  logic [SEGMENTS-1:0][1:0] read_lane;

  rudp_addr_gen u_agen_g0 (
    .clk            (clk),
    .rst            (core_rst),
    .turn_active    (turn_active),
    .round_fire     (round_fire),
    .segment_read   (pick_read[0]),
    .step           (segment_step[0]),
    .two_streams    (turn_two_streams),
    .copy           (turn_copy),
    .base           (turn_base[9:0]),
    .d_tm           (segment_d_tm[0]),
    .rows           (segment_rows[0]),
    .read_enable    (read_enable[0]),
    .read_enable_s1 (read_enable_s1[0]),
    .read_copy      (read_copy[0]),
    .read_address   (read_address[0]),
    .read_lane      (read_lane[0])
  );

  rudp_addr_gen u_agen_g1 (
    .clk            (clk),
    .rst            (core_rst),
    .turn_active    (turn_active),
    .round_fire     (round_fire),
    .segment_read   (pick_read[1]),
    .step           (segment_step[1]),
    .two_streams    (turn_two_streams),
    .copy           (turn_copy),
    .base           (turn_base[19:10]),
    .d_tm           (segment_d_tm[1]),
    .rows           (segment_rows[1]),
    .read_enable    (read_enable[1]),
    .read_enable_s1 (read_enable_s1[1]),
    .read_copy      (read_copy[1]),
    .read_address   (read_address[1]),
    .read_lane      (read_lane[1])
  );

  rudp_addr_gen u_agen_g2 (
    .clk            (clk),
    .rst            (core_rst),
    .turn_active    (turn_active),
    .round_fire     (round_fire),
    .segment_read   (pick_read[2]),
    .step           (segment_step[2]),
    .two_streams    (turn_two_streams),
    .copy           (turn_copy),
    .base           (turn_base[29:20]),
    .d_tm           (segment_d_tm[2]),
    .rows           (segment_rows[2]),
    .read_enable    (read_enable[2]),
    .read_enable_s1 (read_enable_s1[2]),
    .read_copy      (read_copy[2]),
    .read_address   (read_address[2]),
    .read_lane      (read_lane[2])
  );

  rudp_addr_gen u_agen_g3 (
    .clk            (clk),
    .rst            (core_rst),
    .turn_active    (turn_active),
    .round_fire     (round_fire),
    .segment_read   (pick_read[3]),
    .step           (segment_step[3]),
    .two_streams    (turn_two_streams),
    .copy           (turn_copy),
    .base           (turn_base[39:30]),
    .d_tm           (segment_d_tm[3]),
    .rows           (segment_rows[3]),
    .read_enable    (read_enable[3]),
    .read_enable_s1 (read_enable_s1[3]),
    .read_copy      (read_copy[3]),
    .read_address   (read_address[3]),
    .read_lane      (read_lane[3])
  );

  // Page pairs
  logic [SEGMENTS-1:0][STREAMS-1:0][TONE_BITS-1:0] page_tone;

  rudp_page_pair u_pair_g0_t0 (
    .clk           (clk),
    .rst           (core_rst),
    .write_enable  (write_enable[0]),
    .write_copy    (write_copy[0]),
    .write_address (write_address[0]),
    .write_data    (write_data_s0[0]),
    .read_enable   (read_enable[0]),
    .read_copy     (read_copy[0]),
    .read_address  (read_address[0]),
    .read_lane     (read_lane[0]),
    .read_tone     (page_tone[0][0])
  );

  rudp_page_pair u_pair_g0_t1 (
    .clk           (clk),
    .rst           (core_rst),
    .write_enable  (write_enable[0]),
    .write_copy    (write_copy[0]),
    .write_address (write_address[0]),
    .write_data    (write_data_s1[0]),
    .read_enable   (read_enable_s1[0]),
    .read_copy     (read_copy[0]),
    .read_address  (read_address[0]),
    .read_lane     (read_lane[0]),
    .read_tone     (page_tone[0][1])
  );

  rudp_page_pair u_pair_g1_t0 (
    .clk           (clk),
    .rst           (core_rst),
    .write_enable  (write_enable[1]),
    .write_copy    (write_copy[1]),
    .write_address (write_address[1]),
    .write_data    (write_data_s0[1]),
    .read_enable   (read_enable[1]),
    .read_copy     (read_copy[1]),
    .read_address  (read_address[1]),
    .read_lane     (read_lane[1]),
    .read_tone     (page_tone[1][0])
  );

  rudp_page_pair u_pair_g1_t1 (
    .clk           (clk),
    .rst           (core_rst),
    .write_enable  (write_enable[1]),
    .write_copy    (write_copy[1]),
    .write_address (write_address[1]),
    .write_data    (write_data_s1[1]),
    .read_enable   (read_enable_s1[1]),
    .read_copy     (read_copy[1]),
    .read_address  (read_address[1]),
    .read_lane     (read_lane[1]),
    .read_tone     (page_tone[1][1])
  );

  rudp_page_pair u_pair_g2_t0 (
    .clk           (clk),
    .rst           (core_rst),
    .write_enable  (write_enable[2]),
    .write_copy    (write_copy[2]),
    .write_address (write_address[2]),
    .write_data    (write_data_s0[2]),
    .read_enable   (read_enable[2]),
    .read_copy     (read_copy[2]),
    .read_address  (read_address[2]),
    .read_lane     (read_lane[2]),
    .read_tone     (page_tone[2][0])
  );

  rudp_page_pair u_pair_g2_t1 (
    .clk           (clk),
    .rst           (core_rst),
    .write_enable  (write_enable[2]),
    .write_copy    (write_copy[2]),
    .write_address (write_address[2]),
    .write_data    (write_data_s1[2]),
    .read_enable   (read_enable_s1[2]),
    .read_copy     (read_copy[2]),
    .read_address  (read_address[2]),
    .read_lane     (read_lane[2]),
    .read_tone     (page_tone[2][1])
  );

  rudp_page_pair u_pair_g3_t0 (
    .clk           (clk),
    .rst           (core_rst),
    .write_enable  (write_enable[3]),
    .write_copy    (write_copy[3]),
    .write_address (write_address[3]),
    .write_data    (write_data_s0[3]),
    .read_enable   (read_enable[3]),
    .read_copy     (read_copy[3]),
    .read_address  (read_address[3]),
    .read_lane     (read_lane[3]),
    .read_tone     (page_tone[3][0])
  );

  rudp_page_pair u_pair_g3_t1 (
    .clk           (clk),
    .rst           (core_rst),
    .write_enable  (write_enable[3]),
    .write_copy    (write_copy[3]),
    .write_address (write_address[3]),
    .write_data    (write_data_s1[3]),
    .read_enable   (read_enable_s1[3]),
    .read_copy     (read_copy[3]),
    .read_address  (read_address[3]),
    .read_lane     (read_lane[3]),
    .read_tone     (page_tone[3][1])
  );

  // Read datapath
  logic [ROUND_LLRS-1:0][LLR_BITS-1:0] round_llr;
  logic [WORD_LLRS-1:0][LLR_BITS-1:0]  head_llr;

  rudp_read_xbar u_xbar (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .round_valid       (round_valid),
    .round_llrs        (round_llrs),
    .round_seg_mask    (round_seg_mask),
    .round_two_streams (round_two_streams),
    .round_n_bpscs     (round_n_bpscs | {3'd0, round_upper}),
    .round_lost        (round_lost),
    .page_tone         (page_tone),
    .round_llr         (round_llr)
  );

  rudp_window #(
    .WINDOW_LLRS (WINDOW_LLRS)
  ) u_window (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .clear       (ppdu_clear),
    .round_valid (round_valid),
    .round_llrs  (round_llrs),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_count    (op_count),
    .append_llr  (round_llr),
    .head_llr    (head_llr)
  );

  rudp_cw_finisher u_finisher (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .op_valid   (op_valid),
    .op_kind    (op_kind),
    .op_count   (op_count),
    .op_offset  (op_offset),
    .op_tag     (op_tag),
    .op_first   (op_first),
    .op_last    (op_last),
    .op_err     (op_err),
    .head_llr   (head_llr),
    .dec_valid  (dec_valid),
    .dec_llr    (dec_llr),
    .dec_tag    (dec_tag),
    .dec_offset (dec_offset),
    .dec_count  (dec_count),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_err    (dec_err)
  );

  // Tie the scan outputs low, the flow stitches the chains
  assign scan_out = '0;

endmodule
