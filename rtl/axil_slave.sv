// AXI4-Lite slave in the axil_clk domain. It takes one access at a time and hands it to the
// register bank through a level request and acknowledge, then answers on B or R. A write is
// taken only when AWVALID and WVALID are both high, and a waiting write goes before a waiting
// read. While the core domain is in reset the ready outputs stay low and an access already
// taken is answered SLVERR without a request.

module axil_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  input  logic        core_reset_active,
  input  logic        irq_level,

  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_word_address,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_byte_enable,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    REQUEST,
    RESPONSE
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        write_response;
  logic        read_response;
  logic        response_error;
  logic [31:0] read_data;

  // Access state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      reg_request <= 1'b0;
      reg_write <= 1'b0;
      reg_word_address <= '0;
      reg_write_data <= '0;
      reg_byte_enable <= '0;
      write_response <= 1'b0;
      read_response <= 1'b0;
      response_error <= 1'b0;
      read_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (!core_reset_active) begin
            if (s_axil_awvalid && s_axil_wvalid) begin
              write_ready <= 1'b1;
              state <= ACCEPT_WRITE;
            end else if (s_axil_arvalid) begin
              read_ready <= 1'b1;
              state <= ACCEPT_READ;
            end
          end
        end

        // Handshake happens on this edge, because valid cannot fall before it
        ACCEPT_WRITE: begin
          write_ready <= 1'b0;
          reg_write <= 1'b1;
          reg_word_address <= s_axil_awaddr[11:2];
          reg_write_data <= s_axil_wdata;
          reg_byte_enable <= s_axil_wstrb;
          if (core_reset_active) begin
            write_response <= 1'b1;
            response_error <= 1'b1;
            state <= RESPONSE;
          end else begin
            reg_request <= !reg_acknowledge;
            state <= REQUEST;
          end
        end

        ACCEPT_READ: begin
          read_ready <= 1'b0;
          reg_write <= 1'b0;
          reg_word_address <= s_axil_araddr[11:2];
          reg_byte_enable <= '0;
          if (core_reset_active) begin
            read_response <= 1'b1;
            response_error <= 1'b1;
            read_data <= '0;
            state <= RESPONSE;
          end else begin
            reg_request <= !reg_acknowledge;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (reg_request && reg_acknowledge) begin
            reg_request <= 1'b0;
            write_response <= reg_write;
            read_response <= !reg_write;
            response_error <= reg_error;
            read_data <= reg_read_data;
            state <= RESPONSE;
          end else if (core_reset_active) begin
            reg_request <= 1'b0;
            write_response <= reg_write;
            read_response <= !reg_write;
            response_error <= 1'b1;
            read_data <= '0;
            state <= RESPONSE;
          end else if (!reg_acknowledge) begin
            reg_request <= 1'b1;
          end
        end

        RESPONSE: begin
          if ((write_response && s_axil_bready) || (read_response && s_axil_rready)) begin
            write_response <= 1'b0;
            read_response <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;
  assign s_axil_bvalid = write_response;
  assign s_axil_bresp = {response_error, 1'b0};
  assign s_axil_rvalid = read_response;
  assign s_axil_rdata = read_data;
  assign s_axil_rresp = {response_error, 1'b0};

endmodule
