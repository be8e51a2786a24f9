package hdrc_pkg;

  // pipeline tag, carried beside the pixel data of every stage
  typedef struct packed {
    logic        valid;
    logic        first;
    logic [9:0]  group;
    logic        ob;
    logic [11:0] line;
    logic        frame_start;
    logic        line_end;
    logic        frame_end;
    logic [10:0] groups;
  } tag_t;

  // word kinds from the packer to the output FIFO
  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;

  // memory BIST broadcast to every macro wrapper
  typedef struct packed {
    logic       hold;
    logic       select;
    logic       men;
    logic       wen;
    logic       ren;
    logic [9:0] addr;
    logic       data;
    logic       check;
    logic       expect_data;
  } bist_t;

endpackage
