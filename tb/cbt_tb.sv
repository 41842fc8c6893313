// Self-checking testbench of cbt, one run per case in tests/cases
module cbt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW = 2048;
  localparam int SAMPLE_DEPTH = 65536;
  localparam int COMMAND_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 4096;
  localparam int INITIAL_RESET_CYCLES = 12;
  localparam int LONG_STALL_CYCLES = 30000;
  localparam int PROGRESS_LIMIT = 100000;
  localparam int RUN_LIMIT = 2000000;
  localparam int IDLE_POLL_LIMIT = 400000;
  localparam int SWEEP_OFFSETS = 24;
  localparam int COLLISION_FIRST = -2;
  localparam int COLLISION_LAST = 2;
  localparam int COLLISION_OFFSETS = COLLISION_LAST - COLLISION_FIRST + 1;
  localparam longint REG_HALF_PS = 20000;
  localparam logic [63:0] FILLER_WORD = 64'h5a5a_a5a5_5a5a_a5a5;

  // Command opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_WAIT_DISP = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_PORT_RESET = 8'h07;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h08;
  localparam logic [7:0] OP_HOLD_DISP = 8'h09;
  localparam logic [7:0] OP_RELEASE_DISP = 8'h0A;
  localparam logic [7:0] OP_POLL_SEND = 8'h0B;

  // Registers used by the bench itself
  localparam logic [7:0] CAPABILITY = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] WINDOW_START = 8'h02;
  localparam logic [7:0] CENTRE = 8'h03;
  localparam logic [7:0] GAIN = 8'h04;
  localparam logic [7:0] THRESHOLD = 8'h05;
  localparam logic [7:0] BB_LAG = 8'h06;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] CENTRE_USED = 8'h09;
  localparam logic [7:0] CENTRE_TRACKED = 8'h0A;
  localparam logic [7:0] LOST_COUNT = 8'h0C;
  localparam logic [7:0] PING_COUNT = 8'h0D;
  localparam logic [31:0] GAIN_RESET = 32'h0008_0000;

  // DUT ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [63:0] smp_data = '0;
  logic        smp_ready;
  logic        disp_valid;
  logic [31:0] disp_data;
  logic [1:0]  disp_beam;
  logic        disp_fault;
  logic        disp_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  cbt dut (.*);

  // Run setup
  string test_name;
  real period_ns;
  real clk_stretch = 1.0;
  real reg_phase_ns;
  int seed = 0;
  bit stalls = 1'b0;

  // Case files
  logic [67:0] sample_memory [SAMPLE_DEPTH];
  logic [95:0] command_memory [COMMAND_DEPTH];
  logic [35:0] expect_memory [EXPECT_DEPTH];
  int sample_total = 0;
  int expect_total = 0;

  // Progress
  int cycle = 0;
  int last_progress = 0;
  int command_index = -1;
  int send_limit = 0;
  int sent = 0;
  int words_received = 0;
  int reads_checked = 0;
  bit monitor_on = 1'b0;
  bit port_monitor_on = 1'b0;

  // Handshake state
  bit offer_taken = 1'b1;
  logic [34:0] display_word;
  logic [34:0] held_word = '0;
  bit display_held = 1'b0;
  bit access_open = 1'b0;
  bit ack_before = 1'b0;

  assign display_word = {disp_fault, disp_beam, disp_data};

  // Core reset sequencer, owned by the sample driver
  // Both resets start high and fall a few cycles later. A reset net that starts low never has a falling
  // edge in a two-state simulator, so flops on a gated clock would keep their initial value.
  typedef enum logic {RESET_RUN, RESET_LOW} reset_state_t;
  reset_state_t reset_state = RESET_RUN;
  bit reset_go = 1'b1;
  int reset_wait = 4;
  int reset_low = INITIAL_RESET_CYCLES;
  int reset_edges = 0;
  int release_edges = 6;
  bit filler_due = 1'b0;
  bit filler_offered = 1'b0;

  // Window tracking for the figures
  bit window_open = 1'b0;
  bit have_previous = 1'b0;
  int window_words = 0;
  int window_first_cycle = 0;
  int windows_closed = 0;
  int second_window_cycle = 0;
  int pings_searched = 0;
  int close_cycles[$];
  int last_ready_low = -1;
  int last_display_cycle = 0;
  int worst_latency = 0;
  bit latency_seen = 1'b0;

  // Stall pattern
  bit seeded = 1'b0;
  bit long_stall_done = 1'b0;
  int long_stall_left = 0;
  int windows_before_stall = 0;

  // Directed hold of disp_ready
  bit display_hold = 1'b0;
  int hold_valid_cycles = 0;
  int hold_cycles = 0;

  // Register port results
  logic [31:0] capability = '0;
  int lanes = 0;
  int passes = 0;

  // Collision sweeps
  typedef enum int {CALIBRATE, COPY_READ, COPY_WRITE, TRACK_READ, TRACK_WRITE} probe_t;
  longint clk_half_ps;
  int zero_base = 0;
  int hold_index = -1;
  int hold_until = 0;
  int held_accept_cycle = -1;
  bit display_free = 1'b0;
  int free_words = 0;
  int first_word_cycle = 0;
  int update_lead = 0;
  logic [31:0] track_delta = '0;
  logic [31:0] last_used = '0;
  int port_reset_edges = 0;
  bit take_watch = 1'b0;
  logic [31:0] take_pattern = '0;
  int take_acks = 0;
  logic [31:0] next_centre = 32'd1000;
  bit centre_pending = 1'b0;
  logic [31:0] pending_centre = '0;
  int sweep_pings = 0;

  // STATUS poll
  bit poll_on = 1'b0;
  longint last_ack_ps = 0;
  longint window_end_ps[$];
  longint last_word_ps[$];
  longint poll_request_ps[$];
  longint poll_ack_ps[$];
  logic [31:0] poll_value[$];

  function automatic void fail(string reason);
    $display("cycle %0d, command %0d: %s", cycle, command_index, reason);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic int name_hash(string text);
    int hash = 0;
    for (int i = 0; i < text.len(); i++)
      hash = (hash * 31 + int'(text[i])) % 1000003;
    return hash;
  endfunction

  // Core clock side
  // Every input changes at a falling edge and every output is sampled there, so the values seen below are
  // exactly those that the next rising edge acts on, whatever order the simulator runs processes in.
  task automatic track_window(input logic first);
    if (first) begin
      if (window_open)
        have_previous = 1'b0;
      window_open = 1'b1;
      window_words = 0;
      window_first_cycle = cycle;
    end
    if (window_open) begin
      window_words++;
      if (window_words == WINDOW) begin
        window_open = 1'b0;
        windows_closed++;
        if (windows_closed == 2)
          second_window_cycle = window_first_cycle;
        if (have_previous) begin
          close_cycles.push_back(cycle);
          pings_searched++;
        end
        if (poll_on)
          window_end_ps.push_back(now_ps() + clk_half_ps);
        have_previous = 1'b1;
      end
    end
  endtask

  task automatic take_display();
    int close;
    if (display_free) begin
      if (disp_beam !== 2'(free_words % 4))
        fail($sformatf("displacement word %0d of the sweeps is for beam %0d", free_words, disp_beam));
      if (free_words % 4 == 0)
        first_word_cycle = cycle;
      free_words++;
      last_progress = cycle;
      return;
    end
    if (words_received >= expect_total)
      fail($sformatf("displacement word %0d (%09h) beyond the %0d in expect.hex",
                     words_received, display_word, expect_total));
    if (display_word !== expect_memory[words_received][34:0])
      fail($sformatf("displacement word %0d: fault %0b beam %0d data %08h, expected fault %0b beam %0d data %08h",
                     words_received, disp_fault, disp_beam, disp_data, expect_memory[words_received][34],
                     expect_memory[words_received][33:32], expect_memory[words_received][31:0]));
    words_received++;
    last_progress = cycle;
    last_display_cycle = cycle;
    if (poll_on && words_received % 4 == 0)
      last_word_ps.push_back(now_ps() + clk_half_ps);
    if (words_received % 4 == 0 && close_cycles.size() > 0) begin
      close = close_cycles.pop_front();
      if (last_ready_low < close) begin
        latency_seen = 1'b1;
        if (cycle - close > worst_latency)
          worst_latency = cycle - close;
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1'b1;
    end

    // watchdog
    if (cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("hung: no transfer for %0d cycles (%0d samples sent of %0d requested, %0d words received)",
                     PROGRESS_LIMIT, sent, send_limit, words_received));
    if (cycle > RUN_LIMIT)
      fail($sformatf("run exceeds %0d cycles", RUN_LIMIT));

    // output levels
    if (monitor_on) begin
      if ($isunknown({smp_ready, disp_valid, scan_out}))
        fail($sformatf("unknown level: smp_ready %b disp_valid %b scan_out %b", smp_ready, disp_valid, scan_out));
      if (disp_valid && $isunknown(display_word))
        fail($sformatf("unknown displacement word %b", display_word));
    end

    // displacement held until taken
    if (reset_state == RESET_LOW)
      display_held = 1'b0;
    if (display_held && (!disp_valid || display_word !== held_word))
      fail($sformatf("disp_valid %0b word %09h changed from %09h before disp_ready", disp_valid, display_word,
                     held_word));

    // smp_ready and disp_valid after rst_n rises
    if (release_edges < 6) begin
      release_edges++;
      if (release_edges <= 2 && (smp_ready || disp_valid))
        fail($sformatf("smp_ready %0b disp_valid %0b only %0d cycles after rst_n rose",
                       smp_ready, disp_valid, release_edges));
      if (release_edges == 4 && !smp_ready)
        fail("smp_ready still low 4 cycles after rst_n rose");
    end

    // core reset sequencer
    if (reset_state == RESET_LOW) begin
      reset_edges++;
      if (reset_edges >= 3 && (smp_ready || disp_valid))
        fail($sformatf("smp_ready %0b disp_valid %0b with rst_n low for %0d cycles",
                       smp_ready, disp_valid, reset_edges));
      if (reset_edges >= reset_low) begin
        rst_n = 1'b1;
        reset_state = RESET_RUN;
        release_edges = 0;
        reset_go = 1'b0;
        filler_due = 1'b1;
        last_progress = cycle;
      end
    end else if (reset_go && release_edges >= 6) begin
      if (reset_wait > 0)
        reset_wait--;
      else begin
        rst_n = 1'b0;
        reset_state = RESET_LOW;
        reset_edges = 0;
        window_open = 1'b0;
        have_previous = 1'b0;
        close_cycles.delete();
      end
    end

    // sample offer
    if (offer_taken) begin
      if (filler_due) begin
        // Right after rst_n rises we offer a word without smp_first. The writer must hold it off until
        // smp_ready rises and then drop it, because it hunts for smp_first after reset.
        smp_valid = 1'b1;
        smp_first = 1'b0;
        smp_data = FILLER_WORD;
        filler_due = 1'b0;
        filler_offered = 1'b1;
      end else if (sent < send_limit && !(sent == hold_index && cycle < hold_until)
                   && !(stalls && $urandom_range(0, 99) < 30)) begin
        smp_valid = 1'b1;
        smp_first = sample_memory[sent][64];
        smp_data = sample_memory[sent][63:0];
      end else
        smp_valid = 1'b0;
    end
    offer_taken = !smp_valid || smp_ready;
    if (smp_valid && smp_ready) begin
      last_progress = cycle;
      if (filler_offered)
        filler_offered = 1'b0;
      else begin
        if (sent == hold_index)
          held_accept_cycle = cycle;
        track_window(smp_first);
        sent++;
      end
    end

    // displacement ready
    if (display_hold) begin
      disp_ready = 1'b0;
      hold_cycles++;
      if (disp_valid)
        hold_valid_cycles++;
    end else if (!stalls)
      disp_ready = 1'b1;
    else if (long_stall_left > 0) begin
      long_stall_left--;
      disp_ready = 1'b0;
      if (long_stall_left == 0 && windows_closed == windows_before_stall)
        fail("no window closed during the long disp_ready stall");
    end else if (!long_stall_done && disp_valid) begin
      long_stall_done = 1'b1;
      long_stall_left = LONG_STALL_CYCLES;
      windows_before_stall = windows_closed;
      disp_ready = 1'b0;
    end else if (words_received < expect_total - 4)
      disp_ready = $urandom_range(0, 99) >= 40;
    else
      disp_ready = 1'b1;

    if (!disp_ready)
      last_ready_low = cycle;
    if (monitor_on && disp_valid && disp_ready)
      take_display();
    display_held = disp_valid && !disp_ready;
    held_word = display_word;
  end

  // reg_clk edges since reg_rst_n fell
  always @(posedge reg_clk)
    port_reset_edges <= reg_rst_n ? 0 : port_reset_edges + 1;

  // Register port checker
  always @(negedge reg_clk) begin
    if (port_monitor_on) begin
      if ($isunknown(reg_ack))
        fail("unknown level on reg_ack");
      if (reg_ack) begin
        if (ack_before)
          fail("reg_ack high for more than one reg_clk cycle");
        // The port enters its reset at the third reg_clk edge after reg_rst_n falls, so an access already
        // performed can still be acknowledged before then. The master has dropped it and ignores the answer.
        if (!reg_rst_n && port_reset_edges >= 3)
          fail("reg_ack after the port reset took effect");
        if (!access_open && (reg_rst_n || port_reset_edges >= 3))
          fail("reg_ack with no request outstanding");
        if ($isunknown(reg_rdata))
          fail($sformatf("unknown reg_rdata %b with reg_ack", reg_rdata));
        last_progress = cycle;
        last_ack_ps = now_ps();
      end
      ack_before = reg_ack;
    end
  end

  // Acknowledges during port_reset_after_take
  always @(negedge reg_clk) begin
    if (take_watch && reg_ack) begin
      take_acks++;
      if (reg_rdata !== take_pattern)
        fail($sformatf("GAIN read cut by reg_rst_n acknowledged with %08h, expected %08h", reg_rdata,
                       take_pattern));
    end
  end

  // Register master
  // Start an access at a falling reg_clk edge (or as reg_rst_n rises), so the request is seen on the next
  // rising edge. The request is held through the rising edge that ends the reg_ack cycle, as a master
  // clocked by reg_clk would. An access cut by reg_rst_n drops its request and returns aborted.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output bit aborted);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    access_open = 1'b1;
    value = '0;
    aborted = 1'b0;
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (reg_ack) begin
        value = reg_rdata;
        @(negedge reg_clk or negedge reg_rst_n);
        break;
      end
    end
    reg_req = 1'b0;
    access_open = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit aborted;
    @(negedge reg_clk);
    register_access(1'b1, address, data, value, aborted);
    if (aborted)
      fail($sformatf("write of 0x%02h cut by reg_rst_n", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit aborted;
    @(negedge reg_clk);
    register_access(1'b0, address, '0, value, aborted);
    if (aborted)
      fail($sformatf("read of 0x%02h cut by reg_rst_n", address));
  endtask

  // disp_ready held low until the word waiting has been valid for the given cycles
  task automatic release_display(input int valid_cycles, input logic [1:0] beam, input bit writer_held);
    if (!display_hold)
      fail("RELEASE_DISP without HOLD_DISP");
    while (hold_valid_cycles < valid_cycles)
      @(negedge clk);
    if (!disp_valid || disp_beam !== beam)
      fail($sformatf("disp_valid %0b beam %0d at the release, expected beam %0d waiting", disp_valid, disp_beam,
                     beam));
    if (writer_held && smp_ready)
      fail("smp_ready high at the release, expected the next window to wait for the held ping");
    $display("disp_ready held low for %0d cycles, %0d of them with beam %0d valid", hold_cycles, hold_valid_cycles,
             beam);
    display_hold = 1'b0;
  endtask

  // Resets
  task automatic pulse_core_reset(input int low_cycles, input int delay_cycles);
    reset_low = low_cycles;
    reset_wait = delay_cycles;
    reset_go = 1'b1;
    while (reset_go)
      @(negedge clk);
  endtask

  task automatic pulse_port_reset(input int low_cycles);
    logic [31:0] value;
    bit aborted;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (low_cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    register_access(1'b0, CAPABILITY, '0, value, aborted);
    if (aborted || value !== capability)
      fail($sformatf("CAPABILITY read right after reg_rst_n returned %08h, expected %08h", value, capability));
  endtask

  // Idle must be read twice in a row, because STATUS shows no unit busy for one cycle at each handoff
  // inside the post-processing (peak to phase, phase to resolver).
  task automatic wait_idle();
    logic [31:0] value;
    int start = cycle;
    int idle_reads = 0;
    do begin
      read_register(STATUS, value);
      idle_reads = value[2:0] == 3'b000 ? idle_reads + 1 : 0;
      if (cycle - start > IDLE_POLL_LIMIT)
        fail($sformatf("STATUS still %08h after %0d cycles", value, IDLE_POLL_LIMIT));
    end while (idle_reads < 2);
  endtask

  // rst_n pulsed at each clk offset during a read, then during a write
  task automatic core_reset_sweep();
    logic [31:0] pattern;
    logic [31:0] value;
    bit aborted;
    int old_seen = 0;
    int written_seen = 0;
    int reset_seen = 0;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      pattern = 32'h0010_0000 | (offset << 4);
      write_register(GAIN, pattern);
      fork
        begin
          @(negedge reg_clk);
          register_access(1'b0, GAIN, '0, value, aborted);
        end
        begin
          @(posedge reg_req);
          pulse_core_reset(5, offset);
        end
      join
      if (value === pattern)
        old_seen++;
      else if (value === GAIN_RESET)
        reset_seen++;
      else
        fail($sformatf("GAIN read with rst_n at offset %0d returned %08h, expected %08h or %08h", offset, value,
                       pattern, GAIN_RESET));
      read_register(GAIN, value);
      if (value !== GAIN_RESET)
        fail($sformatf("GAIN is %08h after rst_n at offset %0d", value, offset));
    end
    $display("rst_n during a GAIN read: %0d offsets returned the old value, %0d the reset value", old_seen,
             reset_seen);
    if (old_seen == 0 || reset_seen == 0)
      fail("the read sweep does not straddle the core reset");

    reset_seen = 0;

    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      pattern = 32'h0000_0400 | offset;
      fork
        begin
          @(negedge reg_clk);
          register_access(1'b1, WINDOW_START, pattern, value, aborted);
        end
        begin
          @(posedge reg_req);
          pulse_core_reset(5, offset);
        end
      join
      read_register(WINDOW_START, value);
      if (value === pattern)
        written_seen++;
      else if (value === 32'h0)
        reset_seen++;
      else
        fail($sformatf("WINDOW_START is %08h after a write of %08h with rst_n at offset %0d", value, pattern,
                       offset));
    end
    $display("rst_n during a WINDOW_START write: %0d offsets ended at the written value, %0d at the reset value",
             written_seen, reset_seen);
    if (written_seen == 0 || reset_seen == 0)
      fail("the write sweep does not straddle the core reset");
  endtask

  // reg_rst_n pulsed at each clk offset during a write, with a read on the first edge after it
  task automatic port_reset_sweep();
    logic [7:0] others[5] = '{CONTROL, CENTRE, GAIN, THRESHOLD, BB_LAG};
    logic [31:0] kept[5];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] probe;
    bit aborted;
    bit probe_aborted;
    int written = 0;
    int dropped = 0;
    foreach (others[i])
      read_register(others[i], kept[i]);
    read_register(WINDOW_START, old_value);
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      // Neither value is zero, so a stale acknowledge of the write (which carries zero) shows up.
      new_value = old_value ^ 32'h5a5;
      fork
        begin
          @(negedge reg_clk);
          register_access(1'b1, WINDOW_START, new_value, value, aborted);
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(negedge clk);
          reg_rst_n = 1'b0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1'b1;
          register_access(1'b0, WINDOW_START, '0, probe, probe_aborted);
        end
      join
      if (probe_aborted)
        fail($sformatf("probe read after reg_rst_n at offset %0d was not acknowledged", offset));
      if (probe === new_value)
        written++;
      else if (probe === old_value)
        dropped++;
      else
        fail($sformatf("WINDOW_START read after reg_rst_n at offset %0d returned %08h, expected %08h or %08h",
                       offset, probe, old_value, new_value));
      read_register(WINDOW_START, value);
      if (value !== probe)
        fail($sformatf("WINDOW_START moved from %08h to %08h after reg_rst_n at offset %0d", probe, value, offset));
      foreach (others[i]) begin
        read_register(others[i], value);
        if (value !== kept[i])
          fail($sformatf("register 0x%02h moved from %08h to %08h after reg_rst_n during a write at offset %0d",
                         others[i], kept[i], value, offset));
      end
      old_value = probe;
    end
    $display("reg_rst_n during a WINDOW_START write: %0d offsets performed it, %0d dropped it", written, dropped);
    if (written == 0 || dropped == 0)
      fail("the port reset sweep does not straddle the register access");
  endtask

  // reg_rst_n falls in quarter clk steps from just after the first reg_clk edge after the port takes a GAIN
  // read, over two reg_clk cycles. The core side enters its reset first, and the port can still acknowledge
  // the read at the edge before its own reset, so every reg_ack up to the release must carry the value.
  task automatic port_reset_after_take();
    real hold_ns = 4.0 * (2.0 * REG_HALF_PS / 1000.0 > period_ns ? 2.0 * REG_HALF_PS / 1000.0 : period_ns);
    int steps = int'(2.0 * 2.0 * REG_HALF_PS / 1000.0 / (period_ns / 4.0));
    logic [31:0] pattern;
    logic [31:0] value;
    int acknowledged = 0;
    for (int step = 0; step < steps; step++) begin
      pattern = 32'h000A_B000 | step;
      write_register(GAIN, pattern);
      repeat (4) @(posedge clk);
      repeat (3) @(negedge reg_clk);

      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = GAIN;
      reg_wdata = '0;
      access_open = 1'b1;
      take_watch = 1'b1;
      take_pattern = pattern;
      take_acks = 0;
      repeat (2) @(posedge reg_clk);
      #(1.0 + step * period_ns / 4.0);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      access_open = 1'b0;
      #(hold_ns);
      reg_rst_n = 1'b1;
      repeat (4) @(negedge reg_clk);
      take_watch = 1'b0;
      acknowledged += take_acks;

      read_register(GAIN, value);
      if (value !== pattern)
        fail($sformatf("GAIN is %08h after reg_rst_n at step %0d of a read, expected %08h", value, step, pattern));
    end
    $display("reg_rst_n after the port took a GAIN read: %0d of %0d steps acknowledged it", acknowledged, steps);
    if (acknowledged == 0)
      fail("no step of the late port reset sweep was acknowledged");
  endtask

  // reg_rst_n falls just after the port takes a WINDOW_START write, with clk slowed to 100 ns so that the core
  // side performs that access while the port is already in reset. The master then presents a BB_LAG write
  // and withdraws it before the release. The port must hold the bundle through its reset, so WINDOW_START
  // ends at the old or the new value and BB_LAG, never taken, is unchanged.
  task automatic port_reset_slow_clk();
    logic [31:0] start_old;
    logic [31:0] start_new;
    logic [31:0] lag_old;
    logic [31:0] lag_new;
    logic [31:0] value;
    read_register(WINDOW_START, start_old);
    read_register(BB_LAG, lag_old);
    start_new = start_old ^ 32'h155;
    lag_new = lag_old == 32'd200 ? 32'd300 : 32'd200;

    clk_stretch = 100.0 / period_ns;
    repeat (2) @(negedge clk);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = WINDOW_START;
    reg_wdata = start_new;
    access_open = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    access_open = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = BB_LAG;
    reg_wdata = lag_new;
    repeat (5) @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    clk_stretch = 1.0;
    repeat (8) @(negedge clk);

    read_register(BB_LAG, value);
    if (value !== lag_old)
      fail($sformatf("BB_LAG is %08h after a write presented during the port reset, expected %08h", value,
                     lag_old));
    read_register(WINDOW_START, value);
    if (value !== start_old && value !== start_new)
      fail($sformatf("WINDOW_START is %08h after reg_rst_n with clk slowed, expected %08h or %08h", value,
                     start_old, start_new));
    $display("reg_rst_n with clk at 100 ns: WINDOW_START %s, BB_LAG unchanged",
             value === start_new ? "written" : "kept");
  endtask

  // Collision sweeps
  // Each ping is a window of zeros whose last word is held back to a chosen clk edge, so that the event
  // under test (the snapshot, or the tracking update) moves one cycle at a time against a register access
  // started on a fixed reg_clk edge. A read and a write at the same offset reach the core on the same edge,
  // so comparing the two shows which side wins in the shared cycle, whatever the crossing takes.

  // $realtime is read into a variable first, because inside an expression this simulator (Verilator 5.046)
  // rounds it to whole nanoseconds.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic timed_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                              input longint request_ps, output logic [31:0] value);
    bit aborted;
    while (now_ps() < request_ps)
      @(negedge reg_clk);
    if (now_ps() != request_ps)
      fail($sformatf("timed request due at %0d ps started at %0d ps", request_ps, now_ps()));
    register_access(write, address, data, value, aborted);
    if (aborted)
      fail($sformatf("timed access of 0x%02h cut by reg_rst_n", address));
  endtask

  task automatic zero_window(input int last_cycle);
    held_accept_cycle = -1;
    sent = zero_base;
    hold_index = zero_base + WINDOW - 1;
    hold_until = last_cycle;
    send_limit = zero_base + WINDOW;
  endtask

  // The snapshot is taken three edges after the edge that accepts a searched window's last word, and the
  // tracking update two edges after the first displacement word rises. These numbers only centre the sweep
  // on the event. The checks compare reads with writes and do not depend on them.
  task automatic sweep_ping(input probe_t probe, input int offset, input logic [31:0] centre, output bit seen);
    logic [31:0] tracked_before;
    logic [31:0] expected_used;
    logic [31:0] value;
    logic [31:0] used;
    logic [31:0] tracked_after;
    longint period_ps = 2 * clk_half_ps;
    longint request_ps = 0;
    longint first_ps;
    int access_edge;
    int last_edge;
    int lead;
    int steps;

    wait_idle();
    if (probe == COPY_READ && !centre_pending) begin
      write_register(CENTRE, centre);
      centre_pending = 1'b1;
      pending_centre = centre;
    end
    read_register(CENTRE_TRACKED, tracked_before);
    expected_used = centre_pending ? pending_centre : tracked_before;

    zero_window(RUN_LIMIT);
    while (sent < hold_index)
      @(negedge clk);
    @(negedge reg_clk);
    if (now_ps() % REG_HALF_PS != longint'(reg_phase_ns * 1000.0) % REG_HALF_PS)
      fail($sformatf("reg_clk edge at %0d ps, off the expected grid", now_ps()));

    // Planned edges
    // The access reaches the core at the third clk edge after the reg_clk edge that takes the request, and a
    // reg_clk edge that meets a clk edge is skipped because its order would be up to the simulator.
    if (probe == CALIBRATE)
      last_edge = int'(now_ps() / period_ps) + 4;
    else begin
      lead = (probe == COPY_READ || probe == COPY_WRITE) ? 3 : update_lead + 2;
      for (steps = 2; ; steps++) begin
        request_ps = now_ps() + 2 * REG_HALF_PS * steps;
        first_ps = request_ps + REG_HALF_PS;
        if ((first_ps - clk_half_ps) % period_ps == 0)
          continue;
        access_edge = int'((first_ps - clk_half_ps) / period_ps) + 3;
        last_edge = access_edge + offset - lead;
        if (last_edge > now_ps() / period_ps + 2)
          break;
      end
    end
    hold_until = last_edge;

    case (probe)
      COPY_READ, TRACK_READ:
        timed_access(1'b0, CENTRE_TRACKED, '0, request_ps, value);
      COPY_WRITE, TRACK_WRITE:
        timed_access(1'b1, CENTRE, centre, request_ps, value);
      default:
        while (held_accept_cycle < 0)
          @(negedge clk);
    endcase
    wait_idle();
    if (held_accept_cycle != last_edge)
      fail($sformatf("last word accepted at edge %0d, planned for %0d", held_accept_cycle, last_edge));
    if (probe == CALIBRATE)
      update_lead = first_word_cycle - 1 - last_edge;
    else if (first_word_cycle - 1 - last_edge != update_lead)
      fail($sformatf("first displacement word %0d edges after the last sample word, %0d in the calibration",
                     first_word_cycle - 1 - last_edge, update_lead));

    read_register(CENTRE_USED, used);
    read_register(CENTRE_TRACKED, tracked_after);
    seen = 1'b0;
    case (probe)
      CALIBRATE: begin
        track_delta = tracked_after - used;
        if (track_delta == 0)
          fail("the tracking update of a ping of zeros leaves the centre where it was");
      end

      COPY_READ: begin
        if (used === tracked_before)
          fail($sformatf("the snapshot leaves CENTRE_TRACKED at %08h", used));
        if (value === used)
          seen = 1'b1;
        else if (value !== tracked_before)
          fail($sformatf("CENTRE_TRACKED read at offset %0d returned %08h, expected %08h or %08h", offset,
                         value, tracked_before, used));
      end

      COPY_WRITE: begin
        if (centre === expected_used)
          fail("the swept CENTRE value equals the centre the snapshot would take anyway");
        if (used === centre) begin
          seen = 1'b1;
          expected_used = centre;
        end else if (tracked_after !== used)
          fail($sformatf("CENTRE_TRACKED %08h after a CENTRE write that missed the snapshot, expected %08h",
                         tracked_after, used));
      end

      TRACK_READ: begin
        if (value === tracked_after)
          seen = 1'b1;
        else if (value !== used)
          fail($sformatf("CENTRE_TRACKED read at offset %0d returned %08h, expected %08h or %08h", offset, value,
                         used, tracked_after));
      end

      TRACK_WRITE: begin
        if (tracked_after === used + track_delta)
          seen = 1'b1;
        else if (tracked_after !== used)
          fail($sformatf("CENTRE_TRACKED %08h after a CENTRE write at offset %0d, expected %08h or %08h",
                         tracked_after, offset, used, used + track_delta));
      end

      default: ;
    endcase

    if (probe != CALIBRATE && used === last_used)
      fail($sformatf("CENTRE_USED stays at %08h from the ping before", used));
    if (used !== expected_used)
      fail($sformatf("CENTRE_USED %08h, expected %08h from the writes before the snapshot", used, expected_used));
    centre_pending = probe == TRACK_WRITE || (probe == COPY_WRITE && !seen);
    pending_centre = centre;
    last_used = used;
    if (!centre_pending && tracked_after !== used + track_delta)
      fail($sformatf("CENTRE_TRACKED %08h after the ping, expected the update to %08h", tracked_after,
                     used + track_delta));
  endtask

  task automatic snapshot_and_update_sweeps();
    bit copy_read[COLLISION_OFFSETS];
    bit copy_write[COLLISION_OFFSETS];
    bit track_read[COLLISION_OFFSETS];
    bit track_write[COLLISION_OFFSETS];
    bit seen;

    sweep_ping(CALIBRATE, 0, '0, seen);
    for (int offset = COLLISION_FIRST; offset <= COLLISION_LAST; offset++) begin
      sweep_ping(COPY_READ, offset, next_centre, copy_read[offset - COLLISION_FIRST]);
      next_centre += 8;
      sweep_ping(COPY_WRITE, offset, next_centre, copy_write[offset - COLLISION_FIRST]);
      next_centre += 8;
    end
    for (int offset = COLLISION_FIRST; offset <= COLLISION_LAST; offset++) begin
      sweep_ping(TRACK_READ, offset, '0, track_read[offset - COLLISION_FIRST]);
      sweep_ping(TRACK_WRITE, offset, next_centre, track_write[offset - COLLISION_FIRST]);
      next_centre += 8;
    end
    sweep_pings += 1 + 4 * COLLISION_OFFSETS;
    $display("first displacement word %0d edges after the last sample word, tracking update %0d", update_lead,
             $signed(track_delta));
    for (int i = 0; i < COLLISION_OFFSETS; i++)
      $display("offset %2d: snapshot read %0s, CENTRE write %0s; update read %0s, CENTRE write %0s",
               i + COLLISION_FIRST, copy_read[i] ? "new" : "old", copy_write[i] ? "this search" : "next search",
               track_read[i] ? "new" : "old", track_write[i] ? "after the update" : "update dropped");

    // A write in the snapshot's own cycle misses it, so the write flips one offset after the read. A write
    // in the update's own cycle wins, so the write flips at the same offset as the read.
    for (int i = 1; i < COLLISION_OFFSETS; i++)
      if (copy_write[i] != !copy_read[i - 1])
        fail($sformatf("CENTRE write at offset %0d %s the snapshot, while the read one offset earlier was %s",
                       i + COLLISION_FIRST, copy_write[i] ? "made" : "missed", copy_read[i - 1] ? "new" : "old"));
    for (int i = 0; i < COLLISION_OFFSETS; i++)
      if (track_write[i] != track_read[i])
        fail($sformatf("CENTRE write at offset %0d %s the tracking update, while the read there was %s",
                       i + COLLISION_FIRST, track_write[i] ? "came after" : "dropped",
                       track_read[i] ? "new" : "old"));
    if (copy_read.sum() with (int'(item)) inside {0, COLLISION_OFFSETS}
        || copy_write.sum() with (int'(item)) inside {0, COLLISION_OFFSETS}
        || track_read.sum() with (int'(item)) inside {0, COLLISION_OFFSETS})
      fail("a collision sweep does not straddle its event");
  endtask

  // disp_ready held over a ping of zeros until its first word has waited for 200 cycles
  task automatic held_zero_ping();
    display_hold = 1'b1;
    hold_valid_cycles = 0;
    hold_cycles = 0;
    zero_window(0);
    while (hold_valid_cycles < 200)
      @(negedge clk);
  endtask

  task automatic held_ping_checks();
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] lost;
    logic [31:0] used;
    int words;

    // The tracked centre moves before the words go, PING_COUNT after
    wait_idle();
    read_register(PING_COUNT, count);
    held_zero_ping();
    read_register(CENTRE_USED, used);
    if (used !== last_used)
      fail($sformatf("CENTRE_USED %08h while the words wait, expected %08h from the ping before", used, last_used));
    read_register(CENTRE_TRACKED, value);
    if (value !== pending_centre + track_delta)
      fail($sformatf("CENTRE_TRACKED %08h while the words wait, expected %08h", value,
                     pending_centre + track_delta));
    read_register(STATUS, value);
    if (value[2:0] !== 3'b010)
      fail($sformatf("STATUS %08h while the words wait, expected post-processing busy alone", value));
    read_register(PING_COUNT, value);
    if (value !== count)
      fail($sformatf("PING_COUNT %08h while the words wait, expected %08h", value, count));
    display_hold = 1'b0;
    wait_idle();
    sweep_pings++;
    read_register(PING_COUNT, value);
    if (value !== count + 1)
      fail($sformatf("PING_COUNT %08h after the held ping, expected %08h", value, count + 1));
    read_register(CENTRE_USED, used);
    if (used !== pending_centre)
      fail($sformatf("CENTRE_USED %08h after the held ping, expected %08h written at the last tracking update",
                     used, pending_centre));

    // A lost ping moves LOST_COUNT before its words go, and rst_n drops the word that waits
    write_register(THRESHOLD, 32'h07FF_FFFF);
    read_register(LOST_COUNT, lost);
    held_zero_ping();
    read_register(LOST_COUNT, value);
    if (value !== lost + 1)
      fail($sformatf("LOST_COUNT %08h while the words wait, expected %08h", value, lost + 1));
    read_register(PING_COUNT, value);
    if (value !== count + 1)
      fail($sformatf("PING_COUNT %08h while the lost ping's words wait, expected %08h", value, count + 1));
    words = free_words;
    pulse_core_reset(8, 0);
    display_hold = 1'b0;
    repeat (200) @(negedge clk);
    if (free_words != words)
      fail("a displacement word came out after rst_n cut the waiting ping");
    if (free_words != 4 * sweep_pings)
      fail($sformatf("%0d displacement words in the sweeps, expected %0d", free_words, 4 * sweep_pings));
    read_register(STATUS, value);
    if (value !== 32'h10)
      fail($sformatf("STATUS %08h after rst_n cut the waiting ping", value));
    read_register(PING_COUNT, value);
    if (value !== 32'h0)
      fail($sformatf("PING_COUNT %08h after rst_n", value));
    read_register(LOST_COUNT, value);
    if (value !== 32'h0)
      fail($sformatf("LOST_COUNT %08h after rst_n", value));
  endtask

  // reg_rst_n pulsed at each clk offset during a GAIN read, then WINDOW_START read to catch a stale answer
  task automatic port_reset_read_sweep();
    logic [31:0] gain = 32'h00AB_CDEF;
    logic [31:0] start = 32'h0000_0123;
    logic [31:0] value;
    bit aborted;
    int cut = 0;
    write_register(GAIN, gain);
    write_register(WINDOW_START, start);
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      fork
        begin
          @(negedge reg_clk);
          register_access(1'b0, GAIN, '0, value, aborted);
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(negedge clk);
          reg_rst_n = 1'b0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      if (aborted)
        cut++;
      else if (value !== gain)
        fail($sformatf("GAIN read with reg_rst_n at offset %0d returned %08h", offset, value));
      read_register(WINDOW_START, value);
      if (value !== start)
        fail($sformatf("WINDOW_START read after reg_rst_n at offset %0d returned %08h", offset, value));
      read_register(GAIN, value);
      if (value !== gain)
        fail($sformatf("GAIN is %08h after reg_rst_n at offset %0d", value, offset));
    end
    $display("reg_rst_n during a GAIN read: %0d offsets cut it, %0d completed it", cut, SWEEP_OFFSETS - cut);
    if (cut == 0 || cut == SWEEP_OFFSETS)
      fail("the port reset read sweep does not straddle the acknowledge");
  endtask

  // Both resets with reg_rst_n released first, so that a read is taken during the core reset
  task automatic both_resets_check();
    logic [31:0] value;
    bit aborted;
    longint rise_ps;
    longint release_ps;
    longint ack_ps;
    write_register(GAIN, 32'h0012_3456);
    fork
      pulse_core_reset(80, 4);
      begin
        @(negedge rst_n);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        release_ps = now_ps();
        register_access(1'b0, GAIN, '0, value, aborted);
        ack_ps = now_ps();
      end
      begin
        @(posedge rst_n);
        rise_ps = now_ps();
      end
    join
    if (aborted || release_ps >= rise_ps)
      fail("reg_rst_n was not released inside the core reset");
    if (ack_ps <= rise_ps)
      fail("GAIN read acknowledged while rst_n was still low");
    if (value !== GAIN_RESET)
      fail($sformatf("GAIN read that waited for the core reset returned %08h, expected %08h", value, GAIN_RESET));
    $display("GAIN read taken during the core reset acknowledged %0d ns after rst_n rose",
             (ack_ps - rise_ps) / 1000);
  endtask

  task automatic collision_sweeps();
    zero_base = sample_total;
    if (zero_base + WINDOW > SAMPLE_DEPTH)
      fail("no room in the sample memory for the sweep window");
    for (int i = 0; i < WINDOW; i++)
      sample_memory[zero_base + i] = {3'b000, i == 0, 64'h0};
    display_free = 1'b1;
    write_register(CONTROL, 32'h1);
    write_register(THRESHOLD, 32'h0);

    snapshot_and_update_sweeps();
    held_ping_checks();
    port_reset_read_sweep();
    both_resets_check();
  endtask

  // STATUS poll
  // POLL_SEND sends whole windows, each of which closes a ping, while a second process reads STATUS back to
  // back as a driver polling for idle would. Each window's last word is held to a planned clk edge, and the
  // planned edges are a fixed number of cycles apart, chosen so that each ping moves by one clk period
  // against the poll. A read takes STATUS at one clk edge and the poll repeats every P ps, so over
  // ceil(P / clk period) pings every clk cycle after a window's end is read in some ping, and with it both
  // handoffs inside the post-processing. Every read that is requested after the edge that takes a window's
  // last word and acknowledged before the edge that takes that ping's fourth word must show the ping in
  // progress: STATUS bits 2:0 must not all be 0.
  task automatic status_poller();
    logic [31:0] value;
    bit aborted;
    longint request;
    while (poll_on) begin
      @(negedge reg_clk);
      request = now_ps();
      register_access(1'b0, STATUS, '0, value, aborted);
      if (aborted)
        fail("STATUS poll cut by reg_rst_n");
      poll_request_ps.push_back(request);
      poll_ack_ps.push_back(last_ack_ps);
      poll_value.push_back(value);
    end
  endtask

  task automatic poll_send(input int words, input int total);
    int first = send_limit;
    int windows = words / WINDOW;
    int ping_base = words_received / 4 + 1;
    int ping_min = 512 * passes + 4096;
    longint period_ps = 2 * clk_half_ps;
    longint poll_period = 0;
    longint offset;
    longint lead;
    int needed;
    int step;
    int plan;
    int ping_reads[];
    int checked = 0;
    int fewest = 0;
    int idle = 0;
    string first_idle = "";

    if (words <= 0 || words % WINDOW != 0 || first + words > sample_total)
      fail($sformatf("POLL_SEND of %0d words, expected whole windows within the %0d samples", words, sample_total));
    if (sent != send_limit || close_cycles.size() != 0 || words_received % 4 != 0)
      fail("POLL_SEND with samples still to send or a ping in flight");
    if (!have_previous || window_open)
      fail("POLL_SEND needs a stored window before it, so that each of its windows closes a ping");
    if (total != words_received + 4 * windows)
      fail($sformatf("POLL_SEND of %0d windows waits for word %0d, expected %0d", windows, total,
                     words_received + 4 * windows));
    for (int w = 0; w < windows; w++)
      if (!sample_memory[first + w * WINDOW][64])
        fail($sformatf("POLL_SEND window %0d does not start with smp_first", w));

    window_end_ps.delete();
    last_word_ps.delete();
    poll_request_ps.delete();
    poll_ack_ps.delete();
    poll_value.delete();
    ping_reads = new[windows];
    foreach (ping_reads[k])
      ping_reads[k] = 0;
    hold_index = first + WINDOW - 1;
    hold_until = RUN_LIMIT;
    held_accept_cycle = -1;
    send_limit += words;
    poll_on = 1'b1;
    fork
      status_poller();
      begin
        // The poll period is taken from the first two reads. A ping spacing of step cycles with
        // (step - 1) clk periods a whole number of poll periods moves each ping by one clk period against
        // the poll. The spacing is at least the ping bound, so each window's last word can be taken on time.
        while (poll_request_ps.size() < 2)
          @(negedge clk);
        poll_period = poll_request_ps[1] - poll_request_ps[0];
        needed = int'((poll_period + period_ps - 1) / period_ps);
        if (windows < needed)
          fail($sformatf("POLL_SEND has %0d pings, a poll period of %0d ps needs %0d", windows, poll_period,
                         needed));
        step = ping_min;
        while ((longint'(step) - 1) * period_ps % poll_period != 0)
          step++;
        plan = cycle + WINDOW + 64;
        for (int w = 0; w < windows; w++) begin
          hold_index = first + w * WINDOW + WINDOW - 1;
          hold_until = plan;
          held_accept_cycle = -1;
          while (held_accept_cycle < 0)
            @(negedge clk);
          if (held_accept_cycle != plan)
            fail($sformatf("last word of POLL_SEND window %0d taken at edge %0d, planned for %0d", w,
                           held_accept_cycle, plan));
          plan += step;
        end
        hold_index = -1;
        while (words_received < total)
          @(negedge clk);
        poll_on = 1'b0;
      end
    join

    for (int j = 1; j < poll_request_ps.size(); j++)
      if (poll_request_ps[j] - poll_request_ps[j - 1] != poll_period)
        fail($sformatf("STATUS read %0d requested %0d ps after the one before, the sweep needs %0d every time", j,
                       poll_request_ps[j] - poll_request_ps[j - 1], poll_period));
    if (window_end_ps.size() != windows || last_word_ps.size() != windows)
      fail($sformatf("POLL_SEND saw %0d window ends and %0d fourth words for %0d pings", window_end_ps.size(),
                     last_word_ps.size(), windows));

    // Checks
    foreach (poll_request_ps[j])
      for (int k = 0; k < windows; k++)
        if (window_end_ps[k] < poll_request_ps[j] && poll_ack_ps[j] < last_word_ps[k]) begin
          ping_reads[k]++;
          checked++;
          if (poll_value[j][2:0] == 3'b000) begin
            offset = (poll_request_ps[j] - window_end_ps[k]) / period_ps;
            lead = (last_word_ps[k] - poll_ack_ps[j]) / period_ps;
            idle++;
            $display("STATUS read %0d returned %08h in ping %0d: requested at %0.3f ns, %0d cycles after the %s",
                     j, poll_value[j], ping_base + k, real'(poll_request_ps[j]) / 1000.0, offset,
                     $sformatf("window end, acknowledged at %0.3f ns, %0d cycles before the fourth word",
                               real'(poll_ack_ps[j]) / 1000.0, lead));
            if (idle == 1)
              first_idle = $sformatf("STATUS read %0d, requested at %0.3f ns and acknowledged at %0.3f ns, %s %0d",
                                     j, real'(poll_request_ps[j]) / 1000.0, real'(poll_ack_ps[j]) / 1000.0,
                                     "shows bits 2:0 idle during ping", ping_base + k);
          end
        end
    foreach (ping_reads[k]) begin
      if (ping_reads[k] == 0)
        fail($sformatf("no STATUS read fell inside ping %0d", ping_base + k));
      fewest = k == 0 || ping_reads[k] < fewest ? ping_reads[k] : fewest;
    end
    $display("STATUS poll: %0d reads, %0d inside the %0d pings (at least %0d a ping), %0d of those idle",
             poll_request_ps.size(), checked, windows, fewest, idle);
    $display("STATUS poll period %0d ps, pings %0d clk cycles apart", poll_period, step);

    // The verdict line comes before $error, at which a Verilator build stops.
    if (idle > 0) begin
      $display("cycle %0d, command %0d: %0d STATUS reads inside a ping show bits 2:0 idle", cycle, command_index,
               idle);
      $display("BENCH FAIL");
      $error("%s (%0d such reads in all)", first_idle, idle);
      $finish;
    end
  endtask

  // Case commands
  task automatic run_commands();
    logic [95:0] command;
    logic [7:0] op;
    logic [7:0] address;
    logic [31:0] a;
    logic [31:0] b;
    logic [15:0] c;
    logic [31:0] value;
    int words;
    for (command_index = 0; command_index < COMMAND_DEPTH; command_index++) begin
      command = command_memory[command_index];
      {op, address, a, b, c} = command;
      last_progress = cycle;
      case (op)
        OP_END:
          return;

        // Consecutive SENDs are merged so that smp_valid stays high across window boundaries.
        OP_SEND: begin
          words = a;
          while (command_index + 1 < COMMAND_DEPTH && command_memory[command_index + 1][95:88] == OP_SEND) begin
            command_index++;
            words += command_memory[command_index][79:48];
          end
          if (send_limit + words > sample_total)
            fail($sformatf("SEND of %0d words runs past the %0d in samples.hex", words, sample_total));
          send_limit += words;
          while (sent < send_limit)
            @(negedge clk);
        end

        OP_WRITE:
          write_register(address, a);

        OP_READ: begin
          read_register(address, value);
          if ((value & b) !== (a & b))
            fail($sformatf("READ 0x%02h returned %08h, expected %08h under mask %08h", address, value, a, b));
          reads_checked++;
        end

        OP_WAIT_DISP:
          while (words_received < a)
            @(negedge clk);

        OP_IDLE:
          repeat (a) begin
            @(negedge clk);
            last_progress = cycle;
          end

        OP_CORE_RESET: begin
          if (a < 4)
            fail($sformatf("CORE_RESET of %0d cycles, rst_n needs at least 4", a));
          pulse_core_reset(a, int'(c));
        end

        OP_PORT_RESET:
          pulse_port_reset(a);

        OP_WAIT_IDLE:
          wait_idle();

        OP_HOLD_DISP: begin
          if (display_hold)
            fail("HOLD_DISP while disp_ready is already held");
          display_hold = 1'b1;
          hold_valid_cycles = 0;
          hold_cycles = 0;
        end

        OP_RELEASE_DISP:
          release_display(int'(a), b[1:0], c[0]);

        OP_POLL_SEND:
          poll_send(int'(a), int'(b));

        default:
          fail($sformatf("unknown command %024h", command));
      endcase
    end
    fail("commands.hex has no END");
  endtask

  task automatic load_case();
    string folder;
    string cases;
    string names[3] = '{"samples.hex", "commands.hex", "expect.hex"};
    int file;
    // A case whose data is written at build time is found under +cases.
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    folder = {cases, "/", test_name, "/"};
    foreach (sample_memory[i])
      sample_memory[i] = {1'b1, 67'h0};
    foreach (expect_memory[i])
      expect_memory[i] = {1'b1, 35'h0};
    foreach (command_memory[i])
      command_memory[i] = '0;
    foreach (names[i]) begin
      file = $fopen({folder, names[i]}, "r");
      if (file == 0)
        fail({"cannot open ", folder, names[i]});
      $fclose(file);
    end
    $readmemh({folder, "samples.hex"}, sample_memory);
    $readmemh({folder, "commands.hex"}, command_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);
    sample_total = 0;
    while (sample_total < SAMPLE_DEPTH && !sample_memory[sample_total][67])
      sample_total++;
    expect_total = 0;
    while (expect_total < EXPECT_DEPTH && !expect_memory[expect_total][35])
      expect_total++;
  endtask

  // Figures and bounds
  task automatic report_figures();
    int search_cycles = 512 * passes;
    int ping_cycles;
    $display("FIGURE lanes %0d", lanes);
    if (latency_seen) begin
      $display("FIGURE result_latency_cycles %0d", worst_latency);
      if (worst_latency > search_cycles + 2048)
        fail($sformatf("result latency %0d cycles exceeds %0d", worst_latency, search_cycles + 2048));
    end
    if (test_name == "workload") begin
      if (pings_searched < 2)
        fail("workload has fewer than two searched pings");
      ping_cycles = (last_display_cycle - second_window_cycle + pings_searched / 2) / pings_searched;
      $display("FIGURE ping_cycles %0d", ping_cycles);
      if (ping_cycles > search_cycles + 4096)
        fail($sformatf("ping takes %0d cycles, more than %0d", ping_cycles, search_cycles + 4096));
    end
  endtask

  initial begin
    bit aborted;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.7;
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test_name);
    reg_phase_ns = 1.0 + (name_hash(test_name) % 3800) / 100.0;
    clk_half_ps = longint'(period_ns * 500.0);
    stalls = test_name == "stalls";
    $display("test %s, clk %0.2f ns, reg_clk phase %0.2f ns, seed %0d", test_name, period_ns, reg_phase_ns, seed);
    load_case();

    fork
      forever #(period_ns / 2.0 * clk_stretch) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(REG_HALF_PS / 1000.0) reg_clk = ~reg_clk;
      end
    join_none

    // Reset, then CAPABILITY read on the first reg_clk edge after reg_rst_n rises
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_monitor_on = 1'b1;
    register_access(1'b0, CAPABILITY, '0, capability, aborted);
    lanes = int'(capability[7:0]);
    passes = int'(capability[15:8]);
    if (lanes != 4 && lanes != 8 && lanes != 12)
      fail($sformatf("CAPABILITY %08h gives %0d lanes", capability, lanes));
    if (passes != (64 + lanes / 4 - 1) / (lanes / 4))
      fail($sformatf("CAPABILITY %08h gives %0d passes for %0d lanes", capability, passes, lanes));
    while (reset_go || release_edges < 6)
      @(negedge clk);
    monitor_on = 1'b1;

    run_commands();

    repeat (64) @(negedge clk);
    if (sent != sample_total)
      fail($sformatf("%0d of %0d samples sent", sent, sample_total));
    if (words_received != expect_total)
      fail($sformatf("%0d of %0d displacement words received", words_received, expect_total));
    if (stalls && (!long_stall_done || long_stall_left > 0))
      fail("the long disp_ready stall did not run");
    if (display_hold)
      fail("commands.hex ends with disp_ready held");
    $display("checked %0d samples, %0d displacement words, %0d register reads", sent, words_received,
             reads_checked);

    if (test_name == "core_reset")
      core_reset_sweep();
    if (test_name == "port_reset") begin
      port_reset_sweep();
      port_reset_slow_clk();
      port_reset_after_take();
    end
    if (test_name == "collisions")
      collision_sweeps();

    report_figures();
    $display("BENCH PASS");
    $finish;
  end

endmodule
