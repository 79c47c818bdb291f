// ============================================================================
// kcf_csr_tb.sv : register interface bench across both clocks
// ============================================================================

module kcf_csr_tb;

  import kcf_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int REGISTER_CYCLES = 30000;

  int unsigned seed;
  int          wrong_read;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        stall;
  logic        s_axil_aclk;
  logic        s_axil_aresetn;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;
  logic        init_pending;
  logic        init_taken;
  logic        inject_pending;
  logic        inject_double;
  logic [5:0]  inject_pos;
  logic        inject_taken;
  logic [15:0] par_eta;
  logic [15:0] par_lambda;
  logic [15:0] par_kw;
  logic [2:0]  ecc_corrected_inc;
  logic [2:0]  ecc_uncorrectable_inc;
  logic        refused_event;
  logic        frame_done_event;
  logic [63:0] peak_record;
  logic        framing_event;
  logic        template_valid;
  logic        busy;

  kcf_csr u_csr (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stall                 (stall),
    .s_axil_aclk           (s_axil_aclk),
    .s_axil_aresetn        (s_axil_aresetn),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .irq                   (irq),
    .init_pending          (init_pending),
    .init_taken            (init_taken),
    .inject_pending        (inject_pending),
    .inject_double         (inject_double),
    .inject_pos            (inject_pos),
    .inject_taken          (inject_taken),
    .par_eta               (par_eta),
    .par_lambda            (par_lambda),
    .par_kw                (par_kw),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .refused_event         (refused_event),
    .frame_done_event      (frame_done_event),
    .peak_record           (peak_record),
    .framing_event         (framing_event),
    .template_valid        (template_valid),
    .busy                  (busy)
  );

  // Clocks
  // Both clocks change in the same step, so every register sees the values
  // from previous the common edge.
  initial begin
    clk         = 1'b0;
    s_axil_aclk = 1'b0;
    forever begin
      #5;
      clk         = 1'b1;
      s_axil_aclk = 1'b1;
      #5;
      clk         = 1'b0;
      #5;
      clk         = 1'b1;
      s_axil_aclk = 1'b0;
      #5;
      clk         = 1'b0;
    end
  end

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_CTRL              = 12'h004;
  localparam logic [11:0] ADDR_STATUS            = 12'h008;
  localparam logic [11:0] ADDR_LEARN_RATE        = 12'h010;
  localparam logic [11:0] ADDR_LAMBDA            = 12'h014;
  localparam logic [11:0] ADDR_KERNEL_WIDTH      = 12'h018;
  localparam logic [11:0] ADDR_PEAK_LO           = 12'h020;
  localparam logic [11:0] ADDR_PEAK_HI           = 12'h024;
  localparam logic [11:0] ADDR_FRAME_COUNT       = 12'h028;
  localparam logic [11:0] ADDR_ECC_CORRECTED     = 12'h030;
  localparam logic [11:0] ADDR_ECC_UNCORRECTABLE = 12'h034;
  localparam logic [11:0] ADDR_REFUSED_COUNT     = 12'h038;
  localparam logic [11:0] ADDR_ECC_INJECT        = 12'h03C;

  localparam int EVENT_DONE          = 0;
  localparam int EVENT_REFUSED       = 1;
  localparam int EVENT_UNCORRECTABLE = 2;
  localparam int EVENT_FRAMING       = 3;

  logic [11:0] address_pool [16] = '{
    ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_LEARN_RATE, ADDR_LAMBDA,
    ADDR_KERNEL_WIDTH, ADDR_PEAK_LO, ADDR_PEAK_HI, ADDR_FRAME_COUNT,
    ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTABLE, ADDR_REFUSED_COUNT,
    ADDR_ECC_INJECT, 12'h00C, 12'h040, 12'hFFC
  };

  function automatic logic [11:0] pick_address();
    logic [11:0] address;
    address = address_pool[next_random() % 16];
    if (chance(5)) begin
      address = 12'(next_random());
    end
    if (chance(5)) begin
      address[1:0] = 2'(next_random());
    end
    return address;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // The model follows the register rules of the interface specification at
  // the resolution of clk edges. Every s_axil_aclk edge is also a clk edge.
  typedef struct {
    bit          aw_held;
    bit          w_held;
    logic [11:0] aw_address;
    logic [31:0] w_data;
    logic [3:0]  w_strobe;
    bit          bvalid;
    bit          rvalid;
    logic [31:0] rdata;
    bit          irq_enable;
    logic [15:0] eta;
    logic [15:0] lambda;
    logic [15:0] kernel_width;
    bit          inject_double;
    logic [5:0]  inject_pos;
    logic [3:0]  status;
    logic [63:0] peak;
    bit          irq;
    bit          init_open;
    bit          arm_open;
    logic [2:0]  clear_due;
    logic [3:0]  delivery;
    logic [63:0] delivery_record;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] refused;
    logic [31:0] frames;
  } model_t;

  model_t model;

  function automatic logic [31:0] saturate_add(logic [31:0] base, logic [2:0] increment);
    logic [32:0] sum;
    sum = {1'b0, base} + 33'(increment);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // A read sees events that are still on their way as landed.
  function automatic logic [63:0] model_peak(model_t state, bit core_running);
    if (!core_running) begin
      return 64'd0;
    end
    return state.delivery[EVENT_DONE] ? state.delivery_record : state.peak;
  endfunction

  function automatic logic [31:0] model_read(model_t state, logic [11:0] address, bit core_running);
    case (address[11:2])
      ADDR_ID[11:2]:                return 32'h4B43_4601;
      ADDR_CTRL[11:2]:              return {30'd0, state.irq_enable, state.init_open && core_running};
      ADDR_STATUS[11:2]:            return {26'd0, state.status | (core_running ? state.delivery : 4'b0), busy, template_valid};
      ADDR_LEARN_RATE[11:2]:        return {16'd0, state.eta};
      ADDR_LAMBDA[11:2]:            return {16'd0, state.lambda};
      ADDR_KERNEL_WIDTH[11:2]:      return {16'd0, state.kernel_width};
      ADDR_PEAK_LO[11:2]:           return model_peak(state, core_running)[31:0];
      ADDR_PEAK_HI[11:2]:           return model_peak(state, core_running)[63:32];
      ADDR_FRAME_COUNT[11:2]:       return state.frames;
      ADDR_ECC_CORRECTED[11:2]:     return state.corrected;
      ADDR_ECC_UNCORRECTABLE[11:2]: return state.uncorrectable;
      ADDR_REFUSED_COUNT[11:2]:     return state.refused;
      ADDR_ECC_INJECT[11:2]:        return {18'd0, state.inject_pos, 6'd0, state.inject_double, state.arm_open && core_running};
      default:                      return 32'd0;
    endcase
  endfunction

  function automatic logic [15:0] strobe_merge(logic [15:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [15:0] value;
    value = old;
    if (strobe[0]) begin
      value[7:0] = data[7:0];
    end
    if (strobe[1]) begin
      value[15:8] = data[15:8];
    end
    return value;
  endfunction

  function automatic model_t model_reset_register_side(model_t state);
    state.aw_held       = 0;
    state.w_held        = 0;
    state.bvalid        = 0;
    state.rvalid        = 0;
    state.irq_enable    = 0;
    state.eta           = ETA_RESET;
    state.lambda        = LAMBDA_RESET;
    state.kernel_width  = KW_RESET;
    state.inject_double = 0;
    state.inject_pos    = 0;
    state.status        = 0;
    state.peak          = 0;
    state.irq           = 0;
    state.init_open     = 0;
    state.arm_open      = 0;
    state.clear_due     = 0;
    state.delivery      = 0;
    return state;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  mismatches;
  int  reads_checked;
  int  writes_done;
  int  events_delivered;
  int  requests_taken;
  int  edge_count;
  bit  core_was_running;
  bit  powered;
  bit  checking;
  bit  core_sees_register;

  task automatic fail(string what);
    if (!checking) begin
      return;
    end
    mismatches++;
    if (mismatches <= 12) begin
      $display("kcf_csr_tb: edge %0d: %s", edge_count, what);
    end
  endtask

  task automatic expect_bit(string name, logic seen, logic expected);
    if (seen !== expected) begin
      fail($sformatf("%s is %b, expected %b", name, seen, expected));
    end
  endtask

  always @(posedge clk) begin
    model_t      previous;
    model_t      updated;
    bit          register_edge;
    bit          core_running;
    bit          register_running;
    logic [3:0]  events;
    logic [31:0] expected;
    logic [3:0]  status_clear;
    logic [3:0]  arrived;
    bit          aw_take;
    bit          w_take;
    bit          ar_take;

    edge_count++;
    register_edge    = (s_axil_aclk === 1'b1);
    core_running     = (rst_n === 1'b1);
    register_running = (s_axil_aresetn === 1'b1);
    previous           = model;
    updated            = model;

    // Core-side outputs
    // Nothing is compared before both resets have reached the design once.
    checking = powered;
    powered  = powered || (!core_running && !register_running);
    if (core_running && core_was_running) begin
      expect_bit("init_pending", init_pending, core_sees_register && previous.init_open);
      expect_bit("inject_pending", inject_pending, core_sees_register && previous.arm_open);
    end
    if ((par_eta !== previous.eta || par_lambda !== previous.lambda || par_kw !== previous.kernel_width)) begin
      fail($sformatf("parameters %h %h %h, expected %h %h %h", par_eta, par_lambda, par_kw,
                     previous.eta, previous.lambda, previous.kernel_width));
    end
    if (inject_double !== previous.inject_double || inject_pos !== previous.inject_pos) begin
      fail("injection fields differ");
    end

    // ------------------------------------------------------------------------
    // Core side at every clk edge
    // ------------------------------------------------------------------------

    // The record entry comes from the output buffer, which the stall does
    // not freeze, so it counts in every cycle.
    events[EVENT_DONE]          = frame_done_event;
    events[EVENT_REFUSED]       = refused_event && !stall;
    events[EVENT_UNCORRECTABLE] = (ecc_uncorrectable_inc != 0) && !stall;
    events[EVENT_FRAMING]       = framing_event && !stall;

    if (!core_running) begin
      updated.corrected     = 0;
      updated.uncorrectable = 0;
      updated.refused       = 0;
      updated.frames        = 0;
    end else begin
      updated.corrected     = saturate_add(previous.clear_due[0] ? 32'd0 : previous.corrected,
                                           stall ? 3'd0 : ecc_corrected_inc);
      updated.uncorrectable = saturate_add(previous.clear_due[1] ? 32'd0 : previous.uncorrectable,
                                           stall ? 3'd0 : ecc_uncorrectable_inc);
      updated.refused       = saturate_add(previous.clear_due[2] ? 32'd0 : previous.refused,
                                           {2'd0, events[EVENT_REFUSED]});
      updated.frames        = previous.frames + 32'(events[EVENT_DONE]);
      if (core_sees_register && init_taken && !stall && previous.init_open) begin
        updated.init_open = 0;
        requests_taken++;
      end
      if (core_sees_register && inject_taken && !stall && previous.arm_open) begin
        updated.arm_open = 0;
        requests_taken++;
      end
    end
    updated.clear_due = 0;

    // Events of this edge land at the updated s_axil_aclk edge. Events that meet
    // one already waiting for the same edge are merged with it.
    if (core_running && core_sees_register) begin
      for (int i = 0; i < 4; i++) begin
        if (events[i] && !(previous.delivery[i] && !register_edge)) begin
          if (i == EVENT_DONE) begin
            updated.delivery_record = peak_record;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Register side at s_axil_aclk edges
    // ------------------------------------------------------------------------

    if (register_edge) begin
      // Channel outputs in the cycle that ends here
      expect_bit("awready", s_axil_awready, register_running && !previous.aw_held && !previous.bvalid);
      expect_bit("wready", s_axil_wready, register_running && !previous.w_held && !previous.bvalid);
      expect_bit("arready", s_axil_arready, register_running && !previous.rvalid);
      expect_bit("bvalid", s_axil_bvalid, register_running && previous.bvalid);
      expect_bit("rvalid", s_axil_rvalid, register_running && previous.rvalid);
      expect_bit("irq", irq, previous.irq);
      if (s_axil_bvalid && s_axil_bresp !== 2'b00) begin
        fail("bresp not OKAY");
      end
      if (s_axil_rvalid) begin
        expected = previous.rdata;
        if (reads_checked == wrong_read) begin
          expected[0] = !expected[0];
        end
        if (s_axil_rdata !== expected || s_axil_rresp !== 2'b00) begin
          fail($sformatf("read data %h, expected %h", s_axil_rdata, expected));
        end
        if (s_axil_rready) begin
          reads_checked++;
        end
      end

      if (!register_running) begin
        updated = model_reset_register_side(updated);
      end else begin
        aw_take = s_axil_awvalid && s_axil_awready;
        w_take  = s_axil_wvalid && s_axil_wready;
        ar_take = s_axil_arvalid && s_axil_arready;

        // Deliveries
        arrived = core_running ? previous.delivery : 4'b0;
        updated.delivery = 0;
        events_delivered += $countones(arrived);

        // Read sampled at this edge
        if (ar_take) begin
          updated.rvalid = 1;
          updated.rdata  = model_read(previous, s_axil_araddr, core_running);
        end else if (s_axil_rready) begin
          updated.rvalid = 0;
        end

        // Write performed at this edge
        status_clear = 0;
        if (previous.aw_held && previous.w_held) begin
          writes_done++;
          updated.aw_held = 0;
          updated.w_held  = 0;
          updated.bvalid  = 1;
          case (previous.aw_address[11:2])
            ADDR_CTRL[11:2]: begin
              if (previous.w_strobe[0]) begin
                updated.irq_enable = previous.w_data[1];
                if (previous.w_data[0] && !previous.init_open) begin
                  updated.init_open = 1;
                end
              end
            end
            ADDR_STATUS[11:2]: begin
              if (previous.w_strobe[0]) begin
                status_clear = previous.w_data[5:2];
              end
            end
            ADDR_LEARN_RATE[11:2]:   updated.eta          = strobe_merge(previous.eta, previous.w_data, previous.w_strobe);
            ADDR_LAMBDA[11:2]:       updated.lambda       = strobe_merge(previous.lambda, previous.w_data, previous.w_strobe);
            ADDR_KERNEL_WIDTH[11:2]: updated.kernel_width = strobe_merge(previous.kernel_width, previous.w_data, previous.w_strobe);
            ADDR_ECC_CORRECTED[11:2]: begin
              updated.clear_due[0] = (previous.w_strobe != 0);
            end
            ADDR_ECC_UNCORRECTABLE[11:2]: begin
              updated.clear_due[1] = (previous.w_strobe != 0);
            end
            ADDR_REFUSED_COUNT[11:2]: begin
              updated.clear_due[2] = (previous.w_strobe != 0);
            end
            ADDR_ECC_INJECT[11:2]: begin
              if (previous.w_strobe[0]) begin
                updated.inject_double = previous.w_data[1];
                if (previous.w_data[0] && !previous.arm_open) begin
                  updated.arm_open = 1;
                end
              end
              if (previous.w_strobe[1]) begin
                updated.inject_pos = previous.w_data[13:8];
              end
            end
            default: begin
            end
          endcase
        end else if (s_axil_bready) begin
          updated.bvalid = 0;
        end
        if (aw_take) begin
          updated.aw_held    = 1;
          updated.aw_address = s_axil_awaddr;
        end
        if (w_take) begin
          updated.w_held   = 1;
          updated.w_data   = s_axil_wdata;
          updated.w_strobe = s_axil_wstrb;
        end

        // Status, peak record and interrupt
        // A W1C and irq act on the bits as a read at this edge returns them,
        // arrivals included.
        updated.status = (previous.status | arrived) & ~status_clear;
        if (arrived[EVENT_DONE]) begin
          updated.peak = previous.delivery_record;
        end
        updated.irq = previous.irq_enable && ((previous.status | arrived) != 0);

        // A core reset drops open requests and the last peak record.
        if (!core_running) begin
          updated.init_open = 0;
          updated.arm_open  = 0;
          updated.clear_due = 0;
          updated.peak      = 0;
        end
      end
    end

    // New deliveries of this edge
    if (core_running && core_sees_register) begin
      for (int i = 0; i < 4; i++) begin
        if (events[i] && !(previous.delivery[i] && !register_edge)) begin
          updated.delivery[i] = 1;
        end
      end
    end

    model            = updated;
    core_was_running = core_running;
    if (register_edge) begin
      core_sees_register = register_running;
    end
  end

  // ==========================================================================
  // Core-side stimulus and core reset
  // ==========================================================================

  // Tasks below set requests one step updated an edge, so the driving blocks
  // see them at the updated edge and the offsets between them are exact.
  int stall_percent;
  int event_percent;
  int take_delay;
  bit force_done;
  bit counters_quiet;
  int core_reset_left;
  bit core_released;

  always @(posedge clk) begin
    stall                 <= chance(stall_percent) && !force_done;
    frame_done_event      <= chance(event_percent) || force_done;
    refused_event         <= chance(event_percent);
    framing_event         <= chance(event_percent);
    ecc_corrected_inc     <= (chance(30) && !counters_quiet) ? 3'(next_random()) : 3'd0;
    ecc_uncorrectable_inc <= chance(event_percent) ? 3'(next_random()) : 3'd0;
    peak_record           <= {next_random(), next_random()};
    init_taken            <= init_pending && chance(take_delay);
    inject_taken          <= inject_pending && chance(take_delay);
    if (chance(2)) begin
      template_valid <= !template_valid;
    end
    if (chance(5)) begin
      busy <= !busy;
    end
    force_done = 0;

    if (core_reset_left > 0) begin
      rst_n <= 1'b0;
      core_reset_left--;
    end else begin
      if (rst_n === 1'b0) begin
        core_released = 1;
      end
      rst_n <= 1'b1;
    end
  end

  // ==========================================================================
  // AXI4-Lite master and register reset
  // ==========================================================================

  // One write and one read at a time, with random channel order, random
  // delays previous each valid and random response backpressure. The master
  // drops its valids while the register reset is asserted and offers a write
  // and a read in the first cycle updated any reset.
  int          register_reset_left;
  int          write_percent;
  int          read_percent;
  int          ready_percent;
  bit          write_busy;
  bit          read_busy;
  int          aw_wait;
  int          w_wait;
  int          ar_wait;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  bit          master_paused;

  function automatic logic [31:0] pick_write_data(logic [11:0] address);
    logic [31:0] data;
    data = next_random();
    if (address == ADDR_CTRL || address == ADDR_ECC_INJECT) begin
      data[0] = chance(70);
    end
    if (address == ADDR_STATUS) begin
      data[5:2] = chance(50) ? 4'hF : 4'(next_random());
    end
    return data;
  endfunction

  always @(posedge s_axil_aclk) begin
    bit aw_done;
    bit w_done;
    bit force_access;

    force_access = 0;
    if (register_reset_left > 0) begin
      s_axil_aresetn <= 1'b0;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid  <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready  <= chance(50);
      s_axil_rready  <= chance(50);
      write_busy      = 0;
      read_busy       = 0;
      register_reset_left--;
    end else if (!master_paused) begin
      if (s_axil_aresetn === 1'b0 || core_released) begin
        force_access  = 1;
        core_released = 0;
      end
      s_axil_aresetn <= 1'b1;
      aw_done = s_axil_awvalid && s_axil_awready;
      w_done  = s_axil_wvalid && s_axil_wready;

      // Write
      if (aw_done) begin
        s_axil_awvalid <= 1'b0;
        aw_wait         = -1;
      end
      if (w_done) begin
        s_axil_wvalid <= 1'b0;
        w_wait         = -1;
      end
      if (write_busy && s_axil_bvalid && s_axil_bready) begin
        write_busy = 0;
      end
      if (!write_busy && (force_access || chance(write_percent))) begin
        write_busy    = 1;
        write_address = (force_access && chance(50)) ? ADDR_CTRL : pick_address();
        write_data    = pick_write_data(write_address);
        write_strobe  = chance(70) ? 4'hF : 4'(next_random());
        aw_wait       = force_access ? 0 : int'(next_random() % 4);
        w_wait        = force_access ? 0 : int'(next_random() % 4);
      end
      if (write_busy && aw_wait == 0) begin
        s_axil_awvalid <= 1'b1;
        s_axil_awaddr  <= write_address;
      end
      if (write_busy && w_wait == 0) begin
        s_axil_wvalid <= 1'b1;
        s_axil_wdata  <= write_data;
        s_axil_wstrb  <= write_strobe;
      end
      if (aw_wait > 0) begin
        aw_wait--;
      end
      if (w_wait > 0) begin
        w_wait--;
      end
      s_axil_bready <= chance(ready_percent);

      // Read
      if (s_axil_arvalid && s_axil_arready) begin
        s_axil_arvalid <= 1'b0;
        ar_wait         = -1;
      end
      if (read_busy && s_axil_rvalid && s_axil_rready) begin
        read_busy = 0;
      end
      // While the core is in reset, reads of the request bits come back to
      // back, to reach the first s_axil_aclk edge of the reset.
      if (!read_busy && rst_n === 1'b0) begin
        read_busy     = 1;
        ar_wait       = 0;
        s_axil_araddr <= chance(50) ? ADDR_CTRL : ADDR_ECC_INJECT;
      end else if (!read_busy && (force_access || chance(read_percent))) begin
        read_busy     = 1;
        ar_wait       = force_access ? 0 : int'(next_random() % 4);
        s_axil_araddr <= force_access ? (chance(50) ? ADDR_STATUS : ADDR_CTRL) : pick_address();
      end
      if (read_busy && ar_wait == 0) begin
        s_axil_arvalid <= 1'b1;
      end
      if (ar_wait > 0) begin
        ar_wait--;
      end
      s_axil_rready <= chance(ready_percent) || rst_n === 1'b0;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n is driven on clk edges and s_axil_aresetn on s_axil_aclk edges, at
  // their minimum lengths or a little longer.
  task automatic core_reset(int length);
    core_reset_left = length;
    while (core_reset_left > 0 || rst_n !== 1'b1) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic register_reset(int length);
    @(posedge s_axil_aclk);
    #1;
    register_reset_left = length;
    while (register_reset_left > 0 || s_axil_aresetn !== 1'b1) begin
      @(posedge s_axil_aclk);
      #1;
    end
  endtask

  // Leaves the process one step updated a clk edge that is not an
  // s_axil_aclk edge when odd is set, or updated one that is.
  task automatic align_clk(bit odd);
    @(posedge clk);
    if ((s_axil_aclk === 1'b1) == odd) begin
      @(posedge clk);
    end
    #1;
  endtask

  int core_resets;
  int register_resets;
  int both_resets;

  task automatic random_reset();
    int kind;
    kind = next_random() % 3;
    case (kind)
      0: begin
        align_clk(chance(50));
        core_reset(4 + ((next_random() % 4 == 0) ? int'(next_random() % 4) : 0));
        core_resets++;
      end
      1: begin
        register_reset(2 + ((next_random() % 4 == 0) ? int'(next_random() % 2) : 0));
        register_resets++;
      end
      default: begin
        fork
          begin
            repeat (next_random() % 6) @(posedge clk);
            #1;
            core_reset(4 + int'(next_random() % 3));
          end
          begin
            repeat (next_random() % 3) @(posedge s_axil_aclk);
            register_reset(2 + int'(next_random() % 2));
          end
        join
        both_resets++;
      end
    endcase
  endtask

  // Reset in each clk cycle of a transfer between the clocks: a DONE event
  // from either clk phase, then a reset of either side 0 to 4 edges later.
  task automatic reset_sweep();
    for (int side = 0; side < 2; side++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int offset = 0; offset < 5; offset++) begin
          repeat (30) @(posedge clk);
          align_clk(phase == 1);
          force_done = 1;
          repeat (offset) begin
            @(posedge clk);
            #1;
          end
          if (side == 0) begin
            core_reset(4);
          end else begin
            register_reset(2);
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // WC counters and byte strobes
  // ==========================================================================

  // Single accesses driven in place of the random master, which is paused.
  // Each starts and ends one step after an s_axil_aclk edge, and a handshake
  // is counted when valid and ready are both high before the edge. The model
  // still checks every handshake and read of these.
  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit taken;

    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_bready  = 1'b1;
    do begin
      taken = s_axil_awready && s_axil_wready;
      @(posedge s_axil_aclk);
      #1;
    end while (!taken);

    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    do begin
      taken = s_axil_bvalid;
      @(posedge s_axil_aclk);
      #1;
    end while (!taken);
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    bit taken;

    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    do begin
      taken = s_axil_arready;
      @(posedge s_axil_aclk);
      #1;
    end while (!taken);

    s_axil_arvalid = 1'b0;
    do begin
      taken = s_axil_rvalid;
      data  = s_axil_rdata;
      @(posedge s_axil_aclk);
      #1;
    end while (!taken);
  endtask

  int strobe_writes;
  int strobe_mismatches;

  // The wait after each write covers the clear request into the core.
  task automatic strobe_check();
    logic [11:0] counter_address [3] = '{ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTABLE, ADDR_REFUSED_COUNT};
    logic [31:0] value_before;
    logic [31:0] value_after;
    int          mismatches_before;

    write_percent = 0;
    read_percent  = 0;
    @(posedge s_axil_aclk);
    #1;
    while (write_busy || read_busy) begin
      @(posedge s_axil_aclk);
      #1;
    end
    master_paused     = 1;
    mismatches_before = mismatches;

    for (int lane = 0; lane < 4; lane++) begin
      // Load
      counters_quiet = 0;
      event_percent  = 50;
      repeat (100) @(posedge s_axil_aclk);
      #1;
      counters_quiet = 1;
      event_percent  = 0;
      repeat (8) @(posedge s_axil_aclk);
      #1;

      for (int i = 0; i < 3; i++) begin
        axil_read(counter_address[i], value_before);
        if (value_before == 0) begin
          fail($sformatf("counter at %h is 0 before the writes without strobe", counter_address[i]));
        end

        // No byte strobe
        axil_write(counter_address[i], 32'hFFFF_FFFF, 4'b0000);
        axil_write(counter_address[i], next_random(), 4'b0000);
        strobe_writes += 2;
        repeat (8) @(posedge s_axil_aclk);
        #1;
        axil_read(counter_address[i], value_after);
        if (value_after !== value_before) begin
          fail($sformatf("counter at %h reads %h after writes without strobe, expected %h",
                         counter_address[i], value_after, value_before));
        end

        // One byte strobe
        axil_write(counter_address[i], next_random(), 4'(1 << lane));
        repeat (8) @(posedge s_axil_aclk);
        #1;
        axil_read(counter_address[i], value_after);
        if (value_after !== 0) begin
          fail($sformatf("counter at %h reads %h after a write with strobe %b, expected 0",
                         counter_address[i], value_after, 4'(1 << lane)));
        end
      end
    end

    strobe_mismatches = mismatches - mismatches_before;
    counters_quiet    = 0;
    master_paused     = 0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic traffic(int cycles);
    repeat (cycles) begin
      @(posedge s_axil_aclk);
      if (chance(1)) begin
        stall_percent = chance(30) ? 0 : int'(next_random() % 60);
        event_percent = 1 + int'(next_random() % 10);
        take_delay    = 5 + int'(next_random() % 50);
        write_percent = 10 + int'(next_random() % 90);
        read_percent  = 10 + int'(next_random() % 90);
        ready_percent = 20 + int'(next_random() % 81);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("wrong=%d", wrong_read)) begin
      wrong_read = -1;
    end
    random_state = seed * 32'h2545_F491 + 32'h1234_5677;

    stall_percent     = 20;
    event_percent     = 3;
    take_delay        = 20;
    write_percent     = 50;
    read_percent      = 50;
    ready_percent     = 60;
    force_done        = 0;
    core_released     = 0;
    counters_quiet    = 0;
    master_paused     = 0;
    strobe_writes     = 0;
    strobe_mismatches = 0;

    stall                 = 1'b0;
    frame_done_event      = 1'b0;
    refused_event         = 1'b0;
    framing_event         = 1'b0;
    ecc_corrected_inc     = 3'd0;
    ecc_uncorrectable_inc = 3'd0;
    init_taken            = 1'b0;
    inject_taken          = 1'b0;
    template_valid        = 1'b0;
    busy                  = 1'b0;
    peak_record           = 64'd0;
    s_axil_awvalid        = 1'b0;
    s_axil_wvalid         = 1'b0;
    s_axil_arvalid        = 1'b0;
    s_axil_bready         = 1'b0;
    s_axil_rready         = 1'b0;
    rst_n                 = 1'b0;
    s_axil_aresetn        = 1'b0;

    // Both resets at power-up
    core_reset_left     = 8;
    register_reset_left = 4;
    repeat (6) @(posedge s_axil_aclk);

    // Random traffic with random resets in mid-traffic
    for (int step = 0; step < REGISTER_CYCLES / 500; step++) begin
      traffic(200 + next_random() % 600);
      random_reset();
    end

    reset_sweep();
    traffic(500);
    strobe_check();

    if (reads_checked < REGISTER_CYCLES / 20 || writes_done < REGISTER_CYCLES / 20) begin
      fail($sformatf("only %0d reads and %0d writes", reads_checked, writes_done));
    end
    if (events_delivered == 0 || requests_taken == 0) begin
      fail("no events or requests crossed");
    end
    if (mismatches != 0) begin
      $error("kcf_csr_tb: FAIL, %0d mismatches, %0d in the WC strobe check, %0d reads, %0d writes",
             mismatches, strobe_mismatches, reads_checked, writes_done);
    end else begin
      $display("kcf_csr_tb: PASS, %0d reads, %0d writes, %0d events, %0d requests, resets %0d core, %0d register, %0d both, %0d WC writes without strobe",
               reads_checked, writes_done, events_delivered, requests_taken, core_resets, register_resets, both_resets, strobe_writes);
    end
    $finish;
  end

endmodule
