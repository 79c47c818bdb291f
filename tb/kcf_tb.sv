// ============================================================================
// kcf_tb.sv : self-checking top-level testbench
// ============================================================================

module kcf_tb;

  import kcf_pkg::*;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int WINDOW_BEATS   = STRIPES * STRIPE_BEATS;
  localparam int RESPONSE_BEATS = GRID * GRID / 4 + 1;
  localparam int MAX_WINDOWS    = 8;
  localparam int MAX_RESPONSES  = 8;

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

  localparam logic [31:0] ID_VALUE = 32'h4B43_4601;

  localparam logic [31:0] CTRL_INIT   = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h2;

  localparam logic [31:0] STATUS_TEMPLATE_VALID = 32'h01;
  localparam logic [31:0] STATUS_BUSY           = 32'h02;
  localparam logic [31:0] STATUS_DONE           = 32'h04;
  localparam logic [31:0] STATUS_REFUSED        = 32'h08;
  localparam logic [31:0] STATUS_UNCORRECTABLE  = 32'h10;
  localparam logic [31:0] STATUS_FRAMING        = 32'h20;
  localparam logic [31:0] STATUS_EVENTS         = 32'h3C;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXIL_RESET_CYCLES = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   clk            = 1'b0;
  logic   s_axil_aclk    = 1'b0;
  logic   rst_n          = 1'b0;
  logic   s_axil_aresetn = 1'b0;
  real    period_ns      = 0.842;
  longint cycle          = 0;

  // Both clocks change in one step, so that the registers of either clock see
  // one common edge, as at the divided clock's boundary. The cycle count is
  // the number of the rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk         = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      #(period_ns / 2.0);
      clk         = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [143:0] s_axis_tdata  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic [1:0]   s_axis_tuser  = '0;

  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;

  logic [16:0]  scan_out;

  kcf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'b000),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'b000),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit     failed          = 1'b0;
  bit     checking        = 1'b0;
  longint watchdog_cycles = 200000;
  int     check_count     = 0;

  // The caller stops here, so nothing after the first failure is printed.
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
      $finish;
    end
    forever begin
      @(posedge clk);
    end
  endtask

  task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] expected);
    check_count++;
    if (got !== expected) begin
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, got, expected));
    end
  endtask

  initial begin : watchdog
    forever begin
      core_sample();
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      end
    end
  end

  // ==========================================================================
  // Drive and sample points
  // ==========================================================================

  // The bench drives a quarter period after a rising edge and samples at a
  // falling edge, so that nothing it writes changes at an edge the design
  // samples. A handshake seen at a sample point completes at the next rising
  // edge.
  task automatic core_drive();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic core_sample();
    @(negedge clk);
  endtask

  task automatic axil_drive();
    @(posedge s_axil_aclk);
    #(period_ns / 4.0);
  endtask

  task automatic axil_sample();
    do begin
      @(negedge clk);
    end while (s_axil_aclk);
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [143:0] window_data     [MAX_WINDOWS][WINDOW_BEATS];
  logic [1:0]   window_user     [MAX_WINDOWS][WINDOW_BEATS];
  logic         window_last     [MAX_WINDOWS][WINDOW_BEATS];
  bit           window_training [MAX_WINDOWS];
  int           window_response [MAX_WINDOWS];
  int           window_count    = 0;

  logic [63:0]  response_beat   [MAX_RESPONSES][RESPONSE_BEATS];
  int           response_length [MAX_RESPONSES];
  int           response_count  = 0;

  typedef struct {
    int          window;
    logic [11:0] address;
    logic [31:0] value;
  } case_write_t;

  case_write_t  case_registers [$];
  case_write_t  case_writes    [$];
  case_write_t  case_expects   [$];

  // A timed action follows window "window": after "count" of its beats, or
  // "count" cycles after its last beat.
  typedef struct {
    int          window;
    bit          after_last;
    int          count;
    string       action;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
  } timed_action_t;

  timed_action_t case_timed [$];

  task automatic read_window(input string path, input int window);
    int           fd;
    int           beat;
    logic [151:0] line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    beat = 0;
    while (beat < WINDOW_BEATS && $fscanf(fd, "%h\n", line) == 1) begin
      window_data[window][beat] = line[151:8];
      window_user[window][beat] = line[5:4];
      window_last[window][beat] = line[0];
      beat++;
    end
    $fclose(fd);
    if (beat != WINDOW_BEATS) begin
      fail($sformatf("%s holds %0d beats, expected %0d", path, beat, WINDOW_BEATS));
    end
  endtask

  task automatic read_response(input string path, input int response);
    int          fd;
    int          beat;
    logic [63:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    beat = 0;
    while (beat < RESPONSE_BEATS && $fscanf(fd, "%h\n", data) == 1) begin
      response_beat[response][beat] = data;
      beat++;
    end
    $fclose(fd);
    if (beat != RESPONSE_BEATS && beat != 1) begin
      fail($sformatf("%s holds %0d beats", path, beat));
    end
    response_length[response] = beat;
  endtask

  // Manifest lines: register, window, write (before a window) and expect
  // (after the last window), each a keyword and its fields.
  task automatic load_case(input string name);
    string       directory;
    string       line;
    string       keyword;
    string       kind;
    string       beats_file;
    string       response_file;
    string       when;
    int          index;
    int          fd;
    case_write_t item;
    timed_action_t timed;
    directory = {"tests/cases/", name};
    fd = $fopen({directory, "/manifest.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/manifest.txt", directory));
      return;
    end
    window_count   = 0;
    response_count = 0;
    case_registers.delete();
    case_writes.delete();
    case_expects.delete();
    case_timed.delete();
    while ($fgets(line, fd) != 0) begin
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      item.window = window_count;
      case (keyword)
        "register": begin
          void'($sscanf(line, "%s %h %h", keyword, item.address, item.value));
          case_registers.push_back(item);
        end
        "write": begin
          void'($sscanf(line, "%s %d %h %h", keyword, item.window, item.address, item.value));
          case_writes.push_back(item);
        end
        "expect": begin
          void'($sscanf(line, "%s %h %h", keyword, item.address, item.value));
          case_expects.push_back(item);
        end
        "timed": begin
          void'($sscanf(line, "%s %d %s %d %s %h %h %h", keyword, timed.window, when, timed.count, timed.action,
                        timed.address, timed.value, timed.mask));
          timed.after_last = (when == "after");
          case_timed.push_back(timed);
        end
        "window": begin
          void'($sscanf(line, "%s %d %s %s %s", keyword, index, kind, beats_file, response_file));
          if (index != window_count) begin
            fail($sformatf("%s: window %0d out of order", name, index));
          end
          read_window({directory, "/", beats_file}, window_count);
          window_training[window_count] = (kind == "train");
          if (window_user[window_count][0] !== {window_training[window_count], 1'b1}) begin
            fail($sformatf("%s: first beat of window %0d has tuser %b", name, index, window_user[window_count][0]));
          end
          window_response[window_count] = -1;
          if (response_file != "-") begin
            read_response({directory, "/", response_file}, response_count);
            window_response[window_count] = response_count;
            response_count++;
          end
          window_count++;
        end
        default: begin
        end
      endcase
    end
    $fclose(fd);
    if (window_count == 0) begin
      fail($sformatf("%s: no windows", name));
    end
  endtask

  // ==========================================================================
  // Fetcher
  // ==========================================================================

  typedef struct {
    int window;
    int after_responses;
    int framing_beats;
  } fetch_item_t;

  fetch_item_t fetch_queue [$];
  int          responses_done = 0;
  int          expected_total = 0;
  bit          fetch_busy   = 1'b0;
  bit          fetch_flush  = 1'b0;
  int          gap_percent  = 0;
  int          windows_sent = 0;
  int          fetch_window = -1;
  int          fetch_beat   = 0;
  int          sent_window      [$];
  longint      sent_first_cycle [$];
  longint      sent_last_cycle  [$];

  // The fetcher sees the release of a core reset one sample ahead, so that
  // its first beat can meet the first cycle after the reset.
  bit core_release_next = 1'b0;

  initial begin : fetcher
    fetch_item_t item;
    int          beat;
    bit          taken;
    longint      first_cycle;
    forever begin
      core_sample();
      if (fetch_flush) begin
        fetch_queue.delete();
        fetch_flush = 1'b0;
      end
      if (!(rst_n || core_release_next) || fetch_queue.size() == 0) begin
        continue;
      end
      if (responses_done < fetch_queue[0].after_responses) begin
        continue;
      end
      item         = fetch_queue.pop_front();
      fetch_busy   = 1'b1;
      fetch_window = item.window;
      fetch_beat   = 0;
      beat         = 0;
      core_drive();
      while (beat < WINDOW_BEATS && !fetch_flush) begin
        if (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
          s_axis_tvalid = 1'b0;
          core_drive();
          continue;
        end
        s_axis_tvalid = 1'b1;
        if (item.window < 0) begin
          // Short burst with a misplaced tlast on its first beat
          s_axis_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom};
          s_axis_tuser = (beat == 0) ? 2'b01 : 2'b00;
          s_axis_tlast = (beat == 0);
        end else begin
          s_axis_tdata = window_data[item.window][beat];
          s_axis_tuser = window_user[item.window][beat];
          s_axis_tlast = window_last[item.window][beat];
        end
        do begin
          core_sample();
          taken = s_axis_tready;
          core_drive();
        end while (!taken && !fetch_flush);
        if (!taken) begin
          break;
        end
        if (beat == 0) begin
          first_cycle = cycle;
        end
        beat++;
        fetch_beat = beat;
        if (item.window < 0 && beat == item.framing_beats) begin
          break;
        end
      end
      s_axis_tvalid = 1'b0;
      s_axis_tuser  = 2'b00;
      s_axis_tlast  = 1'b0;
      if (beat == WINDOW_BEATS) begin
        windows_sent++;
        sent_window.push_back(item.window);
        sent_first_cycle.push_back(first_cycle);
        sent_last_cycle.push_back(cycle);
      end
      fetch_busy = 1'b0;
    end
  end

  // ==========================================================================
  // Receiver and response checker
  // ==========================================================================

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_PERIODIC,
    READY_AFTER_VALID_BEAT,
    READY_AFTER_VALID_PACKET,
    READY_HOLD_RECORD,
    READY_FALL_BEFORE_RECORD
  } ready_mode_t;

  ready_mode_t ready_mode      = READY_ALWAYS;
  int          ready_percent   = 100;
  int          ready_periods   [$];
  int          ready_phase     = 0;
  int          hold_at_beat    = -1;
  bit          record_release  = 1'b0;
  int          fall_delay      = 0;
  int          fall_count      = 0;

  int          expect_queue    [$];
  int          expect_frame    [$];
  int          active_response = -1;
  int          active_frame    = -1;
  int          active_beat     = 0;
  logic [63:0] last_record     = '0;
  longint      record_cycle    [$];

  logic        held_valid      = 1'b0;
  logic [65:0] held_beat       = '0;
  longint      last_data_edge  = -1;
  longint      beat_edge       [RESPONSE_BEATS];
  int          responses_started = 0;

  function automatic logic [63:0] expected_beat(input int response, input int frame, input int beat);
    logic [63:0] value;
    value = response_beat[response][beat];
    if (frame >= 0 && beat == response_length[response] - 1) begin
      value[63:48] = frame[15:0];
    end
    return value;
  endfunction

  initial begin : receiver
    logic ready_next;
    forever begin
      core_sample();
      if (!rst_n) begin
        active_response = -1;
        held_valid      = 1'b0;
      end else begin

        // Stream rules
        if (held_valid) begin
          if (!m_axis_tvalid) begin
            fail("m_axis_tvalid fell before its beat was taken");
          end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat) begin
            fail("m_axis beat changed while waiting for tready");
          end
        end
        held_valid = m_axis_tvalid && !m_axis_tready;
        held_beat  = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

        // Beat check
        if (m_axis_tvalid && m_axis_tready) begin
          if (active_response < 0) begin
            if (!m_axis_tuser) begin
              fail("response beat without m_axis_tuser where a response must start");
            end else if (expect_queue.size() == 0) begin
              fail($sformatf("unexpected response, first beat 0x%016h", m_axis_tdata));
            end else begin
              active_response = expect_queue.pop_front();
              active_frame    = expect_frame.pop_front();
              active_beat     = 0;
            end
          end
          if (active_response >= 0) begin
            check_count++;
            if (m_axis_tdata !== expected_beat(active_response, active_frame, active_beat)) begin
              fail($sformatf("response %0d beat %0d: tdata 0x%016h, expected 0x%016h", responses_done, active_beat,
                             m_axis_tdata, expected_beat(active_response, active_frame, active_beat)));
            end
            if (m_axis_tuser !== (active_beat == 0)) begin
              fail($sformatf("response %0d beat %0d: tuser %0b", responses_done, active_beat, m_axis_tuser));
            end
            if (m_axis_tlast !== (active_beat == response_length[active_response] - 1)) begin
              fail($sformatf("response %0d beat %0d: tlast %0b", responses_done, active_beat, m_axis_tlast));
            end
            beat_edge[active_beat] = cycle + 1;
            if (active_beat == 0) begin
              responses_started++;
            end
            active_beat++;
            if (active_beat == response_length[active_response] - 1) begin
              last_data_edge = cycle + 1;
            end
            if (active_beat == response_length[active_response]) begin
              last_record       = m_axis_tdata;
              record_cycle.push_back(cycle + 1);
              responses_done++;
              active_response = -1;
              if (ready_periods.size() > 1) begin
                void'(ready_periods.pop_front());
              end
            end
          end
        end
      end

      // Next tready
      ready_next = m_axis_tready;
      case (ready_mode)
        READY_ALWAYS: begin
          ready_next = 1'b1;
        end
        READY_RANDOM: begin
          ready_next = ($urandom_range(99) < ready_percent);
        end
        READY_PERIODIC: begin
          ready_phase++;
          if (ready_phase >= ready_periods[0]) begin
            ready_phase = 0;
          end
          ready_next = (ready_phase != 0);
        end
        READY_AFTER_VALID_BEAT: begin
          ready_next = m_axis_tvalid && !m_axis_tready;
        end
        READY_AFTER_VALID_PACKET: begin
          if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
            ready_next = 1'b0;
          end else if (m_axis_tvalid) begin
            ready_next = 1'b1;
          end
        end
        READY_HOLD_RECORD: begin
          ready_next = record_release || (m_axis_tvalid && !m_axis_tready && !m_axis_tlast);
        end
        READY_FALL_BEFORE_RECORD: begin
          // High until fall_delay cycles after the last data beat was taken
          if (active_response >= 0 && active_beat == response_length[active_response] - 1) begin
            ready_next = record_release || fall_count < fall_delay;
            fall_count++;
          end else begin
            ready_next = 1'b1;
            fall_count = 0;
          end
        end
        default: begin
          ready_next = 1'b1;
        end
      endcase
      if (hold_at_beat >= 0 && (active_response < 0 ? 0 : active_beat) == hold_at_beat) begin
        ready_next = 1'b0;
      end
      core_drive();
      m_axis_tready = ready_next;
    end
  end

  // ==========================================================================
  // Ports in reset
  // ==========================================================================

  // The stream ports are register outputs and fall at the first edge that
  // samples rst_n low, so they are checked from the second cycle of the
  // reset on; a transfer at that first edge is void at both ends. The
  // register side masks its handshakes with s_axil_aresetn directly and is
  // checked in every cycle of its reset, sampled late in the cycle at the
  // core clock's falling edge with s_axil_aclk low.
  bit rst_n_sampled = 1'b1;

  initial begin : reset_monitor
    forever begin
      core_sample();
      if (checking && !rst_n && !rst_n_sampled) begin
        if (s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high while rst_n is low");
        end
        if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid high while rst_n is low");
        end
      end
      if (checking && !s_axil_aclk && !s_axil_aresetn) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
          fail($sformatf("AXI4-Lite handshake high while s_axil_aresetn is low (aw %b w %b ar %b b %b r %b)",
                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        end
      end
      rst_n_sampled = rst_n;
    end
  end

  // ==========================================================================
  // Register master
  // ==========================================================================

  localparam int AXIL_TIMEOUT = 64;

  longint w_taken_cycle  = -1;
  longint b_seen_cycle   = -1;
  longint ar_taken_cycle = -1;
  logic   irq_at_b       = 1'b0;

  // Order 0 presents AW and W together, 1 sends AW first and 2 sends W first,
  // each delay aclk cycles ahead of the other.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF, input int order = 0, input int delay = 2);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    int waited;
    int lag;
    aw_done = 1'b0;
    w_done  = 1'b0;
    lag     = 0;
    waited  = 0;
    s_axil_awaddr = address;
    s_axil_wdata  = data;
    s_axil_wstrb  = strobe;
    s_axil_bready = 1'b1;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid  = (order != 1);
    while (!(aw_done && w_done)) begin
      axil_sample();
      if (!s_axil_aresetn) begin
        axil_drive();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        return;
      end
      aw_now = s_axil_awvalid && s_axil_awready;
      w_now  = s_axil_wvalid && s_axil_wready;
      if (s_axil_bvalid) begin
        fail($sformatf("bvalid before address and data of the write to 0x%03h were both taken", address));
      end
      axil_drive();
      if (aw_now) begin
        aw_done        = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done        = 1'b1;
        w_taken_cycle = cycle;
        s_axil_wvalid = 1'b0;
      end
      lag++;
      if (order == 1 && !w_done && !s_axil_wvalid && lag >= delay) begin
        if (!aw_done) begin
          fail($sformatf("write address 0x%03h not taken without its data", address));
        end
        s_axil_wvalid = 1'b1;
      end
      if (order == 2 && !aw_done && !s_axil_awvalid && lag >= delay) begin
        if (!w_done) begin
          fail($sformatf("write data for 0x%03h not taken without its address", address));
        end
        s_axil_awvalid = 1'b1;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("write to 0x%03h not taken", address));
      end
    end
    waited = 0;
    forever begin
      axil_sample();
      if (!s_axil_aresetn) begin
        axil_drive();
        s_axil_bready = 1'b0;
        return;
      end
      if (s_axil_bvalid) begin
        b_seen_cycle = cycle;
        irq_at_b     = irq;
        break;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("no write response from 0x%03h", address));
      end
    end
    if (waited != 1) begin
      fail($sformatf("write response from 0x%03h %0d cycles after the edge that performs the write", address, waited));
    end
    if (s_axil_bresp !== 2'b00) begin
      fail($sformatf("bresp %0d from 0x%03h", s_axil_bresp, address));
    end
    axil_drive();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    data           = 'x;
    waited         = 0;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    forever begin
      axil_sample();
      if (!s_axil_aresetn) begin
        axil_drive();
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
        return;
      end
      if (s_axil_arready) begin
        ar_taken_cycle = cycle + 1;
        break;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not taken", address));
      end
    end
    axil_drive();
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      axil_sample();
      if (!s_axil_aresetn) begin
        axil_drive();
        s_axil_rready = 1'b0;
        return;
      end
      if (s_axil_rvalid) begin
        break;
      end
      waited++;
      if (waited > AXIL_TIMEOUT) begin
        fail($sformatf("no read data from 0x%03h", address));
      end
    end
    if (waited != 0) begin
      fail($sformatf("read data from 0x%03h %0d cycles after its address", address, waited));
    end
    if (s_axil_rresp !== 2'b00) begin
      fail($sformatf("rresp %0d from 0x%03h", s_axil_rresp, address));
    end
    data = s_axil_rdata;
    axil_drive();
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    axil_read(address, data);
    expect_equal($sformatf("register 0x%03h", address), data & mask, expected & mask);
  endtask

  // Response channels hold until taken
  logic        b_held = 1'b0;
  logic        r_held = 1'b0;
  logic [33:0] r_held_beat;

  initial begin : response_channel_monitor
    forever begin
      axil_sample();
      if (!s_axil_aresetn) begin
        b_held = 1'b0;
        r_held = 1'b0;
      end else begin
        if (b_held && !s_axil_bvalid) begin
          fail("bvalid fell before bready");
        end
        if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_held_beat)) begin
          fail("read data changed before rready");
        end
        b_held      = s_axil_bvalid && !s_axil_bready;
        r_held      = s_axil_rvalid && !s_axil_rready;
        r_held_beat = {s_axil_rresp, s_axil_rdata};
      end
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  int frames_since_reset = 0;

  task automatic core_edges(input int count);
    repeat (count) core_drive();
  endtask

  task automatic axil_edges(input int count);
    repeat (count) axil_drive();
  endtask

  // The fetcher and the receiver are reset with the core, so every window
  // and response in flight is dropped with it.
  task automatic drop_stream_state();
    fetch_flush  = 1'b1;
    expect_queue.delete();
    expect_frame.delete();
    expected_total     = responses_done;
    frames_since_reset = 0;
  endtask

  task automatic core_reset(input int length = CORE_RESET_CYCLES);
    core_drive();
    rst_n = 1'b0;
    drop_stream_state();
    core_edges(length - 1);
    core_release_next = 1'b1;
    core_drive();
    rst_n             = 1'b1;
    core_release_next = 1'b0;
  endtask

  task automatic axil_reset(input int length = AXIL_RESET_CYCLES);
    axil_drive();
    s_axil_aresetn = 1'b0;
    axil_edges(length);
    s_axil_aresetn = 1'b1;
  endtask

  // Both resets, rst_n starting offset clk cycles after s_axil_aresetn
  // (before it where offset is negative).
  task automatic both_reset(input int offset);
    fork
      begin
        if (offset < 0) begin
          core_reset();
        end else begin
          axil_drive();
          core_edges(offset);
          core_reset();
        end
      end
      begin
        if (offset < 0) begin
          core_edges(-offset);
        end
        axil_reset();
      end
    join
  endtask

  task automatic start_up();
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    axil_edges(8);
    checking = 1'b1;
    axil_edges(2);
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    axil_edges(2);
  endtask

  task automatic program_case_registers();
    foreach (case_registers[index]) begin
      axil_write(case_registers[index].address, case_registers[index].value);
    end
    foreach (case_registers[index]) begin
      expect_register(case_registers[index].address, case_registers[index].value);
    end
  endtask

  function automatic logic [31:0] case_register(input logic [11:0] address, input logic [31:0] default_value);
    foreach (case_registers[index]) begin
      if (case_registers[index].address == address) begin
        return case_registers[index].value;
      end
    end
    return default_value;
  endfunction

  // A training window that follows a detection window waits for its peak
  // record; every other window is queued at once.
  // A window sent again, or out of the case's order, gets the frame number
  // counted since the core reset in its record (renumber).
  task automatic queue_window(input int window, input bit after_record = 1'b1, input bit renumber = 1'b0);
    fetch_item_t item;
    item.window          = window;
    item.after_responses = 0;
    item.framing_beats   = 0;
    if (window_training[window] && after_record) begin
      item.after_responses = expected_total;
    end
    fetch_queue.push_back(item);
    if (window_response[window] >= 0) begin
      frames_since_reset++;
      expect_queue.push_back(window_response[window]);
      expect_frame.push_back(renumber ? frames_since_reset : -1);
      expected_total++;
    end
  endtask

  task automatic queue_framing_error(input int beats);
    fetch_item_t item;
    item.window          = -1;
    item.after_responses = 0;
    item.framing_beats   = beats;
    fetch_queue.push_back(item);
  endtask

  task automatic queue_windows(input int first, input int last);
    for (int window = first; window <= last; window++) begin
      queue_window(window);
    end
  endtask

  // A write listed before a window is made once every earlier window has
  // been taken and, for a training window, once the record it waits for has
  // left.
  task automatic run_case(input int first, input int last);
    int queued;
    queued = windows_sent + fetch_queue.size() + fetch_busy;
    for (int window = first; window <= last; window++) begin
      foreach (case_writes[index]) begin
        if (case_writes[index].window == window) begin
          wait_window_sent(queued, 60000);
          if (window_training[window]) begin
            wait_record(expected_total, 60000);
          end
          axil_write(case_writes[index].address, case_writes[index].value);
        end
      end
      queue_window(window);
      queued++;
    end
  endtask

  task automatic wait_not_busy(input int timeout = 40000);
    logic [31:0] data;
    int          waited;
    waited = 0;
    forever begin
      axil_read(ADDR_STATUS, data);
      if (!data[1]) begin
        break;
      end
      core_edges(64);
      waited += 64;
      if (waited > timeout) begin
        fail($sformatf("STATUS.BUSY still set after %0d cycles", timeout));
        return;
      end
    end
  endtask

  task automatic check_case_expects();
    wait_not_busy();
    foreach (case_expects[index]) begin
      expect_register(case_expects[index].address, case_expects[index].value);
    end
  endtask

  task automatic wait_streams(input int timeout = 100000);
    int waited;
    waited = 0;
    while (fetch_queue.size() != 0 || fetch_busy || responses_done < expected_total) begin
      core_drive();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("streams idle after %0d cycles: %0d windows queued, %0d of %0d responses", timeout,
                       fetch_queue.size(), responses_done, expected_total));
        return;
      end
    end
  endtask

  task automatic wait_record(input int count, input int timeout = 60000);
    int waited;
    waited = 0;
    while (responses_done < count) begin
      core_drive();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no peak record %0d after %0d cycles", count, timeout));
        return;
      end
    end
  endtask

  task automatic wait_window_sent(input int count, input int timeout = 60000);
    int waited;
    waited = 0;
    while (windows_sent < count) begin
      core_drive();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("window %0d not taken after %0d cycles", count, timeout));
        return;
      end
    end
  endtask

  task automatic expect_status_events(input logic [31:0] expected, input string when);
    logic [31:0] data;
    axil_read(ADDR_STATUS, data);
    expect_equal({"STATUS events ", when}, data & STATUS_EVENTS, expected);
  endtask

  task automatic clear_status();
    axil_write(ADDR_STATUS, STATUS_EVENTS);
  endtask

  task automatic expect_irq(input logic expected, input string when);
    axil_edges(3);
    check_count++;
    if (irq !== expected) begin
      fail($sformatf("irq %b %s, expected %b", irq, when, expected));
    end
  endtask

  // The refused case's record serves every refused window, with its frame
  // number counted from the last core reset.
  logic [63:0] refused_record   = '0;
  int          refused_response = -1;

  task automatic expect_peak_registers(input logic [63:0] record);
    expect_register(ADDR_PEAK_LO, record[31:0]);
    expect_register(ADDR_PEAK_HI, record[63:32]);
  endtask

  // ==========================================================================
  // Register event timing
  // ==========================================================================

  // Edges carry the bench's cycle count, so s_axil_aclk rises on the odd
  // ones. irq_after[e] holds irq after edge e, ready_before[e] holds
  // m_axis_tready in the cycle that ends at edge e, and an offer edge is the
  // first edge at which the port can take a peak record.
  typedef struct {
    longint      handshake;
    logic [11:0] address;
    logic [31:0] data;
  } read_entry_t;

  bit          edge_logging   = 1'b0;
  bit          irq_after      [longint];
  bit          ready_before   [longint];
  longint      offer_edges    [$];
  longint      leave_edges    [$];
  read_entry_t read_log       [$];
  bit          reading        = 1'b0;
  logic [11:0] read_addresses [$];
  string       skip_tests     = "";
  bit          verbose        = 1'b0;

  initial begin : edge_log
    bit offered;
    offered = 1'b0;
    forever begin
      core_sample();
      if (edge_logging) begin
        irq_after[cycle]        = irq;
        ready_before[cycle + 1] = m_axis_tready;
      end
      if (!rst_n) begin
        offered = 1'b0;
      end else if (m_axis_tvalid && m_axis_tlast) begin
        if (!offered) begin
          offer_edges.push_back(cycle + 1);
        end
        offered = !m_axis_tready;
        if (m_axis_tready) begin
          leave_edges.push_back(cycle + 1);
        end
      end
    end
  end

  // Tests named in +skip (comma separated) are left out
  function automatic bit enabled(input string name);
    string item;
    item = "";
    for (int index = 0; index <= skip_tests.len(); index++) begin
      if (index == skip_tests.len() || skip_tests.getc(index) == ",") begin
        if (item == name) begin
          return 1'b0;
        end
        item = "";
      end else begin
        item = {item, skip_tests.substr(index, index)};
      end
    end
    return 1'b1;
  endfunction

  function automatic string choose(input bit condition, input string when_set, input string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  function automatic longint aclk_at_or_after(input longint at);
    return (at % 2 == 1) ? at : at + 1;
  endfunction

  function automatic longint modulo4(input longint value);
    return ((value % 4) + 4) % 4;
  endfunction

  // Reads at every second s_axil_aclk edge through read_addresses, while
  // reading is set
  task automatic read_stream();
    logic [31:0] data;
    logic [11:0] address;
    int          next;
    next = 0;
    while (reading) begin
      address = read_addresses[next % read_addresses.size()];
      axil_read(address, data);
      read_log.push_back('{ar_taken_cycle, address, data});
      next++;
    end
  endtask

  task automatic wait_edge(input longint at);
    while (cycle < at) begin
      core_drive();
    end
  endtask

  // Returns at the drive point after s_axil_aclk edge at, which a read
  // stream started then puts its first address handshake two edges later
  task automatic wait_aclk(input longint at);
    axil_drive();
    while (cycle < at) begin
      axil_drive();
    end
    if (cycle != at) begin
      fail($sformatf("s_axil_aclk edge %0d already passed at %0d", at, cycle));
    end
  endtask

  // Trial trace with +verbose
  task automatic dump_trial(input longint first, input longint last);
    if (!verbose) begin
      return;
    end
    foreach (read_log[index]) begin
      if (read_log[index].handshake >= first && read_log[index].handshake <= last) begin
        $display("  read 0x%03h at edge %0d: 0x%08h, irq after it %b", read_log[index].address, read_log[index].handshake,
                 read_log[index].data, irq_after.exists(read_log[index].handshake) ? irq_after[read_log[index].handshake] : 1'bx);
      end
    end
    for (longint at = first; at <= last; at++) begin
      if (irq_after.exists(at) && irq_after.exists(at - 1) && irq_after[at] != irq_after[at - 1]) begin
        $display("  irq %b after edge %0d", irq_after[at], at);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Events that set STATUS bits
  // --------------------------------------------------------------------------

  localparam int KIND_FRAMING       = 0;
  localparam int KIND_REFUSED       = 1;
  localparam int KIND_UNCORRECTABLE = 2;

  int first_read_clears [3] = '{0, 0, 0};
  int next_read_keeps   [3] = '{0, 0, 0};

  function automatic logic [31:0] kind_mask(input int kind);
    case (kind)
      KIND_FRAMING:       return STATUS_FRAMING;
      KIND_REFUSED:       return STATUS_REFUSED;
      default:            return STATUS_UNCORRECTABLE;
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_FRAMING:       return "FRAMING";
      KIND_REFUSED:       return "REFUSED";
      default:            return "UNCORRECTABLE";
    endcase
  endfunction

  // FRAMING comes from a misplaced tlast, REFUSED from a detection window
  // while the template is invalid, and UNCORRECTABLE from detection window 5
  // of the secded case after the double error.
  task automatic launch_event(input int kind);
    case (kind)
      KIND_FRAMING:       queue_framing_error(1);
      KIND_REFUSED:       queue_refused(0);
      default:            queue_window(5, 1'b0, 1'b1);
    endcase
  endtask

  function automatic bit event_source_idle(input int kind);
    if (kind == KIND_FRAMING) begin
      return fetch_queue.size() == 0 && !fetch_busy;
    end
    return responses_done >= expected_total;
  endfunction

  // One event with STATUS read at every second s_axil_aclk edge. A trial
  // that is not aimed starts its reads in the given phase and clears the bit
  // 8 cycles after the first read that returns it, and first_set gives that
  // read's edge from the launch. An aimed trial performs the W1C shift
  // s_axil_aclk edges after the setting edge, which lies offset cycles after
  // the launch, and reads at the edge of the W1C and every fourth edge
  // around it.
  task automatic status_trial(input int kind, input bit aimed, input int phase, input longint offset, input int shift,
                              output longint first_set);
    logic [31:0] mask;
    longint      base;
    longint      launch;
    longint      write_edge;
    longint      clear_edge;
    longint      set_edge;
    longint      offer;
    longint      due;
    longint      at;
    int          launch_delay;
    int          write_delay;
    int          read_delay;
    int          offers;
    int          first;
    int          at_write;
    int          waited;
    bit          kept;
    string       name;

    mask = kind_mask(kind);
    clear_status();
    expect_status_events(32'h0, {"before a ", kind_name(kind), " trial"});
    read_log.delete();
    irq_after.delete();
    offers       = offer_edges.size();
    clear_edge   = -1;
    write_edge   = -1;
    launch_delay = 0;
    write_delay  = 0;
    read_delay   = 2 * phase;
    if (aimed) begin
      if (offset + 2 * shift < 4) begin
        launch_delay = int'(4 - offset - 2 * shift);
      end
      write_delay = int'(launch_delay + offset + 2 * shift - 4);
      read_delay  = (offset > 40) ? int'(launch_delay + offset - 40) : 0;
      while (modulo4(write_delay + 4 - read_delay - 2) != 0) begin
        read_delay += 2;
      end
    end
    edge_logging = 1'b1;
    axil_drive();
    base      = cycle;
    launch    = base + launch_delay;
    if (aimed) begin
      write_edge = base + write_delay + 4;
    end

    fork
      begin
        axil_edges(launch_delay / 2);
        launch_event(kind);
      end
      begin
        axil_edges(read_delay / 2);
        read_addresses = '{ADDR_STATUS};
        reading        = 1'b1;
        read_stream();
      end
      begin
        if (aimed) begin
          axil_edges(write_delay / 2);
          axil_write(ADDR_STATUS, mask);
          clear_edge = b_seen_cycle - 1;
        end else begin
          waited = 0;
          while (read_log.size() == 0 || (read_log[read_log.size() - 1].data & mask) == 0) begin
            core_drive();
            waited++;
            if (waited > 60000) begin
              fail($sformatf("no read returned %s within 60000 cycles", kind_name(kind)));
            end
          end
          core_edges(8);
          axil_write(ADDR_STATUS, mask);
          clear_edge = b_seen_cycle - 1;
        end
        waited = 0;
        while (!event_source_idle(kind) || cycle < clear_edge + 24) begin
          core_drive();
          waited++;
          if (waited > 60000) begin
            fail($sformatf("%s trial did not end within 60000 cycles", kind_name(kind)));
          end
        end
        reading = 1'b0;
      end
    join
    edge_logging = 1'b0;

    // Setting edge as the reads see it
    first = -1;
    foreach (read_log[index]) begin
      if ((read_log[index].data & mask) != 0) begin
        first = index;
        break;
      end
    end
    if (first <= 0) begin
      fail($sformatf("%s trial: %s", kind_name(kind), choose(first < 0, "no read returned the bit", "bit set at the first read")));
    end
    set_edge  = read_log[first].handshake;
    first_set = set_edge - launch;
    name = $sformatf("%s trial launched at edge %0d, first read with the bit at %0d", kind_name(kind), launch, set_edge);
    if (aimed) begin
      name = $sformatf("%s, W1C at %0d", name, clear_edge);
    end
    $display("status events: %s", name);
    dump_trial(set_edge - 16, set_edge + 16);

    // DONE of the record, taken with tready high
    if (kind != KIND_FRAMING) begin
      offer = offer_edges[offers];
      due   = aclk_at_or_after(offer - 1);
      foreach (read_log[index]) begin
        at = read_log[index].handshake;
        check_count++;
        if (read_log[index].data[2] !== (at >= due + 2)) begin
          fail($sformatf("STATUS.DONE %b at a read at edge %0d, record offered at %0d and due at %0d (%s)",
                         read_log[index].data[2], at, offer, due, name));
        end
      end
    end

    // W1C against the event
    if (aimed && enabled("w1c_edge")) begin
      check_count++;
      if (clear_edge != write_edge) begin
        fail($sformatf("W1C of %s performed at edge %0d, aimed at %0d", kind_name(kind), clear_edge, write_edge));
      end
      at_write = -1;
      foreach (read_log[index]) begin
        if (read_log[index].handshake == clear_edge) begin
          at_write = index;
        end
      end
      if (at_write < 0) begin
        fail($sformatf("no read at the edge of the W1C (%s)", name));
      end

      // A read at the W1C's edge returns the bit as it stood before the
      // write, so a bit it returns set was set before it and is cleared.
      kept = (read_log[at_write].data & mask) == 0;
      foreach (read_log[index]) begin
        if (read_log[index].handshake >= clear_edge + 2) begin
          check_count++;
          if (((read_log[index].data & mask) != 0) !== kept) begin
            fail($sformatf("%s %s at edge %0d after a W1C performed at %0d, at which a read returned 0x%02h (%s)",
                           kind_name(kind), choose(kept, "clear", "still set"), read_log[index].handshake, clear_edge,
                           read_log[at_write].data[7:0], name));
          end
        end
      end
      if (!kept && kind != KIND_REFUSED) begin
        check_count++;
        if (irq_after[clear_edge] !== 1'b1 || irq_after[clear_edge + 2] !== 1'b0) begin
          fail($sformatf("irq %b after the W1C edge %0d and %b one s_axil_aclk cycle later, expected 1 and 0 (%s)",
                         irq_after[clear_edge], clear_edge, irq_after[clear_edge + 2], name));
        end
      end
      if (!kept && set_edge == clear_edge) begin
        first_read_clears[kind]++;
      end
      if (kept && set_edge == clear_edge + 4) begin
        next_read_keeps[kind]++;
      end
    end

    // irq against the reads
    if (enabled("irq_edge")) begin
      check_count++;
      if (irq_after[set_edge] !== 1'b1) begin
        fail($sformatf("irq %b after edge %0d, at which a read first returned %s set (%s)", irq_after[set_edge],
                       set_edge, kind_name(kind), name));
      end
      foreach (read_log[index]) begin
        at = read_log[index].handshake;
        check_count++;
        if (irq_after[at] !== ((read_log[index].data & STATUS_EVENTS) != 0)) begin
          fail($sformatf("irq %b after edge %0d, at which STATUS read 0x%02h (%s)", irq_after[at], at,
                         read_log[index].data[7:0], name));
        end
      end
    end
  endtask

  // Two trials with reads in either phase find the setting edge, and four
  // aimed trials perform the W1C one s_axil_aclk edge before it, at it, and
  // one and two edges after it. The setting edge of UNCORRECTABLE moves by
  // one s_axil_aclk edge between some trials, so the outcome of each W1C is
  // judged from the read at its own edge.
  task automatic status_event_trials(input int kind);
    longint first_set [2];
    longint offset;
    longint unused;
    if (!enabled(kind_name(kind))) begin
      return;
    end
    for (int phase = 0; phase < 2; phase++) begin
      status_trial(kind, 1'b0, phase, 0, 0, first_set[phase]);
    end
    offset = ((first_set[0] < first_set[1]) ? first_set[0] : first_set[1]) - 2;
    if (!enabled("w1c_edge")) begin
      return;
    end
    for (int shift = -1; shift <= 2; shift++) begin
      status_trial(kind, 1'b1, 0, offset, shift, unused);
    end
    $display("status events: %s W1C trials, %0d cleared at the first read that returned the bit, %0d kept with the bit first read one read later",
             kind_name(kind), first_read_clears[kind], next_read_keeps[kind]);
    check_count++;
    if (first_read_clears[kind] == 0 || next_read_keeps[kind] == 0) begin
      fail($sformatf("%s W1C trials did not reach both a W1C at the first read that returns the bit and one just before it",
                     kind_name(kind)));
    end
  endtask

  // --------------------------------------------------------------------------
  // Peak record entry
  // --------------------------------------------------------------------------

  // The hold receiver raises tready only for data beats and holds it low
  // while the record is offered. The fall receiver keeps tready high until
  // fall_delay cycles after the last data beat. Both raise it again on
  // record_release.
  localparam int ENTRY_HOLD    = 0;
  localparam int ENTRY_FALL    = 1;
  localparam int ENTRY_REFUSED = 2;

  longint entry_lead      [3] = '{-1, -1, -1};
  longint entry_data_lead [3] = '{-1, -1, -1};
  int     entry_offset        = 0;
  int     entry_reached       [string];

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_STATUS:      return "STATUS";
      ADDR_FRAME_COUNT: return "FRAME_COUNT";
      ADDR_PEAK_LO:     return "PEAK_LO";
      ADDR_PEAK_HI:     return "PEAK_HI";
      default:          return $sformatf("0x%03h", address);
    endcase
  endfunction

  // One detection window, or a refused one, whose record waits 40 to 260
  // cycles at the port. The focus register is read at every second
  // s_axil_aclk edge until 24 cycles after the offer, then STATUS,
  // FRAME_COUNT and both peak registers in turn until 24 cycles after the
  // record has left. The first trial of each receiver reads from the start,
  // and the later ones from shortly before the offer, in the phase that puts
  // a read at the due edge plus focus_offset. The offer follows the first
  // response beat, or the start of a refused window, by a fixed number of
  // cycles, while the time to the first beat varies by a few cycles from
  // trial to trial. With clear_done, DONE is cleared while the record waits.
  task automatic record_entry_trial(input int receiver, input int start_shift, input logic [11:0] focus,
                                    input int focus_offset, input bit clear_done, input int window);
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] expected;
    logic [63:0] old_record;
    logic [63:0] new_record;
    longint      start;
    longint      predicted;
    longint      offer;
    longint      entry;
    longint      due;
    longint      leave;
    longint      clear_edge;
    longint      at;
    longint      first_edge;
    longint      window_first;
    int          hold;
    int          offers;
    int          leaves;
    int          waited;
    int          started;
    bit          refused;
    bit          low_at_entry;
    bit          visible;
    bit          cleared;
    string       name;

    refused = (receiver == ENTRY_REFUSED);
    clear_status();
    expect_status_events(32'h0, "before a record entry trial");
    axil_read(ADDR_FRAME_COUNT, count_before);
    axil_read(ADDR_PEAK_LO, data);
    old_record[31:0] = data;
    axil_read(ADDR_PEAK_HI, data);
    old_record[63:32] = data;

    ready_mode     = (receiver == ENTRY_FALL) ? READY_FALL_BEFORE_RECORD : READY_HOLD_RECORD;
    record_release = 1'b0;
    read_log.delete();
    irq_after.delete();
    ready_before.delete();
    offers       = offer_edges.size();
    leaves       = leave_edges.size();
    clear_edge   = -1;
    edge_logging = 1'b1;

    axil_drive();
    core_edges(start_shift);
    start = cycle;
    if (refused) begin
      queue_refused(window);
    end else begin
      queue_window(window, 1'b0, 1'b1);
    end
    new_record = expected_beat(expect_queue[expect_queue.size() - 1], expect_frame[expect_frame.size() - 1],
                               response_length[expect_queue[expect_queue.size() - 1]] - 1);
    predicted = -1;
    started   = responses_started;

    fork
      begin
        if (entry_lead[receiver] >= 0) begin
          if (!refused) begin
            while (responses_started == started) begin
              core_drive();
            end
          end
          predicted = (refused ? start : beat_edge[0]) + entry_lead[receiver];
          wait_aclk(aclk_at_or_after(predicted - 1) + focus_offset - 66);
        end else begin
          axil_drive();
        end
        read_addresses = '{focus};
        reading        = 1'b1;
        read_stream();
      end
      begin
        waited = 0;
        while (offer_edges.size() == offers) begin
          core_drive();
          waited++;
          if (waited > 60000) begin
            fail("no peak record offered within 60000 cycles of a record entry trial");
          end
        end
        offer = offer_edges[offers];
        wait_edge(offer + 24);
        read_addresses = '{ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_PEAK_HI, ADDR_PEAK_LO};
        hold = $urandom_range(40, 260);
        if (clear_done) begin
          axil_write(ADDR_STATUS, STATUS_DONE);
          clear_edge = b_seen_cycle - 1;
        end
        wait_edge(offer + hold);
        record_release = 1'b1;
        while (leave_edges.size() == leaves) begin
          core_drive();
        end
        leave = leave_edges[leaves];
        wait_edge(leave + 24);
        reading = 1'b0;
      end
    join
    edge_logging   = 1'b0;
    record_release = 1'b0;
    ready_mode     = READY_ALWAYS;
    wait_record(expected_total, 1000);

    entry        = offer - 1;
    due          = aclk_at_or_after(entry);
    low_at_entry = !ready_before[entry];
    first_edge   = read_log[0].handshake;
    window_first = sent_first_cycle[sent_first_cycle.size() - 1];
    entry_lead[receiver]      = offer - (refused ? start : beat_edge[0]);
    entry_data_lead[receiver] = entry - last_data_edge;
    name = $sformatf("record offered at edge %0d, tready %b as it entered, due at %0d, left at %0d", offer,
                     !low_at_entry, due, leave);
    $display("record entry: %s, %s read first at %0d", name, register_name(focus), first_edge);
    dump_trial(entry - 8, due + 8);

    // Case reached
    check_count++;
    if (leave - offer < 40) begin
      fail($sformatf("record left %0d cycles after its offer, the trial needs it to wait (%s)", leave - offer, name));
    end
    if (receiver != ENTRY_FALL && !low_at_entry) begin
      fail($sformatf("tready high as the record entered, with a receiver that holds it low (%s)", name));
    end
    if (clear_done && (clear_edge <= due || clear_edge >= leave)) begin
      fail($sformatf("W1C of DONE at edge %0d, not while the record waits (%s)", clear_edge, name));
    end
    foreach (read_log[index]) begin
      at = read_log[index].handshake;
      if (at == due || at == due + 2) begin
        entry_offset = int'(at - due);
        entry_reached[$sformatf("%s read %0d after the due edge, tready %s at entry", register_name(read_log[index].address),
                                at - due, choose(low_at_entry, "low", "high"))] = 1;
      end
    end
    entry_reached[$sformatf("%s record, tready %s at entry, entry %s an s_axil_aclk edge", choose(refused, "refused", "valid"),
                            choose(low_at_entry, "low", "high"), choose(entry == due, "on", "off"))] = 1;

    // Reads
    foreach (read_log[index]) begin
      at      = read_log[index].handshake;
      data    = read_log[index].data;
      visible = (at >= due + 2);
      cleared = clear_edge >= 0 && at >= clear_edge + 2;
      check_count++;
      case (read_log[index].address)
        ADDR_STATUS: begin
          if (data[2] !== (visible && !cleared)) begin
            fail($sformatf("STATUS.DONE %b at a read at edge %0d (%s)", data[2], at, name));
          end
          if (data[0] !== !refused || data[5:4] !== 2'b00 || (!refused && data[3] !== 1'b0)) begin
            fail($sformatf("STATUS 0x%02h at a read at edge %0d (%s)", data[7:0], at, name));
          end
          if (refused && visible && data[3] !== 1'b1) begin
            fail($sformatf("STATUS.REFUSED clear at a read at edge %0d (%s)", at, name));
          end
          if (visible && data[1] !== 1'b0) begin
            fail($sformatf("STATUS.BUSY set at a read at edge %0d after the record entered (%s)", at, name));
          end
          if (at >= window_first + 8 && at <= entry && data[1] !== 1'b1) begin
            fail($sformatf("STATUS.BUSY clear at a read at edge %0d before the record entered (%s)", at, name));
          end
          if (irq_after[at] !== ((data & STATUS_EVENTS) != 0)) begin
            fail($sformatf("irq %b after edge %0d, at which STATUS read 0x%02h (%s)", irq_after[at], at, data[7:0],
                           name));
          end
        end
        ADDR_FRAME_COUNT: begin
          expected = count_before + 32'(at > offer);
          if (data !== expected) begin
            fail($sformatf("FRAME_COUNT %0d at a read at edge %0d, expected %0d (%s)", data, at, expected, name));
          end
        end
        ADDR_PEAK_LO: begin
          expected = visible ? new_record[31:0] : old_record[31:0];
          if (data !== expected) begin
            fail($sformatf("PEAK_LO 0x%08h at a read at edge %0d, expected 0x%08h (%s)", data, at, expected, name));
          end
        end
        default: begin
          expected = visible ? new_record[63:32] : old_record[63:32];
          if (data !== expected) begin
            fail($sformatf("PEAK_HI 0x%08h at a read at edge %0d, expected 0x%08h (%s)", data, at, expected, name));
          end
        end
      endcase
    end

    // irq from the due edge on, whatever tready does
    for (at = first_edge; at <= leave + 16; at++) begin
      check_count++;
      if (!refused || at >= due + 2) begin
        if (irq_after[at] !== (at >= due + 2 && !(clear_edge >= 0 && at >= clear_edge + 2))) begin
          fail($sformatf("irq %b after edge %0d (%s%s)", irq_after[at], at, name,
                         choose(clear_edge >= 0, $sformatf(", DONE cleared at %0d", clear_edge), "")));
        end
      end
    end
  endtask

  function automatic bit entry_case_reached(input string name);
    return entry_reached.exists(name);
  endfunction

  function automatic string entry_read_case(input logic [11:0] address, input int offset);
    return $sformatf("%s read %0d after the due edge, tready low at entry", register_name(address), offset);
  endfunction

  // Detection window 3 again while the template holds its first update,
  // then refused windows after a core reset. The hold receiver runs until
  // STATUS, FRAME_COUNT and PEAK_HI have each been read at the due edge and
  // at the next s_axil_aclk edge, and the entry has met both clk phases.
  task automatic record_entry_trials();
    logic [11:0] registers [3];
    logic [11:0] focus;
    int          offset;
    int          trials;
    bit          done;
    registers = '{ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_PEAK_HI};
    axil_write(ADDR_CTRL, CTRL_IRQ_EN);

    trials = 0;
    done   = 1'b0;
    while (!done) begin
      focus  = ADDR_STATUS;
      offset = 0;
      done   = 1'b1;
      for (int index = 2; index >= 0; index--) begin
        for (int side = 2; side >= 0; side -= 2) begin
          if (!entry_case_reached(entry_read_case(registers[index], side))) begin
            focus  = registers[index];
            offset = side;
            done   = 1'b0;
          end
        end
      end
      if (!entry_case_reached("valid record, tready low at entry, entry on an s_axil_aclk edge") ||
          !entry_case_reached("valid record, tready low at entry, entry off an s_axil_aclk edge")) begin
        done = 1'b0;
      end
      if (!done) begin
        if (trials == 10) begin
          check_entry_reached();
        end
        record_entry_trial(ENTRY_HOLD, trials % 2, focus, offset, trials % 2 == 0, 3);
        trials++;
      end
    end

    // tready falls once the last data beat has gone, then one cycle after
    // the entry that the first trial measured
    fall_delay = 0;
    record_entry_trial(ENTRY_FALL, 0, ADDR_STATUS, 0, 1'b0, 3);
    fall_delay = int'(entry_data_lead[ENTRY_FALL]);
    record_entry_trial(ENTRY_FALL, 1, ADDR_STATUS, 0, 1'b1, 3);

    core_reset();
    core_edges(8);
    record_entry_trial(ENTRY_REFUSED, 0, ADDR_STATUS, 0, 1'b0, 3);
    record_entry_trial(ENTRY_REFUSED, 1, ADDR_STATUS, 2 - entry_offset, 1'b0, 3);
    check_entry_reached();
  endtask

  task automatic check_entry_reached();
    string needed [$];
    needed = '{"valid record, tready low at entry, entry on an s_axil_aclk edge",
               "valid record, tready low at entry, entry off an s_axil_aclk edge",
               "refused record, tready low at entry, entry on an s_axil_aclk edge",
               "refused record, tready low at entry, entry off an s_axil_aclk edge"};
    foreach (needed[index]) begin
      check_count++;
      if (!entry_case_reached(needed[index])) begin
        fail({"record entry trials did not reach: ", needed[index]});
      end
    end
    for (int side = 0; side <= 2; side += 2) begin
      needed = '{entry_read_case(ADDR_STATUS, side), entry_read_case(ADDR_FRAME_COUNT, side),
                 entry_read_case(ADDR_PEAK_HI, side)};
      foreach (needed[index]) begin
        check_count++;
        if (!entry_case_reached(needed[index])) begin
          fail({"record entry trials did not reach: ", needed[index]});
        end
      end
    end
    check_count++;
    if (!entry_case_reached("valid record, tready high at entry, entry on an s_axil_aclk edge") &&
        !entry_case_reached("valid record, tready high at entry, entry off an s_axil_aclk edge")) begin
      fail("record entry trials did not reach a record that entered with tready high and then waited");
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  longint frame_cycles;
  longint peak_latency_cycles;

  task automatic measure_figures();
    int     detection;
    longint first_previous;
    frame_cycles        = 0;
    peak_latency_cycles = 0;
    detection           = 0;
    first_previous      = -1;
    for (int index = 0; index < sent_window.size(); index++) begin
      if (window_response[sent_window[index]] >= 0) begin
        if (first_previous >= 0 && sent_first_cycle[index] - first_previous > frame_cycles) begin
          frame_cycles = sent_first_cycle[index] - first_previous;
        end
        first_previous = sent_first_cycle[index];
        if (record_cycle[detection] - sent_last_cycle[index] > peak_latency_cycles) begin
          peak_latency_cycles = record_cycle[detection] - sent_last_cycle[index];
        end
        detection++;
      end
    end
  endtask

  task automatic run_workload();
    load_case("workload");
    watchdog_cycles = 200000;
    start_up();
    program_case_registers();
    run_case(0, window_count - 1);
    wait_streams(160000);
    measure_figures();
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE peak_latency_cycles %0d", peak_latency_cycles);
    if (frame_cycles > 44000) begin
      fail($sformatf("frame_cycles %0d over 44000", frame_cycles));
    end
    if (peak_latency_cycles > 14000) begin
      fail($sformatf("peak_latency_cycles %0d over 14000", peak_latency_cycles));
    end
    check_case_expects();
  endtask

  task automatic run_stalls(input int seed);
    load_case("workload");
    watchdog_cycles = 160000;
    void'($urandom(seed));
    ready_mode    = READY_RANDOM;
    ready_percent = $urandom_range(25, 60);
    gap_percent   = $urandom_range(10, 50);
    $display("stalls: seed %0d, tready %0d%%, input gaps %0d%%", seed, ready_percent, gap_percent);
    start_up();
    program_case_registers();
    queue_windows(0, 3);
    wait_streams(120000);
  endtask

  task automatic run_single_stalls();
    load_case("workload");
    watchdog_cycles = 200000;
    ready_periods = '{2, 3, 5};
    ready_mode    = READY_PERIODIC;
    start_up();
    program_case_registers();
    queue_windows(0, 5);
    wait_streams(160000);
  endtask

  task automatic run_wait_valid();
    load_case("refused");
    refused_record = response_beat[window_response[0]][0];
    load_case("workload");
    refused_response = response_count;
    response_beat[refused_response][0] = refused_record;
    response_length[refused_response]  = 1;
    watchdog_cycles = 400000;
    ready_mode = READY_AFTER_VALID_BEAT;
    start_up();
    program_case_registers();
    queue_windows(0, 2);
    wait_record(expected_total, 80000);
    ready_mode = READY_AFTER_VALID_PACKET;
    queue_window(3);
    wait_streams(80000);
    if (enabled("record_entry")) begin
      record_entry_trials();
    end
  endtask

  // The partial response ahead of each cut is checked too, so the positions
  // run from the record back to beat 0 and each recovery frame is checked up
  // to the next cut.
  task automatic run_reset_in_response();
    int positions [$];
    logic [31:0] data;
    load_case("workload");
    watchdog_cycles = 260000;
    void'($urandom(7));
    positions = '{256, 255, 128, 0, 1, 0};
    positions[3] = $urandom_range(2, 127);
    $display("reset_in_response: beats %0d %0d %0d %0d %0d %0d", positions[0], positions[1], positions[2],
             positions[3], positions[4], positions[5]);
    start_up();
    program_case_registers();
    foreach (positions[index]) begin
      hold_at_beat = positions[index];
      queue_window(0);
      queue_window(1);
      do begin
        core_sample();
      end while (!(m_axis_tvalid && !m_axis_tready && (active_response < 0 ? 0 : active_beat) == hold_at_beat));
      core_edges($urandom_range(2, 8));
      core_reset();
      hold_at_beat = -1;
      core_edges(16);
      axil_read(ADDR_STATUS, data);
      expect_equal("STATUS.TEMPLATE_VALID after a core reset", data & STATUS_TEMPLATE_VALID, 0);
    end
    queue_window(0);
    queue_window(1);
    wait_streams(60000);
  endtask

  // Access in the first cycle
  task automatic first_cycle_access(input logic [11:0] write_address, input logic [31:0] write_data,
                                    input logic [11:0] read_address, output logic [31:0] read_data);
    fork
      axil_write(write_address, write_data);
      axil_read(read_address, read_data);
    join
  endtask

  task automatic run_axil_after_reset();
    logic [31:0] data;
    longint      release_cycle;
    load_case("workload");
    watchdog_cycles = 80000;
    start_up();

    // Register reset alone
    axil_write(ADDR_LEARN_RATE, 32'h0000_1357);
    axil_write(ADDR_CTRL, CTRL_IRQ_EN);
    axil_drive();
    s_axil_aresetn = 1'b0;
    axil_edges(AXIL_RESET_CYCLES);
    s_axil_aresetn = 1'b1;
    release_cycle  = cycle;
    first_cycle_access(ADDR_LAMBDA, 32'h0000_0123, ADDR_LEARN_RATE, data);
    expect_equal("LEARN_RATE read in the first cycle after s_axil_aresetn", data, {16'h0, ETA_RESET});
    expect_equal("write taken in the first cycle after s_axil_aresetn", w_taken_cycle - release_cycle, 2);
    expect_register(ADDR_LAMBDA, 32'h0000_0123);
    expect_register(ADDR_CTRL, 32'h0);

    // Core reset alone
    axil_write(ADDR_LEARN_RATE, 32'h0000_2468);
    axil_write(ADDR_CTRL, CTRL_IRQ_EN);
    axil_drive();
    rst_n = 1'b0;
    drop_stream_state();
    axil_edges(CORE_RESET_CYCLES / 2);
    rst_n         = 1'b1;
    release_cycle = cycle;
    first_cycle_access(ADDR_CTRL, CTRL_INIT | CTRL_IRQ_EN, ADDR_LEARN_RATE, data);
    expect_equal("LEARN_RATE read in the first cycle after rst_n", data, 32'h0000_2468);
    expect_equal("write taken in the first cycle after rst_n", w_taken_cycle - release_cycle, 2);
    expect_register(ADDR_CTRL, CTRL_INIT | CTRL_IRQ_EN);
    expect_register(ADDR_STATUS, 32'h0, STATUS_TEMPLATE_VALID);

    // Both resets
    axil_drive();
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    drop_stream_state();
    axil_edges(AXIL_RESET_CYCLES);
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    release_cycle  = cycle;
    first_cycle_access(ADDR_KERNEL_WIDTH, 32'h0000_0456, ADDR_LEARN_RATE, data);
    expect_equal("LEARN_RATE read in the first cycle after both resets", data, {16'h0, ETA_RESET});
    expect_equal("write taken in the first cycle after both resets", w_taken_cycle - release_cycle, 2);
    expect_register(ADDR_KERNEL_WIDTH, 32'h0000_0456);
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_FRAME_COUNT, 32'h0);

    // Core reset with a window in its first cycle
    program_case_registers();
    fork
      core_reset();
      begin
        core_edges(2);
        queue_window(0);
        queue_window(1);
      end
    join
    release_cycle = cycle;
    wait_window_sent(windows_sent + 1, 20000);
    check_count++;
    if (sent_first_cycle[sent_first_cycle.size() - 1] - release_cycle > 4) begin
      fail("first beat presented after rst_n not taken within 4 cycles");
    end
    wait_streams(60000);
    expect_register(ADDR_FRAME_COUNT, 32'h1);
    expect_peak_registers(last_record);
  endtask

  // Reset values of the register side, and of the core side where the core
  // was reset too.
  task automatic expect_reset_values(input bit core, input bit registers);
    if (registers) begin
      expect_register(ADDR_CTRL, 32'h0);
      expect_register(ADDR_LEARN_RATE, {16'h0, ETA_RESET});
      expect_register(ADDR_LAMBDA, {16'h0, LAMBDA_RESET});
      expect_register(ADDR_KERNEL_WIDTH, {16'h0, KW_RESET});
      expect_register(ADDR_ECC_INJECT, 32'h0);
    end
    if (core) begin
      expect_register(ADDR_STATUS, 32'h0, STATUS_TEMPLATE_VALID);
      expect_register(ADDR_PEAK_LO, 32'h0);
      expect_register(ADDR_PEAK_HI, 32'h0);
      expect_register(ADDR_FRAME_COUNT, 32'h0);
      expect_register(ADDR_ECC_CORRECTED, 32'h0);
      expect_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
      expect_register(ADDR_REFUSED_COUNT, 32'h0);
    end
    expect_status_events(32'h0, "after reset");
  endtask

  task automatic expect_no_false_event(input string when);
    core_edges(48);
    expect_status_events(32'h0, when);
    check_count++;
    if (irq !== 1'b0) begin
      fail($sformatf("irq high %s", when));
    end
  endtask

  // Kind 0 is rst_n alone, 1 s_axil_aresetn alone and 2 both together.
  task automatic reset_of_kind(input int kind);
    case (kind)
      0:       core_reset();
      1:       axil_reset();
      default: both_reset(0);
    endcase
  endtask

  task automatic queue_refused(input int window);
    fetch_item_t item;
    item.window          = window;
    item.after_responses = 0;
    item.framing_beats   = 0;
    fetch_queue.push_back(item);
    frames_since_reset++;
    expect_queue.push_back(refused_response);
    expect_frame.push_back(refused_record[63:48] - 1 + frames_since_reset);
    expected_total++;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int          sent;
    int          offset;
    longint      taken;
    string       name;
    bit          done_before;
    bit          done_now;
    logic [31:0] count_before;
    logic [31:0] count_after;
    load_case("refused");
    refused_record = response_beat[window_response[0]][0];
    load_case("workload");
    refused_response = response_count;
    response_beat[refused_response][0] = refused_record;
    response_length[refused_response]  = 1;
    watchdog_cycles = 300000;
    void'($urandom(11));
    start_up();

    // Both resets in mid-traffic from a random state
    axil_write(ADDR_LEARN_RATE, $urandom);
    axil_write(ADDR_LAMBDA, $urandom);
    axil_write(ADDR_KERNEL_WIDTH, $urandom);
    axil_write(ADDR_ECC_INJECT, $urandom | 32'h1);
    axil_write(ADDR_CTRL, $urandom);
    gap_percent = 30;
    queue_window(0);
    core_edges($urandom_range(600, 4000));
    fork
      axil_write(ADDR_LAMBDA, $urandom);
    join_none
    axil_edges(1);
    offset = $urandom_range(0, 6) - 3;
    $display("resets: both in mid-window, rst_n %0d cycles after s_axil_aresetn", offset);
    both_reset(offset);
    gap_percent = 0;
    core_edges(8);
    expect_reset_values(1'b1, 1'b1);
    expect_no_false_event("after both resets");
    program_case_registers();
    axil_write(ADDR_CTRL, CTRL_IRQ_EN);
    queue_window(0);
    queue_window(1);
    wait_record(expected_total);

    // Register reset alone while the core computes
    sent = windows_sent;
    queue_window(2);
    queue_window(3);
    wait_window_sent(sent + 2, 40000);
    core_edges(600);
    fork
      axil_read(ADDR_STATUS, data);
    join_none
    axil_edges(1);
    axil_reset();
    core_edges(8);
    expect_reset_values(1'b0, 1'b1);
    expect_register(ADDR_STATUS, STATUS_TEMPLATE_VALID, STATUS_TEMPLATE_VALID);
    wait_record(expected_total, 30000);
    core_edges(16);
    expect_status_events(STATUS_DONE, "after a record that left after s_axil_aresetn");
    program_case_registers();
    axil_write(ADDR_CTRL, CTRL_IRQ_EN);

    // Core reset alone in mid-window
    clear_status();
    sent = windows_sent;
    queue_window(4);
    queue_window(5);
    wait_window_sent(sent + 1, 40000);
    core_edges($urandom_range(1000, 6000));
    core_reset();
    core_edges(8);
    expect_reset_values(1'b1, 1'b0);
    expect_register(ADDR_LEARN_RATE, case_register(ADDR_LEARN_RATE, {16'h0, ETA_RESET}));
    expect_register(ADDR_KERNEL_WIDTH, case_register(ADDR_KERNEL_WIDTH, {16'h0, KW_RESET}));
    expect_register(ADDR_CTRL, CTRL_IRQ_EN);
    expect_no_false_event("after rst_n alone");

    // INIT request cut by each reset at each cycle
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 6; delay++) begin
        taken = w_taken_cycle;
        fork
          axil_write(ADDR_CTRL, CTRL_INIT | CTRL_IRQ_EN);
          begin
            while (w_taken_cycle == taken) begin
              core_drive();
            end
            core_edges(delay);
            reset_of_kind(kind);
          end
        join
        core_edges(8);
        expect_register(ADDR_CTRL, kind == 0 ? CTRL_IRQ_EN : 32'h0);
        expect_no_false_event($sformatf("after reset kind %0d at %0d cycles into an INIT request", kind, delay));
        axil_write(ADDR_CTRL, CTRL_IRQ_EN);
      end
    end

    // ECC injection cut by each reset at each cycle
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 4; delay++) begin
        taken = w_taken_cycle;
        fork
          axil_write(ADDR_ECC_INJECT, 32'h0000_2601);
          begin
            while (w_taken_cycle == taken) begin
              core_drive();
            end
            core_edges(delay);
            reset_of_kind(kind);
          end
        join
        core_edges(8);
        expect_register(ADDR_ECC_INJECT, kind == 0 ? 32'h0000_2600 : 32'h0);
        axil_write(ADDR_CTRL, CTRL_IRQ_EN);
        expect_no_false_event($sformatf("after reset kind %0d at %0d cycles into an ECC injection", kind, delay));
      end
    end

    // Counter clear cut by a register reset, which may or may not clear
    for (int delay = 0; delay < 4; delay++) begin
      queue_refused(1);
      wait_record(expected_total, 30000);
      core_edges(16);
      axil_read(ADDR_REFUSED_COUNT, count_before);
      taken = w_taken_cycle;
      fork
        axil_write(ADDR_REFUSED_COUNT, 32'h0);
        begin
          while (w_taken_cycle == taken) begin
            core_drive();
          end
          core_edges(delay);
          axil_reset();
        end
      join
      core_edges(8);
      axil_read(ADDR_REFUSED_COUNT, count_after);
      check_count++;
      if (count_before == 0 || (count_after != 0 && count_after != count_before)) begin
        fail($sformatf("REFUSED_COUNT %0d after a clear cut %0d cycles in, %0d before it", count_after, delay,
                       count_before));
      end
      axil_write(ADDR_CTRL, CTRL_IRQ_EN);
      expect_no_false_event($sformatf("after a counter clear cut %0d cycles in", delay));
      expect_register(ADDR_REFUSED_COUNT, count_after);
    end

    // DONE event cut by each reset at each cycle
    for (int kind = 0; kind < 3; kind++) begin
      done_before = 1'b0;
      for (int delay = 0; delay < (kind == 0 ? 4 : 3); delay += (kind == 0 ? 1 : 2)) begin
        clear_status();
        expect_status_events(32'h0, "before a refused window");
        queue_refused(1);
        wait_record(expected_total, 30000);
        core_edges(delay);
        reset_of_kind(kind);
        core_edges(16);
        axil_read(ADDR_STATUS, data);
        name = $sformatf("reset kind %0d at %0d cycles after a record", kind, delay);
        done_now = data[2];
        if (kind == 0) begin
          // The event either crossed before the reset or was lost with it,
          // and a later reset can only find it crossed.
          if (done_before && !done_now) begin
            fail({"DONE lost by a later core reset than one that kept it, ", name});
          end
          done_before = done_now;
        end else begin
          expect_equal({"STATUS events after ", name}, data & STATUS_EVENTS, 32'h0);
        end
        clear_status();
        axil_write(ADDR_CTRL, CTRL_IRQ_EN);
        expect_no_false_event({"after ", name});
      end
    end

    // Recovery
    program_case_registers();
    queue_window(0);
    queue_window(1);
    wait_streams(60000);
    expect_register(ADDR_FRAME_COUNT, {16'h0, last_record[63:48]});
  endtask

  task automatic run_refused();
    logic [31:0] data;
    load_case("refused");
    watchdog_cycles = 240000;
    start_up();
    program_case_registers();
    axil_write(ADDR_CTRL, CTRL_IRQ_EN);
    expect_irq(1'b0, "before the refused window");
    run_case(0, 0);
    wait_streams(30000);
    check_count++;
    if (last_record[32] !== 1'b0 || response_length[window_response[0]] != 1) begin
      fail("first detection window was not refused");
    end
    axil_read(ADDR_STATUS, data);
    expect_equal("STATUS after the refused window", data & (STATUS_EVENTS | STATUS_TEMPLATE_VALID),
                 STATUS_DONE | STATUS_REFUSED);
    expect_register(ADDR_REFUSED_COUNT, 32'h1);
    expect_register(ADDR_FRAME_COUNT, 32'h1);
    expect_peak_registers(last_record);
    expect_irq(1'b1, "after the refused window");

    // Initialisation and a frame
    run_case(1, window_count - 1);
    wait_streams(100000);
    check_case_expects();
    expect_register(ADDR_CTRL, CTRL_IRQ_EN);

    // Status and counter clears
    axil_write(ADDR_STATUS, STATUS_DONE);
    expect_irq(1'b1, "with REFUSED still set");
    axil_write(ADDR_STATUS, STATUS_REFUSED);
    expect_status_events(32'h0, "after W1C of DONE and REFUSED");
    expect_irq(1'b0, "after W1C of DONE and REFUSED");
    axil_write(ADDR_REFUSED_COUNT, 32'h0, 4'b0000);
    expect_register(ADDR_REFUSED_COUNT, 32'h1);
    axil_write(ADDR_REFUSED_COUNT, 32'h0);
    expect_register(ADDR_REFUSED_COUNT, 32'h0);
    expect_register(ADDR_STATUS, STATUS_TEMPLATE_VALID);
    if (enabled("init_request")) begin
      init_request_test();
    end
  endtask

  // The template now holds windows 0 and 2 of the workload case, which the
  // refused case shares. An INIT request is taken by the first of two
  // detection windows, and the training window that follows must initialise,
  // so that detection window 1 answers as after window 0 alone.
  task automatic init_request_test();
    load_case("workload");
    axil_write(ADDR_CTRL, CTRL_INIT | CTRL_IRQ_EN);
    expect_register(ADDR_CTRL, CTRL_INIT | CTRL_IRQ_EN);
    queue_window(3, 1'b1, 1'b1);
    wait_record(expected_total, 40000);
    expect_register(ADDR_CTRL, CTRL_IRQ_EN);
    queue_window(3, 1'b1, 1'b1);
    wait_record(expected_total, 40000);
    expect_register(ADDR_CTRL, CTRL_IRQ_EN);
    queue_window(0, 1'b1, 1'b1);
    queue_window(1, 1'b1, 1'b1);
    wait_streams(60000);
    expect_register(ADDR_CTRL, CTRL_IRQ_EN);
    expect_register(ADDR_STATUS, STATUS_TEMPLATE_VALID, STATUS_TEMPLATE_VALID);
  endtask

  task automatic run_secded();
    logic [31:0] data;
    load_case("secded");
    watchdog_cycles = 500000;
    start_up();
    program_case_registers();
    axil_write(ADDR_CTRL, CTRL_IRQ_EN);

    // Single error written by the first update, read by the next detection
    run_case(0, 3);
    wait_record(expected_total, 100000);
    expect_register(ADDR_ECC_CORRECTED, 32'h1);
    expect_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
    expect_register(ADDR_ECC_INJECT, 32'h0000_0500);
    expect_status_events(STATUS_DONE, "after the corrected frame");

    // Double error written by the second update
    run_case(4, 5);
    wait_record(expected_total, 60000);
    expect_register(ADDR_ECC_CORRECTED, 32'h2);
    expect_register(ADDR_ECC_UNCORRECTABLE, 32'h1);
    expect_status_events(STATUS_DONE | STATUS_UNCORRECTABLE, "after the uncorrectable frame");
    expect_irq(1'b1, "with UNCORRECTABLE set");
    run_case(6, window_count - 1);
    wait_streams(30000);
    check_case_expects();

    // Counter clears
    axil_write(ADDR_ECC_CORRECTED, 32'h0);
    axil_write(ADDR_ECC_UNCORRECTABLE, 32'h0, 4'b1000);
    expect_register(ADDR_ECC_CORRECTED, 32'h0);
    expect_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
    axil_write(ADDR_STATUS, STATUS_UNCORRECTABLE | STATUS_DONE);
    expect_irq(1'b0, "after W1C of UNCORRECTABLE");

    // Windows 0 to 4 again after a core reset, so that detection window 5
    // meets the double error in every trial
    if (enabled("irq_edge") || enabled("w1c_edge")) begin
      core_reset();
      core_edges(8);
      axil_write(ADDR_CTRL, CTRL_IRQ_EN);
      run_case(0, 4);
      wait_streams(100000);
      wait_not_busy();
      status_event_trials(KIND_UNCORRECTABLE);
    end
  endtask

  // Timed actions run in their listed order. An action that finds its
  // moment already past fails, because the frame that the case gives it
  // would then be wrong.
  task automatic run_timed_actions();
    longint due;
    foreach (case_timed[number]) begin
      if (case_timed[number].after_last) begin
        wait_window_sent(case_timed[number].window + 1, 80000);
        due = sent_last_cycle[case_timed[number].window] + case_timed[number].count;
        if (cycle > due + 200) begin
          fail($sformatf("timed action %0d is %0d cycles late", number, cycle - due));
        end
        while (cycle < due) begin
          core_drive();
        end
      end else begin
        while (!(fetch_busy && fetch_window == case_timed[number].window && fetch_beat >= case_timed[number].count)) begin
          if (windows_sent > case_timed[number].window) begin
            fail($sformatf("timed action %0d: window %0d ended before beat %0d", number,
                           case_timed[number].window, case_timed[number].count));
          end
          core_drive();
        end
      end
      case (case_timed[number].action)
        "write": begin
          axil_write(case_timed[number].address, case_timed[number].value, case_timed[number].mask[3:0]);
        end
        "read": begin
          expect_register(case_timed[number].address, case_timed[number].value, case_timed[number].mask);
        end
        "axil_reset": begin
          axil_reset();
        end
        default: begin
          fail({"unknown timed action ", case_timed[number].action});
        end
      endcase
    end
  endtask

  task automatic run_params();
    load_case("params");
    watchdog_cycles = 260000;
    start_up();
    program_case_registers();
    queue_windows(0, window_count - 1);
    run_timed_actions();
    wait_streams(100000);
    check_case_expects();
  endtask

  // A misplaced tlast queued at an s_axil_aclk edge sets FRAMING at the same
  // edge in every trial, and irq rises one s_axil_aclk cycle after it. The
  // offset is the first sample that sees irq high, counted from that edge.
  task automatic framing_irq_offset(output longint offset);
    longint start;
    axil_drive();
    start = cycle;
    queue_framing_error(1);
    do begin
      axil_sample();
    end while (!irq && cycle - start < 400);
    offset = cycle - start;
    if (!irq) begin
      fail("no irq from a misplaced tlast");
    end
    axil_drive();
    wait_streams(1000);
    clear_status();
    expect_irq(1'b0, "after W1C of FRAMING");
  endtask

  // The write is presented so that the edge that performs it lies shift
  // s_axil_aclk edges after the edge that sets FRAMING. The burst is held
  // back where the write must start first.
  task automatic framing_clear_trial(input longint offset, input int shift, output bit kept);
    longint      start;
    longint      lead;
    logic [31:0] data;
    lead = offset - 7 + 2 * shift;
    axil_drive();
    start = (lead < 0) ? cycle - lead : cycle;
    fork
      begin
        axil_edges((lead < 0) ? int'(-lead / 2) : 0);
        queue_framing_error(1);
      end
      begin
        axil_edges((lead > 0) ? int'(lead / 2) : 0);
        axil_write(ADDR_STATUS, STATUS_FRAMING);
      end
    join
    check_count++;
    if (b_seen_cycle != start + offset - 2 + 2 * shift) begin
      fail($sformatf("W1C of FRAMING performed %0d cycles off its aim", b_seen_cycle - (start + offset - 2 + 2 * shift)));
    end
    wait_streams(1000);
    core_edges(16);
    axil_read(ADDR_STATUS, data);
    kept = data[5];
    clear_status();
    expect_irq(1'b0, "after a W1C trial");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    longint      irq_offset;
    bit          kept;
    watchdog_cycles = 160000;
    start_up();

    // Reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_LEARN_RATE, {16'h0, ETA_RESET});
    expect_register(ADDR_LAMBDA, {16'h0, LAMBDA_RESET});
    expect_register(ADDR_KERNEL_WIDTH, {16'h0, KW_RESET});
    expect_register(ADDR_PEAK_LO, 32'h0);
    expect_register(ADDR_PEAK_HI, 32'h0);
    expect_register(ADDR_FRAME_COUNT, 32'h0);
    expect_register(ADDR_ECC_CORRECTED, 32'h0);
    expect_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
    expect_register(ADDR_REFUSED_COUNT, 32'h0);
    expect_register(ADDR_ECC_INJECT, 32'h0);
    expect_irq(1'b0, "after reset");

    // Read and write
    axil_write(ADDR_LEARN_RATE, 32'hFFFF_FFFF);
    expect_register(ADDR_LEARN_RATE, 32'h0000_FFFF);
    axil_write(ADDR_LAMBDA, 32'h8765_4321);
    expect_register(ADDR_LAMBDA, 32'h0000_4321);
    axil_write(ADDR_KERNEL_WIDTH, 32'h5A5A_A5A5);
    expect_register(ADDR_KERNEL_WIDTH, 32'h0000_A5A5);
    axil_write(ADDR_ECC_INJECT, 32'hFFFF_E6FE);
    expect_register(ADDR_ECC_INJECT, 32'h0000_2602);
    axil_write(ADDR_ECC_INJECT, 32'h0000_1900);
    expect_register(ADDR_ECC_INJECT, 32'h0000_1900);
    axil_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, CTRL_IRQ_EN);
    axil_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0);

    // Read-only registers ignore writes
    axil_write(ADDR_ID, 32'h0);
    axil_write(ADDR_PEAK_LO, 32'hFFFF_FFFF);
    axil_write(ADDR_PEAK_HI, 32'hFFFF_FFFF);
    axil_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    axil_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_PEAK_LO, 32'h0);
    expect_register(ADDR_PEAK_HI, 32'h0);
    expect_register(ADDR_FRAME_COUNT, 32'h0);
    expect_register(ADDR_STATUS, 32'h0);

    // Unmapped addresses and decoding
    axil_write(ADDR_LEARN_RATE, 32'h0000_1234);
    axil_write(12'h00C, 32'hFFFF_FFFF);
    axil_write(12'h01C, 32'hFFFF_FFFF);
    axil_write(12'h02C, 32'hFFFF_FFFF);
    axil_write(12'h050, 32'hFFFF_FFFF);
    axil_write(12'h410, 32'hFFFF_FFFF);
    axil_write(12'h810, 32'hFFFF_FFFF);
    axil_write(12'hFFC, 32'hFFFF_FFFF);
    expect_register(12'h00C, 32'h0);
    expect_register(12'h01C, 32'h0);
    expect_register(12'h02C, 32'h0);
    expect_register(12'h040, 32'h0);
    expect_register(12'h050, 32'h0);
    expect_register(12'h410, 32'h0);
    expect_register(12'h810, 32'h0);
    expect_register(12'hFFC, 32'h0);
    expect_register(ADDR_LEARN_RATE, 32'h0000_1234);
    expect_register(ADDR_LAMBDA, 32'h0000_4321);
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(12'h013, 32'h0000_1234);
    axil_write(12'h016, 32'h0000_0777);
    expect_register(ADDR_LAMBDA, 32'h0000_0777);

    // Byte strobes
    axil_write(ADDR_LEARN_RATE, 32'h0000_ABCD, 4'b0001);
    expect_register(ADDR_LEARN_RATE, 32'h0000_12CD);
    axil_write(ADDR_LEARN_RATE, 32'h0000_5600, 4'b0010);
    expect_register(ADDR_LEARN_RATE, 32'h0000_56CD);
    axil_write(ADDR_LEARN_RATE, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_LEARN_RATE, 32'h0000_56CD);
    axil_write(ADDR_LEARN_RATE, 32'hFFFF_0000, 4'b1100);
    expect_register(ADDR_LEARN_RATE, 32'h0000_56CD);
    axil_write(ADDR_ECC_INJECT, 32'h0000_0500, 4'b0010);
    expect_register(ADDR_ECC_INJECT, 32'h0000_0500);
    axil_write(ADDR_ECC_INJECT, 32'h0000_3F02, 4'b0001);
    expect_register(ADDR_ECC_INJECT, 32'h0000_0502);
    axil_write(ADDR_CTRL, CTRL_IRQ_EN, 4'b0000);
    expect_register(ADDR_CTRL, 32'h0);
    axil_write(ADDR_LAMBDA, 32'h0000_1234);
    axil_write(ADDR_LAMBDA, 32'h0000_56AB, 4'b0010);
    expect_register(ADDR_LAMBDA, 32'h0000_5634);
    axil_write(ADDR_LAMBDA, 32'h0000_CDEF, 4'b0001);
    expect_register(ADDR_LAMBDA, 32'h0000_56EF);
    axil_write(ADDR_KERNEL_WIDTH, 32'h0000_9876);
    axil_write(ADDR_KERNEL_WIDTH, 32'h0000_5A10, 4'b0010);
    expect_register(ADDR_KERNEL_WIDTH, 32'h0000_5A76);
    axil_write(ADDR_KERNEL_WIDTH, 32'h0000_BCDE, 4'b0001);
    expect_register(ADDR_KERNEL_WIDTH, 32'h0000_5ADE);

    // Address and data in either order
    axil_write(ADDR_KERNEL_WIDTH, 32'h0000_1111, 4'hF, 1, 3);
    expect_register(ADDR_KERNEL_WIDTH, 32'h0000_1111);
    axil_write(ADDR_KERNEL_WIDTH, 32'h0000_2222, 4'hF, 2, 3);
    expect_register(ADDR_KERNEL_WIDTH, 32'h0000_2222);
    axil_write(ADDR_KERNEL_WIDTH, 32'h0000_3333, 4'hF, 1, 1);
    expect_register(ADDR_KERNEL_WIDTH, 32'h0000_3333);
    axil_write(ADDR_KERNEL_WIDTH, 32'h0000_4444, 4'hF, 2, 1);
    expect_register(ADDR_KERNEL_WIDTH, 32'h0000_4444);

    // Read and write of one register in one cycle
    axil_drive();
    fork
      axil_write(ADDR_KERNEL_WIDTH, 32'h0000_5555);
      axil_read(ADDR_KERNEL_WIDTH, old_value);
    join
    expect_equal("read beside a write of KERNEL_WIDTH", old_value, 32'h0000_4444);
    expect_register(ADDR_KERNEL_WIDTH, 32'h0000_5555);

    // INIT request held until a core reset
    axil_write(ADDR_CTRL, CTRL_INIT);
    expect_register(ADDR_CTRL, CTRL_INIT);
    axil_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, CTRL_INIT);
    axil_write(ADDR_CTRL, CTRL_INIT | CTRL_IRQ_EN);
    axil_write(ADDR_CTRL, CTRL_INIT);
    expect_register(ADDR_CTRL, CTRL_INIT);
    axil_write(ADDR_ECC_INJECT, 32'h0000_0301);
    expect_register(ADDR_ECC_INJECT, 32'h0000_0301);
    axil_write(ADDR_ECC_INJECT, 32'h0000_0703);
    expect_register(ADDR_ECC_INJECT, 32'h0000_0703);
    axil_write(ADDR_ECC_INJECT, 32'h0000_0702);
    expect_register(ADDR_ECC_INJECT, 32'h0000_0703);
    axil_write(ADDR_CTRL, CTRL_INIT | CTRL_IRQ_EN);
    core_reset();
    core_edges(8);
    expect_register(ADDR_CTRL, CTRL_IRQ_EN);
    expect_register(ADDR_ECC_INJECT, 32'h0000_0702);
    expect_register(ADDR_KERNEL_WIDTH, 32'h0000_5555);

    // Framing error, W1C and irq
    axil_write(ADDR_CTRL, 32'h0);
    queue_framing_error(1);
    wait_streams(1000);
    core_edges(16);
    expect_status_events(STATUS_FRAMING, "after a misplaced tlast");
    expect_irq(1'b0, "with IRQ_EN clear");
    axil_write(ADDR_CTRL, CTRL_IRQ_EN);
    expect_irq(1'b1, "with FRAMING set");
    axil_write(ADDR_STATUS, 32'h0);
    axil_write(ADDR_STATUS, STATUS_FRAMING, 4'b0000);
    expect_status_events(STATUS_FRAMING, "after writes of 0");
    axil_write(ADDR_STATUS, STATUS_FRAMING);
    check_count++;
    if (irq_at_b !== 1'b1) begin
      fail("irq fell at the edge that cleared FRAMING, one s_axil_aclk cycle early");
    end
    core_sample();
    if (irq !== 1'b0) begin
      fail("irq still high one s_axil_aclk cycle after the edge that cleared FRAMING");
    end
    axil_drive();
    expect_status_events(32'h0, "after W1C of FRAMING");
    expect_irq(1'b0, "after W1C of FRAMING");

    // W1C at the edge that sets FRAMING
    framing_irq_offset(irq_offset);
    for (int shift = -1; shift <= 1; shift++) begin
      framing_clear_trial(irq_offset, shift, kept);
      check_count++;
      if (kept !== (shift <= 0)) begin
        fail($sformatf("FRAMING %s by a W1C %0d s_axil_aclk edges from its event", kept ? "kept" : "cleared",
                       shift));
      end
    end

    // Refused window, which also ends the partial window
    load_case("refused");
    queue_window(0);
    wait_streams(30000);
    core_edges(16);
    expect_status_events(STATUS_DONE | STATUS_REFUSED | STATUS_FRAMING, "after the refused window");
    expect_irq(1'b1, "after the refused window");
    expect_register(ADDR_REFUSED_COUNT, 32'h1);
    expect_register(ADDR_FRAME_COUNT, {16'h0, last_record[63:48]});
    expect_peak_registers(last_record);
    axil_write(ADDR_STATUS, STATUS_DONE);
    expect_status_events(STATUS_REFUSED | STATUS_FRAMING, "after W1C of DONE");
    axil_write(ADDR_STATUS, STATUS_FRAMING | STATUS_BUSY | STATUS_TEMPLATE_VALID);
    expect_status_events(STATUS_REFUSED, "after W1C of FRAMING");
    expect_irq(1'b1, "with REFUSED set");
    axil_write(ADDR_CTRL, 32'h0);
    expect_irq(1'b0, "with IRQ_EN clear");
    axil_write(ADDR_CTRL, CTRL_IRQ_EN);
    expect_irq(1'b1, "with IRQ_EN set again");
    axil_write(ADDR_STATUS, STATUS_REFUSED);
    expect_status_events(32'h0, "after W1C of REFUSED");
    expect_irq(1'b0, "with no event");

    // Counters clear on any write
    axil_write(ADDR_REFUSED_COUNT, 32'h0000_0000, 4'b0001);
    expect_register(ADDR_REFUSED_COUNT, 32'h0);
    axil_write(ADDR_ECC_CORRECTED, 32'h1234_5678);
    axil_write(ADDR_ECC_UNCORRECTABLE, 32'h1234_5678);
    expect_register(ADDR_ECC_CORRECTED, 32'h0);
    expect_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
    expect_register(ADDR_FRAME_COUNT, {16'h0, last_record[63:48]});

    // Status bits against irq and W1C
    if (enabled("irq_edge") || enabled("w1c_edge")) begin
      refused_record   = response_beat[window_response[0]][0];
      refused_response = window_response[0];
      status_event_trials(KIND_REFUSED);
      status_event_trials(KIND_FRAMING);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("skip=%s", skip_tests));
    verbose = $test$plusargs("verbose");
    case (test)
      "workload":          run_workload();
      "stalls":            run_stalls(seed);
      "single_stalls":     run_single_stalls();
      "wait_valid":        run_wait_valid();
      "resets":            run_resets();
      "reset_in_response": run_reset_in_response();
      "axil_after_reset":  run_axil_after_reset();
      "secded":            run_secded();
      "refused":           run_refused();
      "registers":         run_registers();
      "params":            run_params();
      default:             fail({"unknown test ", test});
    endcase
    core_edges(4);
    if (!failed) begin
      if (check_count == 0) begin
        fail("no check ran");
      end
      $display("%s: %0d checks, %0d responses, %0d cycles", test, check_count, responses_done, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
