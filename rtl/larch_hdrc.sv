module larch_hdrc #(
  parameter int COEF_WIDTH = 10
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [95:0]  pix_data,
  input  logic         pix_fv,
  input  logic         pix_lv,
  input  logic         pix_ob,

  output logic [127:0] cod_data,
  output logic         cod_valid,
  input  logic         cod_ready,
  output logic         cod_eol,
  output logic         cod_eof,

  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         axi_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  import hdrc_pkg::*;

  // resets
  logic core_reset_request;
  logic core_rst_n;
  logic axi_reset_request;
  logic axi_rst_int_n;

  hdrc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .request   (core_reset_request),
    .rst_out_n (core_rst_n)
  );

  hdrc_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .request   (axi_reset_request),
    .rst_out_n (axi_rst_int_n)
  );

  // chains are stitched by the flow
  assign scan_out = 8'b0;

  // configuration, shadowed at each frame start
  logic        cfg_enable;
  logic        cfg_bist_selftest;
  logic [2:0]  cfg_iir_shift;
  logic        cfg_gain_enable;
  logic [15:0] cfg_blend_start;
  logic [3:0]  cfg_blend_shift;
  logic [15:0] cfg_overlap_low;
  logic [15:0] cfg_overlap_high;
  logic [23:0] cfg_ratio_count;
  logic [15:0] cfg_ratio_min;
  logic [15:0] cfg_ratio_max;
  logic [15:0] cfg_ratio_init;
  logic [17:0] cfg_line_budget;
  logic [23:0] cfg_rate_threshold;
  logic [2:0]  cfg_default_step;

  // status towards the registers
  logic [15:0] ratio_value;
  logic        ratio_valid;
  logic        ratio_rejected;
  logic        line_lost;
  logic        line_closed;
  logic [2:0]  current_step;
  logic [14:0] bist_result;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_finished;
  logic        core_stopped;

  // gain-table access from the registers
  logic        gain_request;
  logic        gain_write;
  logic        gain_table;
  logic [10:0] gain_pair;
  logic [31:0] gain_wdata;
  logic [3:0]  gain_wstrb;
  logic        gain_ack;
  logic [31:0] gain_rdata;

  // register bus between the AXI slave and the registers
  logic        reg_request;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_resp;

  // memory BIST
  bist_t       bist;
  logic [14:0] bist_fails;

  // P0
  tag_t        p0_tag;
  logic [95:0] p0_data;
  logic        frame_start;

  hdrc_rx u_rx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pix_data    (pix_data),
    .pix_fv      (pix_fv),
    .pix_lv      (pix_lv),
    .pix_ob      (pix_ob),
    .accept      (cfg_enable & ~axi_reset_request & ~core_stopped & ~core_reset_request),
    .stop        (core_stopped),
    .frame_start (frame_start),
    .p0_tag      (p0_tag),
    .p0_data     (p0_data)
  );

  // black level and column gain, P1 to P3
  tag_t        p3_tag;
  logic [63:0] p3_dark_hg;
  logic [63:0] p3_dark_lg;
  logic [63:0] p3_coef_hg;
  logic [63:0] p3_coef_lg;

  hdrc_black u_black (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reset_request (core_reset_request),
    .scan_en       (scan_en),
    .iir_shift     (cfg_iir_shift),
    .p0_tag        (p0_tag),
    .p0_data       (p0_data),
    .p3_tag        (p3_tag),
    .p3_hg         (p3_dark_hg),
    .p3_lg         (p3_dark_lg),
    .bist          (bist),
    .bist_fail     (bist_fails[3:0])
  );

  hdrc_gain #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_gain (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .gain_enable (cfg_gain_enable),
    .p0_tag      (p0_tag),
    .p3_coef_hg  (p3_coef_hg),
    .p3_coef_lg  (p3_coef_lg),
    .access_request (gain_request),
    .access_hold    (core_reset_request),
    .access_write   (gain_write),
    .access_table   (gain_table),
    .access_pair    (gain_pair),
    .access_wdata   (gain_wdata),
    .access_wstrb   (gain_wstrb),
    .access_ack     (gain_ack),
    .access_rdata   (gain_rdata),
    .bist        (bist),
    .bist_fail   (bist_fails[5:4])
  );

  // fusion lanes, P4 to P11
  logic [15:0] ratio;
  tag_t        p5_tag;
  tag_t        p8_tag;
  tag_t        p11_tag;
  logic [63:0] p5_gained_hg;
  logic [63:0] p5_gained_lg;
  logic [47:0] p11_y;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fusion
    tag_t lane_p5_tag;
    tag_t lane_p8_tag;
    tag_t lane_p11_tag;

    hdrc_fusion_lane #(
      .COEF_WIDTH (COEF_WIDTH)
    ) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .reset_request (core_reset_request),
      .scan_en       (scan_en),
      .ratio         (ratio),
      .blend_start   (cfg_blend_start),
      .blend_shift   (cfg_blend_shift),
      .p3_tag        (p3_tag),
      .p3_hg         (p3_dark_hg[16*lane +: 16]),
      .p3_lg         (p3_dark_lg[16*lane +: 16]),
      .p3_coef_hg    (p3_coef_hg[16*lane +: COEF_WIDTH]),
      .p3_coef_lg    (p3_coef_lg[16*lane +: COEF_WIDTH]),
      .p5_tag        (lane_p5_tag),
      .p5_hg         (p5_gained_hg[16*lane +: 16]),
      .p5_lg         (p5_gained_lg[16*lane +: 16]),
      .p8_tag        (lane_p8_tag),
      .p11_tag       (lane_p11_tag),
      .p11_y         (p11_y[12*lane +: 12])
    );

    if (lane == 0) begin : g_tag
      assign p5_tag  = lane_p5_tag;
      assign p8_tag  = lane_p8_tag;
      assign p11_tag = lane_p11_tag;
    end
  end

  hdrc_ratio u_ratio (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .overlap_low    (cfg_overlap_low),
    .overlap_high   (cfg_overlap_high),
    .min_count      (cfg_ratio_count),
    .ratio_min      (cfg_ratio_min),
    .ratio_max      (cfg_ratio_max),
    .ratio_init     (cfg_ratio_init),
    .p5_tag         (p5_tag),
    .p5_hg          (p5_gained_hg),
    .p5_lg          (p5_gained_lg),
    .ratio          (ratio),
    .ratio_valid    (ratio_valid),
    .ratio_rejected (ratio_rejected)
  );

  assign ratio_value = ratio;

  // line store and coder lanes, P10 to P14
  logic [47:0] up_center;
  logic [47:0] up_left;
  logic [15:0] up_class;
  logic        up_usable;
  logic [2:0]  next_step;
  logic        next_restart;
  tag_t        p13_tag;
  logic [47:0] p13_recon;
  logic [15:0] p13_class;
  tag_t        p14_tag;
  logic [2:0]  p14_step;
  logic        p14_restart;
  logic [127:0] p14_code;
  logic [23:0] p14_length;

  hdrc_line_store u_line_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .p8_tag     (p8_tag),
    .up_center  (up_center),
    .up_left    (up_left),
    .up_class   (up_class),
    .up_usable  (up_usable),
    .p13_tag    (p13_tag),
    .p13_recon  (p13_recon),
    .p13_class  (p13_class),
    .bist       (bist),
    .bist_fail  (bist_fails[8:6])
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_coder
    tag_t       lane_p13_tag;
    tag_t       lane_p14_tag;
    logic [2:0] lane_p14_step;
    logic       lane_p14_restart;

    hdrc_coder_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .reset_request (core_reset_request),
      .scan_en       (scan_en),
      .next_step     (next_step),
      .next_restart  (next_restart),
      .p11_tag       (p11_tag),
      .p11_y         (p11_y[12*lane +: 12]),
      .up_center     (up_center[12*lane +: 12]),
      .up_left       (up_left[12*lane +: 12]),
      .up_class      (up_class[4*lane +: 4]),
      .up_usable     (up_usable),
      .p13_tag       (lane_p13_tag),
      .p13_recon     (p13_recon[12*lane +: 12]),
      .p13_class     (p13_class[4*lane +: 4]),
      .p14_tag       (lane_p14_tag),
      .p14_step      (lane_p14_step),
      .p14_restart   (lane_p14_restart),
      .p14_code      (p14_code[32*lane +: 32]),
      .p14_length    (p14_length[6*lane +: 6])
    );

    if (lane == 0) begin : g_tag
      assign p13_tag     = lane_p13_tag;
      assign p14_tag     = lane_p14_tag;
      assign p14_step    = lane_p14_step;
      assign p14_restart = lane_p14_restart;
    end
  end

  // rate control, P15
  hdrc_rate_ctrl u_rate_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .line_budget    (cfg_line_budget),
    .threshold      (cfg_rate_threshold),
    .default_step   (cfg_default_step),
    .p0_tag         (p0_tag),
    .p14_tag        (p14_tag),
    .p14_step       (p14_step),
    .p14_length     (p14_length),
    .line_closed    (line_closed),
    .line_lost      (line_lost),
    .next_step      (next_step),
    .next_restart   (next_restart),
    .current_step   (current_step),
    .bist           (bist),
    .bist_fail      (bist_fails[14:13])
  );

  // packer and output FIFO, P15 to P19
  logic         word_valid;
  logic [127:0] word_data;
  logic [1:0]   word_kind;
  logic         word_eof;

  hdrc_packer u_packer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .p14_tag     (p14_tag),
    .p14_step    (p14_step),
    .p14_restart (p14_restart),
    .p14_code    (p14_code),
    .p14_length  (p14_length),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_kind   (word_kind),
    .word_eof    (word_eof)
  );

  hdrc_out_fifo u_out_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_kind   (word_kind),
    .word_eof    (word_eof),
    .cod_data    (cod_data),
    .cod_valid   (cod_valid),
    .cod_ready   (cod_ready),
    .cod_eol     (cod_eol),
    .cod_eof     (cod_eof),
    .line_closed (line_closed),
    .line_lost   (line_lost),
    .bist        (bist),
    .bist_fail   (bist_fails[12:9])
  );

  // control port
  hdrc_axi_slave u_axi_slave (
    .clk         (axi_clk),
    .rst_n       (axi_rst_int_n),
    .halt        (axi_reset_request),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wstrb   (reg_wstrb),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_resp    (reg_resp)
  );

  hdrc_regs u_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_int_n),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .axi_reset_request  (axi_reset_request),
    .core_reset_request (core_reset_request),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_wstrb          (reg_wstrb),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .reg_resp           (reg_resp),
    .irq                (axi_irq),
    .frame_start        (frame_start),
    .cfg_enable         (cfg_enable),
    .cfg_bist_selftest  (cfg_bist_selftest),
    .cfg_iir_shift      (cfg_iir_shift),
    .cfg_gain_enable    (cfg_gain_enable),
    .cfg_blend_start    (cfg_blend_start),
    .cfg_blend_shift    (cfg_blend_shift),
    .cfg_overlap_low    (cfg_overlap_low),
    .cfg_overlap_high   (cfg_overlap_high),
    .cfg_ratio_count    (cfg_ratio_count),
    .cfg_ratio_min      (cfg_ratio_min),
    .cfg_ratio_max      (cfg_ratio_max),
    .cfg_ratio_init     (cfg_ratio_init),
    .cfg_line_budget    (cfg_line_budget),
    .cfg_rate_threshold (cfg_rate_threshold),
    .cfg_default_step   (cfg_default_step),
    .ratio_value        (ratio_value),
    .ratio_valid        (ratio_valid),
    .ratio_rejected     (ratio_rejected),
    .line_lost          (line_closed & line_lost),
    .current_step       (current_step),
    .bist_result        (bist_result),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_finished      (bist_finished),
    .core_stopped       (core_stopped),
    .gain_request       (gain_request),
    .gain_write         (gain_write),
    .gain_table         (gain_table),
    .gain_pair          (gain_pair),
    .gain_wdata         (gain_wdata),
    .gain_wstrb         (gain_wstrb),
    .gain_ack           (gain_ack),
    .gain_rdata         (gain_rdata)
  );

  // memory BIST
  hdrc_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reset_request (core_reset_request),
    .scan_en       (scan_en),
    .mbist_en      (mbist_en),
    .selftest      (cfg_bist_selftest),
    .bist          (bist),
    .bist_fails    (bist_fails),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .result        (bist_result),
    .done          (bist_done),
    .fail          (bist_fail),
    .finished      (bist_finished),
    .stopped       (core_stopped)
  );

endmodule
