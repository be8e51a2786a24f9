`timescale 1ns/1ps

module larch_hdrc_tb;

  localparam int MAX_WORDS  = 1 << 17;
  localparam int MAX_PIXELS = 1 << 16;
  localparam int MAX_LINES  = 4096;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_REGS   = 8192;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0008;
  localparam logic [15:0] ADDR_RATIO_COUNT = 16'h0018;
  localparam logic [15:0] ADDR_BUDGET      = 16'h0024;
  localparam logic [15:0] ADDR_STATUS      = 16'h0100;
  localparam logic [15:0] ADDR_LOST_LINES  = 16'h0104;
  localparam logic [15:0] ADDR_RATIO       = 16'h0108;
  localparam logic [15:0] ADDR_FRAME       = 16'h010C;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0110;
  localparam logic [15:0] GAIN_HG          = 16'h8000;
  localparam logic [15:0] GAIN_LG          = 16'hA000;
  localparam logic [31:0] ID_VALUE         = 32'h4C48_4443;

  // clocks, resets and ports
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;

  logic [95:0]  pix_data = '0;
  logic         pix_fv = 1'b0;
  logic         pix_lv = 1'b0;
  logic         pix_ob = 1'b0;

  wire  [127:0] cod_data;
  wire          cod_valid;
  logic         cod_ready = 1'b1;
  wire          cod_eol;
  wire          cod_eof;

  logic [15:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [15:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  wire          axi_irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         mbist_en = 1'b0;
  wire          mbist_done;
  wire          mbist_fail;

  larch_hdrc dut (.*);

  real     period_ns = 10.0;
  longint  cyc = 0;
  int      errors = 0;
  string   test_name = "";
  longint  watchdog_cycles = 400000;

  // both clocks are driven from one process so that their common rising edges fall in one time step
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cyc <= cyc + 1;

  always @(posedge clk)
    if (cyc > watchdog_cycles) begin
      $display("ERROR watchdog expired after %0d cycles", cyc);
      $display("BENCH FAIL");
      $finish;
    end

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("ERROR cycle %0d: %s", cyc, message);
    else if (errors == 61) $display("ERROR further errors not shown");
  endfunction

  // reset tracking
  int  rst_low_cycles = 0;
  int  since_rst_rise = 1000;
  int  axi_rst_low_ticks = 0;
  bit  outputs_judged = 1'b0;
  bit  axi_judged = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_cycles <= rst_low_cycles + 1;
      since_rst_rise <= 0;
      if (rst_low_cycles >= 8) outputs_judged <= 1'b1;
    end else begin
      rst_low_cycles <= 0;
      if (since_rst_rise < 1000) since_rst_rise <= since_rst_rise + 1;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_rst_low_ticks <= axi_rst_low_ticks + 1;
      if (axi_rst_low_ticks >= 3) axi_judged <= 1'b1;
    end else
      axi_rst_low_ticks <= 0;
  end

  // case data
  string          case_name = "";
  int             n_regs = 0;
  int             n_lines = 0;
  int             n_pixels = 0;
  int             n_words = 0;
  int             n_status = 0;
  int             n_frames = 0;
  logic [31:0]    sizes [0:4];
  logic [47:0]    reg_list [MAX_REGS];
  logic [31:0]    line_list [MAX_LINES];
  logic [95:0]    pixel_list [MAX_PIXELS];
  logic [47:0]    y_list [MAX_PIXELS];
  logic [129:0]   exp_words [MAX_WORDS];
  logic [47:0]    status_list [64];
  int             line_pixel [MAX_LINES];
  int             line_word [MAX_LINES];
  int             line_frame [MAX_LINES];
  int             line_index [MAX_LINES];
  int             frame_first [MAX_FRAMES];
  int             frame_count [MAX_FRAMES];
  int             frame_word_end [MAX_FRAMES];
  int             max_groups = 0;

  function automatic int groups(int line);
    return int'(line_list[line][10:0]);
  endfunction

  function automatic bit is_frame_start(int line);
    return line_list[line][31];
  endfunction

  function automatic bit is_frame_end(int line);
    return line_list[line][29];
  endfunction

  task automatic load_case(string name, bit with_y);
    string dir;
    int pixel;
    int word;
    case_name = name;
    dir = {"tests/cases/", name, "/"};
    $readmemh({dir, "sizes.hex"}, sizes);
    n_regs = int'(sizes[0]);
    n_lines = int'(sizes[1]);
    n_pixels = int'(sizes[2]);
    n_words = int'(sizes[3]);
    n_status = int'(sizes[4]);
    if (n_regs > MAX_REGS || n_lines > MAX_LINES || n_pixels > MAX_PIXELS || n_words > MAX_WORDS
        || n_status > 64 || n_lines == 0)
      $fatal(1, "case %s does not fit the bench", name);
    if (n_regs > 0) $readmemh({dir, "regs.hex"}, reg_list, 0, n_regs - 1);
    $readmemh({dir, "lines.hex"}, line_list, 0, n_lines - 1);
    $readmemh({dir, "pixels.hex"}, pixel_list, 0, n_pixels - 1);
    $readmemh({dir, "words.hex"}, exp_words, 0, n_words - 1);
    if (n_status > 0) $readmemh({dir, "status.hex"}, status_list, 0, n_status - 1);
    if (with_y) $readmemh({dir, "y.hex"}, y_list, 0, n_pixels - 1);

    // index lines, frames and expected words
    pixel = 0;
    word = 0;
    n_frames = 0;
    max_groups = 0;
    for (int i = 0; i < n_lines; i++) begin
      if (is_frame_start(i) || i == 0) begin
        frame_first[n_frames] = i;
        frame_count[n_frames] = 0;
        n_frames++;
      end
      line_frame[i] = n_frames - 1;
      line_index[i] = frame_count[n_frames - 1];
      frame_count[n_frames - 1]++;
      line_pixel[i] = pixel;
      pixel += groups(i);
      if (groups(i) > max_groups) max_groups = groups(i);
      line_word[i] = word;
      while (word < n_words && !exp_words[word][128]) word++;
      if (word < n_words) begin
        if (exp_words[word][129]) frame_word_end[n_frames - 1] = word + 1;
        word++;
      end
    end
    if (pixel != n_pixels) $fatal(1, "case %s: lines hold %0d groups, pixels.hex %0d", name, pixel, n_pixels);
    if (word != n_words) $fatal(1, "case %s: %0d expected words do not split into %0d lines", name, n_words, n_lines);
    $display("case %s: %0d frames, %0d lines, %0d groups, %0d words", name, n_frames, n_lines, n_pixels, n_words);
  endtask

  // pixel source

  int      blank_cycles = 32;
  int      frame_gap = 0;
  int      extra_gap [MAX_LINES];
  int      fall_at [MAX_LINES];
  int      rise_lead [MAX_LINES];
  longint  line_start [MAX_LINES];
  longint  line_end [MAX_LINES];
  logic [31:0] noise = 32'h1234_5678;
  bit      plan_ready = 1'b0;
  bit      source_frame_end = 1'b0;

  function automatic void clear_line_timing();
    for (int i = 0; i < MAX_LINES; i++) begin
      extra_gap[i] = 0;
      fall_at[i] = 2;
      rise_lead[i] = 4;
    end
  endfunction

  function automatic int gap_after(int line);
    return blank_cycles + extra_gap[line] + (is_frame_end(line) ? frame_gap : 0);
  endfunction

  function automatic void plan_lines(int first, int last, longint start);
    longint t = start;
    for (int i = first; i < last; i++) begin
      line_start[i] = t;
      line_end[i] = t + groups(i) - 1;
      t = t + groups(i) + gap_after(i);
    end
  endfunction

  function automatic logic [95:0] next_noise();
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    return {noise, ~noise, noise ^ 32'h5A5A_A5A5};
  endfunction

  task automatic idle_cycle(bit fv);
    @(negedge clk);
    pix_fv = fv;
    pix_lv = 1'b0;
    pix_data = next_noise();
    pix_ob = noise[3];
  endtask

  // the first line must start a frame and pix_fv must be low on entry
  task automatic play(int first, int last);
    bit frame_end;
    bit next_start;
    int gap;
    plan_ready = 1'b0;
    idle_cycle(1'b0);
    repeat (rise_lead[first]) idle_cycle(1'b1);
    plan_lines(first, last, cyc + 2);
    plan_ready = 1'b1;
    for (int i = first; i < last; i++) begin
      for (int j = 0; j < groups(i); j++) begin
        @(negedge clk);
        if (j == 0 && cyc + 1 != line_start[i]) fail($sformatf("line %0d starts at %0d, planned %0d", i, cyc + 1, line_start[i]));
        pix_fv = 1'b1;
        pix_lv = 1'b1;
        pix_ob = line_list[i][30];
        pix_data = pixel_list[line_pixel[i] + j];
        source_frame_end = is_frame_end(i);
      end
      frame_end = is_frame_end(i);
      next_start = (i + 1 < last) && is_frame_start(i + 1);
      gap = gap_after(i);
      for (int j = 1; j <= gap; j++) begin
        bit fv = 1'b1;
        if (frame_end && j >= fall_at[i]) fv = 1'b0;
        if (frame_end && next_start && j > gap - rise_lead[i + 1]) fv = 1'b1;
        idle_cycle(fv);
      end
    end
  endtask

  task automatic play_all();
    play(0, n_lines);
  endtask

  // stimulus rules of the receiver
  int  rx_valid_count = 0;
  int  rx_blank_count = 1000;
  bit  rx_in_line = 1'b0;
  bit  rx_line_ob = 1'b0;
  int  rx_since_valid = 1000;
  bit  rx_fv_low = 1'b0;
  int  rx_fall_after = 0;
  int  rx_rise_after = 0;

  // a frame's last line is followed by a low pix_fv in at least one of the four cycles after its
  // last valid cycle, any other line by a high pix_fv in all four
  always @(posedge clk) begin
    if (pix_fv && pix_lv) begin
      if (!rx_in_line) begin
        if (rx_blank_count < 32) $error("stimulus: line starts after %0d blanking cycles", rx_blank_count);
        rx_valid_count <= 1;
        rx_line_ob <= pix_ob;
      end else begin
        if (rx_valid_count >= 1024) $error("stimulus: line longer than 1024 valid cycles");
        if (pix_ob != rx_line_ob) $error("stimulus: pix_ob changes within a line");
        rx_valid_count <= rx_valid_count + 1;
      end
      rx_in_line <= 1'b1;
      rx_since_valid <= 0;
      rx_fv_low <= 1'b0;
      rx_fall_after <= 0;
      rx_rise_after <= 0;
    end else begin
      if (!pix_lv) begin
        rx_in_line <= 1'b0;
        rx_blank_count <= rx_in_line ? 1 : rx_blank_count + 1;
      end
      if (rx_since_valid < 1000) rx_since_valid <= rx_since_valid + 1;
      if (rx_since_valid < 4 && !pix_fv) rx_fv_low <= 1'b1;
      if (rx_since_valid == 3 && source_frame_end && pix_fv && !rx_fv_low)
        $error("stimulus: pix_fv high in all four cycles after the last valid cycle of a frame");
      if (rx_since_valid == 3 && !source_frame_end && (!pix_fv || rx_fv_low))
        $error("stimulus: pix_fv low within four cycles after a line that does not end its frame");
      // cycles after the last valid cycle at which pix_fv falls and rises again
      if (!pix_fv && rx_fall_after == 0) rx_fall_after <= rx_since_valid + 1;
      if (pix_fv && rx_fall_after != 0 && rx_rise_after == 0) rx_rise_after <= rx_since_valid + 1;
    end
  end

  // coded output sink

  logic [129:0] got_words [MAX_WORDS];
  longint       got_cycle [MAX_WORDS];
  int           got_count = 0;
  longint       stall_from [4];
  longint       stall_to [4];
  int           n_stalls = 0;
  bit           sink_quiet = 1'b0;
  bit           prev_valid = 1'b0;
  bit           prev_ready = 1'b1;
  logic [129:0] prev_word = '0;
  longint       hold_checks = 0;

  function automatic bit stalled(longint at);
    for (int i = 0; i < n_stalls; i++)
      if (at >= stall_from[i] && at < stall_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  // memory BIST stops the output until the next core reset, a few cycles after the request
  bit      bist_requested = 1'b0;
  longint  bist_rise = 0;

  always @(posedge clk)
    if (!rst_n) bist_requested <= 1'b0;
    else if (mbist_en && !bist_requested) begin
      bist_requested <= 1'b1;
      bist_rise <= cyc;
    end

  always @(negedge clk) begin
    logic ready;
    logic [129:0] word;
    ready = !stalled(cyc + 1);
    cod_ready = ready;
    word = {cod_eof, cod_eol, cod_data};
    if (outputs_judged) begin
      if (rst_low_cycles >= 7 && cod_valid) fail("cod_valid high while the core is in reset");
      if (rst_n && since_rst_rise <= 3 && cod_valid) fail("cod_valid high as the core leaves reset");
      if (rst_n && bist_requested && cyc - bist_rise > 8 && cod_valid)
        fail("cod_valid high after mbist_en rose and before a core reset");
      if (prev_valid && !prev_ready && rst_n && rst_low_cycles == 0 && !sink_quiet) begin
        hold_checks++;
        if (!cod_valid) fail("cod_valid fell while the word was not accepted");
        else if (word != prev_word) fail("cod_data, cod_eol or cod_eof changed while stalled");
      end
      if (cod_valid && ready) begin
        if (got_count < MAX_WORDS) begin
          got_words[got_count] = word;
          got_cycle[got_count] = cyc + 1;
        end
        got_count++;
      end
    end
    prev_valid = cod_valid;
    prev_ready = ready;
    prev_word = word;
  end

  // AXI4-Lite master

  bit      wr_pending = 1'b0;
  bit      rd_pending = 1'b0;
  int      resp_hold = 0;
  longint  last_resp_cycle = 0;
  bit      irq_must_be_low = 1'b1;
  int      irq_settle = 0;
  longint  axi_timeout_ticks = 3000;

  task automatic axi_tick();
    @(negedge clk);
    while (axi_clk !== 1'b0) @(negedge clk);
  endtask

  // response and interrupt checks
  always @(negedge clk)
    if (axi_clk == 1'b0 && axi_judged && axi_rst_n && axi_rst_low_ticks == 0) begin
      if (axi_bvalid && !wr_pending) fail("axi_bvalid without a write");
      if (axi_rvalid && !rd_pending) fail("axi_rvalid without a read");
      if (irq_settle > 0) irq_settle--;
      else if (irq_must_be_low && axi_irq) fail("axi_irq high with IRQ_ENABLE clear");
    end

  task automatic axi_wait_b(output logic [1:0] resp);
    longint ticks = 0;
    logic [1:0] held;
    while (!axi_bvalid && ticks < axi_timeout_ticks) begin
      axi_tick();
      ticks++;
    end
    if (!axi_bvalid) begin
      fail($sformatf("write to %04h: no response", axi_awaddr));
      resp = 2'bxx;
      wr_pending = 1'b0;
      return;
    end
    last_resp_cycle = cyc;
    resp = axi_bresp;
    held = axi_bresp;
    if (resp_hold > 0) begin
      axi_bready = 1'b0;
      repeat (resp_hold) begin
        axi_tick();
        if (!axi_bvalid || axi_bresp != held) fail("write response changed before it was accepted");
      end
      axi_bready = 1'b1;
    end
    axi_tick();
    wr_pending = 1'b0;
  endtask

  task automatic axi_wait_r(output logic [31:0] data, output logic [1:0] resp);
    longint ticks = 0;
    logic [33:0] held;
    while (!axi_rvalid && ticks < axi_timeout_ticks) begin
      axi_tick();
      ticks++;
    end
    if (!axi_rvalid) begin
      fail($sformatf("read of %04h: no response", axi_araddr));
      data = 'x;
      resp = 2'bxx;
      rd_pending = 1'b0;
      return;
    end
    last_resp_cycle = cyc;
    data = axi_rdata;
    resp = axi_rresp;
    held = {axi_rresp, axi_rdata};
    if (resp_hold > 0) begin
      axi_rready = 1'b0;
      repeat (resp_hold) begin
        axi_tick();
        if (!axi_rvalid || {axi_rresp, axi_rdata} != held) fail("read response changed before it was accepted");
      end
      axi_rready = 1'b1;
    end
    axi_tick();
    rd_pending = 1'b0;
  endtask

  // order 0 presents address and data together, 1 the address first, 2 the data first
  task automatic axi_write_raw(logic [15:0] addr, logic [31:0] data, logic [3:0] strb, int order,
                               output logic [1:0] resp);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    longint ticks = 0;
    axi_tick();
    wr_pending = 1'b1;
    if (addr == ADDR_IRQ_ENABLE) irq_must_be_low = 1'b0;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = (order != 2);
    axi_wvalid = (order != 1);
    while (!(aw_done && w_done) && ticks < axi_timeout_ticks) begin
      if (axi_awvalid && axi_awready) aw_done = 1'b1;
      if (axi_wvalid && axi_wready) w_done = 1'b1;
      axi_tick();
      ticks++;
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
      if (ticks >= 2) begin
        axi_awvalid = !aw_done;
        axi_wvalid = !w_done;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!(aw_done && w_done)) begin
      fail($sformatf("write to %04h not accepted", addr));
      resp = 2'bxx;
      wr_pending = 1'b0;
      return;
    end
    axi_wait_b(resp);
  endtask

  task automatic axi_read_raw(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    longint ticks = 0;
    bit done = 1'b0;
    axi_tick();
    rd_pending = 1'b1;
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    while (!done && ticks < axi_timeout_ticks) begin
      if (axi_arready) done = 1'b1;
      axi_tick();
      ticks++;
    end
    axi_arvalid = 1'b0;
    if (!done) begin
      fail($sformatf("read of %04h not accepted", addr));
      resp = 2'bxx;
      data = 'x;
      rd_pending = 1'b0;
      return;
    end
    axi_wait_r(data, resp);
  endtask

  // register mirrors
  logic [31:0] cfg_value [16];
  logic [31:0] gain_mirror [4096];
  bit          gain_known [4096];

  function automatic logic [31:0] cfg_mask(int index);
    case (index)
      1:  return 32'h0000_0007;
      2:  return 32'h0000_0003;
      3:  return 32'h0000_0007;
      4:  return 32'h000F_FFFF;
      5:  return 32'hFFFF_FFFF;
      6:  return 32'h00FF_FFFF;
      7:  return 32'hFFFF_FFFF;
      8:  return 32'h0000_FFFF;
      9:  return 32'h0003_FFFF;
      10: return 32'h07FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] cfg_reset(int index);
    case (index)
      0:  return ID_VALUE;
      3:  return 32'h0000_0004;
      4:  return 32'h0006_C000;
      5:  return 32'hE000_2000;
      6:  return 32'h0000_0400;
      7:  return 32'h8000_0800;
      8:  return 32'h0000_4000;
      9:  return 32'h0000_6000;
      10: return 32'h0002_0000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic void reset_cfg_mirror();
    for (int i = 0; i < 16; i++) cfg_value[i] = cfg_reset(i);
  endfunction

  function automatic void note_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] m = strobe_mask(strb);
    if (addr < 16'h002C && addr[1:0] == 2'b00 && addr != ADDR_ID) begin
      int index = int'(addr[7:2]);
      cfg_value[index] = ((cfg_value[index] & ~m) | (data & m)) & cfg_mask(index);
      if (addr == ADDR_IRQ_ENABLE) begin
        irq_must_be_low = (cfg_value[2][1:0] == 2'b00);
        irq_settle = 2;
      end
    end else if (addr >= GAIN_HG && addr[1:0] == 2'b00) begin
      int index = int'(addr[13:2]);
      if (!gain_known[index]) gain_mirror[index] = '0;
      gain_mirror[index] = (gain_mirror[index] & ~m) | (data & m);
      gain_known[index] = gain_known[index] || (strb == 4'hF);
    end
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY:   return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  task automatic axi_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           logic [1:0] expect_resp = OKAY, int order = 0);
    logic [1:0] resp;
    axi_write_raw(addr, data, strb, order, resp);
    if (addr == ADDR_IRQ_ENABLE) irq_must_be_low = (cfg_value[2][1:0] == 2'b00);
    if (resp !== expect_resp)
      fail($sformatf("write %04h <= %08h: %s, expected %s", addr, data, resp_name(resp), resp_name(expect_resp)));
    if (resp === OKAY) note_write(addr, data, strb);
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    logic [1:0] resp;
    axi_read_raw(addr, data, resp);
    if (resp !== expect_resp)
      fail($sformatf("read %04h: %s, expected %s", addr, resp_name(resp), resp_name(expect_resp)));
  endtask

  task automatic axi_check(logic [15:0] addr, logic [31:0] expect_data, logic [1:0] expect_resp = OKAY,
                           logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read_raw(addr, data, resp);
    if (resp !== expect_resp)
      fail($sformatf("read %04h: %s, expected %s", addr, resp_name(resp), resp_name(expect_resp)));
    else if ((data & mask) !== (expect_data & mask))
      fail($sformatf("read %04h: %08h, expected %08h (mask %08h)", addr, data, expect_data, mask));
  endtask

  function automatic logic [15:0] gain_addr(bit low_gain, int word);
    return (low_gain ? GAIN_LG : GAIN_HG) + 16'(word * 4);
  endfunction

  task automatic check_config_regs(string when);
    for (int i = 0; i < 11; i++) begin
      logic [31:0] data;
      logic [1:0] resp;
      axi_read_raw(16'(i * 4), data, resp);
      if (resp !== OKAY || data !== cfg_value[i])
        fail($sformatf("%s: register %04h reads %08h %s, expected %08h OKAY", when, i * 4, data,
                       resp_name(resp), cfg_value[i]));
    end
  endtask

  task automatic apply_regs();
    for (int i = 0; i < n_regs; i++)
      axi_write(reg_list[i][47:32], reg_list[i][31:0]);
  endtask

  task automatic check_status_list(logic [31:0] or_status = 0, bit frame_low_only = 1'b0,
                                   bit ratio_kept = 1'b0, logic [31:0] kept_ratio = 0);
    for (int i = 0; i < n_status; i++) begin
      logic [15:0] addr = status_list[i][47:32];
      logic [31:0] value = status_list[i][31:0];
      logic [31:0] mask = 32'hFFFF_FFFF;
      if (addr == ADDR_STATUS) value |= or_status;
      if (addr == ADDR_FRAME && frame_low_only) mask = 32'h0000_0FFF;
      if (addr == ADDR_RATIO && ratio_kept) value = kept_ratio;
      if (addr == ADDR_LOST_LINES && or_status[0]) continue;
      axi_check(addr, value, OKAY, mask);
    end
  endtask

  // resets

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12) @(negedge clk);
    reset_cfg_mirror();
    irq_must_be_low = 1'b1;
  endtask

  task automatic core_reset(int cycles = 16);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // comparison

  function automatic string word_place(int index);
    for (int i = n_lines - 1; i >= 0; i--)
      if (line_word[i] <= index)
        return $sformatf("frame %0d line %0d word %0d", line_frame[i], line_index[i], index - line_word[i]);
    return "";
  endfunction

  function automatic int compare_words(int got_from, int exp_from, int count, string what);
    int bad = 0;
    for (int i = 0; i < count; i++) begin
      if (got_from + i >= got_count) begin
        fail($sformatf("%s: %0d of %0d words received", what, i, count));
        return bad + 1;
      end
      if (got_words[got_from + i] !== exp_words[exp_from + i]) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("%s: word %0d (%s) is %h, expected %h", what, exp_from + i, word_place(exp_from + i),
                         got_words[got_from + i], exp_words[exp_from + i]));
      end
    end
    if (bad > 4) fail($sformatf("%s: %0d words differ", what, bad));
    return bad;
  endfunction

  task automatic wait_words(int target, int timeout = 40000, int settle = 400);
    longint t0 = cyc;
    while (got_count < target && cyc - t0 < timeout) @(negedge clk);
    repeat (settle) @(negedge clk);
  endtask

  task automatic check_case_output(int got_from, string what);
    void'(compare_words(got_from, 0, n_words, what));
    if (got_count - got_from != n_words)
      fail($sformatf("%s: %0d words received, expected %0d", what, got_count - got_from, n_words));
  endtask

  // stream decoder

  logic [11:0] store_x [2][4096];
  logic [3:0]  store_class [2][4096];
  int          store_len [2];
  int          store_line [2];
  bit          store_ok [2];
  logic [11:0] cur_x [4096];
  logic [3:0]  cur_class [4096];
  longint      decoded_pixels = 0;

  function automatic bit stream_bit(int first_word, int position);
    return got_words[first_word + position / 128][position % 128];
  endfunction

  function automatic int bit_length(int value);
    int n = 0;
    while (value > 0) begin
      n++;
      value >>= 1;
    end
    return n;
  endfunction

  function automatic void decoder_new_frame();
    store_ok[0] = 1'b0;
    store_ok[1] = 1'b0;
  endfunction

  function automatic void decoder_lose(int index);
    store_ok[index % 2] = 1'b0;
  endfunction

  // one complete line, returns the number of failures
  function automatic int decode_line(int data_pos, int data_words, int line, int index, int step, bit restart,
                                     int code_bits);
    int slot = index % 2;
    int len2 = 0;
    int position = 0;
    int limit = data_words * 128;
    int bad = 0;
    int half = (1 << step) >> 1;
    if (!restart) begin
      if (!store_ok[slot] || store_line[slot] != index - 2) begin
        fail($sformatf("line %0d of frame %0d needs line %0d, which was not received whole", index,
                       line_frame[line], index - 2));
        decoder_lose(index);
        return 1;
      end
      len2 = store_len[slot];
    end
    for (int g = 0; g < groups(line); g++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int column = 4 * g + lane;
        bit usable = !restart && g < len2;
        int a = (g > 0) ? int'(cur_x[column - 4]) : 0;
        int b = usable ? int'(store_x[slot][column]) : 0;
        int c = (usable && g > 0) ? int'(store_x[slot][column - 4]) : 0;
        int prediction;
        int class_left;
        int class_up;
        int k;
        int u = 0;
        int m = 0;
        int r;
        int x_raw;
        int x;
        int y;

        if (g == 0) prediction = usable ? b : 2048;
        else if (!usable) prediction = a;
        else if (c >= ((a > b) ? a : b)) prediction = (a < b) ? a : b;
        else if (c <= ((a < b) ? a : b)) prediction = (a > b) ? a : b;
        else prediction = a + b - c;

        class_left = (g == 0) ? 2 : int'(cur_class[column - 4]);
        class_up = usable ? int'(store_class[slot][column]) : class_left;
        k = (class_left + class_up + 1) >> 1;

        if (position + 32 > limit && position + 1 > limit) begin
          fail($sformatf("frame %0d line %0d: codes run past the data words", line_frame[line], index));
          decoder_lose(index);
          return bad + 1;
        end
        while (u < 19 && position < limit && stream_bit(data_pos, position)) begin
          u++;
          position++;
        end
        if (u == 19) begin
          for (int i = 0; i < 13; i++)
            if (position + i < limit && stream_bit(data_pos, position + i)) m |= 1 << i;
          position += 13;
        end else begin
          position++;
          for (int i = 0; i < k; i++)
            if (position + i < limit && stream_bit(data_pos, position + i)) m |= 1 << i;
          position += k;
          m |= u << k;
        end
        if (position > limit) begin
          fail($sformatf("frame %0d line %0d: codes run past the data words", line_frame[line], index));
          decoder_lose(index);
          return bad + 1;
        end

        r = (m % 2 == 1) ? -((m + 1) / 2) : m / 2;
        x_raw = prediction + r * (1 << step);
        x = (x_raw < 0) ? 0 : (x_raw > 4095) ? 4095 : x_raw;
        y = int'(y_list[line_pixel[line] + g][12 * lane +: 12]);
        decoded_pixels++;
        if (!(x_raw <= y + half && x_raw > y + half - (1 << step))) begin
          bad++;
          if (bad <= 3)
            fail($sformatf("frame %0d line %0d column %0d: decoded %0d (unclipped %0d, step %0d), fused value %0d",
                           line_frame[line], index, column, x, x_raw, step, y));
        end
        cur_x[column] = 12'(x);
        cur_class[column] = 4'(bit_length(m));
      end
    end

    if (position != code_bits)
      fail($sformatf("frame %0d line %0d: codes take %0d bits, trailer says %0d", line_frame[line], index,
                     position, code_bits));
    if (data_words != (position + 127) / 128)
      fail($sformatf("frame %0d line %0d: %0d data words for %0d code bits", line_frame[line], index,
                     data_words, position));
    for (int i = position; i < limit; i++)
      if (stream_bit(data_pos, i)) begin
        fail($sformatf("frame %0d line %0d: fill bit %0d is not zero", line_frame[line], index, i));
        break;
      end

    for (int column = 0; column < 4 * groups(line); column++) begin
      store_x[slot][column] = cur_x[column];
      store_class[slot][column] = cur_class[column];
    end
    store_len[slot] = groups(line);
    store_line[slot] = index;
    store_ok[slot] = 1'b1;
    return bad;
  endfunction

  // framing, restart, trailer and marker checks over the received stream
  int  stream_truncated = 0;
  int  stream_dropped = 0;
  int  stream_markers = 0;
  int  stream_lines = 0;
  bit  lost_line [MAX_LINES];

  function automatic void check_stream(int got_from, bit exact, bit decode);
    int pos = got_from;
    int frame = 0;
    int next_line = 0;
    bit lossless = 1'b1;
    stream_truncated = 0;
    stream_dropped = 0;
    stream_markers = 0;
    stream_lines = 0;
    for (int i = 0; i < n_lines; i++) lost_line[i] = 1'b0;
    decoder_new_frame();

    while (pos < got_count && frame < n_frames) begin
      logic [129:0] word = got_words[pos];
      int last_line = frame_first[frame] + frame_count[frame] - 1;

      if (word[31:28] == 4'd1 && !word[128]) begin
        int index = int'(word[11:0]);
        int step = int'(word[14:12]);
        bit restart = word[15];
        int line = frame_first[frame] + index;
        int data_pos = pos + 1;
        int data_words = 0;
        logic [129:0] trailer;
        bit expect_restart;
        int code_bits;
        bit truncated;

        if (word[129] || word[127:32] != 0)
          fail($sformatf("frame %0d header %h: flags or upper bits set", frame, word));
        if (int'(word[27:16]) != frame % 4096)
          fail($sformatf("header of frame %0d carries frame count %0d", frame, word[27:16]));
        if (line < next_line || line > last_line) begin
          fail($sformatf("frame %0d: header for line %0d out of order", frame, index));
          return;
        end
        for (int i = next_line; i < line; i++) begin
          lost_line[i] = 1'b1;
          stream_dropped++;
          decoder_lose(line_index[i]);
          lossless = 1'b0;
        end

        while (data_pos + data_words < got_count && !got_words[data_pos + data_words][128]) begin
          if (got_words[data_pos + data_words][129])
            fail($sformatf("frame %0d line %0d: cod_eof on a data word", frame, index));
          data_words++;
        end
        if (data_pos + data_words >= got_count) begin
          fail($sformatf("frame %0d line %0d: stream ends before the trailer", frame, index));
          return;
        end
        trailer = got_words[data_pos + data_words];
        pos = data_pos + data_words + 1;
        stream_lines++;

        expect_restart = index < 2 || lost_line[line - 1] || lost_line[line - 2];
        if (restart != expect_restart)
          fail($sformatf("frame %0d line %0d: restart %0d, expected %0d", frame, index, restart, expect_restart));

        if (trailer[31:28] != 4'd2 || trailer[15] || trailer[127:64] != 0 || int'(trailer[27:16]) != index)
          fail($sformatf("frame %0d line %0d: bad trailer %h", frame, index, trailer));
        if (int'(trailer[12:0]) != 4 * groups(line))
          fail($sformatf("frame %0d line %0d: trailer pixel count %0d, expected %0d", frame, index,
                         trailer[12:0], 4 * groups(line)));
        if (trailer[14] != (line == last_line) || trailer[129] != (line == last_line))
          fail($sformatf("frame %0d line %0d: end of frame %0d, cod_eof %0d", frame, index, trailer[14],
                         trailer[129]));
        code_bits = int'(trailer[63:32]);
        truncated = trailer[13];

        if (truncated) begin
          stream_truncated++;
          lost_line[line] = 1'b1;
          decoder_lose(index);
          if (data_words >= (code_bits + 127) / 128)
            fail($sformatf("frame %0d line %0d: truncated with all %0d data words", frame, index, data_words));
          if (exact && lossless) begin
            logic [129:0] expect_trailer = exp_words[line_word[line] + (code_bits + 127) / 128 + 1];
            expect_trailer[13] = 1'b1;
            void'(compare_words(pos - data_words - 2, line_word[line], data_words + 1,
                                $sformatf("truncated line %0d", index)));
            if (trailer !== expect_trailer)
              fail($sformatf("frame %0d line %0d: truncated trailer %h, expected %h", frame, index, trailer,
                             expect_trailer));
          end
          lossless = 1'b0;
        end else begin
          if (exact && lossless)
            void'(compare_words(pos - data_words - 2, line_word[line], data_words + 2,
                                $sformatf("frame %0d line %0d", frame, index)));
          if (decode) void'(decode_line(data_pos, data_words, line, index, step, restart, code_bits));
        end

        if (line == last_line) begin
          frame++;
          if (frame < n_frames) next_line = frame_first[frame];
          decoder_new_frame();
        end else
          next_line = line + 1;

      end else if (word[31:28] == 4'd3 && word[128]) begin
        int dropped = last_line - next_line + 1;
        stream_markers++;
        if (!word[129] || word[13:0] != 0 || !word[14] || !word[15] || word[127:64] != 0)
          fail($sformatf("frame %0d: bad marker %h", frame, word));
        if (int'(word[27:16]) != line_index[last_line])
          fail($sformatf("frame %0d: marker names line %0d, expected %0d", frame, word[27:16], line_index[last_line]));
        if (int'(word[63:32]) != dropped)
          fail($sformatf("frame %0d: marker counts %0d lines, expected %0d", frame, word[63:32], dropped));
        for (int i = next_line; i <= last_line; i++) lost_line[i] = 1'b1;
        stream_dropped += dropped;
        lossless = 1'b0;
        pos++;
        frame++;
        if (frame < n_frames) next_line = frame_first[frame];
        decoder_new_frame();

      end else begin
        fail($sformatf("frame %0d: unexpected word %h", frame, word));
        pos++;
      end
    end

    if (frame != n_frames) fail($sformatf("stream ends in frame %0d of %0d", frame, n_frames));
    if (pos != got_count) fail($sformatf("%0d words after the last frame", got_count - pos));
  endfunction

  // runs

  task automatic run_case(string name);
    load_case(name, 1'b1);
    apply_regs();
    play_all();
    wait_words(n_words);
    check_case_output(0, name);
    check_stream(0, 1'b0, 1'b1);
    check_status_list();
  endtask

  task automatic test_workload();
    longint period;
    load_case("workload", 1'b1);
    apply_regs();
    play_all();
    wait_words(n_words);
    check_case_output(0, "workload");
    check_stream(0, 1'b0, 1'b1);
    check_status_list();
    period = (line_start[n_lines - 1] - line_start[0]) / (n_lines - 1);
    if (errors == 0 && got_count == n_words) $display("FIGURE line_cycles %0d", period);
  endtask

  task automatic test_frames();
    int frame = 0;
    logic [31:0] ratio_frame1;
    load_case("frames", 1'b1);
    // pix_fv falls one to four cycles after a frame
    for (int i = 0; i < n_lines; i++)
      if (is_frame_end(i)) begin
        fall_at[i] = 4 - (frame % 4);
        if (i + 1 < n_lines) rise_lead[i + 1] = (frame % 2 == 0) ? 1 : 32 - fall_at[i] - 1;
        frame++;
      end
    apply_regs();

    // RATIO_COUNT is raised above any frame's pixel count during frame 1, which still judges its
    // estimate with the count it started with. Frame 2 must reject its own and keep the ratio.
    fork
      play_all();
      begin
        wait (plan_ready);
        wait (cyc >= line_start[frame_first[1] + 1]);
        axi_write(ADDR_RATIO_COUNT, 32'h0002_0000);
        wait (cyc >= line_start[frame_first[2] + 1]);
        axi_read(ADDR_RATIO, ratio_frame1);
      end
    join
    wait_words(n_words);
    check_case_output(0, "frames");
    check_stream(0, 1'b0, 1'b1);
    check_status_list(32'h2, 1'b0, 1'b1, ratio_frame1);
  endtask

  task automatic test_fullscale();
    longint busiest = 0;
    longint run = 0;
    load_case("fullscale", 1'b1);
    apply_regs();
    play_all();
    wait_words(n_words);
    check_case_output(0, "fullscale");
    check_stream(0, 1'b0, 1'b1);
    check_status_list();
    for (int i = 1; i < got_count; i++) begin
      run = (got_cycle[i] == got_cycle[i - 1] + 1) ? run + 1 : 0;
      if (run > busiest) busiest = run;
    end
    $display("fullscale: longest run of back-to-back words %0d", busiest + 1);
  endtask

  task automatic test_ratio_dark();
    logic [31:0] status;
    run_case("ratio_dark");
    axi_read(ADDR_STATUS, status);
    if (status[1]) begin
      // interrupt enable and write-one-to-clear
      axi_write(ADDR_IRQ_ENABLE, 32'h1);
      repeat (8) axi_tick();
      if (axi_irq) fail("axi_irq high with RATIO_REJECTED set but only OVERFLOW enabled");
      axi_write(ADDR_IRQ_ENABLE, 32'h2);
      repeat (4) axi_tick();
      if (!axi_irq) fail("axi_irq low with RATIO_REJECTED set and enabled");
      axi_write(ADDR_STATUS, 32'h1);
      axi_check(ADDR_STATUS, status);
      axi_write(ADDR_STATUS, 32'h2);
      axi_check(ADDR_STATUS, status & ~32'h3);
      repeat (4) axi_tick();
      if (axi_irq) fail("axi_irq still high after RATIO_REJECTED was cleared");
      axi_write(ADDR_IRQ_ENABLE, 32'h0);
    end else
      fail("ratio_dark: STATUS.RATIO_REJECTED not set after the dark frame");
  endtask

  task automatic test_widths();
    run_case("widths");
  endtask

  // frame ends as the case plans them: pix_fv low from T+fall and high again from T+rise after
  // the last valid cycle T of a frame; each frame's budget is written in the frame before
  logic [63:0] frame_reg_list [MAX_FRAMES];
  logic [15:0] frame_end_list [MAX_FRAMES];

  function automatic int end_fall(int frame);
    return int'(frame_end_list[frame][15:8]);
  endfunction

  function automatic int end_rise(int frame);
    return int'(frame_end_list[frame][7:0]);
  endfunction

  task automatic test_frame_boundary();
    int short_ends = 0;
    int long_ends = 0;
    load_case("frame_boundary", 1'b1);
    if (n_frames < 2 || n_frames > MAX_FRAMES) $fatal(1, "case frame_boundary has %0d frames", n_frames);
    $readmemh("tests/cases/frame_boundary/frame_regs.hex", frame_reg_list, 0, n_frames - 2);
    $readmemh("tests/cases/frame_boundary/frame_ends.hex", frame_end_list, 0, n_frames - 1);
    for (int f = 0; f < n_frames; f++) begin
      int last = frame_first[f] + frame_count[f] - 1;
      if (frame_count[f] < 3) $fatal(1, "case frame_boundary: frame %0d has %0d lines", f, frame_count[f]);
      if (f > 0 && int'(frame_reg_list[f - 1][63:48]) != f)
        $fatal(1, "case frame_boundary: write %0d is for frame %0d", f - 1, frame_reg_list[f - 1][63:48]);
      if ((end_rise(f) == 0) != (f == n_frames - 1) || (f < n_frames - 1 && end_rise(f) <= end_fall(f)))
        $fatal(1, "case frame_boundary: frame %0d ends with a fall at %0d and a rise at %0d", f, end_fall(f),
               end_rise(f));
      fall_at[last] = end_fall(f);
      if (f + 1 < n_frames) rise_lead[frame_first[f + 1]] = blank_cycles + 1 - end_rise(f);
      if (groups(last) <= 6) short_ends++;
      else long_ends++;
    end
    apply_regs();

    fork
      play_all();
      begin
        wait (plan_ready);
        for (int f = 1; f < n_frames; f++) begin
          wait (cyc >= line_start[frame_first[f - 1] + 1]);
          axi_write(frame_reg_list[f - 1][47:32], frame_reg_list[f - 1][31:0]);
          if (last_resp_cycle >= line_end[frame_first[f] - 1])
            fail($sformatf("write for frame %0d answered at cycle %0d, after frame %0d ended", f, last_resp_cycle,
                           f - 1));
        end
      end
      // pix_fv at the pins as planned
      begin
        wait (plan_ready);
        for (int f = 0; f + 1 < n_frames; f++) begin
          wait (cyc >= line_start[frame_first[f + 1]] - 1);
          if (rx_fall_after != end_fall(f) || rx_rise_after != end_rise(f))
            fail($sformatf("frame %0d ends with pix_fv low at T+%0d and high at T+%0d, planned T+%0d and T+%0d", f,
                           rx_fall_after, rx_rise_after, end_fall(f), end_rise(f)));
        end
      end
    join
    if (rx_fall_after != end_fall(n_frames - 1) || rx_rise_after != 0)
      fail($sformatf("last frame ends with pix_fv low at T+%0d and high at T+%0d", rx_fall_after, rx_rise_after));
    $display("frame_boundary: %0d frame ends after short last lines, %0d after long ones", short_ends, long_ends);
    wait_words(n_words);
    check_case_output(0, "frame_boundary");
    check_stream(0, 1'b0, 1'b1);
    check_status_list();
  endtask

  // memory BIST pins

  // 0: mbist_done low, 1: a passing run may finish, 2: a failing run may finish
  int bist_mode = 0;

  always @(negedge clk)
    if (outputs_judged && rst_n && since_rst_rise > 8) begin
      if (bist_mode == 0 && mbist_done) fail("mbist_done high without a BIST run");
      if (bist_mode == 1 && mbist_done && mbist_fail) fail("mbist_fail high after a passing run");
      if (bist_mode == 2 && mbist_done && !mbist_fail) fail("mbist_fail low after a self-test run");
    end

  task automatic bist_run(int mode, string what);
    longint t_enable;
    longint t_done;
    bist_mode = mode;
    @(negedge clk);
    mbist_en = 1'b1;
    t_enable = cyc + 1;
    fork
      begin
        repeat (200) @(negedge clk);
        axi_check(ADDR_STATUS, 32'h0);
        axi_check(gain_addr(1'b0, 0), 32'h0, SLVERR);
      end
      begin
        while (!mbist_done && cyc - t_enable < 10240 + 400) @(negedge clk);
        t_done = cyc;
        if (!mbist_done) fail($sformatf("%s: mbist_done did not rise", what));
        else if (t_done - t_enable < 10240 || t_done - t_enable > 10240 + 100)
          fail($sformatf("%s: BIST took %0d cycles", what, t_done - t_enable));
        else $display("%s: done after %0d cycles", what, t_done - t_enable);
      end
    join
    repeat (50) begin
      @(negedge clk);
      if (!mbist_done) fail($sformatf("%s: mbist_done fell while mbist_en is high", what));
    end
  endtask

  task automatic bist_leave(string what);
    longint t_leave;
    @(negedge clk);
    mbist_en = 1'b0;
    t_leave = cyc;
    while (mbist_done && cyc - t_leave < 16) @(negedge clk);
    if (mbist_done) fail($sformatf("%s: mbist_done still high after mbist_en fell", what));
    repeat (4) @(negedge clk);
    bist_mode = 0;
  endtask

  // a run cut short reports nothing and leaves BIST_RESULT and CTRL as they were
  task automatic bist_abort(int cycles, string what);
    logic [31:0] status;
    logic [31:0] result;
    axi_read(ADDR_STATUS, status);
    axi_read(ADDR_BIST_RESULT, result);
    @(negedge clk);
    mbist_en = 1'b1;
    repeat (cycles) @(negedge clk);
    mbist_en = 1'b0;
    repeat (200) @(negedge clk);
    $display("%s: mbist_en dropped after %0d cycles", what, cycles);
    axi_check(ADDR_STATUS, status);
    axi_check(ADDR_BIST_RESULT, result);
    axi_check(ADDR_CTRL, cfg_value[1]);
  endtask

  // overflow

  localparam int FIFO_WORDS = 512;
  localparam int OUTPUT_LATENCY = 20;

  function automatic int line_words(int line);
    return ((line + 1 < n_lines) ? line_word[line + 1] : n_words) - line_word[line];
  endfunction

  // estimate of when the FIFO fills, with each line's words spread evenly over its valid cycles
  function automatic longint fill_point(longint from, int room);
    real total = 0.0;
    for (int i = 0; i < n_lines; i++) begin
      longint first = line_start[i] + OUTPUT_LATENCY;
      longint last = line_end[i] + OUTPUT_LATENCY + 1;
      longint begin_at = (first > from) ? first : from;
      real rate = real'(line_words(i)) / real'(last - first);
      real available;
      if (last <= from) continue;
      available = rate * real'(last - begin_at);
      if (total + available >= real'(room))
        return begin_at + longint'((real'(room) - total) / rate) + 1;
      total += available;
    end
    return -1;
  endfunction

  function automatic bit mid_line(longint at, int margin);
    for (int i = 0; i < n_lines; i++)
      if (at >= line_start[i] + OUTPUT_LATENCY + margin && at <= line_end[i] + OUTPUT_LATENCY - margin)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_overflow();
    int last_line;
    longint t_full;
    logic [31:0] status;

    // only lines of more than 64 words can fill the FIFO before eight trailers are held, so the
    // workload data is used here
    load_case("workload", 1'b1);
    apply_regs();
    axi_write(ADDR_IRQ_ENABLE, 32'h1);
    fork
      play_all();
      begin
        wait (plan_ready);

        // first stall, released in the line that fills the FIFO
        stall_from[0] = line_start[2] + 8;
        t_full = fill_point(stall_from[0], FIFO_WORDS + 8);
        while (t_full > 0 && !mid_line(t_full, 100)) begin
          stall_from[0] += 64;
          t_full = fill_point(stall_from[0], FIFO_WORDS + 8);
        end
        stall_to[0] = t_full + 64;

        // second stall, full when the last line starts
        last_line = frame_first[n_frames - 1] + frame_count[n_frames - 1] - 1;
        stall_to[1] = line_end[last_line] + OUTPUT_LATENCY + 60;
        stall_from[1] = line_start[last_line];
        while (stall_from[1] > stall_to[0]
               && (fill_point(stall_from[1], FIFO_WORDS + 8) < 0
                   || fill_point(stall_from[1], FIFO_WORDS + 8) > line_start[last_line] - 200
                   || !mid_line(fill_point(stall_from[1], FIFO_WORDS + 8), 100)))
          stall_from[1] -= 16;
        if (t_full < 0 || stall_from[1] < stall_to[0] + 1000)
          fail($sformatf("case %s is too small to place two stalls", case_name));
        n_stalls = 2;
        $display("stalls at cycles %0d to %0d and %0d to %0d, last line starts at %0d", stall_from[0],
                 stall_to[0], stall_from[1], stall_to[1], line_start[last_line]);

        // no interrupt before the first loss
        while (cyc < stall_from[0]) begin
          axi_tick();
          if (axi_irq) fail("axi_irq high before the first loss");
        end
      end
    join

    begin
      int seen = -1;
      while (seen != got_count) begin
        seen = got_count;
        repeat (2000) @(negedge clk);
      end
    end

    check_stream(0, 1'b1, 1'b1);
    $display("overflow: %0d lines received, %0d truncated, %0d dropped whole, %0d markers", stream_lines,
             stream_truncated, stream_dropped, stream_markers);
    if (stream_truncated == 0) fail("no line was truncated");
    if (stream_markers == 0) fail("no marker was written");
    if (hold_checks == 0) fail("the writer never stalled a valid word");
    axi_check(ADDR_LOST_LINES, 32'(stream_truncated + stream_dropped));
    check_status_list(32'h1, 1'b1);

    // interrupt follows STATUS.OVERFLOW and its enable
    if (!axi_irq) fail("axi_irq low with OVERFLOW set and enabled");
    axi_write(ADDR_IRQ_ENABLE, 32'h0);
    repeat (4) axi_tick();
    if (axi_irq) fail("axi_irq high with IRQ_ENABLE clear");
    axi_write(ADDR_IRQ_ENABLE, 32'h1);
    repeat (4) axi_tick();
    if (!axi_irq) fail("axi_irq low after OVERFLOW was enabled again");
    axi_read(ADDR_STATUS, status);
    axi_write(ADDR_STATUS, 32'h1);
    axi_check(ADDR_STATUS, status & ~32'h1);
    repeat (4) axi_tick();
    if (axi_irq) fail("axi_irq high after OVERFLOW was cleared");
    axi_check(ADDR_LOST_LINES, 32'(stream_truncated + stream_dropped));
  endtask

  // eight held trailers drop lines 8 and 9 of frame 0 and line 0 of frame 2
  task automatic test_overflow_frames();
    int frame1_line2;
    int frame2_line0;
    load_case("frames", 1'b1);
    if (n_frames < 3 || frame_count[0] < 10 || frame_count[1] < 10) fail("overflow_frames needs three frames of ten lines");
    frame_gap = 200;
    apply_regs();
    frame1_line2 = frame_first[1] + 2;
    frame2_line0 = frame_first[2];
    fork
      play_all();
      begin
        wait (plan_ready);
        stall_from[0] = cyc;
        stall_to[0] = line_end[frame_first[1] - 1] + OUTPUT_LATENCY + 60;
        stall_from[1] = line_start[frame1_line2] - 5;
        stall_to[1] = line_start[frame2_line0] + OUTPUT_LATENCY + 10;
        n_stalls = 2;
      end
    join
    begin
      int seen = -1;
      while (seen != got_count) begin
        seen = got_count;
        repeat (2000) @(negedge clk);
      end
    end

    check_stream(0, 1'b1, 1'b1);
    $display("overflow_frames: %0d lines received, %0d truncated, %0d dropped whole, %0d markers", stream_lines,
             stream_truncated, stream_dropped, stream_markers);
    for (int i = 0; i < n_lines; i++)
      if (lost_line[i] != (i == 8 || i == 9 || i == frame2_line0))
        fail($sformatf("frame %0d line %0d: lost %0d, expected %0d", line_frame[i], line_index[i], lost_line[i],
                       !lost_line[i]));
    if (stream_markers != 1) fail($sformatf("%0d markers, expected 1", stream_markers));
    axi_check(ADDR_LOST_LINES, 32'h3);
    check_status_list(32'h1, 1'b1);
  endtask

  // core reset

  task automatic test_core_reset();
    int target;
    int words_before;
    int polls;
    int from;
    logic [31:0] original0;
    logic [31:0] original1;
    logic [31:0] budget;
    logic [1:0] resp;
    load_case("frames", 1'b0);
    for (int i = 0; i < 2; i++)
      if (!gain_known[i]) axi_write(gain_addr(1'b0, i), 32'h0400_0400 + 32'(i));
    apply_regs();
    original0 = gain_mirror[0];
    original1 = gain_mirror[1];
    budget = cfg_value[9];
    target = (frame_count[0] > 2) ? 2 : frame_count[0] - 1;

    fork
      play(0, frame_count[0]);
      begin
        wait (plan_ready);
        wait (cyc >= line_start[target] + groups(target) / 2);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);

        // accesses during the reset
        axi_write(ADDR_BUDGET, budget ^ 32'h0001_5A5A);
        axi_check(ADDR_BUDGET, cfg_value[9]);
        axi_write(ADDR_BUDGET, budget);
        axi_check(ADDR_BUDGET, budget);
        axi_write(gain_addr(1'b0, 0), ~original0, 4'hF, SLVERR);
        axi_check(ADDR_STATUS, 32'h0, SLVERR);
        axi_check(gain_addr(1'b0, 0), 32'h0, SLVERR);
        axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
        if (rst_low_cycles < 8) fail("bench: core reset released too early");
        // read taken in the cycle in which rst_n rises, while the core is still in reset
        axi_tick();
        if (!axi_arready) fail("AXI slave busy as rst_n rises");
        words_before = got_count;
        rst_n = 1'b1;
        rd_pending = 1'b1;
        axi_araddr = ADDR_STATUS;
        axi_arvalid = 1'b1;
        axi_tick();
        axi_arvalid = 1'b0;
        begin
          logic [31:0] data;
          axi_wait_r(data, resp);
          if (resp !== SLVERR || data !== 32'h0)
            fail($sformatf("STATUS read taken as rst_n rose: %08h %s, expected SLVERR", data, resp_name(resp)));
        end

        // first core-side access after the reset
        polls = 0;
        do begin
          logic [31:0] data;
          axi_read_raw(ADDR_STATUS, data, resp);
          polls++;
          if (resp === SLVERR && data !== 32'h0) fail("STATUS read refused in reset returns data");
          if (resp !== OKAY && resp !== SLVERR) fail($sformatf("STATUS read after reset: %s", resp_name(resp)));
        end while (resp !== OKAY && polls < 20);
        if (resp !== OKAY) fail("core-side access still refused after the core reset");
        $display("core reset: STATUS answered OKAY on read %0d, %0d cycles after rst_n rose", polls, since_rst_rise);
        if (polls > 3) fail($sformatf("core-side accesses refused for %0d reads after the core reset", polls - 1));
        axi_write(gain_addr(1'b0, 1), ~original1);
        axi_check(gain_addr(1'b0, 1), ~original1);
        axi_check(gain_addr(1'b0, 0), original0);
        axi_check(ADDR_STATUS, 32'h0);
        axi_check(ADDR_FRAME, 32'h0);
        axi_write(gain_addr(1'b0, 1), original1);
        axi_check(gain_addr(1'b0, 1), original1);
      end
    join

    // output around the reset
    void'(compare_words(0, 0, words_before, "before the core reset"));
    repeat (200) @(negedge clk);
    if (got_count != words_before)
      fail($sformatf("%0d words after the core reset before a new frame", got_count - words_before));

    // fresh pass
    from = got_count;
    play_all();
    wait_words(from + n_words);
    check_case_output(from, "after the core reset");
    check_status_list();
  endtask

  // AXI reset

  task automatic test_axi_reset();
    int target;
    int last;
    int ticks;
    logic [31:0] data;
    load_case("frames", 1'b0);
    if (n_frames < 2) fail("axi_reset needs a case with two frames");
    last = (n_frames > 2) ? frame_first[2] : n_lines;
    apply_regs();
    target = (frame_count[0] > 1) ? 1 : 0;

    fork
      play(0, last);
      begin
        wait (plan_ready);
        wait (cyc >= line_start[target] + 4);

        // gain read cut off by the reset
        axi_tick();
        rd_pending = 1'b1;
        axi_araddr = gain_addr(1'b0, 2);
        axi_arvalid = 1'b1;
        ticks = 0;
        while (!axi_arready && ticks < 20) begin
          axi_tick();
          ticks++;
        end
        axi_tick();
        axi_arvalid = 1'b0;
        axi_tick();
        if (axi_rvalid) $display("axi reset: the gain read finished before the reset");
        axi_rst_n = 1'b0;
        for (int i = 1; i <= 6; i++) begin
          axi_tick();
          if (i > 2 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
            fail($sformatf("AXI ready or valid high %0d cycles into the AXI reset", i));
          if (i > 2 && axi_irq) fail("axi_irq high in the AXI reset");
        end
        rd_pending = 1'b0;
        reset_cfg_mirror();
        irq_must_be_low = 1'b1;

        // read presented as the reset ends
        axi_rst_n = 1'b1;
        rd_pending = 1'b1;
        axi_araddr = ADDR_ID;
        axi_arvalid = 1'b1;
        ticks = 0;
        while (!axi_arready && ticks < 20) begin
          if (axi_rvalid || axi_bvalid) fail("AXI response while the slave leaves reset");
          axi_tick();
          ticks++;
        end
        axi_tick();
        axi_arvalid = 1'b0;
        if (ticks > 5) fail($sformatf("slave accepted the first read %0d cycles after the AXI reset", ticks));
        begin
          logic [1:0] resp;
          axi_wait_r(data, resp);
          if (resp !== OKAY || data !== ID_VALUE)
            fail($sformatf("first read after the AXI reset: %08h %s", data, resp_name(resp)));
        end
        check_config_regs("after the AXI reset");
        axi_write(16'h000C, 32'h3);
        axi_check(16'h000C, 32'h3);
        axi_write(16'h000C, cfg_reset(3));
      end
    join

    wait_words(frame_word_end[0], 20000, 2000);
    void'(compare_words(0, 0, frame_word_end[0], "frame in progress at the AXI reset"));
    if (got_count != frame_word_end[0])
      fail($sformatf("%0d words received, expected %0d: the frame after the AXI reset was processed", got_count,
                     frame_word_end[0]));
  endtask

  // registers

  task automatic same_cycle_access(logic [15:0] addr, logic [31:0] data);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit ar_done = 1'b0;
    bit b_done = 1'b0;
    bit r_done = 1'b0;
    int ticks = 0;
    axi_tick();
    wr_pending = 1'b1;
    rd_pending = 1'b1;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_araddr = addr;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    while (!(b_done && r_done) && ticks < 3000) begin
      if (axi_awvalid && axi_awready) aw_done = 1'b1;
      if (axi_wvalid && axi_wready) w_done = 1'b1;
      if (axi_arvalid && axi_arready) ar_done = 1'b1;
      if (axi_bvalid && !b_done) begin
        b_done = 1'b1;
        if (axi_bresp !== OKAY) fail($sformatf("same-cycle write %04h: %s", addr, resp_name(axi_bresp)));
        if (r_done) fail("same-cycle access: the read was served before the write");
      end
      if (axi_rvalid && !r_done) begin
        r_done = 1'b1;
        if (axi_rresp !== OKAY || axi_rdata !== data)
          fail($sformatf("same-cycle read %04h: %08h %s, expected the written %08h", addr, axi_rdata,
                         resp_name(axi_rresp), data));
      end
      axi_tick();
      ticks++;
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
      if (ar_done) axi_arvalid = 1'b0;
      if (b_done) wr_pending = 1'b0;
      if (r_done) rd_pending = 1'b0;
    end
    if (!(b_done && r_done)) fail($sformatf("same-cycle access to %04h did not finish", addr));
    note_write(addr, data, 4'hF);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    wr_pending = 1'b0;
    rd_pending = 1'b0;
  endtask

  function automatic int far_gain_word(int line);
    return (max_groups < 1024) ? 2047 : 2 * (groups(line) - 1) + 1;
  endfunction

  task automatic lines_traffic();
    longint t0;
    logic [31:0] data;
    int sweep = 0;
    wait (plan_ready);

    // register accesses in a line
    if (n_lines > 1 && groups(1) >= 64) begin
      wait (cyc >= line_start[1] + 4);
      t0 = cyc;
      axi_write(ADDR_BUDGET, cfg_value[9] ^ 32'h0000_0F0F);
      axi_check(ADDR_BUDGET, cfg_value[9]);
      axi_write(16'h0010, cfg_value[4] ^ 32'h0005_0000);
      axi_check(ADDR_STATUS, 32'h0, OKAY, 32'h0);
      if (last_resp_cycle > line_end[1]) fail("register accesses waited for blanking");
      axi_write(ADDR_BUDGET, cfg_value[9] ^ 32'h0000_0F0F);
      axi_write(16'h0010, cfg_value[4] ^ 32'h0005_0000);
      axi_check(ADDR_BUDGET, cfg_value[9]);
    end

    // gain-table accesses in a line
    for (int i = 2; i <= 3 && i < n_lines; i++) begin
      if (groups(i) < 64) continue;
      wait (cyc >= line_start[i] + 4);
      if (i == 2) axi_check(gain_addr(1'b0, 6), gain_mirror[6]);
      else axi_write(gain_addr(1'b1, 7), gain_mirror[2048 + 7]);
      if (last_resp_cycle <= line_end[i] || last_resp_cycle > line_end[i] + 12)
        fail($sformatf("gain-table access in line %0d answered at cycle %0d, line ends at %0d", i,
                       last_resp_cycle, line_end[i]));
    end

    // gain writes swept over the cycles before a line start
    for (int i = 4; i < n_lines; i++) begin
      int offset;
      int word;
      bit low_gain;
      if (gap_after(i - 1) != 32) continue;
      offset = 2 + 2 * (sweep % 12);
      low_gain = sweep[0];
      word = far_gain_word(i);
      sweep++;
      wait (cyc >= line_start[i] - offset - 2);
      if (max_groups < 1024) axi_write(gain_addr(low_gain, word), 32'h1357_9BDF ^ 32'(sweep * 32'h0101_0101));
      else axi_write(gain_addr(low_gain, word), gain_mirror[(low_gain ? 2048 : 0) + word]);
    end
    $display("regs: %0d gain writes placed before line starts", sweep);
  endtask

  task automatic test_regs();
    logic [15:0] unmapped [$] = '{16'h002C, 16'h0030, 16'h0044, 16'h0084, 16'h00FC, 16'h0114, 16'h0180,
                                  16'h01FC, 16'h0200, 16'h0204, 16'h0304, 16'h0404, 16'h0804, 16'h1004,
                                  16'h2004, 16'h4004, 16'h4100, 16'h7FFC, 16'hC000, 16'hC004, 16'hE000,
                                  16'hFFFC};
    int gain_words [$] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 512, 1024, 2047};

    // reset values
    check_config_regs("after reset");
    for (int a = 'h100; a <= 'h110; a += 4) axi_check(16'(a), 32'h0);

    // patterns and byte strobes
    for (int i = 1; i < 11; i++) begin
      logic [15:0] addr = 16'(i * 4);
      axi_write(addr, 32'hFFFF_FFFF);
      axi_check(addr, cfg_value[i]);
      axi_write(addr, 32'h0);
      axi_check(addr, cfg_value[i]);
      for (int b = 0; b < 4; b++) begin
        axi_write(addr, 32'hFFFF_FFFF, 4'(1 << b));
        axi_check(addr, cfg_value[i]);
      end
      axi_write(addr, 32'hA5C3_5A3C, 4'b0101);
      axi_check(addr, cfg_value[i]);
      axi_write(addr, 32'h3CA5_C35A, 4'b1010);
      axi_check(addr, cfg_value[i]);
    end
    for (int i = 1; i < 11; i++) axi_write(16'(i * 4), 32'h9E37_79B9 * 32'(i + 3));
    check_config_regs("distinct values");

    // read-only registers ignore writes
    axi_write(ADDR_ID, 32'h0);
    axi_check(ADDR_ID, ID_VALUE);
    for (int a = 'h100; a <= 'h110; a += 4) begin
      axi_write(16'(a), 32'hFFFF_FFFF);
      axi_check(16'(a), 32'h0);
    end

    // gain table: address lines and byte strobes
    for (int t = 0; t < 2; t++)
      foreach (gain_words[i]) axi_write(gain_addr(t[0], gain_words[i]), 32'hC0DE_0000 ^ 32'(gain_words[i] * 37 + t * 5000));
    for (int t = 0; t < 2; t++)
      foreach (gain_words[i]) axi_check(gain_addr(t[0], gain_words[i]), gain_mirror[t * 2048 + gain_words[i]]);
    axi_write(gain_addr(1'b1, 5), 32'hFFFF_FFFF);
    axi_write(gain_addr(1'b1, 5), 32'h1234_5678, 4'b0101);
    axi_check(gain_addr(1'b1, 5), 32'hFF34_FF78);
    axi_write(gain_addr(1'b1, 5), 32'hCAFE_BABE, 4'b1010);
    axi_check(gain_addr(1'b1, 5), 32'hCA34_BA78);
    axi_write(gain_addr(1'b0, 5), 32'h0, 4'b0001);
    axi_write(gain_addr(1'b0, 5), 32'hFFFF_FFFF, 4'b1000);
    axi_check(gain_addr(1'b0, 5), gain_mirror[5], OKAY, 32'hFF00_00FF);

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_check(unmapped[i], 32'h0, DECERR);
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
    end
    check_config_regs("after unmapped writes");
    for (int a = 'h100; a <= 'h110; a += 4) axi_check(16'(a), 32'h0);
    axi_check(gain_addr(1'b0, 0), gain_mirror[0]);
    axi_check(gain_addr(1'b0, 1), gain_mirror[1]);

    // read and write in one cycle
    same_cycle_access(ADDR_BUDGET, 32'h0001_2345);
    same_cycle_access(gain_addr(1'b1, 9), 32'hDEAD_BEEF);
    axi_check(ADDR_BUDGET, 32'h0001_2345);

    // channel order and held responses
    axi_write(ADDR_BUDGET, 32'h0000_2222, 4'hF, OKAY, 1);
    axi_check(ADDR_BUDGET, 32'h0000_2222);
    axi_write(ADDR_BUDGET, 32'h0000_3333, 4'hF, OKAY, 2);
    axi_check(ADDR_BUDGET, 32'h0000_3333);
    axi_write(gain_addr(1'b0, 11), 32'h0BAD_F00D, 4'hF, OKAY, 2);
    resp_hold = 3;
    axi_write(16'h001C, 32'h7654_3210);
    axi_check(16'h001C, 32'h7654_3210);
    axi_check(gain_addr(1'b0, 11), 32'h0BAD_F00D);
    axi_check(16'h0200, 32'h0, DECERR);
    resp_hold = 0;

    for (int i = 1; i < 11; i++) axi_write(16'(i * 4), cfg_reset(i));
    check_config_regs("restored");

    // traffic with accesses in lines
    load_case("frames", 1'b0);
    for (int i = 0; i < n_lines; i++)
      if (i % 6 == 4) extra_gap[i] = 1;

    // frame 1 starts with its first pixel
    rise_lead[frame_first[1]] = 0;
    apply_regs();
    fork
      play_all();
      lines_traffic();
    join
    wait_words(n_words);
    check_case_output(0, "regs");
    check_status_list();
  endtask

  // memory BIST

  task automatic test_bist();
    int words_before;
    int words_after;
    int from;
    logic [31:0] ctrl;
    load_case("frames", 1'b0);
    apply_regs();
    ctrl = cfg_value[1];

    // a passing run entered in mid-line
    fork
      play(0, frame_count[0]);
      begin
        wait (plan_ready);
        wait (cyc >= line_start[1] + groups(1) / 2);
        words_before = got_count;
        sink_quiet = 1'b1;
        bist_run(1, "BIST");
      end
    join
    void'(compare_words(0, 0, words_before, "before BIST"));
    words_after = got_count;
    cfg_value[1] &= ~32'h2;
    ctrl = cfg_value[1];
    axi_check(ADDR_CTRL, ctrl);
    axi_check(ADDR_BIST_RESULT, 32'h0);
    bist_leave("BIST");

    // stopped until a core reset
    axi_check(ADDR_STATUS, 32'h8);
    axi_check(gain_addr(1'b0, 0), 32'h0, SLVERR);
    axi_write(gain_addr(1'b0, 0), 32'h1111_1111, 4'hF, SLVERR);
    play(0, frame_count[0]);
    repeat (300) @(negedge clk);
    if (got_count != words_after)
      fail($sformatf("%0d words after a BIST run without a core reset", got_count - words_after));
    core_reset();
    sink_quiet = 1'b0;
    axi_check(ADDR_STATUS, 32'h0);
    axi_check(ADDR_BIST_RESULT, 32'h0);
    axi_check(ADDR_LOST_LINES, 32'h0);
    axi_check(ADDR_FRAME, 32'h0);

    // self-test run
    axi_write(ADDR_CTRL, cfg_value[1] | 32'h6);
    bist_run(2, "BIST self-test");
    cfg_value[1] &= ~32'h2;
    axi_check(ADDR_CTRL, ctrl | 32'h4);
    axi_check(ADDR_BIST_RESULT, 32'h7FFF);
    axi_check(ADDR_STATUS, 32'h18);
    bist_leave("BIST self-test");

    // runs cut short, with the self-test and GAIN_ENABLE still set
    core_reset();
    axi_write(ADDR_CTRL, cfg_value[1] | 32'h2);
    bist_abort(300, "BIST cut short");

    // the request falls in the upper half of the last March element, after every read of the
    // lower half where all macros take part, so the self-test has already seen its wrong data
    core_reset();
    bist_abort(9900, "BIST self-test cut short");

    // recovery with reloaded gains
    axi_write(ADDR_CTRL, cfg_value[1] & ~32'h4);
    core_reset();
    apply_regs();
    from = got_count;
    play_all();
    wait_words(from + n_words);
    check_case_output(from, "after BIST");
    check_status_list();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    clear_line_timing();
    reset_cfg_mirror();
    for (int i = 0; i < 4096; i++) begin
      gain_known[i] = 1'b0;
      gain_mirror[i] = '0;
    end
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    reset_all();
    case (test_name)
      "workload":   test_workload();
      "frames":     test_frames();
      "fullscale":  test_fullscale();
      "overflow":   test_overflow();
      "overflow_frames": test_overflow_frames();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "regs":       test_regs();
      "ratio_dark": test_ratio_dark();
      "widths":     test_widths();
      "frame_boundary": test_frame_boundary();
      "bist":       test_bist();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge clk);
    $display("%0d words received, %0d stall checks, %0d pixels decoded, %0d cycles", got_count, hold_checks,
             decoded_pixels, cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
