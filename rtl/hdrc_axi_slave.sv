module hdrc_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        halt,

  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_resp
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_COLLECT,
    WRITE_ACCESS,
    WRITE_RESPONSE,
    READ_ACCESS,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        read_pending;
  logic [15:0] read_addr;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic address_held;
  logic data_held;

  assign aw_accept = axi_awvalid & axi_awready;
  assign w_accept = axi_wvalid & axi_wready;
  assign ar_accept = axi_arvalid & axi_arready;
  assign address_held = aw_accept | ~axi_awready;
  assign data_held = w_accept | ~axi_wready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bresp <= 2'b00;
      axi_rresp <= 2'b00;
      axi_rdata <= 32'd0;
      read_pending <= 1'b0;
      read_addr <= 16'd0;
      reg_request <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= 16'd0;
      reg_wdata <= 32'd0;
      reg_wstrb <= 4'd0;
    end else if (halt) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      read_pending <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          axi_awready <= 1'b1;
          axi_wready <= 1'b1;
          axi_arready <= 1'b1;
          if (aw_accept) begin
            reg_addr <= axi_awaddr;
          end
          if (w_accept) begin
            reg_wdata <= axi_wdata;
            reg_wstrb <= axi_wstrb;
          end

          // a read that arrives with a write waits for it
          if (aw_accept | w_accept) begin
            axi_arready <= 1'b0;
            read_pending <= ar_accept;
            read_addr <= axi_araddr;
            if (aw_accept & w_accept) begin
              axi_awready <= 1'b0;
              axi_wready <= 1'b0;
              reg_request <= 1'b1;
              reg_write <= 1'b1;
              state <= WRITE_ACCESS;
            end else begin
              axi_awready <= ~aw_accept;
              axi_wready <= ~w_accept;
              state <= WRITE_COLLECT;
            end
          end else if (ar_accept) begin
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_arready <= 1'b0;
            reg_addr <= axi_araddr;
            reg_request <= 1'b1;
            reg_write <= 1'b0;
            state <= READ_ACCESS;
          end
        end

        WRITE_COLLECT: begin
          if (aw_accept) begin
            axi_awready <= 1'b0;
            reg_addr <= axi_awaddr;
          end
          if (w_accept) begin
            axi_wready <= 1'b0;
            reg_wdata <= axi_wdata;
            reg_wstrb <= axi_wstrb;
          end
          if (address_held & data_held) begin
            reg_request <= 1'b1;
            reg_write <= 1'b1;
            state <= WRITE_ACCESS;
          end
        end

        WRITE_ACCESS: begin
          if (reg_done) begin
            reg_request <= 1'b0;
            axi_bvalid <= 1'b1;
            axi_bresp <= reg_resp;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            if (read_pending) begin
              read_pending <= 1'b0;
              reg_addr <= read_addr;
              reg_request <= 1'b1;
              reg_write <= 1'b0;
              state <= READ_ACCESS;
            end else begin
              axi_awready <= 1'b1;
              axi_wready <= 1'b1;
              axi_arready <= 1'b1;
              state <= IDLE;
            end
          end
        end

        READ_ACCESS: begin
          if (reg_done) begin
            reg_request <= 1'b0;
            axi_rvalid <= 1'b1;
            axi_rresp <= reg_resp;
            axi_rdata <= reg_rdata;
            state <= READ_RESPONSE;
          end
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            axi_arready <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
