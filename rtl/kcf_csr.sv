// ============================================================================
// kcf_csr.sv : AXI4-Lite register slave and interrupt
// ============================================================================

module kcf_csr
  import kcf_pkg::*;
(
  // Core clock side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

  // North: register interface
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // Requests and parameters to the core
  output logic        init_pending,
  input  logic        init_taken,
  output logic        inject_pending,
  output logic        inject_double,
  output logic [5:0]  inject_pos,
  input  logic        inject_taken,
  output logic [15:0] par_eta,
  output logic [15:0] par_lambda,
  output logic [15:0] par_kw,

  // Core events and levels
  input  logic [2:0]  ecc_corrected_inc,
  input  logic [2:0]  ecc_uncorrectable_inc,
  input  logic        refused_event,
  input  logic        frame_done_event,
  input  logic [63:0] peak_record,
  input  logic        framing_event,
  input  logic        template_valid,
  input  logic        busy
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  ADDR_ID                = 10'h000;
  localparam logic [9:0]  ADDR_CTRL              = 10'h001;
  localparam logic [9:0]  ADDR_STATUS            = 10'h002;
  localparam logic [9:0]  ADDR_LEARN_RATE        = 10'h004;
  localparam logic [9:0]  ADDR_LAMBDA            = 10'h005;
  localparam logic [9:0]  ADDR_KERNEL_WIDTH      = 10'h006;
  localparam logic [9:0]  ADDR_PEAK_LO           = 10'h008;
  localparam logic [9:0]  ADDR_PEAK_HI           = 10'h009;
  localparam logic [9:0]  ADDR_FRAME_COUNT       = 10'h00A;
  localparam logic [9:0]  ADDR_ECC_CORRECTED     = 10'h00C;
  localparam logic [9:0]  ADDR_ECC_UNCORRECTABLE = 10'h00D;
  localparam logic [9:0]  ADDR_REFUSED_COUNT     = 10'h00E;
  localparam logic [9:0]  ADDR_ECC_INJECT        = 10'h00F;

  // ID[31:8], product code
  localparam logic [23:0] ID_PRODUCT = 24'h4B_4346;

  localparam int REQ_INIT                = 0;
  localparam int REQ_ARM                 = 1;
  localparam int REQ_CLEAR_CORRECTED     = 2;
  localparam int REQ_CLEAR_UNCORRECTABLE = 3;
  localparam int REQ_CLEAR_REFUSED       = 4;

  localparam int EVENT_DONE = 0;

  logic        aw_held;
  logic        w_held;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [9:0]  aw_addr_q;
  logic [15:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic [31:0] rdata_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_fire;

  logic        irq_en_q;
  logic [15:0] eta_q;
  logic [15:0] lambda_q;
  logic [15:0] kw_q;
  logic        double_q;
  logic [5:0]  pos_q;
  logic [3:0]  status_q;
  logic [63:0] peak_q;
  logic        irq_q;

  logic [4:0]  request_toggle;
  logic [4:0]  request_ack;
  logic [4:0]  request_set;
  logic [4:0]  request_open;
  logic [3:0]  event_toggle;
  logic [3:0]  event_seen;
  logic        register_tick;
  logic        register_reset_n;
  logic [3:0]  event_arrival;
  logic [3:0]  status_clear;
  logic [31:0] read_value;
  logic [3:0]  status_read;
  logic [63:0] peak_read;
  logic [7:0]  revision;

  logic [63:0] record_hold;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] refused_count;
  logic [31:0] frame_count;

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  // Ready and valid outputs
  // Each is masked by s_axil_aresetn itself so that nothing is offered in
  // the first cycle of a reset, before the registers have seen it.
  assign s_axil_awready = s_axil_aresetn && !aw_held && !bvalid_q;
  assign s_axil_wready  = s_axil_aresetn && !w_held && !bvalid_q;
  assign s_axil_arready = s_axil_aresetn && !rvalid_q;
  assign s_axil_bvalid  = s_axil_aresetn && bvalid_q;
  assign s_axil_rvalid  = s_axil_aresetn && rvalid_q;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;
  assign s_axil_rdata   = rdata_q;

  assign aw_take    = s_axil_awvalid && s_axil_awready;
  assign w_take     = s_axil_wvalid && s_axil_wready;
  assign ar_take    = s_axil_arvalid && s_axil_arready;
  assign write_fire = aw_held && w_held;

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      aw_held  <= 1'b0;
      w_held   <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (write_fire) begin
        aw_held <= 1'b0;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end else if (write_fire) begin
        w_held <= 1'b0;
      end
      if (write_fire) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (ar_take) begin
        rvalid_q <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (aw_take) begin
      aw_addr_q <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axil_wdata[15:0];
      w_strb_q <= s_axil_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      irq_en_q <= 1'b0;
      eta_q    <= ETA_RESET;
      lambda_q <= LAMBDA_RESET;
      kw_q     <= KW_RESET;
      double_q <= 1'b0;
      pos_q    <= 6'd0;
    end else if (write_fire) begin
      case (aw_addr_q)
        ADDR_CTRL: begin
          if (w_strb_q[0]) begin
            irq_en_q <= w_data_q[1];
          end
        end
        ADDR_LEARN_RATE: begin
          if (w_strb_q[0]) begin
            eta_q[7:0] <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            eta_q[15:8] <= w_data_q[15:8];
          end
        end
        ADDR_LAMBDA: begin
          if (w_strb_q[0]) begin
            lambda_q[7:0] <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            lambda_q[15:8] <= w_data_q[15:8];
          end
        end
        ADDR_KERNEL_WIDTH: begin
          if (w_strb_q[0]) begin
            kw_q[7:0] <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            kw_q[15:8] <= w_data_q[15:8];
          end
        end
        ADDR_ECC_INJECT: begin
          if (w_strb_q[0]) begin
            double_q <= w_data_q[1];
          end
          if (w_strb_q[1]) begin
            pos_q <= w_data_q[13:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Requests to the core
  // A request that is still open is not flipped again, so a second write
  // merges with it instead of cancelling it.
  always_comb begin
    request_set = 5'b0;
    if (write_fire) begin
      request_set[REQ_INIT]                = (aw_addr_q == ADDR_CTRL) && w_strb_q[0] && w_data_q[0];
      request_set[REQ_ARM]                 = (aw_addr_q == ADDR_ECC_INJECT) && w_strb_q[0] && w_data_q[0];
      request_set[REQ_CLEAR_CORRECTED]     = (aw_addr_q == ADDR_ECC_CORRECTED) && (w_strb_q != 4'b0);
      request_set[REQ_CLEAR_UNCORRECTABLE] = (aw_addr_q == ADDR_ECC_UNCORRECTABLE) && (w_strb_q != 4'b0);
      request_set[REQ_CLEAR_REFUSED]       = (aw_addr_q == ADDR_REFUSED_COUNT) && (w_strb_q != 4'b0);
    end
  end

  assign request_open = request_toggle ^ request_ack;

  // While the core is in reset its acknowledges are copied, which drops
  // every open request without a false one appearing afterwards.
  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      request_toggle <= 5'b0;
    end else if (!rst_n) begin
      request_toggle <= request_ack;
    end else if (write_fire) begin
      request_toggle <= request_toggle ^ (request_set & ~request_open);
    end
  end

  // --------------------------------------------------------------------------
  // Status and events
  // --------------------------------------------------------------------------

  // Event arrival
  // The copy follows the core toggles in every cycle. A difference seen while
  // the core is in reset comes from its reset and sets no status bit.
  assign event_arrival = rst_n ? (event_toggle ^ event_seen) : 4'b0;
  assign status_clear  = (write_fire && (aw_addr_q == ADDR_STATUS) && w_strb_q[0]) ? w_data_q[5:2] : 4'b0;

  // The interrupt follows the status as a read returns it, arrivals in
  // flight included.
  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      register_tick <= 1'b0;
      irq_q         <= 1'b0;
    end else begin
      register_tick <= !register_tick;
      irq_q         <= irq_en_q && (status_read != 4'b0);
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      event_seen <= 4'b0;
    end else if (event_toggle != event_seen) begin
      event_seen <= event_toggle;
    end
  end

  // A clear comes only with a write, so the status bits load on a write or
  // an arrival. A read at the edge of an arrival already returns it, so a
  // clear at that edge clears it too.
  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      status_q <= 4'b0;
    end else if (write_fire || (event_arrival != 4'b0)) begin
      status_q <= (status_q | event_arrival) & ~status_clear;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn || !rst_n) begin
      peak_q <= 64'd0;
    end else if (event_arrival[EVENT_DONE]) begin
      peak_q <= record_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  kcf_revision u_revision (
    .revision (revision)
  );

  // INIT and ARM read 0 while the core is in reset. Its acknowledges clear at
  // once but the request toggles follow only at the next s_axil_aclk edge.
  // Events still in flight are read as landed, so a read that follows an
  // event by one clk edge already sees it. The peak record reads 0 in a core
  // reset for the same reason as INIT.
  assign status_read = status_q | event_arrival;
  assign peak_read   = !rst_n ? 64'd0 : (event_arrival[EVENT_DONE] ? record_hold : peak_q);

  always_comb begin
    read_value = 32'd0;
    case (s_axil_araddr[11:2])
      ADDR_ID:                read_value = {ID_PRODUCT, revision};
      ADDR_CTRL:              read_value = {30'd0, irq_en_q, request_open[REQ_INIT] && rst_n};
      ADDR_STATUS:            read_value = {26'd0, status_read, busy, template_valid};
      ADDR_LEARN_RATE:        read_value = {16'd0, eta_q};
      ADDR_LAMBDA:            read_value = {16'd0, lambda_q};
      ADDR_KERNEL_WIDTH:      read_value = {16'd0, kw_q};
      ADDR_PEAK_LO:           read_value = peak_read[31:0];
      ADDR_PEAK_HI:           read_value = peak_read[63:32];
      ADDR_FRAME_COUNT:       read_value = frame_count;
      ADDR_ECC_CORRECTED:     read_value = corrected_count;
      ADDR_ECC_UNCORRECTABLE: read_value = uncorrectable_count;
      ADDR_REFUSED_COUNT:     read_value = refused_count;
      ADDR_ECC_INJECT:        read_value = {18'd0, pos_q, 6'd0, double_q, request_open[REQ_ARM] && rst_n};
      default:                read_value = 32'd0;
    endcase
  end

  always_ff @(posedge s_axil_aclk) begin
    if (ar_take) begin
      rdata_q <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // The core side sees the register reset through a register, because the
  // port arrives too late in the s_axil_aclk cycle for a clk register to
  // take it half way through.
  always_ff @(posedge s_axil_aclk) begin
    register_reset_n <= s_axil_aresetn;
  end

  kcf_csr_core u_core (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .axi_reset_n           (register_reset_n),
    .stall                 (stall),
    .request_toggle        (request_toggle),
    .request_ack           (request_ack),
    .event_toggle          (event_toggle),
    .event_seen            (event_seen),
    .register_tick         (register_tick),
    .init_taken            (init_taken),
    .inject_taken          (inject_taken),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .refused_event         (refused_event),
    .frame_done_event      (frame_done_event),
    .peak_record           (peak_record),
    .framing_event         (framing_event),
    .init_pending          (init_pending),
    .inject_pending        (inject_pending),
    .record_hold           (record_hold),
    .corrected_count       (corrected_count),
    .uncorrectable_count   (uncorrectable_count),
    .refused_count         (refused_count),
    .frame_count           (frame_count)
  );

  // Outputs
  assign irq           = irq_q;
  assign inject_double = double_q;
  assign inject_pos    = pos_q;
  assign par_eta       = eta_q;
  assign par_lambda    = lambda_q;
  assign par_kw        = kw_q;

endmodule
