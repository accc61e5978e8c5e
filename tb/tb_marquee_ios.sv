// Marquee-IOS top-level testbench

`timescale 1ns / 1ps

module tb_marquee_ios;
  import marquee_ref_pkg::*;
  import marquee_bench_pkg::*;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic hi_valid = 1'b0;
  wire hi_ready;
  logic [255:0] hi_data = '0;
  wire ho_valid;
  logic ho_ready = 1'b0;
  wire [255:0] ho_data;
  wire to_valid;
  logic to_ready = 1'b0;
  wire [255:0] to_data;
  logic ti_valid = 1'b0;
  wire ti_ready;
  logic [255:0] ti_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  wire ring_out_frame;
  wire [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  marquee_ios dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .hi_valid(hi_valid),
    .hi_ready(hi_ready),
    .hi_data(hi_data),
    .ho_valid(ho_valid),
    .ho_ready(ho_ready),
    .ho_data(ho_data),
    .to_valid(to_valid),
    .to_ready(to_ready),
    .to_data(to_data),
    .ti_valid(ti_valid),
    .ti_ready(ti_ready),
    .ti_data(ti_data),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real clk_period_ns = 8.51;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock at a phase unrelated to clk
  initial begin
    #13.7;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Bench state
  localparam int TEST_MODE_CYCLES = 600;
  marquee_bench bench = new;
  bit ring_partial_allowed = 1'b0;
  bit ring_abort = 1'b0;
  bit ring_started = 1'b0;

  // Port process
  always @(posedge clk) begin
    bench.clock_edge(rst_n, hi_valid, hi_ready, hi_data, ho_valid, ho_ready, ho_data, to_valid, to_ready, to_data,
                     ti_valid, ti_ready, ti_data);
    hi_valid <= bench.next_hi_valid;
    if (bench.next_hi_valid) hi_data <= bench.next_hi;
    ti_valid <= bench.next_ti_valid;
    if (bench.next_ti_valid) ti_data <= bench.next_ti;
    to_ready <= bench.next_to_ready;
    ho_ready <= bench.next_ho_ready;
  end

  // Ring receiver
  bit [7:0] ring_bytes[$];
  bit [103:0] ring_frames[$];

  always @(negedge ring_clk) begin
    if (!ring_started) begin
      ring_bytes.delete();
    end else if (ring_out_frame) begin
      ring_bytes.push_back(ring_out_data);
    end else if (ring_bytes.size() != 0) begin
      if (ring_bytes.size() == 13) begin
        bit [103:0] frame;
        foreach (ring_bytes[n]) frame[103 - 8 * n -: 8] = ring_bytes[n];
        ring_frames.push_back(frame);
      end else if (!ring_partial_allowed) begin
        bench.fail($sformatf("ring_out frame of %0d bytes", ring_bytes.size()));
      end
      ring_bytes.delete();
    end
  end

  // Ring master
  task automatic ring_send(bit [103:0] frame);
    for (int n = 0; n < 13; n++) begin
      @(negedge ring_clk);
      if (ring_abort) begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
        return;
      end
      ring_in_frame = 1'b1;
      ring_in_data = frame[103 - 8 * n -: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_send_short(bit [103:0] frame, int length);
    for (int n = 0; n < length; n++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[103 - 8 * n -: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_wait(int limit, output bit got, output bit [103:0] frame);
    got = 0;
    frame = '0;
    for (int n = 0; n < limit; n++) begin
      if (ring_frames.size() != 0) begin
        frame = ring_frames.pop_front();
        got = 1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_transfer(bit [7:0] opcode, int address, bit [63:0] data, output bit [7:0] status, output bit [63:0] read_data);
    bit [103:0] frame;
    bit got;
    bit reset_seen;
    longint started;
    if (ring_frames.size() != 0) bench.fail("ring_out frame that no request explains");
    reset_seen = !rst_n;
    started = bench.cycle;
    fork
      begin
        ring_send({8'h00, opcode, 16'(address), data, 8'h00});
        ring_wait(400, got, frame);
      end
      begin
        while (!got && bench.cycle - started < 20000) begin
          @(posedge clk);
          if (!rst_n) reset_seen = 1;
        end
      end
    join
    status = frame[7:0];
    read_data = frame[71:8];
    if (!got) begin
      bench.fail($sformatf("no ring response to opcode %02h at %04h", opcode, address));
      return;
    end
    if (frame[103:96] != 8'h00 || frame[95:88] != (opcode | 8'h80) || frame[87:72] != 16'(address))
      bench.fail($sformatf("ring response %026h does not answer opcode %02h at %04h", frame, opcode, address));
    if (opcode == RING_WRITE && status == 8'h00 && read_data != data)
      bench.fail($sformatf("ring write response carries %016h, not the write data %016h", read_data, data));
    if (opcode == RING_READ && status == 8'h01 && read_data != 0) bench.fail($sformatf("refused ring read of %04h returns %016h, not zero", address, read_data));
    case (status)
      8'h00: bench.model.count(EVENT_RING_DONE);
      8'h01: if (reset_seen) bench.model.count_maybe(EVENT_RING_REFUSED);
             else bench.model.count(EVENT_RING_REFUSED);
      8'h02: bench.model.count(EVENT_RING_DONE);
      default: bench.fail($sformatf("ring status %02h at %04h", status, address));
    endcase
  endtask

  // Carry out queued ring accesses one at a time, so that each caller only waits for its turn
  bit [7:0] ring_request_opcode[$];
  int ring_request_address[$];
  bit [63:0] ring_request_data[$];
  int ring_issued = 0;
  int ring_served = 0;
  bit [7:0] ring_answer_status;
  bit [63:0] ring_answer_data;

  initial begin
    forever begin
      wait (ring_issued != ring_served);
      ring_transfer(ring_request_opcode.pop_front(), ring_request_address.pop_front(), ring_request_data.pop_front(),
                    ring_answer_status, ring_answer_data);
      ring_served++;
    end
  end

  task automatic ring_access(bit [7:0] opcode, int address, bit [63:0] data, output bit [7:0] status, output bit [63:0] read_data);
    int ticket;
    ring_request_opcode.push_back(opcode);
    ring_request_address.push_back(address);
    ring_request_data.push_back(data);
    ring_issued++;
    ticket = ring_issued;
    wait (ring_served == ticket);
    status = ring_answer_status;
    read_data = ring_answer_data;
  endtask

  task automatic ring_write(int address, bit [63:0] data);
    bit [7:0] status;
    bit [63:0] echo;
    if (address == ADDRESS_RELEASE) bench.last_release_cycle = bench.cycle;
    ring_access(RING_WRITE, address, data, status, echo);
    bench.ring_write_done(address, data, status);
  endtask

  task automatic ring_read(int address, output bit [63:0] data);
    bit [7:0] status;
    ring_access(RING_READ, address, 64'h0, status, data);
    bench.ring_read_done(address, data, status);
  endtask

  task automatic ring_expect_status(bit [7:0] opcode, int address, bit [63:0] data, bit [7:0] expected);
    bit [7:0] status;
    bit [63:0] answer;
    ring_access(opcode, address, data, status, answer);
    bench.ring_status_check(opcode, address, status, expected);
  endtask

  // STATUS fields
  task automatic read_status(output bit [63:0] status);
    ring_read(ADDRESS_STATUS, status);
  endtask

  task automatic check_status_settled();
    bit [63:0] status;
    read_status(status);
    if (!status[0]) bench.fail("STATUS shows INIT_DONE low in normal operation");
    if (status[22:16] != bench.model.epoch) bench.fail($sformatf("STATUS epoch %0d, expected %0d", status[22:16], bench.model.epoch));
    if (int'(status[41:32]) != bench.model.free_parents() || int'(status[51:42]) != bench.model.free_children())
      bench.fail($sformatf("STATUS shows %0d free parent IDs and %0d free child IDs, expected %0d and %0d",
                     status[41:32], status[51:42], bench.model.free_parents(), bench.model.free_children()));
  endtask

  task automatic wait_init_done(output bit [63:0] status);
    for (int n = 0; n < 40; n++) begin
      read_status(status);
      if (status[0]) return;
    end
    bench.fail("INIT_DONE never set");
  endtask

  task automatic check_counters();
    bit [63:0] value;
    longint dropped;
    bench.note("reading the 32 event counters");
    dropped = 0;
    for (int n = 0; n < 32; n++) begin
      ring_read(ADDRESS_COUNTER + n, value);
      if (n >= EVENT_TARGET_EPOCH && n <= EVENT_TARGET_UNSUPPORTED) dropped += longint'(value[31:0]);
    end
    if (bench.model.target_drops >= 0 && dropped != bench.model.target_drops)
      bench.fail($sformatf("counters 17 to 19 add up to %0d target frames dropped, expected %0d", dropped, bench.model.target_drops));
  endtask

  task automatic program_extents(int base, int count, int first_target);
    for (int n = 0; n < count; n++) begin
      ring_write(ADDRESS_EXTENT + (base + n) % 2048,
                 bench.extent_entry(bench.random.range(1, 1 << 20) << 4, (first_target + n) % 8, (first_target + n + 3) % 8, 1'b1));
    end
  endtask

  task automatic program_volumes();
    ring_write(ADDRESS_VOLUME + VOLUME_MIRRORED, bench.volume_entry(0, 0, 4, 1'b1, 1'b1));
    program_extents(0, 4, 0);
    ring_write(ADDRESS_VOLUME + VOLUME_PLAIN, bench.volume_entry(1, 8, 4, 1'b0, 1'b1));
    program_extents(8, 4, 2);
    ring_write(ADDRESS_VOLUME + VOLUME_WIDE, bench.volume_entry(10, 2046, 3, 1'b1, 1'b1));
    program_extents(2046, 2, 4);
    ring_write(ADDRESS_VOLUME + VOLUME_SMALL, bench.volume_entry(3, 16, 2, 1'b0, 1'b1));
    program_extents(16, 2, 6);
  endtask

  task automatic program_tables();
    bench.note("programming the tables over the ring");
    ring_write(ADDRESS_OWN_PORT_ID, {bench.random.next() & 64'hFFFF_FFFF_FF00_0000} | 64'(OWN_PORT));
    ring_write(ADDRESS_HOST + 0, {39'(bench.random.next()), 1'b1, HOST_A});
    ring_write(ADDRESS_HOST + 1, {39'(bench.random.next()), 1'b1, HOST_B});
    ring_write(ADDRESS_HOST + 2, {39'(bench.random.next()), 1'b1, HOST_C});
    ring_write(ADDRESS_HOST + 3, {39'(bench.random.next()), 1'b0, HOST_DISABLED});
    for (int n = 0; n < 8; n++) ring_write(ADDRESS_TARGET + n, {32'(bench.random.next()), 8'(3 * n + 1), 24'h0A0000 + 24'(n * 24'h111)});
    program_volumes();
  endtask

  task automatic enable_links();
    bench.links_closed = 0;
    ring_write(ADDRESS_CONTROL, 64'h1);
  endtask

  // Power-up and initialization
  task automatic power_up();
    bit [63:0] status;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200.0;
    ring_rst_n = 1'b1;
    ring_started = 1'b1;
    #43.3;
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    bench.note("resets released, waiting for INIT_DONE");
    wait_init_done(status);
    bench.model.epoch = status[22:16];
    bench.note($sformatf("initialized, epoch %0d", bench.model.epoch));
    if (bench.model.epoch != 7'd1) bench.fail($sformatf("epoch %0d after power-up, expected 1", bench.model.epoch));
    if (int'(status[41:32]) != 512 || int'(status[51:42]) != 512) bench.fail("ID lists not full after initialization");
  endtask

  task automatic bring_up();
    power_up();
    program_tables();
    enable_links();
  endtask

  task automatic wait_quiet(int limit = 30000, bit allow_open = 0);
    string text;
    int quiet;
    quiet = 0;
    for (int n = 0; n < limit; n++) begin
      @(posedge clk);
      if (bench.traffic_busy(allow_open, text)) quiet = 0;
      else quiet++;
      if (quiet >= 24) return;
    end
    bench.fail({"traffic never settled: ", text});
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_held(host_exchange exchange, int slot, bit ask);
    for (int n = 0; n < 5000; n++) begin
      target_child target;
      target = bench.target_of(exchange, slot);
      if (target != null && (ask ? target.held_asks.size() : target.held_statuses.size()) != 0) return;
      @(posedge clk);
    end
    bench.fail($sformatf("target of host OX_ID %04h slot %0d never held its %s", exchange.ox_id, slot, ask ? "request" : "status"));
  endtask

  // Check that a script reached ti_ with the spacing it asked for
  task automatic run_script(string label);
    int spacings[$];
    int first;
    spacings = bench.script_spacing;
    first = bench.script_accepted.size();
    while (bench.script_data.size() != 0) @(posedge clk);
    wait_cycles(2);
    for (int n = 1; n < spacings.size(); n++) begin
      if (bench.script_accepted[first + n] - bench.script_accepted[first + n - 1] != spacings[n])
        bench.fail($sformatf("%s: ti_ took scripted frame %0d %0d cycles after the one before, not %0d",
                       label, n, bench.script_accepted[first + n] - bench.script_accepted[first + n - 1], spacings[n]));
    end
    bench.note($sformatf("%s: %0d scripted target frames applied", label, spacings.size()));
  endtask

  // Host data for every parent ID and a status for every child ID of the current epoch, with nothing open
  task automatic send_live_sweep();
    wait_quiet();
    bench.note("frames naming every parent and child ID, none of them live");
    for (int id = 0; id < 512; id++) begin
      descriptor_t d;
      d = bench.epoch_frame(1'b1);
      d[136:128] = 9'(id);
      bench.host_pool.push(-3, d, bench.cycle);
      d = bench.epoch_frame(1'b0);
      d[152:144] = 9'(id);
      bench.target_pool.push(-3, d, bench.cycle);
    end
    wait_quiet();
  endtask

  // Latency probe with nothing else in flight
  task automatic probe();
    exchange_plan plan;
    int saved_to;
    int saved_ho;
    saved_to = bench.to_ready_percent;
    saved_ho = bench.ho_ready_percent;
    bench.to_ready_percent = 100;
    bench.ho_ready_percent = 100;
    wait_quiet();
    wait_cycles(20);
    plan = new;
    plan.child[0].data_delay = 30;
    plan.child[0].status_delay = 30;
    void'(bench.send_command(HOST_A, VOLUME_PLAIN, READ, 2, bench.lba_inside(VOLUME_PLAIN, 1, 2), plan));
    wait_quiet();
    plan = new;
    foreach (plan.child[n]) begin
      plan.child[n].ask_delay = 25;
      plan.child[n].status_delay = 30 + 30 * n;
    end
    void'(bench.send_command(HOST_B, VOLUME_MIRRORED, WRITE, 4, bench.lba_crossing(VOLUME_MIRRORED, 1, 2), plan));
    wait_quiet();
    bench.to_ready_percent = saved_to;
    bench.ho_ready_percent = saved_ho;
    bench.note($sformatf("probe done: %0d command and %0d return latencies checked", bench.command_latency_checks, bench.return_latency_checks));
  endtask

  task automatic finish_run(bit full_counters = 1);
    bench.note("draining");
    bench.host_filler = 0;
    bench.target_filler = 0;
    wait_quiet();
    check_status_settled();
    if (full_counters) check_counters();
    if (bench.exchanges.size() != 0) bench.fail($sformatf("%0d host exchanges never answered", bench.exchanges.size()));
    if (bench.command_latency_checks == 0 || bench.return_latency_checks == 0) bench.fail("no latency bound was checked in this run");
    bench.note($sformatf("latency bounds held: %0d commands (worst %0d of 10 cycles), %0d returns (worst %0d of 8 cycles)",
                   bench.command_latency_checks, bench.command_latency_worst, bench.return_latency_checks, bench.return_latency_worst));
    bench.note($sformatf("%0d parents completed, %0d lost to resets or BIST", bench.model.completed_count, bench.model.lost_count));
    if (bench.model.either_count != 0)
      bench.note($sformatf("%0d writes had every child end before the last one asked, %0d of them got a host transfer-ready",
                           bench.model.either_count, bench.model.either_by_xfer_rdy));
    $display("FIGURE cycles %0d", bench.cycle);
    if (!bench.failed) $display("BENCH PASS");
    $finish;
  endtask

  // Saturation run for power: every input offered and every output ready in every cycle
  task automatic test_workload();
    int steps;
    bring_up();
    probe();
    bench.note("saturation");
    bench.host_filler = 1;
    bench.target_filler = 1;
    bench.host_open_limit = 48;
    $display("FIGURE saturation_start_ns %0d", $time);
    steps = 4000;
    for (int n = 0; n < steps; n++) begin
      @(posedge clk);
      while (bench.command_queue.size() < 4) void'(bench.send_split_mirrored_write(bench.random.range(2, 16), bench.random_plan(4, 10)));
    end
    $display("FIGURE saturation_end_ns %0d", $time);
    bench.host_filler = 0;
    bench.target_filler = 0;
    finish_run();
  endtask

  // One-block reads offered in every cycle from idle: those taken before the first stall, then the spacing after it
  localparam int BURST_AFTER_STALL = 8;
  localparam int BURST_TAKEN_LIMIT = 40;

  task automatic command_burst();
    longint taken[$];
    int back_to_back;
    int offered;
    longint start;
    longint stall_edge;
    real spacing;
    string text;
    wait_quiet();
    bench.note("one-block reads offered on hi_ in every cycle");
    back_to_back = -1;
    offered = 0;
    start = bench.cycle;

    // Sample each edge's transfer half a cycle ahead, and keep the next command queued behind the one offered
    while (back_to_back < 0 || taken.size() < back_to_back + BURST_AFTER_STALL) begin
      longint next_edge;
      @(negedge clk);
      next_edge = bench.cycle + 1;
      if (offered != 0 && !hi_valid) bench.fail("bench: hi_ offered nothing in a cycle of the burst");
      if (hi_valid && field_r_ctl(hi_data) != RCTL_CMND) bench.fail("bench: hi_ offered a frame other than a command in the burst");
      if (hi_valid && hi_ready) taken.push_back(next_edge);
      if (hi_valid && !hi_ready && back_to_back < 0) begin
        back_to_back = taken.size();
        stall_edge = next_edge;
        bench.note($sformatf("hi_ready first low at cycle %0d, after %0d commands", next_edge, back_to_back));
      end
      if (back_to_back < 0 && taken.size() > BURST_TAKEN_LIMIT)
        bench.fail($sformatf("hi_ took %0d commands in a row without lowering hi_ready", taken.size()));
      if (next_edge - start > 400) bench.fail($sformatf("burst: only %0d commands taken in 400 cycles", taken.size()));
      while (bench.command_queue.size() < 2) begin
        void'(bench.send_command(offered % 2 == 0 ? HOST_A : HOST_C, VOLUME_PLAIN, READ, 1,
                                 bench.lba_inside(VOLUME_PLAIN, bench.random.below(4), 1), bench.random_plan(4, 0)));
        offered++;
      end
    end

    // Report the edges relative to the first command taken
    text = "";
    foreach (taken[n]) text = {text, $sformatf(" %0d", taken[n] - taken[0])};
    bench.note($sformatf("burst: commands taken at cycles%s", text));
    $display("FIGURE back_to_back_commands %0d", back_to_back);

    // Average from the last command taken back to back, or from the cycle before the first stall when none was
    spacing = real'(taken[$] - (back_to_back > 0 ? taken[back_to_back - 1] : stall_edge - 1)) / real'(BURST_AFTER_STALL);
    bench.note($sformatf("burst: %0d commands after the first stall, %0.2f cycles apart on average", BURST_AFTER_STALL, spacing));
    if (spacing > 4.0)
      bench.fail($sformatf("hi_ took commands %0.2f cycles apart on average once its queues were full, expected at most 4", spacing));

    // Stop offering and let every read finish
    wait_quiet();
    bench.note($sformatf("burst done, %0d reads answered", offered));
  endtask

  // Split and mirrored writes back to back, each child answered with a status alone
  task automatic test_throughput();
    int first;
    int count;
    real interval;
    exchange_plan plan;
    bring_up();
    command_burst();
    probe();
    bench.note("throughput");
    bench.host_open_limit = 64;
    first = bench.command_accept_cycles.size() + 32;
    count = 300;
    while (bench.command_accept_cycles.size() < first + count) begin
      @(posedge clk);
      while (bench.command_queue.size() < 4) begin
        plan = new;
        foreach (plan.child[n]) plan.child[n].early_status = STATUS_GOOD;
        void'(bench.send_split_mirrored_write(bench.random.range(2, 4), plan));
      end
      if (bench.cycle > 200000) bench.fail("throughput run stalled");
    end
    interval = real'(bench.command_accept_cycles[first + count - 1] - bench.command_accept_cycles[first]) / real'(count - 1);
    $display("FIGURE command_interval_cycles %0.2f", interval);
    bench.drop_pending_commands();
    finish_run();
  endtask

  // Host commands on a four-cycle grid timed from the last command taken, write data in the cycles between
  localparam int MIXED_RAMP_CYCLES = 200;
  localparam int MIXED_SETTLE_CYCLES = 100;
  localparam int MIXED_WINDOW_CYCLES = 1000;
  localparam int MIXED_WRITE_BLOCKS = 64;
  localparam int MIXED_TARGET_RESERVE = 8;
  localparam int MIXED_EARLY_LIMIT = 3;
  localparam int MIXED_INTERLEAVE_WRITES = 4;
  localparam int MIXED_STAGGER_FRAMES = 16;
  localparam int MIXED_SHORT_BLOCKS = 16;
  localparam int MIXED_CROWD_WRITES = 108;
  localparam int MIXED_CROWD_GROUP = 16;
  localparam int MIXED_CROWD_CYCLES = 1200;

  // Answer a one-block read with three or four data frames and its status, so that ti_ always has a frame waiting
  task automatic mixed_answer_read(target_child target);
    int frames;
    int offset;
    frames = bench.target_pool.size() < MIXED_TARGET_RESERVE ? 4 : 3;
    offset = 0;
    for (int n = 0; n < frames; n++) begin
      int size;
      size = n == frames - 1 ? 512 - offset : 128;
      bench.target_send(target, bench.make_read_data(target, offset, size), 0);
      offset += size;
    end
    bench.target_status(target, STATUS_GOOD, 0);
  endtask

  // Offer a one-block read of volume 1, or else the next write data frame
  task automatic mixed_offer(bit read, longint offer_edge, string window, ref host_exchange reads[$],
                             ref descriptor_t write_data[$], ref int write_keys[$]);
    exchange_plan plan;
    if (read) begin
      plan = new;
      plan.child[0].silent = 1;
      reads.push_back(bench.send_command(HOST_C, VOLUME_PLAIN, READ, 1,
                                         bench.lba_inside(VOLUME_PLAIN, bench.random.below(3), 1), plan));
    end else if (write_data.size() != 0) begin
      bench.host_pool.push(write_keys.pop_front(), write_data.pop_front(), offer_edge);
    end else begin
      bench.fail($sformatf("bench: write data ran out before the end of %s", window));
    end
  endtask

  // Open unsplit writes to volume 2 and wait for every host transfer-ready, with the data held back
  task automatic mixed_open_writes(int count, int blocks, ref host_exchange writes[$]);
    exchange_plan plan;
    bench.note($sformatf("opening %0d writes of %0d blocks to volume 2", count, blocks));
    for (int n = 0; n < count; n++) begin
      plan = new;
      plan.hold_data = 1;
      plan.frame_bytes = 512;
      writes.push_back(bench.send_command(n % 2 == 0 ? HOST_A : HOST_B, VOLUME_WIDE, WRITE, blocks,
                                          bench.lba_inside(VOLUME_WIDE, n % 2, blocks), plan));
      while (bench.command_queue.size() > 4) @(posedge clk);
    end
    wait_quiet(30000, 1);
    foreach (writes[n]) begin
      if (writes[n].held_data.size() != blocks)
        bench.fail($sformatf("write of host OX_ID %04h holds %0d data frames after its transfer-ready, expected %0d",
                             writes[n].ox_id, writes[n].held_data.size(), blocks));
    end
  endtask

  task automatic test_mixed_throughput(bit lockstep);
    string window_names[5] = '{"grid on the block's command spacing", "grid ahead of the block's command spacing",
                               "grid from the edge that ends a burst from idle",
                               "grid with four short writes in turn, ending together",
                               "grid with sixteen short writes in turn, ending together"};
    host_exchange writes[$];
    host_exchange short_writes[$];
    host_exchange crowd_writes[$];
    host_exchange reads[$];
    descriptor_t write_data[$];
    int write_keys[$];
    descriptor_t frames_of[int][$];
    int waiting_writes[$];
    int turns[$];
    longint window_start[5];
    int window_cycles[5];
    int windows;
    longint shift_edge;
    longint last_command;
    int early_commands;
    bit early_done;
    int burst_reads;
    int short_burst_reads;
    int crowd_burst_reads;
    bit burst_done;
    longint target_start;
    bit offer_read;
    int write_count;
    int short_count;
    int hi_commands[5];
    int hi_frames[5];
    int hi_stalls[5];
    int hi_idle[5];
    int ti_taken[5];
    int ti_stalls[5];
    int ti_idle[5];
    int to_commands;
    int to_frames;
    real figure;
    string worst;
    bring_up();
    probe();

    // Reprogram volumes 1 and 2 unmirrored, with extents of 2^11 blocks
    bench.note("volumes 1 and 2 unmirrored with extents of 2,048 blocks");
    ring_write(ADDRESS_VOLUME + VOLUME_PLAIN, bench.volume_entry(0, 8, 4, 1'b0, 1'b1));
    ring_write(ADDRESS_VOLUME + VOLUME_WIDE, bench.volume_entry(0, 2046, 3, 1'b0, 1'b1));

    // Open enough writes for the whole phase, each with its host transfer-ready received
    write_count = (MIXED_RAMP_CYCLES + MIXED_SETTLE_CYCLES + 3 * MIXED_WINDOW_CYCLES) * 3 / 4 / MIXED_WRITE_BLOCKS + 2;
    bench.host_open_limit = 600;
    mixed_open_writes(write_count, MIXED_WRITE_BLOCKS, writes);
    foreach (writes[n]) begin
      foreach (writes[n].held_data[k]) begin
        write_data.push_back(writes[n].held_data[k]);
        write_keys.push_back(writes[n].serial);
      end
      writes[n].held_data.delete();
    end

    // Measure once with the grid as it falls, then again after commands are offered a cycle early until hi_
    // stalls, three at most. The block takes a command only four cycles after the last, so the host's grid then
    // runs one to three cycles ahead of the block's spacing, which covers the other phases of the grid.
    window_start[0] = bench.cycle + MIXED_RAMP_CYCLES;
    shift_edge = window_start[0] + MIXED_WINDOW_CYCLES;
    window_start[1] = shift_edge + MIXED_SETTLE_CYCLES;
    foreach (window_start[w]) begin
      hi_commands[w] = 0;
      hi_frames[w] = 0;
      hi_stalls[w] = 0;
      hi_idle[w] = 0;
      ti_taken[w] = 0;
      ti_stalls[w] = 0;
      ti_idle[w] = 0;
      window_cycles[w] = MIXED_WINDOW_CYCLES;
    end
    window_cycles[4] = MIXED_CROWD_CYCLES;
    to_commands = 0;
    to_frames = 0;
    last_command = -1000;
    early_commands = 0;
    early_done = 0;
    bench.note($sformatf("commands every fourth cycle with write data between, windows of %0d cycles from cycles %0d and %0d",
                         MIXED_WINDOW_CYCLES, window_start[0], window_start[1]));

    // Offer the next hi_ descriptor just before each edge that will take a new choice
    while (bench.cycle < window_start[1] + MIXED_WINDOW_CYCLES || reads.size() != 0) begin
      longint next_edge;
      bit hi_taken;
      @(negedge clk);
      next_edge = bench.cycle + 1;
      hi_taken = hi_valid && hi_ready;
      if (hi_taken && field_r_ctl(hi_data) == RCTL_CMND) last_command = next_edge;
      if (next_edge >= shift_edge && hi_valid && !hi_ready) early_done = 1;

      // Count the transfers of each window
      for (int w = 0; w < 2; w++) begin
        if (next_edge >= window_start[w] && next_edge < window_start[w] + MIXED_WINDOW_CYCLES) begin
          if (hi_taken && field_r_ctl(hi_data) == RCTL_CMND) hi_commands[w]++;
          else if (hi_taken) hi_frames[w]++;
          if (hi_valid && !hi_ready) hi_stalls[w]++;
          if (!hi_valid) hi_idle[w]++;
          if (ti_valid && ti_ready) ti_taken[w]++;
          if (ti_valid && !ti_ready) ti_stalls[w]++;
          if (!ti_valid) ti_idle[w]++;
        end
      end

      // Answer the reads whose child has reached its target
      while (reads.size() != 0 && bench.target_of(reads[0], 0) != null) begin
        mixed_answer_read(bench.target_of(reads[0], 0));
        void'(reads.pop_front());
      end

      // Choose a command on the grid, else write data, until the last window ends
      if (bench.cycle >= window_start[1] + MIXED_WINDOW_CYCLES || (hi_valid && !hi_taken)) continue;
      offer_read = next_edge >= last_command + 3 || (!early_done && next_edge >= shift_edge && next_edge == last_command + 2);
      if (offer_read && next_edge == last_command + 2) begin
        bench.note("command offered three cycles after the one before");
        early_commands++;
        early_done = early_commands == MIXED_EARLY_LIMIT;
      end
      mixed_offer(offer_read, next_edge, "the last window", reads, write_data, write_keys);
    end

    if (early_commands == 0) bench.fail("bench: no command was offered early");

    // Let every read finish and the block go idle, with the writes still open
    bench.note("window 2 over, waiting for the block to go idle");
    wait_quiet(30000, 1);

    // Take the remaining write data from four writes in turn, each in offset order. The writes join the turn 16
    // frames apart, so that their last frames come 64 frames apart, unless the run keeps them in lockstep.
    foreach (write_keys[k]) begin
      if (!frames_of.exists(write_keys[k])) waiting_writes.push_back(write_keys[k]);
      frames_of[write_keys[k]].push_back(write_data[k]);
    end
    write_data.delete();
    write_keys.delete();
    while (turns.size() != 0 || waiting_writes.size() != 0) begin
      int key;
      int joined;
      joined = lockstep ? MIXED_INTERLEAVE_WRITES : 1 + write_data.size() / MIXED_STAGGER_FRAMES;
      while (turns.size() < MIXED_INTERLEAVE_WRITES && turns.size() < joined && waiting_writes.size() != 0)
        turns.push_back(waiting_writes.pop_front());
      key = turns.pop_front();
      write_data.push_back(frames_of[key].pop_front());
      write_keys.push_back(key);
      if (frames_of[key].size() != 0) turns.push_back(key);
    end
    bench.note($sformatf("%0d write data frames left, taken from %0d writes in turn%s", write_data.size(), MIXED_INTERLEAVE_WRITES,
                         lockstep ? " that start together" : " that join 16 frames apart"));

    // Offer reads in every cycle until hi_ready first falls, and start window 3 at the edge that takes the held read
    bench.note("one-block reads offered on hi_ in every cycle");
    window_start[2] = -1;
    target_start = -1;
    burst_reads = 0;
    burst_done = 0;
    while (window_start[2] < 0 || target_start < 0 || bench.cycle < window_start[2] + MIXED_WINDOW_CYCLES ||
           bench.cycle < target_start + MIXED_WINDOW_CYCLES || reads.size() != 0) begin
      longint next_edge;
      bit hi_taken;
      @(negedge clk);
      next_edge = bench.cycle + 1;
      hi_taken = hi_valid && hi_ready;
      if (hi_taken && field_r_ctl(hi_data) == RCTL_CMND) last_command = next_edge;
      if (!burst_done && hi_taken) burst_reads++;
      if (!burst_done && hi_valid && !hi_ready) begin
        burst_done = 1;
        bench.note($sformatf("hi_ready first low at cycle %0d, after %0d reads taken back to back", next_edge, burst_reads));
      end
      if (!burst_done && burst_reads > BURST_TAKEN_LIMIT)
        bench.fail($sformatf("hi_ took %0d reads in a row without lowering hi_ready", burst_reads));
      if (burst_done && window_start[2] < 0 && hi_taken) begin
        window_start[2] = next_edge;
        bench.note($sformatf("window 3 of %0d cycles from cycle %0d", MIXED_WINDOW_CYCLES, window_start[2]));
      end

      // Count the transfers of window 3. The idle block has no read data to return when it starts, so ti_'s
      // window starts at its first target frame and is as long.
      if (window_start[2] >= 0 && next_edge < window_start[2] + MIXED_WINDOW_CYCLES) begin
        if (hi_taken && field_r_ctl(hi_data) == RCTL_CMND) hi_commands[2]++;
        else if (hi_taken) hi_frames[2]++;
        if (hi_valid && !hi_ready) hi_stalls[2]++;
        if (!hi_valid) hi_idle[2]++;
      end
      if (window_start[2] >= 0 && target_start < 0 && ti_valid && ti_ready) begin
        target_start = next_edge;
        bench.note($sformatf("ti_ part of window 3 from cycle %0d", target_start));
      end
      if (target_start >= 0 && next_edge < target_start + MIXED_WINDOW_CYCLES) begin
        if (ti_valid && ti_ready) ti_taken[2]++;
        if (ti_valid && !ti_ready) ti_stalls[2]++;
        if (!ti_valid) ti_idle[2]++;
      end

      // Answer the reads whose child has reached its target
      while (reads.size() != 0 && bench.target_of(reads[0], 0) != null) begin
        mixed_answer_read(bench.target_of(reads[0], 0));
        void'(reads.pop_front());
      end

      // Choose a read in the burst, then a command on the grid or else write data until window 3 ends
      if (hi_valid && !hi_taken) continue;
      if (window_start[2] >= 0 && target_start >= 0 && bench.cycle >= window_start[2] + MIXED_WINDOW_CYCLES &&
          bench.cycle >= target_start + MIXED_WINDOW_CYCLES) continue;
      mixed_offer(!burst_done || next_edge >= last_command + 3, next_edge, "window 3", reads, write_data, write_keys);
    end

    // Send the rest of the write data and drain
    bench.note($sformatf("window 3 over, sending the last %0d write data frames", write_data.size()));
    while (write_data.size() != 0) bench.host_pool.push(write_keys.pop_front(), write_data.pop_front(), bench.cycle);
    wait_quiet();

    // Measure windows 4 and 5 in test=mixed_throughput only, so that test=mixed_lockstep keeps its own figure
    windows = lockstep ? 3 : 5;
    if (!lockstep) begin

      // Open short writes, enough for window 4 and the settling before it
      short_count = ((MIXED_SETTLE_CYCLES + MIXED_WINDOW_CYCLES) * 3 / 4 / MIXED_SHORT_BLOCKS + 5) / MIXED_INTERLEAVE_WRITES
                    * MIXED_INTERLEAVE_WRITES;
      mixed_open_writes(short_count, MIXED_SHORT_BLOCKS, short_writes);

      // Take their frames four writes at a time, one frame of each in turn, so that four writes end in four
      // consecutive data cycles once every 64 data frames
      for (int group = 0; group < short_count; group += MIXED_INTERLEAVE_WRITES) begin
        for (int frame = 0; frame < MIXED_SHORT_BLOCKS; frame++) begin
          for (int n = group; n < group + MIXED_INTERLEAVE_WRITES; n++) begin
            write_data.push_back(short_writes[n].held_data[frame]);
            write_keys.push_back(short_writes[n].serial);
          end
        end
      end
      foreach (short_writes[n]) short_writes[n].held_data.delete();
      bench.note($sformatf("%0d write data frames, taken from %0d writes of %0d blocks in turn that start together",
                           write_data.size(), MIXED_INTERLEAVE_WRITES, MIXED_SHORT_BLOCKS));
      bench.note("write data frames are offered in every cycle without a command");

      // Offer reads in every cycle until hi_ready first falls, then the grid, and start window 4 after settling
      bench.note("one-block reads offered on hi_ in every cycle");
      window_start[3] = -1;
      short_burst_reads = 0;
      burst_done = 0;
      while (window_start[3] < 0 || bench.cycle < window_start[3] + MIXED_WINDOW_CYCLES || reads.size() != 0) begin
        longint next_edge;
        bit hi_taken;
        @(negedge clk);
        next_edge = bench.cycle + 1;
        hi_taken = hi_valid && hi_ready;
        if (hi_taken && field_r_ctl(hi_data) == RCTL_CMND) last_command = next_edge;
        if (!burst_done && hi_taken) short_burst_reads++;
        if (!burst_done && hi_valid && !hi_ready) begin
          burst_done = 1;
          bench.note($sformatf("hi_ready first low at cycle %0d, after %0d reads taken back to back", next_edge, short_burst_reads));
        end
        if (!burst_done && short_burst_reads > BURST_TAKEN_LIMIT)
          bench.fail($sformatf("hi_ took %0d reads in a row without lowering hi_ready", short_burst_reads));

        // Count the transfers of window 4
        if (window_start[3] >= 0 && next_edge >= window_start[3] && next_edge < window_start[3] + MIXED_WINDOW_CYCLES) begin
          if (hi_taken && field_r_ctl(hi_data) == RCTL_CMND) hi_commands[3]++;
          else if (hi_taken) hi_frames[3]++;
          if (hi_valid && !hi_ready) hi_stalls[3]++;
          if (!hi_valid) hi_idle[3]++;
          if (ti_valid && ti_ready) ti_taken[3]++;
          if (ti_valid && !ti_ready) ti_stalls[3]++;
          if (!ti_valid) ti_idle[3]++;
        end

        // Answer the reads whose child has reached its target
        while (reads.size() != 0 && bench.target_of(reads[0], 0) != null) begin
          mixed_answer_read(bench.target_of(reads[0], 0));
          void'(reads.pop_front());
        end

        // Choose a read in the burst, then a command on the grid or else write data until window 4 ends
        if (hi_valid && !hi_taken) continue;
        if (window_start[3] >= 0 && bench.cycle >= window_start[3] + MIXED_WINDOW_CYCLES) continue;
        offer_read = !burst_done || next_edge >= last_command + 3;
        if (!offer_read && window_start[3] < 0) begin
          window_start[3] = next_edge + MIXED_SETTLE_CYCLES;
          bench.note($sformatf("first write data frame offered at cycle %0d, window 4 of %0d cycles from cycle %0d",
                               next_edge, MIXED_WINDOW_CYCLES, window_start[3]));
        end
        mixed_offer(offer_read, next_edge, "window 4", reads, write_data, write_keys);
      end

      // Send the rest of the write data and drain
      bench.note($sformatf("window 4 over, sending the last %0d write data frames", write_data.size()));
      while (write_data.size() != 0) bench.host_pool.push(write_keys.pop_front(), write_data.pop_front(), bench.cycle);
      wait_quiet();
    end

    if (!lockstep) begin

      // Open the writes of window 5
      mixed_open_writes(MIXED_CROWD_WRITES, MIXED_SHORT_BLOCKS, crowd_writes);

      // Take their frames sixteen writes at a time, one frame of each in turn, so that sixteen last frames come in
      // sixteen consecutive data cycles
      for (int group = 0; group < MIXED_CROWD_WRITES; group += MIXED_CROWD_GROUP) begin
        for (int frame = 0; frame < MIXED_SHORT_BLOCKS; frame++) begin
          for (int n = group; n < group + MIXED_CROWD_GROUP && n < MIXED_CROWD_WRITES; n++) begin
            write_data.push_back(crowd_writes[n].held_data[frame]);
            write_keys.push_back(crowd_writes[n].serial);
          end
        end
      end
      foreach (crowd_writes[n]) crowd_writes[n].held_data.delete();
      bench.note($sformatf("%0d write data frames, taken from %0d writes of %0d blocks in turn that start together",
                           write_data.size(), MIXED_CROWD_GROUP, MIXED_SHORT_BLOCKS));

      // Offer reads in every cycle until hi_ready first falls, then the grid, and start window 5 after settling
      bench.note("one-block reads offered on hi_ in every cycle, each answered with one data frame and its status");
      window_start[4] = -1;
      crowd_burst_reads = 0;
      burst_done = 0;
      while (window_start[4] < 0 || bench.cycle < window_start[4] + MIXED_CROWD_CYCLES || reads.size() != 0) begin
        longint next_edge;
        bit hi_taken;
        @(negedge clk);
        next_edge = bench.cycle + 1;
        hi_taken = hi_valid && hi_ready;
        if (hi_taken && field_r_ctl(hi_data) == RCTL_CMND) last_command = next_edge;
        if (!burst_done && hi_taken) crowd_burst_reads++;
        if (!burst_done && hi_valid && !hi_ready) begin
          burst_done = 1;
          bench.note($sformatf("hi_ready first low at cycle %0d, after %0d reads taken back to back", next_edge, crowd_burst_reads));
        end
        if (!burst_done && crowd_burst_reads > BURST_TAKEN_LIMIT)
          bench.fail($sformatf("hi_ took %0d reads in a row without lowering hi_ready", crowd_burst_reads));

        // Count the transfers of window 5
        if (window_start[4] >= 0 && next_edge >= window_start[4] && next_edge < window_start[4] + MIXED_CROWD_CYCLES) begin
          if (hi_taken && field_r_ctl(hi_data) == RCTL_CMND) hi_commands[4]++;
          else if (hi_taken) hi_frames[4]++;
          if (hi_valid && !hi_ready) hi_stalls[4]++;
          if (!hi_valid) hi_idle[4]++;
          if (ti_valid && ti_ready) ti_taken[4]++;
          if (ti_valid && !ti_ready) ti_stalls[4]++;
          if (!ti_valid) ti_idle[4]++;
          if (to_valid && to_ready && field_r_ctl(to_data) == RCTL_CMND) to_commands++;
          else if (to_valid && to_ready) to_frames++;
        end

        // Answer each read with one data frame and its status
        while (reads.size() != 0 && bench.target_of(reads[0], 0) != null) begin
          target_child target;
          target = bench.target_of(reads[0], 0);
          bench.target_send(target, bench.make_read_data(target, 0, 512), 0);
          bench.target_status(target, STATUS_GOOD, 0);
          void'(reads.pop_front());
        end

        // Choose a read in the burst, then a command on the grid or else write data until window 5 ends
        if (hi_valid && !hi_taken) continue;
        if (window_start[4] >= 0 && bench.cycle >= window_start[4] + MIXED_CROWD_CYCLES) continue;
        offer_read = !burst_done || next_edge >= last_command + 3;
        if (!offer_read && window_start[4] < 0) begin
          window_start[4] = next_edge + MIXED_SETTLE_CYCLES;
          bench.note($sformatf("first write data frame offered at cycle %0d, window 5 of %0d cycles from cycle %0d",
                               next_edge, MIXED_CROWD_CYCLES, window_start[4]));
        end
        mixed_offer(offer_read, next_edge, "window 5", reads, write_data, write_keys);
      end

      // Send the rest of the write data and drain
      bench.note($sformatf("window 5 over, sending the last %0d write data frames", write_data.size()));
      while (write_data.size() != 0) bench.host_pool.push(write_keys.pop_front(), write_data.pop_front(), bench.cycle);
      wait_quiet();
    end

    // Report each link in each window, and the lesser rate of all
    figure = 2.0;
    for (int w = 0; w < windows; w++) begin
      real hi_rate;
      real ti_rate;
      real to_rate;
      hi_rate = real'(hi_commands[w] + hi_frames[w]) / real'(window_cycles[w]);
      ti_rate = real'(ti_taken[w]) / real'(window_cycles[w]);
      to_rate = real'(to_commands + to_frames) / real'(window_cycles[w]);
      bench.note($sformatf("window %0d, %s:", w + 1, window_names[w]));
      if (w == 1) bench.note($sformatf("  commands offered early before it: %0d", early_commands));
      if (w == 2) bench.note($sformatf("  reads taken back to back before it: %0d", burst_reads));
      if (w == 3) bench.note($sformatf("  reads taken back to back before it: %0d, then %0d writes of %0d blocks, four at a time",
                                       short_burst_reads, short_count, MIXED_SHORT_BLOCKS));
      if (w == 4) bench.note($sformatf("  reads taken back to back before it: %0d, then %0d writes of %0d blocks, %0d at a time",
                                       crowd_burst_reads, MIXED_CROWD_WRITES, MIXED_SHORT_BLOCKS, MIXED_CROWD_GROUP));
      bench.note($sformatf("  hi_ %0.4f a cycle: %0d commands and %0d data frames in %0d cycles, %0d stall and %0d idle cycles",
                           hi_rate, hi_commands[w], hi_frames[w], window_cycles[w], hi_stalls[w], hi_idle[w]));
      if (w == 4)
        bench.note($sformatf("  to_ %0.4f a cycle: %0d commands and %0d data frames in %0d cycles",
                             to_rate, to_commands, to_frames, window_cycles[w]));
      bench.note($sformatf("  ti_ %0.4f a cycle: %0d target frames in %0d cycles, %0d stall and %0d idle cycles",
                           ti_rate, ti_taken[w], window_cycles[w], ti_stalls[w], ti_idle[w]));
      if (hi_idle[w] != 0) bench.fail($sformatf("bench: hi_ offered nothing in %0d cycles of window %0d", hi_idle[w], w + 1));
      if (hi_rate < figure) begin
        figure = hi_rate;
        worst = $sformatf("hi_ in window %0d", w + 1);
      end

      // Judge window 5 on hi_ and to_ instead of ti_. Its reads return one data frame and a status, so ti_ is not
      // offered in every cycle, while every descriptor taken on hi_ leaves on to_.
      if (w == 4) begin
        if (to_rate < figure) begin
          figure = to_rate;
          worst = "to_ in window 5";
        end
        if (hi_stalls[w] == 0 && hi_commands[w] != window_cycles[w] / 4)
          bench.fail($sformatf("bench: %0d commands taken on hi_ in window 5 without a stall, expected %0d",
                               hi_commands[w], window_cycles[w] / 4));
        if (hi_commands[w] + hi_frames[w] == window_cycles[w] && to_commands + to_frames == window_cycles[w])
          bench.note("  window 5 met: every cycle took a descriptor on hi_ and sent one on to_");
        else
          bench.note($sformatf("  window 5 missed: %0d of %0d taken on hi_ and %0d sent on to_, %0d hi_ stall cycles",
                               hi_commands[w] + hi_frames[w], window_cycles[w], to_commands + to_frames, hi_stalls[w]));
      end else if (ti_rate < figure) begin
        figure = ti_rate;
        worst = $sformatf("ti_ in window %0d", w + 1);
      end
    end
    $display("FIGURE mixed_descriptors_per_cycle %0.4f", figure);
    // Leave the verdict on the figure to its goal, so that a rate below it does not stop the runs built on this one
    bench.note($sformatf("least rate %0.4f descriptors per cycle, on %s", figure, worst));
    finish_run();
  endtask

  // Core reset alone in mid-traffic
  task automatic forget_old_exchanges();
    bit [47:0] keys[$];
    foreach (bench.exchanges[key]) begin
      if (bench.exchanges[key].accepted) keys.push_back(key);
    end
    foreach (keys[n]) begin
      host_exchange exchange;
      exchange = bench.exchanges[keys[n]];
      // Old hosts go on sending data that names their parent
      if (exchange.parent_id >= 0) begin
        bench.host_pool.push(exchange.serial, bench.make_host_data(exchange, 0, 512, 0), bench.cycle);
        bench.host_pool.push(exchange.serial, bench.make_host_data(exchange, 512, 512, 1), bench.cycle);
      end
      bench.close_exchange(exchange);
    end
    // One frame of each kind naming the old epoch, whatever was open
    bench.host_pool.push(-2, bench.epoch_frame(1'b1), bench.cycle);
    bench.target_pool.push(-2, bench.epoch_frame(1'b0), bench.cycle);

    // Old targets go on sending requests and statuses
    foreach (bench.targets[id]) begin
      bench.target_send(bench.targets[id], bench.make_target_status(bench.targets[id], STATUS_GOOD), 0);
      if (bench.targets[id].is_write) bench.target_send(bench.targets[id], bench.make_target_xfer_rdy(bench.targets[id], 0, bench.targets[id].length * 512), 1);
    end
    bench.targets.delete();
    bench.host_open = 0;
  endtask

  task automatic test_core_reset();
    bit [7:0] status;
    bit [63:0] data;
    bit [63:0] target_before;
    bit [63:0] target_after;
    bit [63:0] status_word;
    bit [6:0] old_epoch;
    bring_up();
    probe();

    // Program the entries that the reset checks read, since the tables power up random
    ring_write(ADDRESS_TARGET + 14, 64'h0E0E_0E0E);
    ring_write(ADDRESS_TARGET + 15, 64'h0F0F_0F0F);
    bench.note("traffic before the core reset");
    bench.to_ready_percent = 90;
    bench.ho_ready_percent = 90;
    for (int n = 0; n < 40; n++) begin
      void'(bench.send_random_command(30));
      wait_cycles(bench.random.range(4, 20));
    end
    old_epoch = bench.model.epoch;
    target_before = 64'(bench.model.target[15]);
    target_after = {32'h0, 32'h5A00_0000 | 32'(bench.random.next() & 32'hFFFF)};

    // Ring write under way when the core reset comes
    fork
      ring_access(RING_WRITE, ADDRESS_TARGET + 15, target_after, status, data);
      begin
        repeat (14) @(negedge ring_clk);
        #3.3;
        bench.note("core reset asserted");
        rst_n = 1'b0;
        bench.links_closed = 1;
        bench.model.core_reset();
        forget_old_exchanges();
      end
    join
    if (status != 8'h00 && status != 8'h01) bench.fail($sformatf("ring write under way at the core reset answered %02h", status));
    bench.note($sformatf("ring write under way at the reset answered %02h", status));

    // Accesses during the reset are refused
    ring_expect_status(RING_READ, ADDRESS_VOLUME, 64'h0, 8'h01);
    ring_expect_status(RING_WRITE, ADDRESS_TARGET + 14, 64'h1234_5678, 8'h01);
    ring_expect_status(RING_READ, ADDRESS_STATUS, 64'h0, 8'h01);
    if (!hi_valid || !ti_valid) bench.fail("bench: no descriptor held on hi_ and ti_ when the core reset ends");
    #1.7;
    rst_n = 1'b1;
    bench.model.core_reset_end();
    bench.note("core reset released with descriptors offered on hi_ and ti_");

    // Access in the first ring cycle after the reset ends
    read_status(status_word);
    if (status_word[22:16] != bench.model.next_epoch(old_epoch))
      bench.fail($sformatf("epoch %0d after the core reset, expected %0d", status_word[22:16], bench.model.next_epoch(old_epoch)));
    if (status_word[0]) bench.fail("INIT_DONE set right after the core reset");
    ring_expect_status(RING_READ, ADDRESS_VOLUME, 64'h0, 8'h01);
    wait_init_done(status_word);
    if (int'(status_word[41:32]) != 512 || int'(status_word[51:42]) != 512) bench.fail("ID lists not refilled after the core reset");

    // Tables kept, control and counters cleared
    ring_read(ADDRESS_TARGET + 15, data);
    if (status == 8'h00 && data != target_after) bench.fail("ring write answered done before the reset was not carried out");
    if (data != target_before && data != target_after) bench.fail($sformatf("TARGET 15 reads %016h after a write cut by the reset", data));
    bench.model.target[15] = data[31:0];
    bench.model.target_known[15] = 1;
    for (int n = 0; n < 4; n++) ring_read(ADDRESS_VOLUME + n, data);
    for (int n = 0; n < 8; n++) ring_read(ADDRESS_TARGET + n, data);
    ring_read(ADDRESS_TARGET + 14, data);
    for (int n = 0; n < 4; n++) ring_read(ADDRESS_HOST + n, data);
    for (int n = 0; n < 2; n++) ring_read(ADDRESS_EXTENT + n, data);
    ring_read(ADDRESS_CONTROL, data);
    ring_read(ADDRESS_COUNTER + EVENT_PARENT_ACCEPTED, data);
    ring_read(ADDRESS_COUNTER + EVENT_CHILD_SENT, data);
    ring_access(RING_READ, ADDRESS_OWN_PORT_ID, 64'h0, status, data);
    bench.note($sformatf("OWN_PORT_ID reads %06h after the core reset, written again", data[23:0]));
    ring_write(ADDRESS_OWN_PORT_ID, 64'(OWN_PORT));

    // The held descriptors are taken in the first cycle after ENABLE
    bench.note("enabling after the core reset");
    enable_links();
    send_live_sweep();
    for (int n = 0; n < 40; n++) begin
      void'(bench.send_random_command(30));
      wait_cycles(bench.random.range(4, 20));
    end
    epoch_wrap();
    finish_run();
  endtask

  // Core resets alone until a 7-bit count from the current epoch would reach 127, then every ID in use at once
  task automatic epoch_wrap();
    int resets;
    bit [63:0] status_word;
    string epoch_error;
    exchange_plan plan;
    host_exchange reads[$];
    wait_quiet();
    resets = 127 - int'(bench.model.epoch);
    bench.note($sformatf("%0d core resets alone from epoch %0d", resets, bench.model.epoch));
    epoch_error = "";
    for (int n = 1; n <= resets; n++) begin
      #(1.3 + 2.1 * (n % 4));
      rst_n = 1'b0;
      bench.links_closed = 1;
      bench.model.core_reset();
      #(180.0 + 10.0 * (n % 3));
      rst_n = 1'b1;
      bench.model.core_reset_end();

      // Poll INIT_DONE and set ENABLE after every eighth reset and the last, and reset again early in the initialization otherwise
      if (n % 8 != 0 && n != resets) begin
        wait_cycles(40);
        continue;
      end
      wait_cycles(500);
      wait_init_done(status_word);

      // Go on at the block's epoch, so that the traffic below shows what a wrong epoch does, and fail on it after the traffic
      if (status_word[22:16] != bench.model.epoch && epoch_error == "") begin
        epoch_error = $sformatf("STATUS shows epoch %0d after core reset %0d of %0d, expected %0d (epochs run from 1 to 126)",
                                status_word[22:16], n, resets, bench.model.epoch);
        bench.note(epoch_error);
        bench.model.epoch = status_word[22:16];
      end
      enable_links();
      bench.note($sformatf("core reset %0d of %0d done, epoch %0d", n, resets, status_word[22:16]));
    end

    bench.note("512 one-block reads held open, so that every parent and child ID is handed out");
    bench.host_open_limit = 600;
    for (int n = 0; n < 512; n++) begin
      plan = new;
      plan.child[0].hold_status = 1;
      reads.push_back(bench.send_command(n % 2 == 0 ? HOST_A : HOST_C, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, n % 4, 1), plan));
      while (bench.command_queue.size() > 4) @(posedge clk);
    end
    wait_all_held(reads, 0);
    wait_quiet(30000, 1);
    check_status_settled();

    bench.note("answering the 512 reads");
    foreach (reads[n]) begin
      target_child target;
      target = bench.target_of(reads[n], 0);
      bench.target_send(target, target.held_statuses.pop_front(), 0);
    end
    wait_quiet(60000);
    bench.host_open_limit = 48;
    if (epoch_error != "") bench.fail(epoch_error);
  endtask

  // Ring reset alone, at each phase of a ring access
  bit traffic_running = 1'b0;

  task automatic background_traffic();
    traffic_running = 1;
    fork
      while (traffic_running) begin
        if (bench.command_queue.size() < 2 && bench.host_open < 24) void'(bench.send_random_command(20));
        wait_cycles(bench.random.range(2, 12));
      end
    join_none
  endtask

  task automatic ring_reset_pulse();
    ring_abort = 1;
    ring_partial_allowed = 1;
    #7.1;
    ring_rst_n = 1'b0;
    #93.0;
    ring_rst_n = 1'b1;
    ring_abort = 0;
  endtask

  // Send a request in the first ring cycle after the ring reset; an answer is optional, but must be right
  task automatic first_cycle_access();
    bit got;
    bit [103:0] frame;
    ring_send({8'h00, RING_READ, 16'(ADDRESS_OWN_PORT_ID), 64'h0, 8'h00});
    ring_wait(80, got, frame);
    if (got) begin
      if (frame[95:88] != 8'h81 || frame[87:72] != 16'(ADDRESS_OWN_PORT_ID) || frame[7:0] != 8'h00 || frame[71:8] != 64'(bench.model.own_port_id))
        bench.fail($sformatf("wrong answer %026h to a request sent in the first cycle after the ring reset", frame));
      bench.model.count(EVENT_RING_DONE);
    end
    repeat (30) @(negedge ring_clk);
    if (ring_bytes.size() != 0 || ring_frames.size() != 0) bench.fail("ring_out still sends after the request that followed the ring reset");
  endtask

  task automatic ring_reset_during(bit [7:0] opcode, int address, bit [63:0] value, int offset, output bit started, output bit answered);
    bit [103:0] frame;
    started = 0;
    answered = 0;
    fork
      ring_send({8'h00, opcode, 16'(address), value, 8'h00});
      begin
        repeat (offset) @(negedge ring_clk);
        started = ring_bytes.size() != 0 || ring_frames.size() != 0;
        ring_reset_pulse();
      end
    join
    @(negedge ring_clk);
    first_cycle_access();
    ring_partial_allowed = 0;
    while (ring_frames.size() != 0) begin
      frame = ring_frames.pop_front();
      if (frame[95:88] == (opcode | 8'h80) && frame[87:72] == 16'(address) && frame[7:0] == 8'h00) answered = 1;
    end
    answered = answered || started;
    if (answered) bench.model.count(EVENT_RING_DONE);
    else bench.model.count_maybe(EVENT_RING_DONE);
  endtask

  task automatic test_ring_reset();
    int offsets[$] = '{2, 7, 11, 12, 13, 14, 16, 19, 24, 31};
    bit started;
    bit answered;
    bit [7:0] status;
    bit [63:0] data;
    string error;
    bring_up();
    for (int n = 60; n < 64; n++) ring_write(ADDRESS_VOLUME + n, bench.volume_entry(n - 60, n, 1, 1'b0, 1'b0));
    ring_write(ADDRESS_TARGET + 12, 64'h0C0C_0C0C);
    probe();
    bench.note("ring resets in mid-traffic");
    bench.to_ready_percent = 95;
    bench.ho_ready_percent = 95;
    background_traffic();
    foreach (offsets[k]) begin
      int entry;
      bit [63:0] old_value;
      bit [63:0] new_value;
      entry = 60 + k % 4;
      old_value = bench.model.volume[entry];
      new_value = bench.volume_entry(k, 100 + k, 2, 1'b1, 1'b0);
      ring_reset_during(RING_WRITE, ADDRESS_VOLUME + entry, new_value, offsets[k], started, answered);
      ring_access(RING_READ, ADDRESS_VOLUME + entry, 64'h0, status, data);
      bench.ring_status_check(RING_READ, ADDRESS_VOLUME + entry, status, 8'h00);
      error = bench.model.check_unlisted_bits(ADDRESS_VOLUME + entry, data);
      if (error != "") bench.fail(error);
      if (offsets[k] <= 12 && data != old_value) bench.fail($sformatf("volume %0d changed by a ring write cut while it was received", entry));
      if (answered && data != (new_value & 64'h8000_0000_0FFF_FFFF)) bench.fail($sformatf("volume %0d lost a ring write that was answered", entry));
      if (data != old_value && data != (new_value & 64'h8000_0000_0FFF_FFFF))
        bench.fail($sformatf("volume %0d reads %016h after a ring reset at byte %0d of a write, neither old nor new", entry, data, offsets[k]));
      bench.model.volume[entry] = data;
      bench.note($sformatf("ring reset at ring cycle %0d of a write: %s", offsets[k], data == old_value ? "not written" : "written"));
      for (int n = 60; n < 64; n++) ring_read(ADDRESS_VOLUME + n, data);

      // Same phase of a read, then of a write to a core register
      ring_reset_during(RING_READ, ADDRESS_VOLUME + entry, 64'h0, offsets[k], started, answered);
      ring_read(ADDRESS_VOLUME + entry, data);
      old_value = 64'(bench.model.target[12]);
      new_value = {32'h0, 8'h0C, 24'(bench.random.next())};
      ring_reset_during(RING_WRITE, ADDRESS_TARGET + 12, new_value, offsets[k], started, answered);
      ring_access(RING_READ, ADDRESS_TARGET + 12, 64'h0, status, data);
      bench.ring_status_check(RING_READ, ADDRESS_TARGET + 12, status, 8'h00);
      error = bench.model.check_unlisted_bits(ADDRESS_TARGET + 12, data);
      if (error != "") bench.fail(error);
      if (offsets[k] <= 12 && data != old_value) bench.fail("TARGET 12 changed by a ring write cut while it was received");
      if (answered && data != new_value) bench.fail("TARGET 12 lost a ring write that was answered");
      if (data != old_value && data != new_value) bench.fail($sformatf("TARGET 12 reads %016h after a ring reset, neither old nor new", data));
      bench.model.target[12] = data[31:0];
    end
    for (int n = 0; n < 4; n++) ring_read(ADDRESS_VOLUME + n, data);
    for (int n = 0; n < 8; n++) ring_read(ADDRESS_TARGET + n, data);
    traffic_running = 0;
    finish_run();
  endtask

  task automatic wait_all_held(host_exchange exchanges_held[$], bit ask);
    foreach (exchanges_held[n]) begin
      parent_info parent;
      for (int k = 0; k < 5000 && !exchanges_held[n].accepted; k++) @(posedge clk);
      parent = bench.model.parent_of_key(exchanges_held[n].key);
      if (parent == null) bench.fail($sformatf("held exchange of host OX_ID %04h not open", exchanges_held[n].ox_id));
      while (parent != null && parent.next_child < parent.children.size()) @(posedge clk);
      foreach (parent.children[k]) wait_held(exchanges_held[n], parent.children[k].slot, ask);
    end
    while (bench.target_pool.size() != 0 || bench.host_pool.size() != 0) @(posedge clk);
    wait_cycles(12);
  endtask

  task automatic test_completions();
    host_exchange first;
    host_exchange second;
    host_exchange third;
    host_exchange group[$];
    host_exchange reads[$];
    descriptor_t statuses[$];
    bring_up();
    probe();

    bench.note("requests and statuses of one parent back to back");
    first = bench.send_split_mirrored_write(8, bench.held_plan(1, STATUS_GOOD, STATUS_CONDITION_MET, STATUS_BUSY, STATUS_GOOD));
    group = '{first};
    wait_all_held(group, 1);
    for (int slot = 0; slot < 4; slot++) bench.script_held(first, slot, 1, 1);
    run_script("requests back to back");
    wait_all_held(group, 0);
    for (int slot = 0; slot < 4; slot++) bench.script_held(first, slot, 0, 1);
    run_script("statuses back to back");
    wait_quiet();

    bench.note("requests and statuses of one parent two cycles apart");
    first = bench.send_split_mirrored_write(6, bench.held_plan(1, STATUS_RESERVATION_CONFLICT, STATUS_GOOD, STATUS_ACA_ACTIVE, STATUS_TASK_ABORTED));
    group = '{first};
    wait_all_held(group, 1);
    for (int slot = 0; slot < 4; slot++) bench.script_held(first, slot, 1, 2);
    run_script("requests two cycles apart");
    wait_all_held(group, 0);
    for (int slot = 0; slot < 4; slot++) bench.script_held(first, slot, 0, 2);
    run_script("statuses two cycles apart");
    wait_quiet();

    bench.note("statuses of parents P, Q, P in consecutive cycles");
    first = bench.split_read(bench.held_plan(0, STATUS_GOOD, 0, STATUS_BUSY, 0));
    second = bench.split_read(bench.held_plan(0, STATUS_CONDITION_MET, 0, STATUS_GOOD, 0));
    third = bench.split_read(bench.held_plan(0, STATUS_GOOD, 0, STATUS_GOOD, 0));
    group = '{first, second, third};
    wait_all_held(group, 0);
    bench.script_held(first, 0, 0, 1);
    bench.script_held(second, 0, 0, 1);
    bench.script_held(first, 2, 0, 1);
    bench.script_held(third, 0, 0, 1);
    bench.script_held(second, 2, 0, 1);
    bench.script_held(third, 2, 0, 3);
    run_script("P, Q, P");
    wait_quiet();

    bench.note("two mirrored writes interleaved, each parent two cycles apart");
    first = bench.send_split_mirrored_write(5, bench.held_plan(1, STATUS_GOOD, STATUS_GOOD, STATUS_GOOD, STATUS_BUSY));
    second = bench.send_split_mirrored_write(7, bench.held_plan(1, STATUS_GOOD, STATUS_CHECK_CONDITION, STATUS_GOOD, STATUS_GOOD));
    group = '{first, second};
    wait_all_held(group, 1);
    for (int slot = 0; slot < 4; slot++) begin
      bench.script_held(first, slot, 1, 1);
      bench.script_held(second, slot, 1, 1);
    end
    run_script("requests interleaved");
    wait_all_held(group, 0);
    for (int slot = 0; slot < 4; slot++) begin
      bench.script_held(first, slot, 0, 1);
      bench.script_held(second, slot, 0, 1);
    end
    run_script("statuses interleaved");
    wait_quiet();

    bench.note("duplicate statuses back to back");
    first = bench.split_read(bench.held_plan(0, STATUS_GOOD, 0, STATUS_GOOD, 0));
    first.plan.child[0].duplicate_gap = 0;
    group = '{first};
    wait_all_held(group, 0);
    statuses.delete();
    begin
      target_child target;
      target = bench.target_of(first, 0);
      // Make the duplicate worse than the original, so that a merged duplicate shows in the response
      statuses.push_back(target.held_statuses.pop_front());
      statuses.push_back(target.held_statuses.pop_front());
      statuses[1][199:192] = STATUS_CHECK_CONDITION;
    end
    bench.script(statuses[0], 1);
    bench.script(statuses[1], 1);
    bench.script_held(first, 2, 0, 1);
    run_script("duplicate back to back");
    wait_quiet();

    bench.note("duplicate statuses a few cycles apart, and after the last status");
    first = bench.split_read(bench.held_plan(0, STATUS_GOOD, 0, STATUS_GOOD, 0));
    first.plan.child[0].duplicate_gap = 0;
    first.plan.child[2].duplicate_gap = 0;
    group = '{first};
    wait_all_held(group, 0);
    bench.script_held(first, 0, 0, 1);
    bench.script_held(first, 0, 0, 4);
    bench.script_held(first, 2, 0, 3);
    bench.script_held(first, 2, 0, 1);
    run_script("duplicate a few cycles apart");
    wait_quiet();

    bench.note("duplicates inside a mirrored write");
    first = bench.send_split_mirrored_write(4, bench.held_plan(0, STATUS_GOOD, STATUS_GOOD, STATUS_GOOD, STATUS_GOOD));
    foreach (first.plan.child[n]) first.plan.child[n].duplicate_gap = 0;
    group = '{first};
    wait_all_held(group, 0);
    for (int slot = 0; slot < 4; slot++) begin
      bench.script_held(first, slot, 0, 1);
      bench.script_held(first, slot, 0, slot == 1 ? 3 : 1);
    end
    run_script("duplicates in a mirrored write");
    wait_quiet();

    bench.note("statuses of 16 reads in random order, back to back");
    reads.delete();
    for (int n = 0; n < 16; n++) reads.push_back(bench.split_read(bench.held_plan(0, bench.random_status(), 0, bench.random_status(), 0)));
    wait_all_held(reads, 0);
    statuses.delete();
    foreach (reads[n]) begin
      for (int slot = 0; slot < 4; slot += 2) begin
        target_child target;
        target = bench.target_of(reads[n], slot);
        statuses.push_back(target.held_statuses.pop_front());
      end
    end
    statuses.shuffle();
    foreach (statuses[n]) bench.script(statuses[n], 1);
    run_script("random order");
    wait_quiet();

    release_after_response();
    release_against_waiting_burst_ends();
    finish_run();
  endtask

  // Split mirrored writes: boundary frames, protocol errors, held response
  task automatic test_split_writes();
    exchange_plan plan;
    host_exchange exchange;
    bring_up();
    probe();

    bench.note("split mirrored writes with frames across the boundary");
    bench.to_ready_percent = 85;
    bench.ho_ready_percent = 85;
    for (int n = 0; n < 30; n++) begin
      plan = bench.random_plan(20, 10);
      plan.boundary_frame = bench.random.chance(30);
      plan.frame_bytes = bench.random.chance(20) ? 512 * bench.random.range(1, 3) : 0;
      void'(bench.send_split_mirrored_write(bench.random.range(2, 40), plan));
      wait_cycles(bench.random.range(0, 30));
    end
    wait_quiet();

    bench.note("a child asks for less than its segment, with the wrong offset, or twice");
    plan = bench.random_plan(10, 0);
    plan.child[2].short_ask = 1;
    void'(bench.send_split_mirrored_write(8, plan));
    plan = bench.random_plan(10, 0);
    plan.child[1].offset_ask = 1;
    void'(bench.send_split_mirrored_write(8, plan));
    plan = bench.random_plan(10, 0);
    plan.child[0].second_ask = 1;
    void'(bench.send_split_mirrored_write(8, plan));
    wait_quiet();

    bench.note("children end while the host still sends, so the response waits for the last data frame");
    plan = new;
    plan.frame_bytes = 1024;
    plan.pause_at = 4 * 512;
    plan.pause_cycles = 200;
    plan.child[2].end_after_ask = 1;
    plan.child[2].status = STATUS_CHECK_CONDITION;
    plan.child[3].end_after_ask = 1;
    plan.child[3].status = STATUS_GOOD;
    exchange = bench.send_command(HOST_A, VOLUME_MIRRORED, WRITE, 8, bench.lba_crossing(VOLUME_MIRRORED, 0, 4), plan);
    wait_quiet();
    plan = new;
    plan.frame_bytes = 1536;
    plan.pause_at = 3 * 512;
    plan.pause_cycles = 200;
    plan.child[0].end_after_ask = 1;
    plan.child[1].end_after_ask = 1;
    plan.child[1].status = STATUS_BUSY;
    plan.child[2].end_after_ask = 1;
    plan.child[3].end_after_ask = 1;
    exchange = bench.send_command(HOST_B, VOLUME_WIDE, WRITE, 6, bench.lba_crossing(VOLUME_WIDE, 1, 3), plan);
    wait_quiet();

    bench.note("commands of every length bit, answered by early statuses");
    for (int n = 0; n < 48; n++) begin
      int lun;
      int length;
      int extent_index;
      bit [35:0] lba;
      lun = n % 4;
      length = (n % 2 == 0) ? bench.random.range(1, 2048) : ((1 << (n / 2 % 12)) | bench.random.below(1 << (n / 2 % 12)));
      if (length > 2048) length = 2048;
      extent_index = bench.random.below(int'(bench.model.volume[lun][26:15]) - 1);
      if (length > 1 && bench.random.chance(60)) lba = bench.lba_crossing(lun, extent_index, bench.random.range(1, length - 1));
      else lba = bench.lba_inside(lun, extent_index, length);
      plan = new;
      foreach (plan.child[k]) plan.child[k].early_status = bench.random_status();
      void'(bench.send_command(n % 3 == 0 ? HOST_B : HOST_C, lun, bench.random.chance(50) ? WRITE : READ, length, lba, plan));
      wait_cycles(bench.random.range(0, 6));
    end
    wait_quiet();

    bench.note("long split writes with data");
    for (int n = 0; n < 6; n++) begin
      int length;
      length = bench.random.range(128, 700);
      plan = bench.random_plan(10, 10);
      plan.frame_bytes = bench.random.chance(50) ? 2048 : 0;
      void'(bench.send_split_mirrored_write(length, plan));
    end
    wait_quiet(60000);

    bench.note("write of 2,048 blocks split after 8, segment 1 ends at once, the host sends on");
    plan = new;
    plan.frame_bytes = 2048;
    plan.child[2].early_status = STATUS_BUSY;
    exchange = bench.send_command(HOST_A, VOLUME_SMALL, WRITE, 2048, bench.lba_crossing(VOLUME_SMALL, 0, 8), plan);
    wait_quiet(60000);

    bench.note("unsplit writes, mirrored and plain, and one of 2,048 blocks");
    for (int n = 0; n < 12; n++) begin
      int lun;
      int length;
      lun = bench.random.chance(50) ? VOLUME_WIDE : VOLUME_PLAIN;
      length = bench.random.range(1, 24);
      void'(bench.send_command(HOST_C, lun, WRITE, length, bench.lba_inside(lun, bench.random.below(2), length), bench.random_plan(20, 20)));
      wait_cycles(bench.random.range(0, 20));
    end
    plan = bench.random_plan(4, 0);
    plan.frame_bytes = 2048;
    void'(bench.send_command(HOST_A, VOLUME_MIRRORED, WRITE, 2048, bench.lba_crossing(VOLUME_MIRRORED, 1, 700), plan));
    wait_quiet(60000);
    early_status_against_queued_parts();
    finish_run();
  endtask

  // Early statuses, and a ring release after which the IDs are handed out again
  task automatic test_early_status();
    exchange_plan plan;
    host_exchange exchange;
    host_exchange pile[$];
    host_exchange victim;
    int victim_parent;
    int victim_child;
    parent_info parent;
    bit [63:0] status_word;
    int released_first;
    bring_up();
    probe();

    bench.note("mirror ends with BUSY before it asks");
    plan = bench.random_plan(10, 0);
    plan.child[1].early_status = STATUS_BUSY;
    void'(bench.send_command(HOST_A, VOLUME_WIDE, WRITE, 6, bench.lba_inside(VOLUME_WIDE, 0, 6), plan));
    wait_quiet();
    bench.note("primary ends with CHECK CONDITION before it asks");
    plan = bench.random_plan(10, 0);
    plan.child[0].early_status = STATUS_CHECK_CONDITION;
    void'(bench.send_command(HOST_A, VOLUME_WIDE, WRITE, 6, bench.lba_inside(VOLUME_WIDE, 1, 6), plan));
    wait_quiet();
    bench.note("split write with early statuses on both mirrors");
    plan = bench.random_plan(10, 0);
    plan.child[1].early_status = STATUS_BUSY;
    plan.child[3].early_status = STATUS_CHECK_CONDITION;
    void'(bench.send_split_mirrored_write(10, plan));
    wait_quiet();
    bench.note("split write with early statuses on both primaries, delayed");
    plan = bench.random_plan(10, 0);
    plan.child[0].early_status = STATUS_BUSY;
    plan.child[0].status_delay = 40;
    plan.child[2].early_status = STATUS_CHECK_CONDITION;
    void'(bench.send_split_mirrored_write(10, plan));
    wait_quiet();
    bench.note("read child ends before sending data");
    plan = bench.random_plan(10, 0);
    plan.child[2].early_status = STATUS_CHECK_CONDITION;
    void'(bench.split_read(plan));
    wait_quiet();
    bench.note("every child of a write ends before asking");
    plan = new;
    foreach (plan.child[n]) plan.child[n].early_status = STATUS_GOOD;
    plan.child[3].early_status = STATUS_BUSY;
    void'(bench.send_split_mirrored_write(6, plan));
    wait_quiet();
    bench.note("random early statuses");
    for (int n = 0; n < 20; n++) begin
      plan = bench.random_plan(20, 20);
      foreach (plan.child[k]) begin
        if (bench.random.chance(30)) plan.child[k].early_status = bench.random_status();
      end
      if (bench.random.chance(60)) void'(bench.send_split_mirrored_write(bench.random.range(2, 20), plan));
      else void'(bench.split_read(plan));
      wait_cycles(bench.random.range(0, 40));
    end
    wait_quiet();

    bench.note("filling every parent ID with open writes");
    bench.host_open_limit = 600;
    for (int n = 0; n < 512; n++) begin
      plan = new;
      plan.hold_data = 1;
      plan.child[0].status_delay = bench.random.range(0, 8);
      pile.push_back(bench.send_command(n % 2 == 0 ? HOST_A : HOST_B, VOLUME_SMALL, WRITE, 1 + n % 4, bench.lba_inside(VOLUME_SMALL, n % 2, 4), plan));
      while (bench.command_queue.size() > 4) @(posedge clk);
    end
    wait_quiet(30000, 1);
    read_status(status_word);
    if (status_word[41:32] != 0 || status_word[51:42] != 0) bench.fail("STATUS does not show the ID lists empty");
    bench.note("one more command finds no ID");
    void'(bench.send_command(HOST_C, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, 0, 1), bench.random_plan(4, 0)));
    wait_quiet(30000, 1);

    bench.note("releasing one open parent over the ring");
    victim = pile[137];
    victim_parent = victim.parent_id;
    parent = bench.model.parent_of_key(victim.key);
    victim_child = parent.children[0].id;
    pile.delete(137);
    bench.close_exchange(victim);
    ring_write(ADDRESS_RELEASE, {55'(bench.random.next()), 9'(victim_parent)});
    wait_quiet(30000, 1);
    read_status(status_word);
    if (status_word[41:32] != 1 || status_word[51:42] != 1) bench.fail("STATUS does not show one parent and one child ID free after the release");

    bench.note("the next command takes the released IDs");
    exchange = bench.send_command(HOST_C, VOLUME_PLAIN, WRITE, 2, bench.lba_inside(VOLUME_PLAIN, 2, 2), bench.random_plan(4, 0));
    wait_quiet(30000, 1);
    if (exchange.parent_id != victim_parent) bench.fail($sformatf("new command got parent ID %0d, only %0d was free", exchange.parent_id, victim_parent));
    bench.note($sformatf("parent ID %0d and child ID %0d handed out again", victim_parent, victim_child));

    bench.note("completing the open writes");
    foreach (pile[n]) bench.release_host_data(pile[n]);
    wait_quiet(60000);
    ring_write(ADDRESS_RELEASE, 64'(victim_parent));
    wait_quiet();

    // Sweep the status across the time at which the RELEASE reaches the core
    bench.note("RELEASE and the last status of one parent meet in the completion loop");
    released_first = 0;
    for (int k = 0; k < 13; k++) begin
      host_exchange group[$];
      descriptor_t last_status;
      bit [7:0] status;
      bit [63:0] echo;
      bit release_first;
      string error;
      target_child held;
      plan = new;
      plan.child[0].hold_status = 1;
      exchange = bench.send_command(HOST_A, VOLUME_PLAIN, READ, 2, bench.lba_inside(VOLUME_PLAIN, 1, 2), plan);
      group = '{exchange};
      wait_all_held(group, 0);
      if (exchange.parent_id < 0) bench.fail("bench: parent ID of the release race never seen");
      held = bench.target_of(exchange, 0);
      last_status = held.held_statuses.pop_front();
      bench.last_release_cycle = bench.cycle;
      fork
        ring_access(RING_WRITE, ADDRESS_RELEASE, 64'(exchange.parent_id), status, echo);
        begin
          wait_cycles(40 + 5 * k);
          bench.script(last_status, 1);
        end
      join
      bench.ring_status_check(RING_WRITE, ADDRESS_RELEASE, status, 8'h00);
      wait_cycles(100);
      error = bench.model.release_race(exchange.parent_id, exchange.answered, release_first);
      if (error != "") bench.fail(error);
      if (release_first) bench.close_exchange(exchange);
      released_first += release_first;
      wait_quiet();
    end
    bench.note($sformatf("the release came first in %0d of 13 races, the status in the others", released_first));
    release_against_queued_parts();
    finish_run();
  endtask

  // Split reads with target data interleaved
  task automatic test_split_reads();
    exchange_plan plan;
    bring_up();
    probe();
    bench.note("split reads with interleaved data and host backpressure");
    bench.to_ready_percent = 90;
    bench.ho_ready_percent = 70;
    for (int n = 0; n < 40; n++) begin
      int lun;
      int length;
      lun = bench.random.below(4);
      length = bench.random.range(2, 48);
      plan = bench.random_plan(30, 20);
      void'(bench.send_command(bench.random.chance(50) ? HOST_A : HOST_C, lun, READ, length,
                         bench.lba_crossing(lun, bench.random.below(int'(bench.model.volume[lun][26:15]) - 1), bench.random.range(1, length - 1)), plan));
      wait_cycles(bench.random.range(0, 12));
    end
    wait_quiet();
    bench.note("unsplit reads, and split reads of 2,048 blocks");
    for (int n = 0; n < 10; n++) begin
      int length;
      length = bench.random.range(1, 30);
      void'(bench.send_command(HOST_B, VOLUME_WIDE, READ, length, bench.lba_inside(VOLUME_WIDE, bench.random.below(2), length), bench.random_plan(10, 20)));
    end
    void'(bench.send_command(HOST_A, VOLUME_SMALL, READ, 2048, bench.lba_crossing(VOLUME_SMALL, 0, 1000), bench.random_plan(2, 0)));
    void'(bench.send_command(HOST_B, VOLUME_MIRRORED, READ, 2048, bench.lba_crossing(VOLUME_MIRRORED, 2, 2047), bench.random_plan(2, 0)));
    wait_quiet(60000);
    finish_run();
  endtask

  // Rejects, drops, ID exhaustion, and every register kind over the ring
  task automatic send_raw_host(descriptor_t d);
    bench.host_pool.push(-1, d, bench.cycle);
  endtask

  task automatic test_errors();
    bit [63:0] data;
    bit [7:0] status;
    bit [63:0] status_word;
    exchange_plan plan;
    host_exchange pile[$];
    host_exchange exchange;
    descriptor_t d;
    int invalid_addresses[$] = '{'h0040, 'h07FF, 'h1004, 'h100F, 'h1030, 'h103F, 'h1060, 'h8000, 'hFFFF};
    bring_up();

    bench.note("host entries invalid after power-up, and every register kind over the ring");
    for (int n = 4; n < 16; n++) ring_read(ADDRESS_HOST + n, data);
    for (int n = 4; n < 16; n++) ring_write(ADDRESS_HOST + n, {39'(bench.random.next()), 1'(n % 3 == 0), 24'h020000 + 24'(n)});
    for (int n = 8; n < 16; n++) ring_write(ADDRESS_TARGET + n, bench.random.next());
    ring_write(ADDRESS_VOLUME + 4, bench.volume_entry(2, 40, 0, 1'b0, 1'b1));
    ring_write(ADDRESS_VOLUME + 5, bench.volume_entry(2, 40, 4, 1'b0, 1'b0));
    ring_write(ADDRESS_VOLUME + 6, bench.volume_entry(11, 40, 4, 1'b0, 1'b1));
    ring_write(ADDRESS_VOLUME + 7, bench.volume_entry(0, 40, 3, 1'b1, 1'b1));
    ring_write(ADDRESS_EXTENT + 40, bench.extent_entry(300, 1, 2, 1'b1));
    ring_write(ADDRESS_EXTENT + 41, bench.extent_entry(301, 1, 2, 1'b0));
    ring_write(ADDRESS_EXTENT + 42, bench.extent_entry(302, 1, 2, 1'b1));
    ring_write(ADDRESS_VOLUME + 63, bench.volume_entry(0, 0, 4, 1'b0, 1'b0));
    for (int n = 0; n < 16; n++) ring_read(ADDRESS_HOST + n, data);
    for (int n = 0; n < 16; n++) ring_read(ADDRESS_TARGET + n, data);
    for (int n = 0; n < 8; n++) ring_read(ADDRESS_VOLUME + n, data);
    ring_read(ADDRESS_VOLUME + 63, data);
    foreach (bench.model.extent[n]) ring_read(ADDRESS_EXTENT + n, data);
    ring_read(ADDRESS_OWN_PORT_ID, data);
    ring_read(ADDRESS_CONTROL, data);
    ring_read(ADDRESS_RELEASE, data);
    if (data != 0) bench.fail("RELEASE does not read 0");
    ring_write(ADDRESS_COUNTER + EVENT_RING_REFUSED, bench.random.next());
    ring_read(ADDRESS_COUNTER + EVENT_RING_REFUSED, data);
    foreach (invalid_addresses[n]) begin
      ring_expect_status(RING_READ, invalid_addresses[n], 64'h0, 8'h02);
      ring_expect_status(RING_WRITE, invalid_addresses[n], bench.random.next(), 8'h02);
    end

    bench.note("ring frames for other nodes pass through");
    begin
      bit got;
      bit [103:0] frame;
      bit [103:0] request;
      request = {8'h03, RING_WRITE, 16'(ADDRESS_VOLUME), bench.random.next(), 8'h00};
      ring_send(request);
      ring_wait(60, got, frame);
      request[103:96] = 8'h02;
      if (!got || frame != request) bench.fail($sformatf("request for a later node came out as %026h, expected %026h", frame, request));
      request = {8'h00, 8'h81, 16'h1002, bench.random.next(), 8'h00};
      ring_send(request);
      ring_wait(60, got, frame);
      if (!got || frame != request) bench.fail($sformatf("response of another node came out as %026h, expected %026h", frame, request));

      // Requests with an unknown opcode or a wrong length get no answer
      request = {8'h00, 8'h03, 16'(ADDRESS_OWN_PORT_ID), 64'h0, 8'h00};
      ring_send(request);
      ring_wait(60, got, frame);
      if (got) bench.fail($sformatf("request with opcode 03h answered with %026h", frame));
      ring_send_short({8'h00, RING_WRITE, 16'(ADDRESS_OWN_PORT_ID), bench.random.next(), 8'h00}, 12);
      ring_wait(60, got, frame);
      if (got) bench.fail($sformatf("request of 12 bytes answered with %026h", frame));
    end
    ring_read(ADDRESS_VOLUME + 0, data);
    enable_links();
    send_live_sweep();
    probe();

    bench.note("every reject case");
    plan = bench.random_plan(4, 0);
    void'(bench.send_command(24'h099999, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, 0, 1), plan));
    void'(bench.send_command(HOST_DISABLED, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, 0, 1), plan));
    void'(bench.send_command(24'h020004, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, 0, 1), plan));
    void'(bench.send_command(HOST_A, 64, READ, 1, 36'h0, plan));
    void'(bench.send_command(HOST_A, 200, WRITE, 1, 36'h0, plan));
    void'(bench.send_command(HOST_A, 5, READ, 1, 36'h0, plan));
    void'(bench.send_command(HOST_A, 6, READ, 1, 36'h0, plan));
    void'(bench.send_command(HOST_A, 63, READ, 1, 36'h0, plan));
    void'(bench.send_command(HOST_A, VOLUME_PLAIN, 2'b00, 1, 36'h0, plan));
    void'(bench.send_command(HOST_A, VOLUME_PLAIN, 2'b11, 1, 36'h0, plan));
    void'(bench.send_command(HOST_A, VOLUME_PLAIN, READ, 0, 36'h0, plan));
    void'(bench.send_command(HOST_A, VOLUME_PLAIN, WRITE, 2049, 36'h0, plan));
    void'(bench.send_command(HOST_A, VOLUME_PLAIN, READ, 65535, 36'h0, plan));
    void'(bench.send_command(HOST_A, 4, READ, 1, 36'h0, plan));
    void'(bench.send_command(HOST_A, VOLUME_PLAIN, READ, 2, bench.lba_crossing(VOLUME_PLAIN, 3, 1), plan));
    void'(bench.send_command(HOST_A, VOLUME_PLAIN, READ, 1, 36'hF_FFFF_FFFF, plan));
    void'(bench.send_command(HOST_A, VOLUME_SMALL, READ, 1, bench.lba_inside(VOLUME_SMALL, 2, 1), plan));
    void'(bench.send_command(HOST_A, 7, READ, 4, bench.lba_inside(7, 1, 4), plan));
    void'(bench.send_command(HOST_A, 7, WRITE, 4, bench.lba_crossing(7, 0, 2), plan));
    void'(bench.send_command(HOST_A, 7, READ, 4, bench.lba_crossing(7, 1, 2), plan));
    wait_quiet();
    bench.note("commands at the edges that are accepted");
    void'(bench.send_command(HOST_A, 7, READ, 4, bench.lba_inside(7, 0, 4), bench.random_plan(4, 0)));
    void'(bench.send_command(HOST_A, 7, WRITE, 4, bench.lba_inside(7, 2, 4), bench.random_plan(4, 0)));
    void'(bench.send_command(HOST_A, VOLUME_PLAIN, READ, 2, bench.lba_crossing(VOLUME_PLAIN, 2, 1), bench.random_plan(4, 0)));
    void'(bench.send_command(HOST_A, VOLUME_PLAIN, WRITE, 2048, bench.lba_inside(VOLUME_PLAIN, 3, 2048), bench.random_plan(2, 0)));
    void'(bench.send_command(HOST_B, VOLUME_WIDE, READ, 1, bench.lba_inside(VOLUME_WIDE, 2, 1), bench.random_plan(4, 0)));
    wait_quiet(60000);

    bench.note("host and target frames that are dropped");
    for (int n = 0; n < 3; n++) begin
      d = bench.host_filler_frame();
      d[31:24] = RCTL_ABTS;
      d[95:88] = 8'h00;
      send_raw_host(d);
      d = bench.host_filler_frame();
      d[31:24] = 8'h22;
      send_raw_host(d);
      d = bench.make_command(HOST_A, bench.new_ox_id(), 8'h01, READ, 1, 36'h0);
      d[95:88] = 8'h01;
      send_raw_host(d);
      d = bench.host_filler_frame();
      d[31:24] = RCTL_DATA;
      d[95:88] = TYPE_FCP;
      d[143:137] = bench.model.epoch;
      d[136:128] = 9'(bench.random.below(512));
      send_raw_host(d);
      d = bench.host_filler_frame();
      d[31:24] = RCTL_DATA;
      d[95:88] = TYPE_FCP;
      d[143:137] = bench.model.epoch + 7'd1;
      send_raw_host(d);
      bench.target_pool.push(-1, bench.target_filler_frame(), bench.cycle);
      d = bench.target_filler_frame();
      d[31:24] = RCTL_RSP;
      d[159:153] = bench.model.epoch;
      bench.target_pool.push(-1, d, bench.cycle);
      d = bench.target_filler_frame();
      d[31:24] = RCTL_DATA;
      d[159:153] = bench.model.epoch;
      bench.target_pool.push(-1, d, bench.cycle);
      d = bench.target_filler_frame();
      d[31:24] = 8'h32;
      bench.target_pool.push(-1, d, bench.cycle);
      d = bench.target_filler_frame();
      d[31:24] = RCTL_XFER_RDY;
      d[95:88] = 8'h01;
      bench.target_pool.push(-1, d, bench.cycle);
    end
    wait_quiet();

    bench.note("filling every child ID with open split mirrored writes");
    bench.host_open_limit = 600;
    for (int n = 0; n < 128; n++) begin
      plan = new;
      plan.hold_data = 1;
      pile.push_back(bench.send_command(n % 2 == 0 ? HOST_A : HOST_C, VOLUME_MIRRORED, WRITE, 4,
                                  bench.lba_crossing(VOLUME_MIRRORED, n % 3, 1 + n % 3), plan));
      while (bench.command_queue.size() > 4) @(posedge clk);
    end
    wait_quiet(30000, 1);
    read_status(status_word);
    if (status_word[41:32] != 384 || status_word[51:42] != 0) bench.fail("STATUS does not show 384 free parents and no free child");
    bench.note("commands without IDs get TASK SET FULL, and invalid ones CHECK CONDITION");
    void'(bench.send_split_mirrored_write(4, bench.random_plan(4, 0)));
    void'(bench.send_command(HOST_B, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, 0, 1), bench.random_plan(4, 0)));
    void'(bench.send_command(HOST_B, VOLUME_PLAIN, READ, 0, 36'h0, bench.random_plan(4, 0)));
    void'(bench.send_command(HOST_B, 5, WRITE, 1, 36'h0, bench.random_plan(4, 0)));
    wait_quiet(30000, 1);
    bench.note("one parent completes, and its IDs serve the next command");
    bench.release_host_data(pile[0]);
    pile.delete(0);
    wait_quiet(30000, 1);
    void'(bench.send_split_mirrored_write(3, bench.random_plan(4, 0)));
    wait_quiet(30000, 1);
    foreach (pile[n]) bench.release_host_data(pile[n]);
    wait_quiet(60000);
    bench.note("recovered from ID exhaustion");
    for (int n = 0; n < 20; n++) begin
      void'(bench.send_random_command(10));
      wait_cycles(bench.random.range(0, 10));
    end
    wait_quiet();
    bench.note("clearing a counter");
    ring_write(ADDRESS_COUNTER + EVENT_PARENT_ACCEPTED, 64'hFFFF_FFFF_FFFF_FFFF);
    ring_read(ADDRESS_COUNTER + EVENT_PARENT_ACCEPTED, data);
    finish_run();
  endtask

  // BIST run from BIST_START to the tables read back as zero, or with test_mode raised for a while to make it fail
  task automatic bist_run(bit test_mode_pulse = 0);
    bit [63:0] status_word;
    bit [63:0] data;
    bit busy_seen;
    bit pulse_done;
    bit [47:0] keys[$];
    string error;
    ring_write(ADDRESS_CONTROL, 64'h2);
    bench.links_closed = 1;
    ring_read(ADDRESS_CONTROL, data);
    busy_seen = 0;
    pulse_done = 0;
    for (int n = 0; n < 60; n++) begin
      read_status(status_word);
      if (status_word[2]) break;
      if (status_word[0]) bench.fail("INIT_DONE set while BIST runs");
      busy_seen = busy_seen || status_word[1];
      if (n == 1) ring_expect_status(RING_READ, ADDRESS_VOLUME, 64'h0, 8'h01);

      // Raise test_mode early in the test, so that the later read elements find the writes it blocked missing
      if (test_mode_pulse && busy_seen && !pulse_done) begin
        bench.note($sformatf("test_mode high for %0d cycles while BIST runs", TEST_MODE_CYCLES));
        @(negedge clk);
        test_mode = 1'b1;
        wait_cycles(TEST_MODE_CYCLES);
        @(negedge clk);
        test_mode = 1'b0;
        pulse_done = 1;
      end
    end
    if (!status_word[2]) bench.fail("BIST_DONE never set");
    if (!busy_seen) bench.fail("BIST_BUSY never seen while BIST ran");
    if (test_mode_pulse) begin
      if (!pulse_done) bench.fail("BIST ended before test_mode was raised");
      if (status_word[3] || status_word[15:4] == 0)
        bench.fail($sformatf("BIST with test_mode high for a while reports BIST_PASS %0d and mask %03h", status_word[3], status_word[15:4]));
      bench.note($sformatf("BIST failed as it must, mask %03h", status_word[15:4]));
    end else begin
      if (!status_word[3] || status_word[15:4] != 0) bench.fail($sformatf("BIST failed, mask %03h", status_word[15:4]));
      bench.note("BIST passed");
    end
    wait_init_done(status_word);
    if (status_word[1]) bench.fail("BIST_BUSY still set after BIST_DONE");
    // Judge the new epoch by the first IDs handed out, so that an ID still open at a target shows as such
    error = bench.model.bist_done(!test_mode_pulse);
    if (error != "") bench.fail(error);
    bench.note($sformatf("STATUS shows epoch %0d after BIST, the model expects %0d", status_word[22:16], bench.model.epoch));
    bench.keep_lost_exchanges();
    bench.targets.delete();
    foreach (bench.exchanges[key]) begin
      if (bench.exchanges[key].accepted) keys.push_back(key);
    end
    foreach (keys[n]) begin
      bench.exchanges[keys[n]].answered = 1;
      bench.exchanges.delete(keys[n]);
    end
    bench.host_open = 0;
    if (int'(status_word[41:32]) != 512 || int'(status_word[51:42]) != 512) bench.fail("ID lists not refilled after BIST");

    if (test_mode_pulse) bench.note("tables read back with only their reserved bits checked");
    else bench.note("tables read back as zero");
    for (int n = 0; n < 4; n++) ring_read(ADDRESS_VOLUME + n, data);
    for (int n = 0; n < 4; n++) ring_read(ADDRESS_EXTENT + n, data);
    ring_read(ADDRESS_EXTENT + 2047, data);
    ring_read(ADDRESS_EXTENT + 17, data);
    for (int n = 0; n < 3; n++) ring_read(ADDRESS_HOST + n, data);
    ring_read(ADDRESS_COUNTER + EVENT_BIST, data);
    ring_read(ADDRESS_CONTROL, data);
  endtask

  task automatic traffic_after_bist();
    bench.note("reprogramming and traffic again");
    bench.host_filler = 0;
    bench.target_filler = 0;
    bench.target_answer_enable = 1;
    program_volumes();
    enable_links();
    wait_quiet();
    for (int n = 0; n < 40; n++) begin
      void'(bench.send_random_command(20));
      wait_cycles(bench.random.range(2, 16));
    end
    wait_quiet();
  endtask

  // Ring writes to the volume table and every extent bank with test_mode high are answered and change nothing
  task automatic test_mode_writes();
    bit [7:0] status;
    bit [63:0] echo;
    bit [63:0] data;
    wait_quiet();
    bench.note("ring writes to the volume table and extent banks 0 to 3 with test_mode high");
    @(negedge clk);
    test_mode = 1'b1;
    for (int n = 0; n < 4; n++) begin
      ring_access(RING_WRITE, ADDRESS_VOLUME + n, bench.volume_entry(n + 1, 100 + n, 5, 1'b0, 1'b1), status, echo);
      bench.ring_status_check(RING_WRITE, ADDRESS_VOLUME + n, status, 8'h00);
      ring_access(RING_WRITE, ADDRESS_EXTENT + n, bench.extent_entry(bench.random.range(1, 1 << 20), 5, 6, 1'b1), status, echo);
      bench.ring_status_check(RING_WRITE, ADDRESS_EXTENT + n, status, 8'h00);
    end
    @(negedge clk);
    test_mode = 1'b0;
    bench.note("test_mode low again, the entries must read as before");
    for (int n = 0; n < 4; n++) ring_read(ADDRESS_VOLUME + n, data);
    for (int n = 0; n < 4; n++) ring_read(ADDRESS_EXTENT + n, data);
  endtask

  // BIST with four reads held open at their targets, then a read to the target that holds the first of them
  task automatic bist_with_open_exchanges();
    exchange_plan plan;
    host_exchange held[$];
    host_exchange fresh[$];
    target_child first_target;
    target_child target;
    bench.note("four one-block reads held open at their targets");
    for (int n = 0; n < 4; n++) begin
      plan = new;
      plan.child[0].hold_status = 1;
      held.push_back(bench.send_command(HOST_A, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, n, 1), plan));
    end
    wait_all_held(held, 0);
    wait_quiet(30000, 1);
    foreach (held[n]) begin
      target = bench.target_of(held[n], 0);
      bench.note($sformatf("host OX_ID %04h has RX_ID %04h, its child OX_ID %04h is open at D_ID %06h",
                           held[n].ox_id, {held[n].epoch, 9'(held[n].parent_id)}, target.ox_id, target.d_id));
    end
    first_target = bench.target_of(held[0], 0);
    bist_run();

    bench.note("tables programmed again, and a read to the target of the first held read");
    program_volumes();
    enable_links();
    plan = new;
    plan.child[0].hold_status = 1;
    fresh.push_back(bench.send_command(HOST_B, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, 0, 1), plan));
    wait_all_held(fresh, 0);
    target = bench.target_of(fresh[0], 0);
    if (target.d_id != first_target.d_id)
      bench.fail($sformatf("bench: read after BIST went to D_ID %06h, not to D_ID %06h of the first held read", target.d_id, first_target.d_id));
    bench.note($sformatf("child OX_ID %04h to D_ID %06h, which holds %04h open from before the BIST", target.ox_id, target.d_id, first_target.ox_id));
    bench.target_send(target, target.held_statuses.pop_front(), 0);
    wait_quiet();
  endtask

  // Links closed from BIST_START until the initialization after BIST ends
  bit bist_links_watch = 1'b0;
  longint bist_start_cycle;

  always @(posedge clk) begin
    if (bist_links_watch && rst_n && (hi_ready || ti_ready))
      bench.fail($sformatf("hi_ready %0d and ti_ready %0d %0d cycles after BIST_START, before the initialization after BIST ended, so with INIT_DONE not set",
                           hi_ready, ti_ready, bench.cycle - bist_start_cycle));
  end

  // Core reset alone with ENABLE set, and BIST_START written while the initialization after it runs
  task automatic bist_start_in_initialization();
    bit [7:0] status;
    bit [63:0] echo;
    bit [63:0] status_word;
    longint release_cycle;
    int polls;
    bit busy_seen;
    bit ended;
    string error;
    wait_quiet();
    bench.note("core reset alone, and BIST_START sent so that it reaches the core during the initialization");
    fork
      ring_access(RING_WRITE, ADDRESS_CONTROL, 64'h2, status, echo);
      begin
        repeat (2) @(negedge ring_clk);
        #3.3;
        rst_n = 1'b0;
        bench.links_closed = 1;
        bench.model.core_reset();
        #220.0;
        rst_n = 1'b1;
        bench.model.core_reset_end();
        release_cycle = bench.cycle;
        bist_links_watch = 1;
        wait (!ring_in_frame);
        bist_start_cycle = bench.cycle;
      end
    join
    bench.note($sformatf("BIST_START complete on ring_in %0d cycles after the release, answered %02h", bist_start_cycle - release_cycle, status));
    if (status != 8'h00 || bist_start_cycle - release_cycle > 80) bench.fail("bench: BIST_START did not reach the core early in the initialization");
    bench.ring_write_done(ADDRESS_CONTROL, 64'h2, status);

    // Poll for INIT_DONE, which may only come after the BIST and the initialization after it
    polls = 0;
    busy_seen = 0;
    do begin
      read_status(status_word);
      polls++;
      busy_seen = busy_seen || status_word[1];
    end while (!status_word[0] && polls < 100);
    if (!status_word[0]) bench.fail("INIT_DONE never set after BIST_START in the initialization");
    ended = busy_seen && !status_word[1] && status_word[2];
    error = "";
    if (!ended) begin
      error = $sformatf("STATUS reads %016h %0d cycles after BIST_START: INIT_DONE 1 before BIST ended (BIST_BUSY %0d, BIST_DONE %0d, busy seen %0d)",
                        status_word, bench.cycle - bist_start_cycle, status_word[1], status_word[2], busy_seen);
      bench.note(error);
    end
    if (ended) bist_links_watch = 0;
    bench.note($sformatf("INIT_DONE seen %0d cycles after BIST_START, ENABLE written", bench.cycle - bist_start_cycle));
    enable_links();

    // Keep watching the links until STATUS shows the BIST ended, and fail on INIT_DONE afterwards
    while (!ended && polls < 100) begin
      read_status(status_word);
      polls++;
      busy_seen = busy_seen || status_word[1];
      ended = busy_seen && status_word[0] && !status_word[1] && status_word[2];
    end
    bist_links_watch = 0;
    if (error != "") bench.fail(error);
    if (!ended) bench.fail("BIST started in the initialization never ended");
    if (!status_word[3] || status_word[15:4] != 0) bench.fail($sformatf("BIST failed, mask %03h", status_word[15:4]));
    bench.note($sformatf("BIST passed, epoch %0d", status_word[22:16]));
    error = bench.model.bist_done(1'b1);
    if (error != "") bench.fail(error);

    bench.note("tables programmed again, and traffic");
    ring_write(ADDRESS_OWN_PORT_ID, 64'(OWN_PORT));
    program_volumes();
    for (int n = 0; n < 10; n++) begin
      void'(bench.send_random_command(20));
      wait_cycles(bench.random.range(2, 16));
    end
    wait_quiet();
  endtask

  // Table writes in test mode, BIST started under traffic, on an idle block, and with test_mode raised while it runs
  task automatic test_bist();
    bring_up();
    bist_with_open_exchanges();
    probe();
    test_mode_writes();
    bench.note("traffic before BIST");
    bench.to_ready_percent = 95;
    bench.ho_ready_percent = 95;
    background_traffic();
    wait_cycles(1500);

    // Keep the links busy with commands and frames that are dropped in any state
    bench.note("BIST_START under traffic");
    traffic_running = 0;
    bench.host_pool = new;
    bench.target_pool = new;
    bench.target_answer_enable = 0;
    bench.host_filler = 1;
    bench.target_filler = 1;
    for (int n = 0; n < 8; n++) void'(bench.send_random_command(10));
    bist_run();
    traffic_after_bist();

    bench.note("second BIST_START on an idle block");
    bist_run();
    traffic_after_bist();

    // A failed test must not leave its fail bits set into the next one
    bench.note("third BIST_START, with test_mode raised while it runs");
    bist_run(1);
    bench.note("fourth BIST_START, which must pass with an empty fail mask");
    bist_run();
    traffic_after_bist();

    probe();
    finish_run();
  endtask

  // One-block reads whose targets send their data and hold the status, so that their IDs stay taken
  task automatic hold_reads(int count, output host_exchange pile[$]);
    exchange_plan plan;
    bench.note($sformatf("%0d one-block reads held open by their targets", count));
    bench.host_open_limit = 600;
    pile.delete();
    for (int n = 0; n < count; n++) begin
      plan = new;
      plan.child[0].hold_status = 1;
      pile.push_back(bench.send_command(n % 2 == 0 ? HOST_A : HOST_C, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, n % 4, 1), plan));
      while (bench.command_queue.size() > 4) @(posedge clk);
    end
    wait_all_held(pile, 0);
    wait_quiet(30000, 1);
  endtask

  task automatic answer_held_reads(host_exchange pile[$]);
    foreach (pile[n]) begin
      target_child target;
      target = bench.target_of(pile[n], 0);
      if (target != null && target.held_statuses.size() != 0) bench.target_send(target, target.held_statuses.pop_front(), n / 4);
    end
    wait_quiet(60000);
  endtask

  // Poll STATUS until the free lists hold at least the IDs asked for
  task automatic wait_free_ids(int parents, int children, int polls, output bit back);
    bit [63:0] status_word;
    back = 0;
    for (int n = 0; n < polls && !back; n++) begin
      read_status(status_word);
      back = int'(status_word[41:32]) >= parents && int'(status_word[51:42]) >= children;
    end
  endtask

  // Counter read without the model's check, for counters that are polled or compared before and after
  task automatic read_counter_raw(int number, output bit [31:0] value);
    bit [7:0] status;
    bit [63:0] data;
    ring_access(RING_READ, ADDRESS_COUNTER + number, 64'h0, status, data);
    bench.ring_status_check(RING_READ, ADDRESS_COUNTER + number, status, 8'h00);
    value = data[31:0];
  endtask

  task automatic send_abts(host_exchange exchange);
    descriptor_t d;
    d = make_header(RCTL_ABTS, OWN_PORT, exchange.s_id, 24'h090000, exchange.ox_id, {exchange.epoch, 9'(exchange.parent_id)}, 32'h0);
    d[95:88] = 8'h00;
    bench.host_pool.push(exchange.serial, d, bench.cycle);
  endtask

  // Volumes 8 (mirrored) and 9 map to extent entry 64, whose primary is target 7 and mirror target 0
  localparam int VOLUME_SEVEN_MIRRORED = 8;
  localparam int VOLUME_SEVEN_PLAIN = 9;

  task automatic program_target_seven();
    ring_write(ADDRESS_EXTENT + 64, bench.extent_entry(bench.random.range(1, 1 << 20), 7, 0, 1'b1));
    ring_write(ADDRESS_VOLUME + VOLUME_SEVEN_MIRRORED, bench.volume_entry(0, 64, 1, 1'b1, 1'b1));
    ring_write(ADDRESS_VOLUME + VOLUME_SEVEN_PLAIN, bench.volume_entry(0, 64, 1, 1'b0, 1'b1));
  endtask

  // One-block write to target 7 whose data frames are offered with to_ready low
  task automatic write_parts_queued(int lun, int frame_bytes, output host_exchange write, output int old_child);
    exchange_plan plan;
    parent_info parent;
    plan = new;
    plan.hold_data = 1;
    plan.frame_bytes = frame_bytes;
    plan.child[0].hold_status = 1;
    plan.child[1].hold_status = 1;
    write = bench.send_command(HOST_B, lun, WRITE, 1, bench.lba_inside(lun, 0, 1), plan);
    for (int n = 0; n < 5000 && write.held_data.size() == 0; n++) @(posedge clk);
    if (write.held_data.size() == 0) bench.fail("bench: write to target 7 never got its host transfer-ready");
    wait_quiet(30000, 1);
    parent = bench.model.parent_of_key(write.key);
    old_child = parent.children[0].id;
    bench.note($sformatf("write host OX_ID %04h has parent ID %0d, to_ready low, its %0d data frames sent", write.ox_id, write.parent_id, write.held_data.size()));
    bench.to_ready_percent = 0;
    wait_cycles(2);
    bench.release_host_data(write);
  endtask

  // New one-block read to target 7, taken while to_ready is still low
  task automatic read_target_seven(int old_child);
    host_exchange read;
    parent_info parent;
    int new_child;
    read = bench.send_command(HOST_C, VOLUME_SEVEN_PLAIN, READ, 1, bench.lba_inside(VOLUME_SEVEN_PLAIN, 0, 1), bench.random_plan(4, 0));
    for (int n = 0; n < 2000 && !read.accepted; n++) @(posedge clk);
    if (!read.accepted) bench.fail("bench: read to target 7 never taken on hi_");
    wait_cycles(60);
    parent = bench.model.parent_of_key(read.key);
    if (parent == null) bench.fail("read to target 7 was not accepted, though STATUS showed free IDs");
    bench.to_ready_percent = 100;
    bench.note("read to target 7 accepted, to_ready high");
    new_child = -1;
    for (int n = 0; n < 2000 && new_child < 0; n++) begin
      @(posedge clk);
      new_child = parent.children[0].id;
    end
    wait_quiet(30000, 1);
    if (!read.answered) bench.fail("read to target 7 never answered");
    bench.note($sformatf("read to target 7 took child ID %0d, the write's slot 0 child had %0d", new_child, old_child));
  endtask

  // IDs of a completed parent stay taken until its response has left on ho_
  task automatic release_after_response();
    host_exchange pile[$];
    host_exchange held;
    host_exchange late;
    host_exchange next;
    target_child target;
    bit [63:0] status_word;
    bit [31:0] earlier[3];
    bit [31:0] later[3];
    int counters[3] = '{EVENT_TARGET_NOT_LIVE, EVENT_RING_RELEASED, EVENT_RING_RELEASE_DROPPED};
    bit back;
    bench.note("IDs of a completed parent whose response waits on ho_");
    hold_reads(512, pile);
    read_status(status_word);
    if (status_word[41:32] != 0 || status_word[51:42] != 0) bench.fail("STATUS does not show the ID lists empty with 512 reads open");
    foreach (counters[n]) read_counter_raw(counters[n], earlier[n]);
    held = pile.pop_back();
    if (held.parent_id < 0) bench.fail("bench: read data of the held read never reached the host");

    // Complete the held read with ho_ready low, so that its response waits in the block
    bench.ho_ready_percent = 0;
    wait_cycles(2);
    target = bench.target_of(held, 0);
    bench.target_send(target, target.held_statuses.pop_front(), 0);
    wait_cycles(100);
    bench.note($sformatf("read host OX_ID %04h complete, its response waits, parent ID %0d", held.ox_id, held.parent_id));

    // Every ID is taken until that response leaves, so the next read gets TASK SET FULL
    late = bench.send_command(HOST_B, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, 1, 1), bench.random_plan(4, 0));
    for (int n = 0; n < 2000 && !late.accepted; n++) @(posedge clk);
    wait_cycles(40);
    send_abts(held);
    ring_write(ADDRESS_RELEASE, {55'(bench.random.next()), 9'(held.parent_id)});
    bench.note("ABTS and RELEASE of the completed read written, ho_ready high");
    wait_cycles(40);
    bench.ho_ready_percent = 100;
    wait_quiet(30000, 1);
    if (!held.answered) bench.fail("response of a read completed before its RELEASE never reached the host");
    if (!late.answered) bench.fail("read sent while every ID was taken was never answered");
    bench.note("the read sent while every ID was taken got TASK SET FULL");
    foreach (counters[n]) read_counter_raw(counters[n], later[n]);
    if (later[0] != earlier[0]) bench.fail($sformatf("counter 18 rose by %0d: a frame was dropped as one for a child not live", later[0] - earlier[0]));
    if (later[1] != earlier[1] || later[2] != earlier[2] + 1)
      bench.fail($sformatf("RELEASE after the parent's completion counted %0d in counter 24 and %0d in 25, expected 0 and 1 (dropped, parent not live)",
                           later[1] - earlier[1], later[2] - earlier[2]));
    foreach (counters[n]) bench.ring_read_done(ADDRESS_COUNTER + counters[n], 64'(later[n]), 8'h00);
    bench.note("RELEASE dropped and counted, no frame dropped as one for a child not live");

    // The IDs come back once the response has left
    wait_free_ids(1, 1, 8, back);
    if (!back) bench.fail("IDs of the completed read not back in their lists after its response left");
    wait_cycles(20);
    next = bench.send_command(HOST_B, VOLUME_PLAIN, READ, 1, bench.lba_inside(VOLUME_PLAIN, 2, 1), bench.random_plan(4, 0));
    wait_quiet(30000, 1);
    if (!next.answered) bench.fail("read after the IDs came back was never answered");
    bench.note($sformatf("next read took parent ID %0d (released read had %0d)", next.parent_id, held.parent_id));
    answer_held_reads(pile);
  endtask

  // A burst end that waits in write steering when its parent is released never reaches the parent's next owner
  task automatic release_against_waiting_burst_ends();
    host_exchange pile[$];
    bench.note("RELEASE of a write whose burst end waits in write steering");
    hold_reads(512 - 7, pile);

    // Sweep the number of statuses behind the release. The queue entry that holds the victim's burst end moves on by
    // one in each round, so every entry meets each number.
    for (int round = 0; round < 8; round++) burst_end_round(round, round < 4 ? 4 : 6, pile);
    answer_held_reads(pile);
  endtask

  // Six writes end their bursts while the loop is held, the fifth is released, and a new write takes its IDs
  task automatic burst_end_round(int round, int statuses, ref host_exchange pile[$]);
    host_exchange writes[$];
    host_exchange more[$];
    host_exchange victim;
    host_exchange source;
    host_exchange owner;
    exchange_plan plan;
    target_child reader;
    target_child target;
    bit [63:0] status_word;
    bit [31:0] value;
    bit back;

    // Leave seven IDs free for the round
    read_status(status_word);
    if (int'(status_word[41:32]) > 7) begin
      hold_reads(int'(status_word[41:32]) - 7, more);
      foreach (more[n]) pile.push_back(more[n]);
    end

    // Open six one-block writes and a read whose target sends only what the bench scripts
    for (int n = 0; n < 6; n++) begin
      plan = new;
      plan.hold_data = 1;
      plan.frame_bytes = 512;
      plan.child[0].hold_status = 1;
      writes.push_back(bench.send_command(n % 2 == 0 ? HOST_A : HOST_B, VOLUME_PLAIN, WRITE, 1, bench.lba_inside(VOLUME_PLAIN, n % 4, 1), plan));
    end
    plan = new;
    plan.child[0].silent = 1;
    source = bench.send_command(HOST_C, VOLUME_PLAIN, READ, 16, bench.lba_inside(VOLUME_PLAIN, 2, 16), plan);
    foreach (writes[n]) begin
      for (int k = 0; k < 5000 && writes[n].held_data.size() == 0; k++) @(posedge clk);
      if (writes[n].held_data.size() == 0) bench.fail("bench: a write of the burst end round never got its host transfer-ready");
    end
    wait_quiet(30000, 1);
    read_status(status_word);
    if (status_word[41:32] != 0 || status_word[51:42] != 0) bench.fail("STATUS does not show the ID lists empty before the burst end round");
    victim = writes[4];
    reader = bench.target_of(source, 0);

    // Hold the loop with read data waiting on ho_
    bench.ho_ready_percent = 0;
    wait_cycles(2);
    for (int n = 0; n < 4; n++) bench.script(bench.make_read_data(reader, 512 * n, 512), 1);
    while (bench.script_data.size() != 0) @(posedge clk);
    wait_cycles(20);

    // End the six bursts back to back, the victim fifth, then abort the victim
    foreach (writes[n]) begin
      bench.host_pool.push(writes[0].serial, writes[n].held_data[0], bench.cycle);
      writes[n].held_data.delete();
    end
    while (bench.host_pool.size() != 0 || hi_valid) @(posedge clk);
    ring_write(ADDRESS_COUNTER + EVENT_HOST_ABTS, 64'h0);
    send_abts(victim);
    value = 0;
    for (int n = 0; n < 8 && value == 0; n++) read_counter_raw(EVENT_HOST_ABTS, value);
    if (value != 1) bench.fail($sformatf("counter 12 reads %0d after the ABTS of the released write, not 1", value));
    bench.ring_read_done(ADDRESS_COUNTER + EVENT_HOST_ABTS, 64'(value), 8'h00);
    bench.close_exchange(victim);
    target = bench.target_of(victim, 0);
    target.held_statuses.delete();

    // The RELEASE waits at the held loop, so give the ring request time to reach the core. Then run the loop for five
    // cycles, enough for the read data ahead of the release to leave on ho_, while read statuses behind the release
    // fill ho_ again and hold the loop before the burst ends ahead of the victim's have all gone.
    fork
      ring_write(ADDRESS_RELEASE, {55'(bench.random.next()), 9'(victim.parent_id)});
      begin
        wait_cycles(150);
        for (int n = 0; n < statuses; n++) bench.script_held(pile.pop_front(), 0, 0, 1);
        wait_cycles(10);
        bench.ho_ready_percent = 100;
        wait_cycles(5);
        bench.ho_ready_percent = 0;
      end
    join

    // Send a new write once the victim's IDs are back, with the loop still held
    wait_free_ids(1, 1, 6, back);
    if (!back) bench.fail($sformatf("round %0d: IDs of the released write not back while ho_ held only descriptors formed after its release", round));
    plan = new;
    plan.hold_data = 1;
    plan.frame_bytes = 512;
    plan.child[0].end_after_ask = 1;
    plan.child[0].status = STATUS_CHECK_CONDITION;
    owner = bench.send_command(HOST_C, VOLUME_PLAIN, WRITE, 1, bench.lba_inside(VOLUME_PLAIN, 1, 1), plan);
    for (int n = 0; n < 2000 && !owner.accepted; n++) @(posedge clk);
    wait_cycles(80);

    // Its child asks and ends at once, so the response must wait for the host's last data frame
    bench.ho_ready_percent = 100;
    for (int n = 0; n < 2000 && owner.held_data.size() == 0 && !owner.answered; n++) @(posedge clk);
    wait_cycles(100);
    if (owner.answered) bench.fail($sformatf("write host OX_ID %04h answered before its last data frame", owner.ox_id));
    if (owner.parent_id != victim.parent_id)
      bench.fail($sformatf("bench: new write got parent ID %0d, only %0d was free", owner.parent_id, victim.parent_id));
    bench.note($sformatf("round %0d: %0d statuses behind the release, parent ID %0d handed out again and its response held",
                         round, statuses, owner.parent_id));
    bench.release_host_data(owner);

    // Answer the other writes and the read
    foreach (writes[n]) begin
      if (writes[n] == victim) continue;
      target = bench.target_of(writes[n], 0);
      bench.target_send(target, target.held_statuses.pop_front(), n);
    end
    reader.status_sent = 1;
    bench.target_send(reader, bench.make_target_status(reader, STATUS_GOOD), 0);
    wait_quiet(30000, 1);
  endtask

  // Parts of a released write still queued for the east output never reach a new exchange at that target
  task automatic release_against_queued_parts();
    host_exchange pile[$];
    host_exchange write;
    int old_child;
    bit [31:0] value;
    bench.note("RELEASE of a write whose parts wait for to_ready");
    program_target_seven();
    hold_reads(510, pile);
    ring_write(ADDRESS_COUNTER + EVENT_HOST_ABTS, 64'h0);
    write_parts_queued(VOLUME_SEVEN_MIRRORED, 128, write, old_child);
    send_abts(write);
    value = 0;
    for (int n = 0; n < 8 && value == 0; n++) read_counter_raw(EVENT_HOST_ABTS, value);
    if (value == 0) begin
      bench.note("ABTS not taken while to_ready is low, to_ready high");
      bench.to_ready_percent = 100;
      for (int n = 0; n < 8 && value == 0; n++) read_counter_raw(EVENT_HOST_ABTS, value);
      bench.to_ready_percent = 0;
    end
    if (value != 1) bench.fail($sformatf("counter 12 reads %0d after the ABTS of the write, not 1", value));
    bench.ring_read_done(ADDRESS_COUNTER + EVENT_HOST_ABTS, 64'(value), 8'h00);
    if (bench.host_pool.size() != 0) bench.fail("bench: frames of the write still wait to be offered after its ABTS was counted");
    bench.close_exchange(write);
    ring_write(ADDRESS_RELEASE, {55'(bench.random.next()), 9'(write.parent_id)});
    bench.note($sformatf("parent ID %0d released with to_ready low", write.parent_id));
    reuse_write_ids("released write", old_child, pile);
  endtask

  // Wait for the write's IDs, send the new read to target 7 and answer the held reads
  task automatic reuse_write_ids(string what, int old_child, host_exchange pile[$]);
    bit [31:0] value;
    bit back;
    wait_free_ids(1, 1, 4, back);
    if (!back) begin
      bench.note($sformatf("IDs of the %s are held while parts wait, to_ready high", what));
      bench.to_ready_percent = 100;
      wait_free_ids(1, 1, 8, back);
      if (!back) bench.fail($sformatf("IDs of the %s never came back", what));
      bench.to_ready_percent = 0;
    end
    wait_cycles(20);
    read_target_seven(old_child);
    read_counter_raw(EVENT_PART_DROPPED, value);
    bench.ring_read_done(ADDRESS_COUNTER + EVENT_PART_DROPPED, 64'(value), 8'h00);
    bench.note($sformatf("no part of the %s after the new command, counter 9 reads %0d", what, value));
    answer_held_reads(pile);
  endtask

  // The child of a write ends while its parts wait, and the parent completes
  task automatic early_status_against_queued_parts();
    host_exchange pile[$];
    host_exchange write;
    int old_child;
    target_child target;
    bench.note("a child ends while its parts wait for to_ready");
    program_target_seven();
    hold_reads(511, pile);
    write_parts_queued(VOLUME_SEVEN_PLAIN, 200, write, old_child);
    for (int n = 0; n < 300 && (bench.host_pool.size() != 0 || hi_valid); n++) @(posedge clk);
    wait_cycles(20);
    target = bench.target_of(write, 0);
    target.status_sent = 1;
    bench.target_send(target, bench.make_target_status(target, STATUS_GOOD), 0);
    for (int n = 0; n < 2000 && !write.answered; n++) @(posedge clk);
    if (!write.answered) begin
      bench.note("response of the write held while its parts wait, to_ready high");
      bench.to_ready_percent = 100;
      for (int n = 0; n < 2000 && !write.answered; n++) @(posedge clk);
      if (!write.answered) bench.fail("write whose child ended never got its response");
      bench.to_ready_percent = 0;
    end else begin
      bench.note($sformatf("write host OX_ID %04h answered with its parts still queued", write.ox_id));
    end
    reuse_write_ids("completed write", old_child, pile);
  endtask

  // BIST_START in the initialization after a core reset alone
  task automatic test_bist_reset();
    bring_up();
    bist_start_in_initialization();
    probe();
    finish_run();
  endtask

  // Watchdog and test selection
  initial begin
    longint seed;
    longint limit_ns;
    void'($value$plusargs("test=%s", bench.test_name));
    seed = 0;
    foreach (bench.test_name[n]) seed = seed * 31 + longint'(bench.test_name[n]);
    void'($value$plusargs("seed=%d", seed));
    bench.random = new(64'(seed));
    limit_ns = 8_000_000;
    fork
      begin
        #(limit_ns * 1.0);
        bench.fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
      end
    join_none
    $display("[0] test %s, seed %0d", bench.test_name, seed);
    case (bench.test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "mixed_throughput": test_mixed_throughput(0);
      "mixed_lockstep": test_mixed_throughput(1);
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "completions": test_completions();
      "split_writes": test_split_writes();
      "early_status": test_early_status();
      "split_reads": test_split_reads();
      "errors": test_errors();
      "bist": test_bist();
      "bist_reset": test_bist_reset();
      default: bench.fail({"unknown test ", bench.test_name});
    endcase
  end

endmodule
