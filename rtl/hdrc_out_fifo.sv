module hdrc_out_fifo
  import hdrc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [1:0]   word_kind,
  input  logic         word_eof,
  output logic [127:0] cod_data,
  output logic         cod_valid,
  input  logic         cod_ready,
  output logic         cod_eol,
  output logic         cod_eof,
  output logic         line_closed,
  output logic         line_lost,
  input  bist_t        bist,
  output logic [3:0]   bist_fail
);

  localparam int BUFFER_DEPTH = 3;

  logic         is_header;
  logic         is_data;
  logic         is_trailer;
  logic         room_for_two;
  logic         room_for_one;
  logic         queue_full;
  logic         header_accept;
  logic         data_accept;
  logic         trailer_accept;
  logic         marker_write;
  logic         write;
  logic [127:0] write_data;
  logic [127:0] marker_word;

  logic         stopped;
  logic         line_open;
  logic         line_dropped;
  logic         truncated;
  logic         marker_pending;
  logic [15:0]  dropped_count;
  logic [11:0]  dropped_line;
  logic         next_pending;
  logic [15:0]  next_count;
  logic [11:0]  next_line;

  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [9:0]   held;

  logic [8:0]   queue_address [8];
  logic         queue_eof [8];
  logic [2:0]   queue_head;
  logic [2:0]   queue_tail;
  logic [3:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic         push_eof;

  logic         read_issue;
  logic [2:0]   owned;
  logic [1:0]   flight;
  logic [1:0]   flight_eol;
  logic [1:0]   flight_eof;
  logic [127:0] read_data;

  logic [127:0] buffer_data [BUFFER_DEPTH];
  logic         buffer_eol [BUFFER_DEPTH];
  logic         buffer_eof [BUFFER_DEPTH];
  logic [1:0]   buffer_head;
  logic [1:0]   buffer_tail;
  logic [1:0]   buffer_count;
  logic         output_load;
  logic         buffer_pop;
  logic         buffer_push;

  // memory bist empties the fifo and holds it empty until the next core reset
  assign stopped = bist.hold;

  // admission
  assign is_header  = word_valid & (word_kind == KIND_HEADER);
  assign is_data    = word_valid & (word_kind == KIND_DATA);
  assign is_trailer = word_valid & (word_kind == KIND_TRAILER);

  assign room_for_two = held <= 10'd510;
  assign room_for_one = held <= 10'd511;
  assign queue_full   = queue_count[3];

  assign header_accept  = is_header & room_for_two & ~queue_full & ~marker_pending & ~stopped;
  assign data_accept    = is_data & line_open & ~truncated & room_for_two & ~stopped;
  assign trailer_accept = is_trailer & line_open & ~stopped;
  assign marker_write   = marker_pending & ~line_open & ~line_dropped & ~is_header & room_for_one & ~queue_full & ~stopped;
  assign write          = header_accept | data_accept | trailer_accept | marker_write;

  assign marker_word = {64'd0, 16'd0, dropped_count, 4'd3, dropped_line, 2'b11, 14'd0};

  always_comb begin
    if (marker_write) begin
      write_data = marker_word;
    end else begin
      write_data = word_data;
      write_data[13] = word_data[13] | (is_trailer & truncated);
    end
  end

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open      <= 1'b0;
      line_dropped   <= 1'b0;
      truncated      <= 1'b0;
      marker_pending <= 1'b0;
      dropped_count  <= 16'd0;
      dropped_line   <= 12'd0;
      next_pending   <= 1'b0;
      next_count     <= 16'd0;
      next_line      <= 12'd0;
      line_closed    <= 1'b0;
      line_lost      <= 1'b0;
    end else if (stopped) begin
      line_open      <= 1'b0;
      line_dropped   <= 1'b0;
      truncated      <= 1'b0;
      marker_pending <= 1'b0;
      dropped_count  <= 16'd0;
      next_pending   <= 1'b0;
      next_count     <= 16'd0;
      line_closed    <= 1'b0;
      line_lost      <= 1'b0;
    end else begin
      line_closed <= 1'b0;
      line_lost   <= 1'b0;

      // a line that starts while a marker is pending belongs to the next frame
      if (is_header) begin
        truncated <= 1'b0;
        if (header_accept) begin
          line_open     <= 1'b1;
          dropped_count <= 16'd0;
        end else if (marker_pending) begin
          line_dropped <= 1'b1;
          next_count   <= next_count + {15'd0, ~&next_count};
          next_line    <= word_data[11:0];
        end else begin
          line_dropped  <= 1'b1;
          dropped_count <= dropped_count + {15'd0, ~&dropped_count};
          dropped_line  <= word_data[11:0];
        end
      end

      if (is_data && line_open && !room_for_two) begin
        truncated <= 1'b1;
      end

      if (is_trailer && (line_open || line_dropped)) begin
        line_open    <= 1'b0;
        line_dropped <= 1'b0;
        line_closed  <= 1'b1;
        line_lost    <= line_dropped | truncated;
        if (line_dropped && word_eof && marker_pending) begin
          next_pending <= 1'b1;
        end else if (line_dropped && word_eof) begin
          marker_pending <= 1'b1;
        end
      end

      // the next frame's drops carry over into the following marker
      if (marker_write) begin
        marker_pending <= next_pending;
        dropped_count  <= next_count;
        dropped_line   <= next_line;
        next_pending   <= 1'b0;
        next_count     <= 16'd0;
      end
    end
  end

  // trailer and marker positions
  assign queue_push = trailer_accept | marker_write;
  assign push_eof   = marker_write | word_eof;
  assign queue_pop  = read_issue & (queue_count != 4'd0) & (queue_address[queue_head] == read_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
      for (int entry = 0; entry < 8; entry++) begin
        queue_address[entry] <= 9'd0;
        queue_eof[entry]     <= 1'b0;
      end
    end else if (stopped) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_address[queue_tail] <= write_pointer;
        queue_eof[queue_tail]     <= push_eof;
        queue_tail                <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  // pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      held          <= 10'd0;
    end else if (stopped) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      held          <= 10'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      held <= held + {9'd0, write} - {9'd0, read_issue};
    end
  end

  // macros, written on port b and read on port a
  hdrc_sram_2p_512x32 u_fifo_ram_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_issue),
    .read_addr    (read_pointer),
    .rdata        (read_data[31:0]),
    .write_enable (write),
    .write_addr   (write_pointer),
    .wdata        (write_data[31:0]),
    .wmask        ({32{1'b1}}),
    .bist         (bist),
    .bist_fail    (bist_fail[0])
  );

  hdrc_sram_2p_512x32 u_fifo_ram_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_issue),
    .read_addr    (read_pointer),
    .rdata        (read_data[63:32]),
    .write_enable (write),
    .write_addr   (write_pointer),
    .wdata        (write_data[63:32]),
    .wmask        ({32{1'b1}}),
    .bist         (bist),
    .bist_fail    (bist_fail[1])
  );

  hdrc_sram_2p_512x32 u_fifo_ram_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_issue),
    .read_addr    (read_pointer),
    .rdata        (read_data[95:64]),
    .write_enable (write),
    .write_addr   (write_pointer),
    .wdata        (write_data[95:64]),
    .wmask        ({32{1'b1}}),
    .bist         (bist),
    .bist_fail    (bist_fail[2])
  );

  hdrc_sram_2p_512x32 u_fifo_ram_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_issue),
    .read_addr    (read_pointer),
    .rdata        (read_data[127:96]),
    .write_enable (write),
    .write_addr   (write_pointer),
    .wdata        (write_data[127:96]),
    .wmask        ({32{1'b1}}),
    .bist         (bist),
    .bist_fail    (bist_fail[3])
  );

  // reads depend on flops only. A word is read while the output register, the
  // buffer and the two cycles of read latency hold fewer than four words
  assign owned      = {2'd0, cod_valid} + {1'b0, buffer_count} + {2'd0, flight[0]} + {2'd0, flight[1]};
  assign read_issue = (held != 10'd0) & (owned < 3'd4) & ~stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight     <= 2'b00;
      flight_eol <= 2'b00;
      flight_eof <= 2'b00;
    end else if (stopped) begin
      flight     <= 2'b00;
      flight_eol <= 2'b00;
      flight_eof <= 2'b00;
    end else begin
      flight     <= {flight[0], read_issue};
      flight_eol <= {flight_eol[0], queue_pop};
      flight_eof <= {flight_eof[0], queue_pop & queue_eof[queue_head]};
    end
  end

  // skid buffer and output register
  assign output_load = ~cod_valid | cod_ready;
  assign buffer_pop  = output_load & (buffer_count != 2'd0);
  assign buffer_push = flight[1] & ~(output_load & (buffer_count == 2'd0));

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_data[buffer_tail] <= read_data;
      buffer_eol[buffer_tail]  <= flight_eol[1];
      buffer_eof[buffer_tail]  <= flight_eof[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head  <= 2'd0;
      buffer_tail  <= 2'd0;
      buffer_count <= 2'd0;
      cod_valid    <= 1'b0;
      cod_data     <= 128'd0;
      cod_eol      <= 1'b0;
      cod_eof      <= 1'b0;
    end else if (stopped) begin
      buffer_head  <= 2'd0;
      buffer_tail  <= 2'd0;
      buffer_count <= 2'd0;
      cod_valid    <= 1'b0;
      cod_eol      <= 1'b0;
      cod_eof      <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= (buffer_tail == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};

      if (output_load) begin
        if (buffer_count != 2'd0) begin
          cod_valid <= 1'b1;
          cod_data  <= buffer_data[buffer_head];
          cod_eol   <= buffer_eol[buffer_head];
          cod_eof   <= buffer_eof[buffer_head];
        end else if (flight[1]) begin
          cod_valid <= 1'b1;
          cod_data  <= read_data;
          cod_eol   <= flight_eol[1];
          cod_eof   <= flight_eof[1];
        end else begin
          cod_valid <= 1'b0;
        end
      end
    end
  end

endmodule
