// Self-checking testbench of jps_cluster
module jps_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 8;
  localparam int CHAINS = 4 * (ENGINES + 1);
  localparam int CORE_CHAINS = 4 * ENGINES + 2;
  localparam int BLOCK_RESULTS = 256 * ENGINES;

  // Slightly off 5 ns, so that the ring clock slides over every phase of
  // the core clock within a few microseconds
  localparam real RING_PERIOD_NS = 5.003;

  // Reset sweeps over a ring write move the reset's start by one core
  // period at a time, over 16 ring cycles from the frame's first byte.
  localparam real SWEEP_STEP_NS = 1.25;

  // s_axis_tready rises at this rising edge of clk after rst_n rises
  // (Interface, Resets)
  localparam int READY_EDGE = 5;

  // Both parameter slots are free when a block opens, so the rest of its
  // first two step records must be taken within this many cycles of their
  // second beat.
  localparam int RECORD_PAIR_CYCLES = 16;

  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG  = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR   = 8'h03;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;

  localparam logic [2:0] OP_DONE    = 3'd2;
  localparam logic [2:0] OP_REFUSED = 3'd4;
  localparam logic [2:0] OP_NONE    = 3'd7;

  // Run options
  real period_ns = 1.25;
  int seed = 1;
  string test_name = "";
  string case_dir = "tests/cases";
  string stall_case = "dexp";
  longint watchdog_cycles = 200000;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  longint cycle = 0;
  int errors = 0;

  // Case description: bit 32 marks a word that the meta file did not fill
  logic [32:0] meta [16];

  jps_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  jps_stream_source source (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast)
  );

  jps_result_sink #(
    .ENGINES (ENGINES)
  ) sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  jps_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Reporting
  task automatic report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR bench at %0t: %s", $time, text);
    end
  endtask

  // The calling process is parked after $finish, so that nothing is
  // printed after the verdict.
  bit finished = 1'b0;

  task automatic finish_run();
    int total;

    if (!finished) begin
      finished = 1'b1;
      total = errors + ring.errors + source.errors + sink.errors;
      $display("%0d results received, %0d beats sent, %0d clk cycles", sink.result_count, source.accepted, cycle);
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors (bench %0d, ring %0d, source %0d, sink %0d)", total, errors,
                 ring.errors, source.errors, sink.errors);
      end
      $finish;
    end
    forever begin
      #1;
    end
  endtask

  task automatic fail_now(input string text);
    report(text);
    finish_run();
  endtask

  // Clocks, with a random phase between them
  task automatic start_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(RING_PERIOD_NS * real'($urandom_range(999, 0)) / 1000.0);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail_now($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
    end
  end

  // Port rules around the core reset.  The stream flip-flops clear on the
  // first edge of the reset, so they are judged from the second.  No result
  // may leave until s_axis_tready has risen again, and it must rise exactly
  // READY_EDGE edges after rst_n.  The ports are sampled before the edge
  // acts, so the rise shows at the edge after READY_EDGE.
  bit core_reset_last_edge = 1'b0;
  bit core_reset_done = 1'b0;
  bit ready_pending = 1'b0;
  int core_edges_after_reset = 0;
  int release_edges = 0;

  always @(posedge clk) begin
    if (core_reset_last_edge && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      report($sformatf("s_axis_tready %b, m_axis_tvalid %b during core reset", s_axis_tready, m_axis_tvalid));
    end else if (ready_pending && rst_n) begin
      release_edges++;
      if (m_axis_tvalid !== 1'b0) begin
        report("m_axis_tvalid is 1 before s_axis_tready rose after core reset");
      end
      if (s_axis_tready === 1'b1 || release_edges > READY_EDGE) begin
        if (s_axis_tready !== 1'b1 || release_edges != READY_EDGE + 1) begin
          report($sformatf("s_axis_tready is %b before rising edge %0d after rst_n rose, expected 1 from edge %0d",
                           s_axis_tready, release_edges, READY_EDGE + 1));
        end
        ready_pending = 1'b0;
      end
    end
    if (core_reset_done && core_edges_after_reset >= 8 && scan_out[CORE_CHAINS-1:0] !== '0) begin
      report($sformatf("scan_out of the clk chains is %h in functional mode", scan_out[CORE_CHAINS-1:0]));
    end

    core_reset_last_edge = !rst_n;
    if (!rst_n) begin
      core_reset_done = 1'b1;
      ready_pending = 1'b1;
      release_edges = 0;
    end
    if (core_reset_done && core_edges_after_reset < 8) begin
      core_edges_after_reset++;
    end
  end

  bit ring_reset_done = 1'b0;
  int ring_edges_after_reset = 0;

  always @(posedge ring_clk) begin
    if (ring_reset_done && ring_edges_after_reset >= 8 && scan_out[CHAINS-1:CORE_CHAINS] !== '0) begin
      report($sformatf("scan_out of the ring_clk chains is %b in functional mode", scan_out[CHAINS-1:CORE_CHAINS]));
    end
    if (!ring_rst_n) begin
      ring_reset_done = 1'b1;
    end
    if (ring_reset_done && ring_edges_after_reset < 8) begin
      ring_edges_after_reset++;
    end
  end

  // Resets, each asserted at once and released at a falling edge of its
  // clock after the given number of rising edges
  task automatic core_reset(input int edges);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int edges);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    for (int count = 0; count < 200; count++) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        return;
      end
    end
    fail_now("s_axis_tready does not rise after core reset");
  endtask

  // Both resets fall a quarter period after start, so that the reset
  // synchronizers see a falling edge also from a random start state.
  task automatic power_on_reset();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    repeat (8) @(posedge ring_clk);
  endtask

  // Stops the source and drops every result still expected
  task automatic stop_traffic();
    source.abort = 1'b1;
    sink.abandon();
    wait (!source.busy);
    source.abort = 1'b0;
  endtask

  // Case files
  function automatic string case_file(input string name, input string kind);
    return $sformatf("%s/%s.%s.hex", case_dir, name, kind);
  endfunction

  task automatic load_case(input string name);
    for (int index = 0; index < 16; index++) begin
      meta[index] = '1;
    end
    $readmemh(case_file(name, "meta"), meta);
    for (int index = 0; index < 9; index++) begin
      if (meta[index][32]) begin
        fail_now($sformatf("%s holds fewer than 9 words", case_file(name, "meta")));
      end
    end
    if (meta[4][31:0] != ENGINES) begin
      fail_now($sformatf("case %s is for %0d engines, the bench for %0d", name, meta[4][31:0], ENGINES));
    end
    source.load(case_file(name, "in"), int'(meta[0][31:0]));
    sink.load(case_file(name, "exp"), int'(meta[1][31:0]));
    if (source.errors != 0 || sink.errors != 0) begin
      fail_now($sformatf("case %s does not load", name));
    end
    $display("case %s: %0d beats, %0d results in %0d blocks", name, meta[0][31:0], meta[1][31:0], meta[2][31:0]);
  endtask

  task automatic start_results();
    sink.start(int'(meta[2][31:0]), int'(meta[1][31:0]));
  endtask

  // Waits for every expected result.  Either stream standing still for
  // too long ends the run.
  task automatic wait_results();
    int idle_cycles;
    int last_accepted;
    int last_received;

    idle_cycles = 0;
    last_accepted = source.accepted;
    last_received = sink.received;
    while (!(sink.done && !source.busy)) begin
      @(posedge clk);
      if (source.accepted != last_accepted || sink.received != last_received) begin
        idle_cycles = 0;
        last_accepted = source.accepted;
        last_received = sink.received;
      end else if (++idle_cycles > 50000) begin
        fail_now($sformatf("no progress for 50000 cycles: %0d beats accepted, block %0d, %0d of %0d results",
                           source.accepted, sink.block, sink.block_received, BLOCK_RESULTS));
      end
    end
    // Anything that follows the last result is reported by the sink
    repeat (64) @(posedge clk);
  endtask

  task automatic play_case(input string name);
    load_case(name);
    start_results();
    source.play(0, int'(meta[0][31:0]), 1'b0);
    wait_results();
  endtask

  // Offers the whole loaded case in the first cycle after a core reset
  // ends, with the reset at its minimum length
  task automatic restart_after_core_reset(input string name);
    fork
      core_reset(4);
      begin
        stop_traffic();
        load_case(name);
        start_results();
      end
    join
    source.play(0, int'(meta[0][31:0]), 1'b1);
  endtask

  // Ring checks
  task automatic check_identity();
    ring.expect_register(ADDRESS_ID, 8'h4A);
    ring.expect_register(ADDRESS_CONFIG, 8'(ENGINES));
  endtask

  task automatic check_idle(input logic [7:0] error_bits);
    ring.expect_register(ADDRESS_ERROR, error_bits);
    ring.expect_register(ADDRESS_STATUS, 8'h00);
  endtask

  // Records that set one error bit each; only valid with no block open
  task automatic set_error_bits(input logic [3:0] bits);
    if (bits[0]) begin
      source.send_beat(128'h3, 1'b0);
      source.send_beat(128'h0, 1'b0);
      source.send_beat(128'h0, 1'b1);
    end
    if (bits[1]) begin
      source.send_beat(128'h2, 1'b0);
      source.send_beat(128'h0, 1'b1);
    end
    if (bits[2]) begin
      source.send_beat(128'h0, 1'b1);
    end
    if (bits[3]) begin
      source.send_beat({60'd0, 32'h1234, 16'h0, 12'd0, 8'h01}, 1'b1);
    end
    repeat (16) @(posedge ring_clk);
  endtask

  // Waits until the block command of the loaded case is accepted
  task automatic wait_marked();
    for (int count = 0; count < 50000; count++) begin
      @(posedge clk);
      if (source.marked_cycle >= 0) begin
        return;
      end
    end
    fail_now($sformatf("block command (beat %0d) not accepted", source.marked_beat));
  endtask

  task automatic mark_first_command();
    source.marked_beat = int'(meta[8][31:0]);
    source.marked_cycle = -1;
    if (source.beats[source.marked_beat][3:0] != 4'd1) begin
      fail_now($sformatf("beat %0d of the case is not a block command", source.marked_beat));
    end
  endtask

  // Tests
  task automatic test_case(input string name);
    power_on_reset();
    check_identity();
    play_case(name);
    check_idle(meta[3][7:0]);
  endtask

  task automatic test_workload();
    real cycles;
    real retire_pct;

    watchdog_cycles = 400000;
    power_on_reset();
    check_identity();
    load_case("workload");
    source.marked_beat = int'(meta[7][31:0]);
    source.marked_cycle = -1;
    start_results();
    source.play(0, int'(meta[0][31:0]), 1'b0);
    wait_results();
    check_idle(meta[3][7:0]);

    if (source.marked_cycle < 0 || sink.last_cycle <= source.marked_cycle) begin
      fail_now("last block command or last result not seen");
    end
    cycles = real'(sink.last_cycle - source.marked_cycle);
    retire_pct = real'(meta[5][31:0]) / real'(ENGINES) / cycles * 100.0;
    $display("last block: %0d steps, %0d path-steps and jump slots, %0.0f cycles", meta[6][31:0],
             meta[5][31:0], cycles);
    $display("FIGURE retire_pct %0.1f", retire_pct);
  endtask

  // The case's last block follows one in which engine 0 ran a whole step
  // ahead. A barrier pulse lost there leaves a slot counted as used, which
  // holds the second step record until the first barrier. The block command
  // and the beat behind it wait in the input buffer until the block before
  // closes, so the count starts at the beat after them.
  task automatic test_intensity();
    int command_beat;

    power_on_reset();
    check_identity();
    load_case("intensity");
    command_beat = int'(meta[7][31:0]);
    source.marked_beat = command_beat + 2;
    source.marked_cycle = -1;
    start_results();
    fork
      source.play(0, int'(meta[0][31:0]), 1'b0);
    join_none
    wait_marked();
    repeat (RECORD_PAIR_CYCLES) @(posedge clk);
    if (source.accepted < command_beat + 7) begin
      report($sformatf("%0d of the 6 beats of the first two step records taken within %0d cycles of the second",
                       source.accepted - command_beat - 1, RECORD_PAIR_CYCLES));
    end
    wait_results();
    check_idle(meta[3][7:0]);
  endtask

  // The same case with random gaps on both streams and a long output stall
  // over the end of the first block
  task automatic test_stalls();
    watchdog_cycles = 400000;
    power_on_reset();
    check_identity();
    source.gap_percent = 25;
    source.gap_cycles = 6;
    sink.ready_percent = 60;
    sink.stall_at = BLOCK_RESULTS - 12;
    sink.stall_cycles = 3000;
    play_case(stall_case);
    if (!sink.stall_done) begin
      report("long output stall did not happen");
    end
    check_idle(meta[3][7:0]);
  endtask

  task automatic test_errors();
    logic [2:0] operation;

    test_case("errors");
    ring.write_register(ADDRESS_ERROR, 8'h0F, operation);
    if (operation !== OP_DONE) begin
      report($sformatf("write to ERROR answered with operation %0d", operation));
    end
    ring.wait_idle();
    ring.wait_register(ADDRESS_ERROR, meta[3][7:0], 8'h00);
  endtask

  // Core reset while results are backed up, then a new block offered in
  // the first cycle after the reset; then core resets inside records
  task automatic test_reset_bp();
    int valid_cycles;

    power_on_reset();
    check_identity();
    load_case("short");
    start_results();
    sink.hold = 1'b1;
    fork
      source.play(0, int'(meta[0][31:0]), 1'b0);
    join_none

    valid_cycles = 0;
    for (int count = 0; count < 20000 && valid_cycles < 300; count++) begin
      @(posedge clk);
      valid_cycles = m_axis_tvalid ? valid_cycles + 1 : 0;
    end
    if (valid_cycles < 300) begin
      fail_now("results did not back up");
    end

    @(negedge clk);
    #(period_ns * real'($urandom_range(30, 0)) / 100.0);
    sink.hold = 1'b0;
    restart_after_core_reset("short_alt");
    wait_results();
    check_idle(8'h00);

    // The core reset clears the decoder, so the first beat after it starts
    // a record (Interface, Resets). The reset cuts a record at each place
    // where the decoder is inside one, and the block offered in the first
    // cycle after it must run whole and set no ERROR bit.
    for (int cut = 0; cut < 3; cut++) begin
      cut_record(cut);
      restart_after_core_reset("short_alt");
      wait_results();
      check_idle(8'h00);
    end
  endtask

  // Leaves the decoder inside a record: cut 0 after the first beat of a
  // record of unknown kind, which is dropped up to its last beat; cuts 1
  // and 2 after the first and the second beat of a step record of an open
  // one-step block. ERROR and STATUS show that the decoder took the beats.
  task automatic cut_record(input int cut);
    logic [7:0] value;

    if (cut == 0) begin
      source.send_beat(128'h0, 1'b0);
    end else begin
      source.send_beat({60'd0, 32'h5A3C_E10F, 16'h0C0C, 12'd1, 8'h01}, 1'b1);
      source.send_beat(128'h3, 1'b0);
      if (cut == 2) begin
        source.send_beat(128'h0, 1'b0);
      end
    end
    repeat (16) @(posedge ring_clk);
    ring.expect_register(ADDRESS_ERROR, cut == 0 ? 8'h04 : 8'h00);
    ring.read_register(ADDRESS_STATUS, value);
    if (value[0] !== (cut != 0)) begin
      report($sformatf("STATUS reads %02h before the reset of cut %0d", value, cut));
    end
  endtask

  // Write to a core register with a reset started a given time after the
  // frame's first byte
  task automatic write_with_reset(input logic [7:0] address, input logic [7:0] value, input real delay_ns,
                                  input bit core, input bit ring_side, output logic [2:0] operation);
    logic [7:0] out_header;
    logic [7:0] out_address;
    logic [7:0] out_data;
    bit complete;

    fork
      ring.transfer(8'h00, address, value, out_header, out_address, out_data, complete);
      begin
        @(negedge ring_clk);
        #(delay_ns);
        fork
          if (core) core_reset(4);
          if (ring_side) ring_reset(4);
        join
      end
    join
    operation = complete ? out_header[7:5] : OP_NONE;
  endtask

  // Reads a core register twice after a reset and returns it, or reports
  // a value that is neither the old nor the new one
  task automatic settled_value(input logic [7:0] address, input logic [7:0] old_value,
                               input logic [7:0] new_value, output logic [7:0] value);
    logic [7:0] again;

    repeat (12) @(posedge ring_clk);
    ring.read_register(address, value);
    ring.read_register(address, again);
    if (value !== again || (value !== old_value && value !== new_value)) begin
      report($sformatf("register %02h reads %02h then %02h after an interrupted write, expected %02h or %02h",
                       address, value, again, old_value, new_value));
    end
  endtask

  task automatic test_resets();
    logic [7:0] value;
    logic [7:0] written;
    logic [2:0] operation;
    int offset;
    int taken;

    watchdog_cycles = 200000;
    power_on_reset();
    check_identity();

    // Core reset in mid-traffic, with ERROR and CONTROL set
    set_error_bits(4'hF);
    ring.expect_register(ADDRESS_ERROR, 8'h0F);
    load_case("short");
    mark_first_command();
    start_results();
    fork
      source.play(0, int'(meta[0][31:0]), 1'b0);
    join_none
    wait_marked();
    ring.write_until_done(ADDRESS_CONTROL, 8'h01);
    ring.wait_idle();
    ring.expect_register(ADDRESS_CONTROL, 8'h01);
    offset = $urandom_range(2800, 300);
    $display("core reset %0d cycles after the block command", offset);
    while (cycle < source.marked_cycle + offset) begin
      @(posedge clk);
    end
    @(negedge clk);
    #(period_ns * real'($urandom_range(30, 0)) / 100.0);
    fork
      restart_after_core_reset("short_alt");
      begin
        repeat (8) @(posedge ring_clk);
        ring.expect_register(ADDRESS_ERROR, 8'h00);
        ring.expect_register(ADDRESS_CONTROL, 8'h00);
        ring.read_register(ADDRESS_STATUS, value);
        if (value[1] !== 1'b0 || value[2] !== 1'b0) begin
          report($sformatf("STATUS reads %02h after the core reset", value));
        end
      end
    join
    wait_results();

    // Ring reset during a block, cutting a read, then a frame in the first
    // ring cycle after the reset
    load_case("short_alt");
    source.marked_beat = 0;
    source.marked_cycle = -1;
    start_results();
    fork
      source.play(0, int'(meta[0][31:0]), 1'b0);
    join_none
    wait_marked();
    offset = $urandom_range(2000, 20);
    $display("ring reset %0d cycles after the block command", offset);
    repeat (offset) @(posedge clk);
    ring.tolerant = 1'b1;
    fork
      ring.read_register(ADDRESS_STATUS, value);
      begin
        @(negedge ring_clk);
        #(RING_PERIOD_NS * real'($urandom_range(250, 0)) / 100.0);
        ring_reset(4);
      end
    join
    ring.ignored_frame(8'h20, ADDRESS_ID);
    repeat (4) @(posedge ring_clk);
    ring.tolerant = 1'b0;
    check_identity();
    wait_results();

    // Both resets in mid-traffic, each followed at once by an access
    load_case("short_alt");
    source.marked_beat = 0;
    source.marked_cycle = -1;
    start_results();
    fork
      source.play(0, int'(meta[0][31:0]), 1'b0);
    join_none
    wait_marked();
    offset = $urandom_range(2400, 20);
    $display("both resets %0d cycles after the block command", offset);
    repeat (offset) @(posedge clk);
    @(negedge clk);
    #(period_ns * real'($urandom_range(30, 0)) / 100.0);
    ring.tolerant = 1'b1;
    fork
      restart_after_core_reset("short_alt");
      begin
        ring_reset(4);
        ring.ignored_frame(8'h20, ADDRESS_CONFIG);
        repeat (4) @(posedge ring_clk);
        ring.tolerant = 1'b0;
      end
    join
    wait_results();
    check_identity();
    check_idle(8'h00);

    // STATUS bit 1 while the core is held in reset
    fork
      core_reset(60);
      begin
        repeat (20) @(posedge clk);
        ring.read_register(ADDRESS_STATUS, value);
        if (value[1] !== 1'b1) begin
          report($sformatf("STATUS reads %02h during core reset", value));
        end
      end
    join
    wait_ready();
    repeat (8) @(posedge ring_clk);
    ring.read_register(ADDRESS_STATUS, value);
    if (value[1] !== 1'b0) begin
      report($sformatf("STATUS reads %02h after core reset", value));
    end

    // Ring reset swept over a write to ERROR.  The written bits alternate,
    // so that the write taking effect with other data shows.
    taken = 0;
    for (int step = 0; step < 64; step++) begin
      written = step[0] ? 8'h0A : 8'h05;
      set_error_bits(4'hF);
      ring.expect_register(ADDRESS_ERROR, 8'h0F);
      ring.tolerant = 1'b1;
      write_with_reset(ADDRESS_ERROR, written, SWEEP_STEP_NS * (real'(step) + real'($urandom_range(90, 0)) / 100.0),
                       1'b0, 1'b1, operation);
      repeat (8) @(posedge ring_clk);
      ring.tolerant = 1'b0;
      settled_value(ADDRESS_ERROR, 8'h0F, 8'h0F & ~written, value);
      taken += (value != 8'h0F);
      ring.expect_register(ADDRESS_CONTROL, 8'h00);
      ring.write_until_done(ADDRESS_ERROR, 8'h0F);
      ring.wait_idle();
      ring.wait_register(ADDRESS_ERROR, value, 8'h00);
    end
    $display("ring reset sweep: write took effect %0d of 64 times", taken);

    // Core reset swept over a write to CONTROL, one clk cycle at a time
    taken = 0;
    for (int step = 0; step < 64; step++) begin
      write_with_reset(ADDRESS_CONTROL, 8'h01, SWEEP_STEP_NS * (real'(step) + real'($urandom_range(90, 0)) / 100.0),
                       1'b1, 1'b0, operation);
      if (!(operation inside {OP_DONE, OP_REFUSED})) begin
        report($sformatf("write to CONTROL under core reset answered with operation %0d", operation));
      end
      wait_ready();
      settled_value(ADDRESS_CONTROL, 8'h00, operation == OP_DONE ? 8'h01 : 8'h00, value);
      taken += (value == 8'h01);
      ring.write_until_done(ADDRESS_CONTROL, 8'h00);
      ring.wait_idle();
      ring.wait_register(ADDRESS_CONTROL, value, 8'h00);
      ring.expect_register(ADDRESS_ERROR, 8'h00);
    end
    $display("core reset sweep: write took effect %0d of 64 times", taken);

    // Both resets swept over a write to CONTROL
    taken = 0;
    for (int step = 0; step < 64; step++) begin
      ring.tolerant = 1'b1;
      write_with_reset(ADDRESS_CONTROL, 8'h01, SWEEP_STEP_NS * (real'(step) + real'($urandom_range(90, 0)) / 100.0),
                       1'b1, 1'b1, operation);
      wait_ready();
      repeat (8) @(posedge ring_clk);
      ring.tolerant = 1'b0;
      settled_value(ADDRESS_CONTROL, 8'h00, 8'h01, value);
      taken += (value == 8'h01);
      ring.write_until_done(ADDRESS_CONTROL, 8'h00);
      ring.wait_idle();
      ring.wait_register(ADDRESS_CONTROL, value, 8'h00);
    end
    $display("sweep of both resets: write took effect %0d of 64 times", taken);

    // Writes during a long core reset
    @(negedge clk);
    fork
      core_reset(400);
      begin
        // Wait for STATUS bit 1 first, because a header in the first three
        // ring_clk edges after rst_n falls may still be answered 2.
        value = 8'h00;
        for (int attempt = 0; attempt < 20 && value[1] !== 1'b1; attempt++) begin
          ring.read_register(ADDRESS_STATUS, value);
        end
        if (value[1] !== 1'b1) begin
          report($sformatf("STATUS reads %02h during core reset", value));
        end
        ring.write_register(ADDRESS_CONTROL, 8'h01, operation);
        if (operation !== OP_REFUSED) begin
          report($sformatf("write to CONTROL during core reset answered with operation %0d", operation));
        end
        ring.write_register(ADDRESS_ERROR, 8'h0F, operation);
        if (operation !== OP_REFUSED) begin
          report($sformatf("write to ERROR during core reset answered with operation %0d", operation));
        end
      end
    join
    wait_ready();

    // The same write after the release
    ring.write_until_done(ADDRESS_CONTROL, 8'h01);
    ring.wait_idle();
    ring.expect_register(ADDRESS_CONTROL, 8'h01);
    ring.write_until_done(ADDRESS_CONTROL, 8'h00);
    ring.wait_idle();
    ring.expect_register(ADDRESS_CONTROL, 8'h00);

    // The cluster still runs a block
    play_case("short_alt");
    check_idle(8'h00);
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [2:0] operation;
    logic [7:0] read_only [5] = '{ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, 8'h05, 8'hFF};

    power_on_reset();
    check_identity();
    check_idle(8'h00);
    ring.expect_register(ADDRESS_CONTROL, 8'h00);

    // Unknown addresses and read-only registers
    ring.expect_register(8'h05, 8'h00);
    ring.expect_register(8'h1F, 8'h00);
    ring.expect_register(8'h80, 8'h00);
    ring.expect_register(8'hFF, 8'h00);
    foreach (read_only[index]) begin
      ring.write_register(read_only[index], 8'hA5, operation);
      if (operation !== OP_DONE) begin
        report($sformatf("write to %02h answered with operation %0d", read_only[index], operation));
      end
    end
    ring.expect_register(8'h05, 8'h00);
    check_identity();
    check_idle(8'h00);

    // Only a write to ERROR or CONTROL starts a transfer to the core
    ring.write_register(8'h05, 8'h01, operation);
    ring.write_register(ADDRESS_CONTROL, 8'h00, operation);
    if (operation !== OP_DONE) begin
      report($sformatf("write to CONTROL after a write to an unknown address answered with operation %0d",
                       operation));
    end
    ring.wait_idle();

    // Requests for later nodes and responses pass by
    ring.pass_through(8'h21, ADDRESS_ID, 8'h5A);
    ring.pass_through(8'h3F, ADDRESS_CONFIG, 8'hC3);
    ring.pass_through(8'h01, ADDRESS_CONTROL, 8'h01);
    ring.pass_through(8'h12, ADDRESS_ERROR, 8'h0F);
    ring.pass_through(8'h40, ADDRESS_CONTROL, 8'h01);
    ring.pass_through(8'h60, ADDRESS_ID, 8'h77);
    ring.pass_through(8'h80, ADDRESS_CONTROL, 8'h01);
    ring.pass_through(8'h45, ADDRESS_ERROR, 8'h0F);
    ring.pass_through(8'hA0, ADDRESS_CONTROL, 8'h01);
    ring.pass_through(8'hC7, ADDRESS_ERROR, 8'h0F);
    ring.pass_through(8'hFF, 8'hFF, 8'hFF);
    repeat (8) @(posedge ring_clk);
    ring.expect_register(ADDRESS_CONTROL, 8'h00);
    check_idle(8'h00);

    // A write while the previous one is still being handed over is refused
    ring.write_register(ADDRESS_CONTROL, 8'h01, operation);
    if (operation !== OP_DONE) begin
      report($sformatf("write to CONTROL answered with operation %0d", operation));
    end
    ring.write_register(ADDRESS_CONTROL, 8'h00, operation);
    if (operation !== OP_REFUSED) begin
      report($sformatf("write during a pending transfer answered with operation %0d", operation));
    end
    ring.wait_idle();
    ring.wait_register(ADDRESS_CONTROL, 8'h00, 8'h01);
    ring.write_register(ADDRESS_CONTROL, 8'h00, operation);
    ring.read_register(ADDRESS_STATUS, value);
    if (value[2] !== 1'b1) begin
      report($sformatf("STATUS reads %02h right after a write to CONTROL", value));
    end
    ring.wait_idle();
    ring.wait_register(ADDRESS_CONTROL, 8'h01, 8'h00);

    // ERROR bits are sticky and cleared one by one
    set_error_bits(4'hF);
    ring.expect_register(ADDRESS_ERROR, 8'h0F);
    ring.write_register(ADDRESS_ERROR, 8'h01, operation);
    if (operation !== OP_DONE) begin
      report($sformatf("write to ERROR answered with operation %0d", operation));
    end
    ring.write_register(ADDRESS_ERROR, 8'h02, operation);
    if (operation !== OP_REFUSED) begin
      report($sformatf("write to ERROR during a pending transfer answered with operation %0d", operation));
    end
    ring.wait_idle();
    ring.wait_register(ADDRESS_ERROR, 8'h0F, 8'h0E);
    ring.write_until_done(ADDRESS_ERROR, 8'h04);
    ring.wait_idle();
    ring.wait_register(ADDRESS_ERROR, 8'h0E, 8'h0A);
    set_error_bits(4'h1);
    ring.expect_register(ADDRESS_ERROR, 8'h0B);
    ring.write_until_done(ADDRESS_ERROR, 8'hFF);
    ring.wait_idle();
    ring.wait_register(ADDRESS_ERROR, 8'h0B, 8'h00);

    // Pause holds the block command until it is cleared
    ring.write_until_done(ADDRESS_CONTROL, 8'h01);
    ring.wait_idle();
    ring.wait_register(ADDRESS_CONTROL, 8'h00, 8'h01);
    load_case("short");
    mark_first_command();
    start_results();
    fork
      source.play(0, int'(meta[0][31:0]), 1'b0);
    join_none
    while (source.accepted < int'(meta[8][31:0])) begin
      @(posedge clk);
    end
    // The command may be taken into the input register together with the
    // beat behind it, because s_axis_tready comes from a flip-flop.
    repeat (400) @(posedge clk);
    if (source.accepted > int'(meta[8][31:0]) + 2 || sink.received != 0 || s_axis_tready !== 1'b0) begin
      report($sformatf("pause: %0d beats after the table writes taken, %0d results, s_axis_tready %b",
                       source.accepted - int'(meta[8][31:0]), sink.received, s_axis_tready));
    end
    ring.read_register(ADDRESS_STATUS, value);
    if (value[0] !== 1'b0) begin
      report($sformatf("STATUS reads %02h while a block command is paused", value));
    end
    ring.write_until_done(ADDRESS_CONTROL, 8'h00);
    wait_marked();
    repeat (40) @(posedge clk);
    ring.read_register(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1) begin
      report($sformatf("STATUS reads %02h while a block is open", value));
    end
    wait_results();
    ring.expect_register(ADDRESS_CONTROL, 8'h00);
    check_idle(8'h00);
  endtask

  // Run
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", stall_case));
    void'($urandom(seed));
    start_clocks();

    case (test_name)
      "workload":  test_workload();
      "credit":    test_case("credit");
      "dexp":      test_case("dexp");
      "intensity": test_intensity();
      "seeds":     test_case("seeds");
      "stalls":    test_stalls();
      "errors":    test_errors();
      "reset_bp":  test_reset_bp();
      "resets":    test_resets();
      "ring":      test_ring();
      "saturate": begin
        watchdog_cycles = 3000000;
        test_case("saturate");
      end
      default:     fail_now($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
