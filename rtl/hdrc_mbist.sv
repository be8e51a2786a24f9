module hdrc_mbist
  import hdrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_request,
  input  logic        scan_en,

  input  logic        mbist_en,
  input  logic        selftest,

  output bist_t       bist,
  input  logic [14:0] bist_fails,

  output logic        mbist_done,
  output logic        mbist_fail,

  output logic [14:0] result,
  output logic        done,
  output logic        fail,
  output logic        finished,
  output logic        stopped
);

  typedef enum logic [3:0] {
    IDLE,
    ENTER_HOLD,
    ENTER_SELECT,
    MARCH,
    EXIT_DISABLE,
    EXIT_DESELECT,
    EXIT_WAIT,
    EXIT_REPORT,
    FINISHED
  } state_t;

  localparam logic [9:0] LAST_ADDRESS = 10'd1023;
  localparam logic [9:0] SELFTEST_ADDRESS = 10'd0;

  state_t     state;
  logic       request;
  logic       aborted;
  logic [2:0] element;
  logic       second_op;
  logic [9:0] address;
  logic       read_delay;
  logic       expect_delay;

  // request, free-running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      stopped <= 1'b0;
      finished <= 1'b0;
    end else begin
      request <= mbist_en;
      stopped <= stopped | request;
      finished <= (state == EXIT_REPORT) & ~aborted;
    end
  end

  // sequencer clock, open from the request until the exit has finished
  logic gate_enable;
  logic sequencer_clk;

  assign gate_enable = ((state != IDLE) & (state != FINISHED))
                     | ((state == IDLE) & request)
                     | ((state == FINISHED) & ~request);

  // open while a reset is requested, so the gated flops are cleared even without
  // a reset edge. The request leads the reset by two cycles and comes from a flop,
  // so no reset path reaches the enable of a gate clocked ahead of its registers
  hdrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | reset_request),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // march c- operations
  logic paired;
  logic down;
  logic write_op;
  logic element_end;
  logic [9:0] first_address;
  logic march_end;

  assign paired = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign write_op = (element == 3'd0) | second_op;
  assign element_end = (~paired | second_op) & (address == (down ? 10'd0 : LAST_ADDRESS));
  assign first_address = ((element == 3'd2) | (element == 3'd3)) ? LAST_ADDRESS : 10'd0;
  assign march_end = element_end & (element == 3'd5);

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      aborted <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 10'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= ENTER_HOLD;
          end
        end

        ENTER_HOLD: begin
          state <= ENTER_SELECT;
        end

        ENTER_SELECT: begin
          state <= MARCH;
          aborted <= 1'b0;
          element <= 3'd0;
          second_op <= 1'b0;
          address <= 10'd0;
        end

        MARCH: begin
          // nothing is issued after the request falls, so this cycle already counts as disabled
          if (!request) begin
            state <= EXIT_DESELECT;
            aborted <= 1'b1;
          end else if (march_end) begin
            state <= EXIT_DISABLE;
          end else if (paired & ~second_op) begin
            second_op <= 1'b1;
          end else if (element_end) begin
            second_op <= 1'b0;
            element <= element + 3'd1;
            address <= first_address;
          end else begin
            second_op <= 1'b0;
            address <= down ? address - 10'd1 : address + 10'd1;
          end
        end

        EXIT_DISABLE: begin
          state <= EXIT_DESELECT;
        end

        EXIT_DESELECT: begin
          state <= EXIT_WAIT;
        end

        EXIT_WAIT: begin
          state <= EXIT_REPORT;
        end

        EXIT_REPORT: begin
          if (request && !aborted) begin
            state <= FINISHED;
          end else begin
            state <= IDLE;
          end
        end

        FINISHED: begin
          if (!request) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bist port, one cycle behind the state
  logic operate;
  logic read_data;

  assign operate = (state == MARCH) & request;
  assign read_data = ~element[0] ^ (selftest & (element == 3'd5) & (address == SELFTEST_ADDRESS));

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist <= '0;
      read_delay <= 1'b0;
      expect_delay <= 1'b0;
    end else begin
      bist.hold <= bist.hold | (state == ENTER_HOLD);
      bist.select <= (state == ENTER_SELECT) | (state == MARCH) | (state == EXIT_DISABLE);
      bist.men <= operate;
      bist.wen <= operate & write_op;
      bist.ren <= operate & ~write_op;
      bist.addr <= address;
      bist.data <= write_op ? element[0] : read_data;

      // compare two cycles after the read
      read_delay <= bist.ren;
      expect_delay <= bist.data;
      bist.check <= read_delay;
      bist.expect_data <= expect_delay;
    end
  end

  // results
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      done <= 1'b0;
      fail <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (state == EXIT_REPORT) begin
      if (!aborted) begin
        result <= bist_fails;
        done <= 1'b1;
        fail <= |bist_fails;
        mbist_done <= request;
        mbist_fail <= request & (|bist_fails);
      end
    end else if (!request) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end
  end

endmodule
