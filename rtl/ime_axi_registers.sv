// ============================================================================
// ime_axi_registers.sv : AXI4-Lite slave and AXI-domain registers
// ============================================================================

module ime_axi_registers
  import ime_pkg::*;
(
  input  logic                                      axi_clk,
  input  logic                                      axi_rst_n,
  input  logic                                      rst_n,
  input  logic                                      core_reset_n,

  // AXI4-Lite slave
  input  logic                                      s_axi_awvalid,
  output logic                                      s_axi_awready,
  input  logic [7:0]                                s_axi_awaddr,
  input  logic                                      s_axi_wvalid,
  output logic                                      s_axi_wready,
  input  logic [31:0]                               s_axi_wdata,
  input  logic [3:0]                                s_axi_wstrb,
  output logic                                      s_axi_bvalid,
  input  logic                                      s_axi_bready,
  output logic [1:0]                                s_axi_bresp,
  input  logic                                      s_axi_arvalid,
  output logic                                      s_axi_arready,
  input  logic [7:0]                                s_axi_araddr,
  output logic                                      s_axi_rvalid,
  input  logic                                      s_axi_rready,
  output logic [31:0]                               s_axi_rdata,
  output logic [1:0]                                s_axi_rresp,

  // Phase toggle
  output logic                                      phase_toggle,

  // Control and row geometry holding registers
  output logic                                      control_search_enable,
  output logic [7:0]                                geometry_macroblocks,
  output logic [4:0]                                geometry_first_column,

  // Requests to the core, each one AXI cycle long
  output logic                                      request_flush,
  output logic                                      request_resume,
  output logic                                      request_clear_counters,
  output logic [3:1]                                request_error_clear,
  output logic                                      request_inject_arm,
  output logic [7:0]                                request_inject_bit,
  output logic                                      request_inject_double,
  output logic                                      request_inject_lockstep,

  // Core-domain state
  input  logic                                      status_idle,
  input  logic                                      status_flush_pending,
  input  logic                                      discarding,
  input  logic                                      inject_armed_memory,
  input  logic                                      inject_armed_lockstep,
  input  logic [3:0]                                error_status,
  input  logic [15:0]                               corrected_count,
  input  logic [15:0]                               uncorrectable_count,
  input  logic [15:0]                               mismatch_count,
  input  logic [15:0]                               macroblock_count,
  input  logic [7:0]                                position_macroblock,
  input  logic [7:0]                                position_row,
  input  logic [4:0]                                position_column
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [5:0]  ADDR_ID                  = 6'h00;
  localparam logic [5:0]  ADDR_CONTROL             = 6'h01;
  localparam logic [5:0]  ADDR_COMMAND             = 6'h02;
  localparam logic [5:0]  ADDR_STATUS              = 6'h03;
  localparam logic [5:0]  ADDR_ROW_GEOMETRY        = 6'h04;
  localparam logic [5:0]  ADDR_ERROR_STATUS        = 6'h05;
  localparam logic [5:0]  ADDR_CORRECTED_COUNT     = 6'h06;
  localparam logic [5:0]  ADDR_UNCORRECTABLE_COUNT = 6'h07;
  localparam logic [5:0]  ADDR_MISMATCH_COUNT      = 6'h08;
  localparam logic [5:0]  ADDR_INJECT              = 6'h09;
  localparam logic [5:0]  ADDR_MACROBLOCK_COUNT    = 6'h0A;
  localparam logic [5:0]  ADDR_POSITION            = 6'h0B;

  localparam logic [31:0] ID_VALUE                 = 32'h1AE0_0001;
  localparam logic [7:0]  GEOMETRY_MACROBLOCKS     = 8'd120;
  localparam logic [1:0]  RESP_OKAY                = 2'b00;
  localparam logic [1:0]  RESP_SLVERR              = 2'b10;

  // ==========================================================================
  // Phase toggle
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
    end
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic                                             awready_reg;
  logic                                             wready_reg;
  logic                                             address_held;
  logic                                             data_held;
  logic [5:0]                                       write_address;
  logic [31:0]                                      write_data;
  logic                                             write_perform;
  logic                                             response_wait;
  logic                                             bvalid_reg;
  logic                                             aw_accept;
  logic                                             w_accept;
  logic                                             b_accept;

  // The core reset gates the readies too, so no request is accepted for
  // logic in reset. It is sampled on axi_clk first, because rst_n changes
  // after any clk edge and a direct path would leave half an AXI cycle for
  // the output. A request accepted before the sample falls is answered with
  // SLVERR below.
  logic                                             core_in_reset;

  always_ff @(posedge axi_clk) begin
    core_in_reset <= ~rst_n;
  end

  assign s_axi_awready = awready_reg & axi_rst_n & ~core_in_reset;
  assign s_axi_wready  = wready_reg & axi_rst_n & ~core_in_reset;
  assign s_axi_bvalid  = bvalid_reg & axi_rst_n;

  assign aw_accept     = s_axi_awvalid & s_axi_awready;
  assign w_accept      = s_axi_wvalid & s_axi_wready;
  assign b_accept      = s_axi_bvalid & s_axi_bready;
  assign write_perform = address_held & data_held;

  // Address and data capture
  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      write_address <= s_axi_awaddr[7:2];
    end
    if (w_accept) begin
      write_data <= s_axi_wdata;
    end
  end

  // Handshake state
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awready_reg   <= 1'b1;
      wready_reg    <= 1'b1;
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      response_wait <= 1'b0;
      bvalid_reg    <= 1'b0;
    end else begin
      if (aw_accept) begin
        awready_reg <= 1'b0;
      end else if (b_accept) begin
        awready_reg <= 1'b1;
      end

      if (w_accept) begin
        wready_reg <= 1'b0;
      end else if (b_accept) begin
        wready_reg <= 1'b1;
      end

      if (aw_accept) begin
        address_held <= 1'b1;
      end else if (write_perform) begin
        address_held <= 1'b0;
      end

      if (w_accept) begin
        data_held <= 1'b1;
      end else if (write_perform) begin
        data_held <= 1'b0;
      end

      response_wait <= write_perform;

      if (response_wait) begin
        bvalid_reg <= 1'b1;
      end else if (b_accept) begin
        bvalid_reg <= 1'b0;
      end
    end
  end

  // Write response
  // The response waits for the edge at which the core takes the request. A
  // request that meets the core's reset there is lost and answered with
  // SLVERR. The core's units are reset by the top's reset register, one cycle
  // behind rst_n, so the response samples that register.
  logic                                             request_live;

  assign request_live = request_flush | request_resume | request_clear_counters |
                        (|request_error_clear) | request_inject_arm;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (response_wait) begin
      s_axi_bresp <= (request_live & ~core_reset_n) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // ==========================================================================
  // Registers and requests
  // ==========================================================================

  logic                                             write_control;
  logic                                             write_command;
  logic                                             write_geometry;
  logic                                             write_error_status;
  logic                                             write_inject;

  assign write_control      = write_perform & (write_address == ADDR_CONTROL);
  assign write_command      = write_perform & (write_address == ADDR_COMMAND);
  assign write_geometry     = write_perform & (write_address == ADDR_ROW_GEOMETRY);
  assign write_error_status = write_perform & (write_address == ADDR_ERROR_STATUS);
  assign write_inject       = write_perform & (write_address == ADDR_INJECT);

  // Holding registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      control_search_enable   <= 1'b0;
      geometry_macroblocks    <= GEOMETRY_MACROBLOCKS;
      geometry_first_column   <= '0;
      request_inject_bit      <= '0;
      request_inject_double   <= 1'b0;
      request_inject_lockstep <= 1'b0;
    end else begin
      if (write_control) begin
        control_search_enable <= write_data[0];
      end
      if (write_geometry) begin
        geometry_macroblocks  <= write_data[7:0];
        geometry_first_column <= write_data[12:8];
      end
      if (write_inject) begin
        request_inject_bit      <= write_data[7:0];
        request_inject_double   <= write_data[8];
        request_inject_lockstep <= write_data[9];
      end
    end
  end

  // Requests last one AXI cycle, which holds exactly one phase cycle
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request_flush          <= 1'b0;
      request_resume         <= 1'b0;
      request_clear_counters <= 1'b0;
      request_error_clear    <= '0;
      request_inject_arm     <= 1'b0;
    end else begin
      request_flush          <= write_command & write_data[0];
      request_resume         <= write_command & write_data[1];
      request_clear_counters <= write_command & write_data[2];
      request_error_clear    <= {3{write_error_status}} & write_data[3:1];
      request_inject_arm     <= write_inject & write_data[31];
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic                                             arready_reg;
  logic                                             read_held;
  logic [5:0]                                       read_address;
  logic                                             rvalid_reg;
  logic                                             ar_accept;
  logic                                             r_accept;
  logic [31:0]                                      read_value;

  assign s_axi_arready = arready_reg & axi_rst_n & ~core_in_reset;
  assign s_axi_rvalid  = rvalid_reg & axi_rst_n;
  assign s_axi_rresp   = RESP_OKAY;

  assign ar_accept     = s_axi_arvalid & s_axi_arready;
  assign r_accept      = s_axi_rvalid & s_axi_rready;

  always_ff @(posedge axi_clk) begin
    if (ar_accept) begin
      read_address <= s_axi_araddr[7:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      arready_reg <= 1'b1;
      read_held   <= 1'b0;
      rvalid_reg  <= 1'b0;
    end else begin
      if (ar_accept) begin
        arready_reg <= 1'b0;
      end else if (r_accept) begin
        arready_reg <= 1'b1;
      end

      read_held <= ar_accept;

      if (read_held) begin
        rvalid_reg <= 1'b1;
      end else if (r_accept) begin
        rvalid_reg <= 1'b0;
      end
    end
  end

  // Read multiplexer
  // Core-domain registers are read without synchronizers, because both clocks
  // are timed together.
  always_comb begin
    read_value = '0;
    case (read_address)
      ADDR_ID:                  read_value = ID_VALUE;
      ADDR_CONTROL:             read_value[0] = control_search_enable;
      ADDR_STATUS: begin
        read_value[0] = status_idle;
        read_value[1] = status_flush_pending;
        read_value[2] = discarding;
        read_value[3] = inject_armed_memory | inject_armed_lockstep;
        read_value[4] = error_status[0];
      end
      ADDR_ROW_GEOMETRY: begin
        read_value[7:0]  = geometry_macroblocks;
        read_value[12:8] = geometry_first_column;
      end
      ADDR_ERROR_STATUS:        read_value[3:0] = error_status;
      ADDR_CORRECTED_COUNT:     read_value[15:0] = corrected_count;
      ADDR_UNCORRECTABLE_COUNT: read_value[15:0] = uncorrectable_count;
      ADDR_MISMATCH_COUNT:      read_value[15:0] = mismatch_count;
      ADDR_INJECT: begin
        read_value[7:0] = request_inject_bit;
        read_value[8]   = request_inject_double;
        read_value[9]   = request_inject_lockstep;
        read_value[31]  = inject_armed_memory | inject_armed_lockstep;
      end
      ADDR_MACROBLOCK_COUNT:    read_value[15:0] = macroblock_count;
      ADDR_POSITION: begin
        read_value[7:0]   = position_macroblock;
        read_value[15:8]  = position_row;
        read_value[20:16] = position_column;
      end
      default:                  read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (read_held) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
