// AXI4-Lite slave

module grs_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_rst_n_q,
  input  logic        core_rst_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request_toggle,
  output logic        request_write,
  output logic        request_frame,
  output logic        request_broadcast,
  output logic [2:0]  request_tile,
  output logic [7:0]  request_register,
  output logic [31:0] request_wdata,
  input  logic        answer_toggle,
  input  logic [31:0] answer_rdata,
  input  logic        core_busy,

  output logic [31:0] link_mask
);

  localparam logic [31:0] ID_VALUE = 32'h4752_5301;
  localparam logic [15:2] LINK_MASK_ADDRESS = 14'h0004;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    EXECUTE,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        read_waited;
  logic [15:2] access_address;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        access_strobe_full;
  logic        access_caught;
  logic        broadcast;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;

  logic        slave_reset;
  logic        core_in_reset;
  logic        accept_allowed;
  logic        write_taken;
  logic        read_taken;
  logic        address_global;
  logic        address_tile;
  logic        address_mask;
  logic [1:0]  global_index;
  logic        access_error;
  logic        to_core;
  logic        control_write;
  logic        mask_write;
  logic [31:0] local_rdata;
  logic        executing;
  logic        launch;
  logic        local_answer;
  logic        core_refused;
  logic        core_answered;
  logic        core_lost;
  logic        response_taken;

  // hold the slave in reset from the first edge at which axi_rst_n is low
  // The registered copy adds one cycle, which covers the cycles in which the core end sees the AXI reset.
  assign slave_reset = !axi_rst_n || !axi_rst_n_q;
  assign core_in_reset = !core_rst_n;
  assign accept_allowed = !core_in_reset && !core_busy;

  // find the transfers taken at this edge
  assign write_taken = (state == TAKE_WRITE) && s_axi_awvalid && s_axi_wvalid;
  assign read_taken = (state == TAKE_READ) && s_axi_arvalid;

  // decode the taken access
  assign address_global = (access_address[15:4] == '0);
  assign address_tile = (access_address[15:13] == 3'b100);
  assign global_index = access_address[3:2];
  assign address_mask = (access_address == LINK_MASK_ADDRESS);

  always_comb begin
    access_error = !(address_global || address_tile || address_mask);
    if (access_write && !access_strobe_full) begin
      access_error = 1'b1;
    end
  end

  // send tile accesses and reads of the frame registers to the core end
  always_comb begin
    to_core = address_tile;
    if (!access_write && address_global && global_index[1]) begin
      to_core = 1'b1;
    end
    if (access_error) begin
      to_core = 1'b0;
    end
  end

  assign control_write = access_write && !access_error && address_global && (global_index == 2'd1);
  assign mask_write = access_write && !access_error && address_mask;

  always_comb begin
    local_rdata = '0;
    if (!access_error && address_global && (global_index == 2'd0)) begin
      local_rdata = ID_VALUE;
    end
    if (!access_error && address_global && (global_index == 2'd1)) begin
      local_rdata = {31'd0, broadcast};
    end
    if (!access_error && address_mask) begin
      local_rdata = link_mask;
    end
  end

  // sort the outcome of each state
  assign executing = (state == EXECUTE);
  assign launch = executing && to_core && !core_in_reset && !access_caught;
  assign local_answer = executing && !to_core;
  assign core_refused = executing && to_core && (core_in_reset || access_caught);
  assign core_answered = (state == WAIT_CORE) && !core_in_reset && (answer_toggle == request_toggle);
  assign core_lost = (state == WAIT_CORE) && core_in_reset;
  assign response_taken = (bvalid && s_axi_bready) || (rvalid && s_axi_rready);

  // take one transfer at a time, a complete write ahead of a read, and a
  // read that waited through a write ahead of the next write
  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_allowed && read_waited && s_axi_arvalid) begin
            read_ready <= 1'b1;
            state <= TAKE_READ;
          end else if (accept_allowed && s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
            state <= TAKE_WRITE;
          end else if (accept_allowed && s_axi_arvalid) begin
            read_ready <= 1'b1;
            state <= TAKE_READ;
          end
        end
        TAKE_WRITE: begin
          write_ready <= 1'b0;
          if (write_taken) begin
            state <= EXECUTE;
          end else begin
            state <= IDLE;
          end
        end
        TAKE_READ: begin
          read_ready <= 1'b0;
          if (read_taken) begin
            state <= EXECUTE;
          end else begin
            state <= IDLE;
          end
        end
        EXECUTE: begin
          if (launch) begin
            state <= WAIT_CORE;
          end else begin
            state <= RESPOND;
          end
        end
        WAIT_CORE: begin
          if (core_answered || core_lost) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (response_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // mark a read that was offered when a write was taken
  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      read_waited <= 1'b0;
    end else if (write_taken) begin
      read_waited <= s_axi_arvalid;
    end else if (read_taken) begin
      read_waited <= 1'b0;
    end
  end

  // hold the taken access
  always_ff @(posedge axi_clk) begin
    if (write_taken) begin
      access_address <= s_axi_awaddr[15:2];
      access_wdata <= s_axi_wdata;
      access_write <= 1'b1;
      access_strobe_full <= (s_axi_wstrb == 4'hF);
    end else if (read_taken) begin
      access_address <= s_axi_araddr[15:2];
      access_write <= 1'b0;
      access_strobe_full <= 1'b1;
    end
  end

  // mark an access taken while the core is in reset
  always_ff @(posedge axi_clk) begin
    if (write_taken || read_taken) begin
      access_caught <= core_in_reset;
    end
  end

  // keep the global control register
  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      broadcast <= 1'b0;
    end else if (local_answer && control_write) begin
      broadcast <= access_wdata[0];
    end
  end

  // keep the link mask, which the core end takes at event boundaries
  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      link_mask <= '0;
    end else if (local_answer && mask_write) begin
      link_mask <= access_wdata;
    end
  end

  // toggle the request, held in reset while either domain is in reset
  always_ff @(posedge axi_clk) begin
    if (slave_reset || core_in_reset) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // build the response
  always_ff @(posedge axi_clk) begin
    if (slave_reset) begin
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
      rdata <= '0;
    end else if (local_answer) begin
      bvalid <= access_write;
      bresp <= access_error ? RESP_SLVERR : RESP_OKAY;
      rvalid <= !access_write;
      rresp <= access_error ? RESP_SLVERR : RESP_OKAY;
      rdata <= local_rdata;
    end else if (core_refused || core_lost) begin
      bvalid <= access_write;
      bresp <= RESP_SLVERR;
      rvalid <= !access_write;
      rresp <= RESP_SLVERR;
      rdata <= '0;
    end else if (core_answered) begin
      bvalid <= access_write;
      bresp <= RESP_OKAY;
      rvalid <= !access_write;
      rresp <= RESP_OKAY;
      rdata <= answer_rdata;
    end else if (response_taken) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end
  end

  // drive the ports
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = bresp;
  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp = rresp;
  assign s_axi_rdata = rdata;

  // present the access to the core end
  assign request_write = access_write;
  assign request_frame = !access_address[15];
  assign request_broadcast = broadcast;
  assign request_tile = access_address[12:10];
  assign request_register = access_address[9:2];
  assign request_wdata = access_wdata;

endmodule
