// Marquee-IOS bench agents

package marquee_bench_pkg;
  import marquee_ref_pkg::*;

  class offer_item;
    descriptor_t data;
    longint not_before;
  endclass

  class offer_stream;
    offer_item items[$];
  endclass

  // Descriptors waiting to be offered on one link, in order within each stream
  class offer_pool;
    offer_stream streams[int];
    int keys[$];
    int total;

    function void push(int key, descriptor_t data, longint not_before);
      offer_item item;
      item = new;
      item.data = data;
      item.not_before = not_before;
      if (!streams.exists(key)) begin
        streams[key] = new;
        keys.push_back(key);
      end
      streams[key].items.push_back(item);
      total++;
    endfunction

    function void drop(int key);
      if (!streams.exists(key)) return;
      total -= streams[key].items.size();
      streams.delete(key);
      foreach (keys[n]) begin
        if (keys[n] == key) begin
          keys.delete(n);
          break;
        end
      end
    endfunction

    // Take the head of a randomly chosen stream that is ready
    function bit take(longint now, bench_random random, output descriptor_t data);
      int ready[$];
      int key;
      foreach (keys[n]) begin
        offer_item head;
        head = streams[keys[n]].items[0];
        if (head.not_before <= now) ready.push_back(keys[n]);
      end
      if (ready.size() == 0) return 0;
      key = ready[random.below(ready.size())];
      data = streams[key].items[0].data;
      void'(streams[key].items.pop_front());
      total--;
      if (streams[key].items.size() == 0) drop(key);
      return 1;
    endfunction

    function int size();
      return total;
    endfunction
  endclass

  // How a target answers one child
  class child_plan;
    int early_status = -1;
    int status = 0;
    bit short_ask;
    bit offset_ask;
    bit second_ask;
    bit end_after_ask;
    bit hold_ask;
    bit hold_status;
    bit silent;
    int duplicate_gap = -1;
    int ask_delay = 0;
    int status_delay = 0;
    int data_delay = 0;
    int data_gap = 0;
  endclass

  // How the host and the targets treat one exchange
  class exchange_plan;
    child_plan child[4];
    int frame_bytes = 0;
    bit boundary_frame;
    int pause_at = -1;
    int pause_cycles = 0;
    bit hold_data;
    int data_gap = 0;

    function new();
      foreach (child[n]) child[n] = new;
    endfunction
  endclass

  class host_exchange;
    int serial;
    bit [47:0] key;
    bit [23:0] s_id;
    bit [15:0] ox_id;
    bit is_write;
    int length;
    exchange_plan plan;
    bit accepted;
    bit answered;
    int parent_id = -1;
    bit [6:0] epoch;
    bit [7:0] seq_id;
    bit [15:0] seq_cnt;
    descriptor_t held_data[$];
  endclass

  class target_child;
    int serial;
    int id;
    bit [15:0] ox_id;
    bit [23:0] d_id;
    bit is_write;
    int length;
    int slot;
    child_plan plan;
    int received;
    bit status_sent;
    descriptor_t held_asks[$];
    descriptor_t held_statuses[$];
  endclass

  // Hosts, targets and volumes of the standard tables
  localparam bit [23:0] HOST_A = 24'h011100;
  localparam bit [23:0] HOST_B = 24'h012200;
  localparam bit [23:0] HOST_C = 24'h013300;
  localparam bit [23:0] HOST_DISABLED = 24'h014400;
  localparam bit [23:0] OWN_PORT = 24'h7E1A05;
  localparam bit [1:0] WRITE = 2'b01;
  localparam bit [1:0] READ = 2'b10;
  localparam int VOLUME_MIRRORED = 0;
  localparam int VOLUME_PLAIN = 1;
  localparam int VOLUME_WIDE = 2;
  localparam int VOLUME_SMALL = 3;
  localparam bit [7:0] RING_READ = 8'h01;
  localparam bit [7:0] RING_WRITE = 8'h02;

  // Bench state, agents and checks shared by every run
  class marquee_bench;
    marquee_ref_model model = new;
    bench_random random = new(64'h1);
    string test_name = "workload";
    longint cycle;
    bit failed;
    offer_pool host_pool = new;
    offer_item command_queue[$];
    offer_pool target_pool = new;
    descriptor_t script_data[$];
    int script_spacing[$];
    longint script_accepted[$];
    longint script_last = -1000;
    bit ti_from_script;
    host_exchange exchanges[bit [47:0]];
    exchange_plan plans[bit [47:0]];
    exchange_plan default_plan = new;
    target_child targets[int];
    int exchange_serial;
    int target_serial;
    bit [15:0] next_ox_id = 16'h0100;
    int host_open;
    longint command_accept_cycles[$];

    // Traffic controls
    int to_ready_percent = 100;
    int ho_ready_percent = 100;
    bit host_filler;
    bit target_filler;
    bit target_answer_enable = 1;
    int host_open_limit = 48;
    bit links_closed = 1;

    // Latency bookkeeping
    longint hi_accept_history[$];
    longint ti_accept_history[$];
    longint last_to_valid_cycle = -100;
    longint last_ho_valid_cycle = -100;
    longint last_not_ready_cycle = -100;
    longint last_release_cycle = -1000;
    longint reset_release_cycle = -100;
    bit rst_n_before;
    int command_latency_checks;
    int return_latency_checks;
    longint command_latency_worst;
    longint return_latency_worst;

    function void fail(string text);
      if (failed) return;
      failed = 1;
      $display("BENCH FAIL: %s (at %0.1f ns, cycle %0d, test %s)", text, $realtime, cycle, test_name);
      $finish;
    endfunction

    function void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    // Frame builders
    function bit [15:0] new_ox_id();
      next_ox_id = next_ox_id + 16'd1;
      if (next_ox_id == 16'hFFFF) next_ox_id = 16'h0100;
      return next_ox_id;
    endfunction

    function descriptor_t make_command(bit [23:0] s_id, bit [15:0] ox_id, bit [7:0] lun, bit [1:0] direction,
                                                  int length, bit [35:0] lba);
      descriptor_t d;
      d = make_header(RCTL_CMND, OWN_PORT, s_id, 24'h290000, ox_id, 16'hFFFF, 32'(random.next()));
      d[63:56] = 8'(random.next());
      d[127:120] = 8'(random.next());
      d[111:96] = 16'(random.next());
      d[199:192] = lun;
      d[201:200] = direction;
      d[217:202] = 16'(length);
      d[253:218] = lba;
      return d;
    endfunction

    function descriptor_t make_host_data(host_exchange exchange, int offset, int size, bit last);
      descriptor_t d;
      bit [23:0] f_ctl;
      f_ctl = 24'(random.next());
      f_ctl[19] = last;
      f_ctl[16] = last;
      d = make_header(RCTL_DATA, OWN_PORT, exchange.s_id, f_ctl, exchange.ox_id, {exchange.epoch, 9'(exchange.parent_id)}, 32'(offset));
      d[127:120] = exchange.seq_id;
      d[111:96] = exchange.seq_cnt;
      exchange.seq_cnt = exchange.seq_cnt + 16'd1;
      d[203:192] = 12'(size);
      d[215:204] = 12'(random.range(0, 4095 - size));
      d[255:216] = 40'(random.next());
      return d;
    endfunction

    function descriptor_t make_target_frame(target_child child, bit [7:0] r_ctl);
      return make_header(r_ctl, OWN_PORT, child.d_id, 24'(random.next()), child.ox_id, 16'(random.next()), 32'h0);
    endfunction

    function descriptor_t make_target_xfer_rdy(target_child child, int offset, int burst);
      descriptor_t d;
      d = make_target_frame(child, RCTL_XFER_RDY);
      d[223:192] = 32'(offset);
      d[255:224] = 32'(burst);
      return d;
    endfunction

    function descriptor_t make_read_data(target_child child, int offset, int size);
      descriptor_t d;
      d = make_target_frame(child, RCTL_DATA);
      d[191:160] = 32'(offset);
      d[63:56] = 8'(random.next());
      d[119:112] = 8'(random.next());
      d[127:120] = 8'(random.next());
      d[111:96] = 16'(random.next());
      d[203:192] = 12'(size);
      d[215:204] = 12'(random.range(0, 4095 - size));
      return d;
    endfunction

    function descriptor_t make_target_status(target_child child, int status);
      descriptor_t d;
      d = make_target_frame(child, RCTL_RSP);
      d[199:192] = 8'(status);
      d[255:200] = 56'(random.next());
      return d;
    endfunction

    // Dropped host frames that keep the link busy
    function descriptor_t host_filler_frame();
      descriptor_t d;
      int choice;
      choice = random.below(10);
      d = random.wide();
      d[95:88] = TYPE_FCP;
      if (choice < 3) begin
        d[31:24] = 8'h22;
      end else if (choice < 5) begin
        d[31:24] = RCTL_ABTS;
        d[95:88] = 8'h00;
      end else begin
        d[31:24] = RCTL_DATA;
        d[143:137] = model.epoch ^ 7'h40;
      end
      return d;
    endfunction

    function descriptor_t target_filler_frame();
      descriptor_t d;
      d = random.wide();
      d[95:88] = TYPE_FCP;
      if (random.chance(30)) begin
        d[31:24] = 8'h22;
      end else begin
        d[31:24] = random.chance(50) ? RCTL_RSP : RCTL_XFER_RDY;
        d[159:153] = model.epoch ^ 7'h40;
      end
      return d;
    endfunction

    // Host data or target status of the current epoch, with random IDs
    function descriptor_t epoch_frame(bit host_side);
      descriptor_t d;
      d = random.wide();
      d[95:88] = TYPE_FCP;
      if (host_side) begin
        d[31:24] = RCTL_DATA;
        d[143:137] = model.epoch;
      end else begin
        d[31:24] = RCTL_RSP;
        d[159:153] = model.epoch;
      end
      return d;
    endfunction

    // Target side: answer child commands as their plan says
    function void target_send(target_child child, descriptor_t d, int delay);
      target_pool.push(child.serial, d, cycle + delay);
    endfunction

    function void target_status(target_child child, int status, int delay);
      descriptor_t d;
      d = make_target_status(child, status);
      child.status_sent = 1;
      if (child.plan.hold_status) begin
        child.held_statuses.push_back(d);
        if (child.plan.duplicate_gap >= 0) child.held_statuses.push_back(d);
        return;
      end
      target_send(child, d, delay);
      if (child.plan.duplicate_gap >= 0) target_send(child, d, delay + child.plan.duplicate_gap);
    endfunction

    function void target_start(target_child child);
      child_plan plan;
      plan = child.plan;
      if (plan.silent || !target_answer_enable) return;
      if (plan.early_status >= 0) begin
        target_status(child, plan.early_status, plan.status_delay);
        return;
      end
      if (child.is_write) begin
        descriptor_t ask;
        ask = make_target_xfer_rdy(child, plan.offset_ask ? 512 : 0, child.length * 512 - (plan.short_ask ? 512 : 0));
        if (plan.hold_ask) child.held_asks.push_back(ask);
        else target_send(child, ask, plan.ask_delay);
        if (plan.second_ask) target_send(child, make_target_xfer_rdy(child, 0, child.length * 512), plan.ask_delay + 1);
        if (plan.end_after_ask) target_status(child, plan.status, plan.ask_delay + plan.status_delay + 2);
      end else begin
        int total;
        int offset;
        int delay;
        total = child.length * 512;
        offset = 0;
        delay = plan.data_delay;
        while (offset < total) begin
          int size;
          size = random.range(16, 512) * 4;
          if (size > total - offset) size = total - offset;
          target_send(child, make_read_data(child, offset, size), delay);
          offset += size;
          delay += random.range(0, plan.data_gap);
        end
        target_status(child, plan.status, delay + plan.status_delay);
      end
    endfunction

    function void target_react(descriptor_t d);
      int id;
      id = int'(d[152:144]);
      if (field_r_ctl(d) == RCTL_CMND) begin
        child_info child;
        exchange_plan plan;
        target_child target;
        child = model.child_of_id(id);
        if (child == null) return;
        plan = plans.exists(child.parent.key) ? plans[child.parent.key] : default_plan;
        if (targets.exists(id)) target_pool.drop(targets[id].serial);
        target = new;
        target.serial = target_serial++;
        target.id = id;
        target.ox_id = field_ox_id(d);
        target.d_id = field_d_id(d);
        target.is_write = d[201:200] == WRITE;
        target.length = int'(d[217:202]);
        target.slot = child.slot;
        target.plan = plan.child[child.slot];
        targets[id] = target;
        target_start(target);
      end else if (field_r_ctl(d) == RCTL_DATA && targets.exists(id)) begin
        target_child target;
        target = targets[id];
        target.received += int'(d[203:192]);
        if (target.received == target.length * 512 && !target.status_sent && target_answer_enable)
          target_status(target, target.plan.status, target.plan.status_delay);
      end
    endfunction

    // Host side: send data after the transfer-ready, close on the response
    function void host_generate_data(host_exchange exchange);
      parent_info parent;
      exchange_plan plan;
      int boundary;
      int total;
      int offset;
      int delay;
      bit paused;
      plan = exchange.plan;
      parent = model.parent_of_key(exchange.key);
      boundary = (parent != null) ? parent.boundary * 512 : 0;
      total = exchange.length * 512;
      offset = 0;
      delay = random.range(0, plan.data_gap);
      paused = 0;
      while (offset < total) begin
        int size;
        descriptor_t d;
        size = plan.frame_bytes > 0 ? plan.frame_bytes : random.range(1, 512) * 4;
        if (size > total - offset) size = total - offset;
        if (plan.boundary_frame && boundary > 0 && offset < boundary && offset + size > boundary) size = boundary - offset;
        if (plan.pause_at >= 0 && offset >= plan.pause_at && !paused) begin
          delay += plan.pause_cycles;
          paused = 1;
        end
        d = make_host_data(exchange, offset, size, offset + size == total);
        if (plan.hold_data) exchange.held_data.push_back(d);
        else host_pool.push(exchange.serial, d, cycle + delay);
        offset += size;
        delay += random.range(0, plan.data_gap);
      end
    endfunction

    function void close_exchange(host_exchange exchange);
      if (exchange.accepted && !exchange.answered) host_open--;
      exchange.answered = 1;
      exchanges.delete(exchange.key);
      plans.delete(exchange.key);
    endfunction

    function void host_react(descriptor_t d);
      bit [47:0] key;
      host_exchange exchange;
      key = exchange_key(field_d_id(d), field_ox_id(d));
      if (!exchanges.exists(key)) return;
      exchange = exchanges[key];
      if (field_r_ctl(d) == RCTL_RSP) begin
        close_exchange(exchange);
      end else if (field_r_ctl(d) == RCTL_XFER_RDY) begin
        exchange.parent_id = int'(d[136:128]);
        exchange.epoch = d[143:137];
        host_generate_data(exchange);
      end else if (field_r_ctl(d) == RCTL_DATA) begin
        exchange.parent_id = int'(d[136:128]);
        exchange.epoch = d[143:137];
      end
    endfunction

    // Latency bounds, checked only without contention
    function bit other_accept(longint history[$], longint origin, longint except);
      foreach (history[n]) begin
        if (history[n] != except && history[n] >= origin - 16) return 1;
      end
      return 0;
    endfunction

    function void check_command_latency(longint origin);
      longint latency;
      latency = cycle - 1 - origin;
      if (origin < 0 || last_not_ready_cycle >= origin || last_to_valid_cycle > origin) return;
      if (other_accept(hi_accept_history, origin, origin) || other_accept(ti_accept_history, origin, -1)) return;
      command_latency_checks++;
      if (latency > command_latency_worst) command_latency_worst = latency;
      if (latency > 10) fail($sformatf("first child visible %0d cycles after its command was accepted at cycle %0d, bound 10", latency, origin));
    endfunction

    function void check_return_latency(longint origin);
      longint latency;
      latency = cycle - 1 - origin;
      if (origin < 0 || last_not_ready_cycle >= origin || last_ho_valid_cycle > origin) return;
      if (other_accept(hi_accept_history, origin, -1) || other_accept(ti_accept_history, origin, origin)) return;
      if (last_release_cycle >= origin - 300) return;
      return_latency_checks++;
      if (latency > return_latency_worst) return_latency_worst = latency;
      if (latency > 8) fail($sformatf("host descriptor visible %0d cycles after its target descriptor was accepted at cycle %0d, bound 8", latency, origin));
    endfunction

    // Exchanges lost at a BIST that their targets and hosts still hold open, by child OX_ID and by RX_ID
    bit [23:0] lost_target_d_id[bit [15:0]];
    bit [15:0] lost_host_ox_id[bit [15:0]];

    function void keep_lost_exchanges();
      foreach (targets[id]) begin
        if (!targets[id].status_sent || targets[id].held_statuses.size() != 0) lost_target_d_id[targets[id].ox_id] = targets[id].d_id;
      end
      foreach (exchanges[key]) begin
        if (exchanges[key].accepted && exchanges[key].parent_id >= 0)
          lost_host_ox_id[{exchanges[key].epoch, 9'(exchanges[key].parent_id)}] = exchanges[key].ox_id;
      end
    endfunction

    // Exchange IDs handed out: never FFFFh, and never one that a target or host can still hold open
    function void check_target_id(descriptor_t d);
      bit [15:0] ox_id;
      ox_id = field_ox_id(d);
      if (ox_id == 16'hFFFF) fail({"to_: OX_ID FFFFh, the unassigned exchange ID, handed to a target: ", describe(d)});
      if (field_r_ctl(d) == RCTL_CMND && lost_target_d_id.exists(ox_id))
        fail($sformatf("to_: child command with OX_ID %04h to D_ID %06h, while D_ID %06h still holds its exchange %04h open from before a BIST",
                       ox_id, field_d_id(d), lost_target_d_id[ox_id], ox_id));
    endfunction

    function void check_host_id(descriptor_t d);
      bit [15:0] rx_id;
      bit reject;
      rx_id = field_rx_id(d);
      reject = 0;
      if (field_r_ctl(d) == RCTL_RSP) begin
        foreach (model.rejects[n]) begin
          if (model.rejects[n].key == exchange_key(field_d_id(d), field_ox_id(d))) reject = 1;
        end
      end
      if (rx_id == 16'hFFFF && !reject) fail({"ho_: RX_ID FFFFh, the unassigned exchange ID, on a host frame that is not a reject: ", describe(d)});
      if (lost_host_ox_id.exists(rx_id))
        fail($sformatf("ho_: RX_ID %04h given to host OX_ID %04h, while the exchange of host OX_ID %04h that had it is still open at its host from before a BIST",
                       rx_id, field_ox_id(d), lost_host_ox_id[rx_id]));
    endfunction

    // Outputs
    function void observe_to(descriptor_t d);
      match_t result;
      check_target_id(d);
      result = model.target_out(d);
      if (result.error != "") begin
        fail({"to_: ", result.error});
        return;
      end
      if (result.path == 1) check_command_latency(result.origin);
      target_react(d);
    endfunction

    function void observe_ho(descriptor_t d);
      match_t result;
      check_host_id(d);
      result = model.host_out(d);
      if (result.error != "") begin
        fail({"ho_: ", result.error});
        return;
      end
      if (result.path == 2) check_return_latency(result.origin);
      host_react(d);
    endfunction

    // Inputs
    function void accept_hi(descriptor_t d);
      string error;
      error = model.host_in(d);
      if (error != "") fail({"hi_: ", error});
      hi_accept_history.push_back(cycle);
      if (hi_accept_history.size() > 8) void'(hi_accept_history.pop_front());
      if (field_r_ctl(d) == RCTL_CMND && field_type(d) == TYPE_FCP) begin
        bit [47:0] key;
        command_accept_cycles.push_back(cycle);
        key = exchange_key(field_s_id(d), field_ox_id(d));
        if (exchanges.exists(key) && !exchanges[key].accepted) begin
          exchanges[key].accepted = 1;
          host_open++;
        end
      end
    endfunction

    function void accept_ti(descriptor_t d);
      string error;
      error = model.target_in(d);
      if (error != "") fail({"ti_: ", error});
      ti_accept_history.push_back(cycle);
      if (ti_accept_history.size() > 8) void'(ti_accept_history.pop_front());
      if (ti_from_script) begin
        script_accepted.push_back(cycle);
        script_last = cycle;
      end
    endfunction

    // Next offers
    function bit command_available();
      return command_queue.size() != 0 && command_queue[0].not_before <= cycle && host_open < host_open_limit;
    endfunction

    function bit choose_host(output descriptor_t d);
      if (host_pool.take(cycle, random, d)) return 1;
      if (command_available()) begin
        d = command_queue[0].data;
        void'(command_queue.pop_front());
        return 1;
      end
      if (host_filler) begin
        d = host_filler_frame();
        return 1;
      end
      return 0;
    endfunction

    function bit choose_target(output descriptor_t d);
      ti_from_script = 0;
      if (script_data.size() != 0) begin
        if (cycle < script_last + script_spacing[0] - 1) return 0;
        d = script_data.pop_front();
        void'(script_spacing.pop_front());
        ti_from_script = 1;
        return 1;
      end
      if (target_pool.take(cycle, random, d)) return 1;
      if (target_filler) begin
        d = target_filler_frame();
        return 1;
      end
      return 0;
    endfunction

    function void count_stall(int event_number);
      if (cycle - reset_release_cycle > 6) model.count(event_number);
      else model.count_maybe(event_number);
    endfunction


    // Port values sampled at the last clock edge
    bit held_to;
    bit held_ho;
    descriptor_t last_to_data;
    descriptor_t last_ho_data;
    bit port_hi_valid;
    bit port_ho_valid;
    bit port_to_valid;
    bit port_ti_valid;
    bit next_hi_valid;
    bit next_ti_valid;
    descriptor_t next_hi;
    descriptor_t next_ti;
    bit next_to_ready;
    bit next_ho_ready;

    // Tables
    function bit [63:0] volume_entry(int code, int base, int length, bit mirrored, bit valid);
      bit [63:0] entry;
      entry = random.next();
      entry[3:0] = 4'(code);
      entry[14:4] = 11'(base);
      entry[26:15] = 12'(length);
      entry[27] = mirrored;
      entry[63] = valid;
      return entry;
    endfunction

    function bit [63:0] extent_entry(int physical, int primary, int mirror, bit valid);
      bit [63:0] entry;
      entry = random.next();
      entry[24:0] = 25'(physical);
      entry[28:25] = 4'(primary);
      entry[32:29] = 4'(mirror);
      entry[63] = valid;
      return entry;
    endfunction

    // Traffic tasks
    function host_exchange send_command(bit [23:0] s_id, int lun, bit [1:0] direction, int length, bit [35:0] lba,
                                                  exchange_plan plan);
      host_exchange exchange;
      offer_item item;
      exchange = new;
      exchange.serial = exchange_serial++;
      exchange.s_id = s_id;
      exchange.ox_id = new_ox_id();
      exchange.key = exchange_key(s_id, exchange.ox_id);
      exchange.is_write = direction == WRITE;
      exchange.length = length;
      exchange.plan = plan;
      exchange.seq_id = 8'(random.next());
      exchange.seq_cnt = 16'(random.next());
      exchanges[exchange.key] = exchange;
      plans[exchange.key] = plan;
      item = new;
      item.data = make_command(s_id, exchange.ox_id, 8'(lun), direction, length, lba);
      item.not_before = cycle;
      command_queue.push_back(item);
      return exchange;
    endfunction

    function int volume_code(int lun);
      return int'(model.volume[lun][3:0]);
    endfunction

    // LBA whose command crosses from extent index into the next one, with boundary blocks before the crossing
    function bit [35:0] lba_crossing(int lun, int extent_index, int boundary);
      return 36'((longint'(extent_index + 1) << (11 + volume_code(lun))) - longint'(boundary));
    endfunction

    function bit [35:0] lba_inside(int lun, int extent_index, int length);
      longint size;
      size = longint'(1) << (11 + volume_code(lun));
      return 36'((longint'(extent_index) << (11 + volume_code(lun))) + longint'(random.below(int'(size) - length + 1)));
    endfunction

    function int random_status();
      int choice;
      choice = random.below(100);
      if (choice < 70) return STATUS_GOOD;
      case (random.below(9))
        0: return STATUS_CONDITION_MET;
        1: return STATUS_BUSY;
        2: return STATUS_TASK_SET_FULL;
        3: return STATUS_TASK_ABORTED;
        4: return STATUS_ACA_ACTIVE;
        5: return STATUS_RESERVATION_CONFLICT;
        6: return STATUS_CHECK_CONDITION;
        7: return 8'h22;
        default: return STATUS_GOOD;
      endcase
    endfunction

    function exchange_plan random_plan(int delay_limit, int status_percent_bad);
      exchange_plan plan;
      plan = new;
      plan.data_gap = random.range(0, delay_limit / 4);
      foreach (plan.child[n]) begin
        plan.child[n].status = random.chance(status_percent_bad) ? random_status() : STATUS_GOOD;
        plan.child[n].ask_delay = random.range(0, delay_limit);
        plan.child[n].status_delay = random.range(0, delay_limit);
        plan.child[n].data_delay = random.range(0, delay_limit);
        plan.child[n].data_gap = random.range(0, delay_limit / 4);
      end
      return plan;
    endfunction

    // Any command of the standard tables that the block accepts
    function host_exchange send_random_command(int delay_limit);
      int lun;
      int length;
      int extent_index;
      bit [1:0] direction;
      bit [23:0] s_id;
      bit [35:0] lba;
      lun = random.below(4);
      direction = random.chance(50) ? WRITE : READ;
      s_id = random.chance(50) ? HOST_A : (random.chance(50) ? HOST_B : HOST_C);
      length = random.range(1, 24);
      extent_index = random.below(int'(model.volume[lun][26:15]) - 1);
      if (random.chance(50) && length > 1) lba = lba_crossing(lun, extent_index, random.range(1, length - 1));
      else lba = lba_inside(lun, extent_index, length);
      return send_command(s_id, lun, direction, length, lba, random_plan(delay_limit, 20));
    endfunction

    function host_exchange send_split_mirrored_write(int length, exchange_plan plan);
      int lun;
      int extent_index;
      lun = random.chance(70) ? VOLUME_MIRRORED : VOLUME_WIDE;
      extent_index = random.below(int'(model.volume[lun][26:15]) - 1);
      return send_command(random.chance(50) ? HOST_A : HOST_B, lun, WRITE, length,
                          lba_crossing(lun, extent_index, random.range(1, length - 1)), plan);
    endfunction

    function bit traffic_busy(bit allow_open, output string text);
      text = "";
      if (port_hi_valid || port_ti_valid || port_to_valid || port_ho_valid) text = "a link is valid";
      else if (command_queue.size() != 0) text = $sformatf("%0d commands wait to be offered", command_queue.size());
      else if (host_pool.size() != 0) text = $sformatf("%0d host data frames wait", host_pool.size());
      else if (target_pool.size() != 0) text = $sformatf("%0d target frames wait", target_pool.size());
      else if (script_data.size() != 0) text = "the target script is not done";
      else if (model.due_outputs(text) != 0) text = {"outputs due: ", text};
      else if (!allow_open && model.active.size() != 0) text = $sformatf("%0d exchanges still open, first host OX_ID %04h", model.active.size(), model.active[0].ox_id);
      else if (!model.settled()) text = "released IDs not yet settled";
      return text != "";
    endfunction

    // Targets' held requests and statuses
    function target_child target_of(host_exchange exchange, int slot);
      parent_info parent;
      parent = model.parent_of_key(exchange.key);
      if (parent == null) return null;
      foreach (parent.children[n]) begin
        if (parent.children[n].slot == slot && parent.children[n].id >= 0 && targets.exists(parent.children[n].id))
          return targets[parent.children[n].id];
      end
      return null;
    endfunction

    function void script(descriptor_t d, int spacing);
      script_data.push_back(d);
      script_spacing.push_back(spacing);
    endfunction

    function void script_held(host_exchange exchange, int slot, bit ask, int spacing);
      target_child target;
      target = target_of(exchange, slot);
      if (ask) script(target.held_asks.pop_front(), spacing);
      else script(target.held_statuses.pop_front(), spacing);
    endfunction

    function void release_host_data(host_exchange exchange);
      foreach (exchange.held_data[n]) host_pool.push(exchange.serial, exchange.held_data[n], cycle + n);
      exchange.held_data.delete();
    endfunction

    // Completions of one parent back to back and two cycles apart, and duplicate statuses
    function exchange_plan held_plan(bit hold_ask, int status0, int status1, int status2, int status3);
      exchange_plan plan;
      plan = new;
      foreach (plan.child[n]) begin
        plan.child[n].hold_ask = hold_ask;
        plan.child[n].hold_status = 1;
      end
      plan.child[0].status = status0;
      plan.child[1].status = status1;
      plan.child[2].status = status2;
      plan.child[3].status = status3;
      return plan;
    endfunction

    function host_exchange split_read(exchange_plan plan);
      int lun;
      lun = random.chance(50) ? VOLUME_SMALL : VOLUME_PLAIN;
      return send_command(HOST_C, lun, READ, 8, lba_crossing(lun, 0, random.range(1, 7)), plan);
    endfunction

    // Commands not yet offered are given up
    function void drop_pending_commands();
      foreach (command_queue[n]) begin
        bit [47:0] key;
        key = exchange_key(field_s_id(command_queue[n].data), field_ox_id(command_queue[n].data));
        if (exchanges.exists(key)) close_exchange(exchanges[key]);
      end
      command_queue.delete();
    endfunction

    // Results of ring accesses
    function void ring_write_done(int address, bit [63:0] data, bit [7:0] status);
      string error;
      if (status != 8'h00) fail($sformatf("ring write of %04h answered with status %02h", address, status));
      model.apply_write(address, data);
      if (address == ADDRESS_RELEASE) begin
        last_release_cycle = cycle;
        error = model.ring_release(int'(data[8:0]));
        if (error != "") fail(error);
      end
    endfunction

    function void ring_read_done(int address, bit [63:0] data, bit [7:0] status);
      string error;
      if (status != 8'h00) fail($sformatf("ring read of %04h answered with status %02h", address, status));
      error = model.check_read(address, data);
      if (error != "") fail(error);
    endfunction

    function void ring_status_check(bit [7:0] opcode, int address, bit [7:0] status, bit [7:0] expected);
      if (status != expected)
        fail($sformatf("ring opcode %02h at %04h answered with status %02h, expected %02h", opcode, address, status, expected));
    endfunction

    // One rising edge of clk: check, observe outputs, take inputs and choose the next offers
    function void clock_edge(bit rst_n, bit hi_valid, bit hi_ready, descriptor_t hi_data, bit ho_valid, bit ho_ready,
                             descriptor_t ho_data, bit to_valid, bit to_ready, descriptor_t to_data, bit ti_valid,
                             bit ti_ready, descriptor_t ti_data);
      bit hi_taken;
      bit ti_taken;
      bit ti_script_offer;

      cycle++;
      model.tick(cycle);
      if (rst_n && !rst_n_before) reset_release_cycle = cycle;
      rst_n_before = rst_n;

      // Reset and enable rules
      if (!rst_n && (hi_ready || ti_ready)) fail("hi_ready or ti_ready high during the core reset");
      if (!rst_n && (ho_valid || to_valid)) fail("ho_valid or to_valid high during the core reset");
      if (links_closed && (hi_ready || ti_ready)) fail("an input link is ready while ENABLE is off");
      if (!to_ready || !ho_ready) last_not_ready_cycle = cycle;

      // Outputs held stable from valid until taken
      if (rst_n && held_to && (!to_valid || to_data != last_to_data)) fail("to_valid or to_data changed before the descriptor was taken");
      if (rst_n && held_ho && (!ho_valid || ho_data != last_ho_data)) fail("ho_valid or ho_data changed before the descriptor was taken");
      held_to = rst_n && to_valid && !to_ready;
      held_ho = rst_n && ho_valid && !ho_ready;
      last_to_data = to_data;
      last_ho_data = ho_data;

      // Outputs first, then the inputs taken at this edge
      if (to_valid && to_ready) observe_to(to_data);
      if (ho_valid && ho_ready) observe_ho(ho_data);
      if (to_valid) last_to_valid_cycle = cycle;
      if (ho_valid) last_ho_valid_cycle = cycle;
      hi_taken = hi_valid && hi_ready;
      ti_taken = ti_valid && ti_ready;
      if (hi_taken) accept_hi(hi_data);
      if (ti_taken) accept_ti(ti_data);

      // Stall cycles, counted by events 29 to 31
      if (rst_n) begin
        if (hi_valid && !hi_ready) count_stall(EVENT_HI_STALL);
        if (ti_valid && !ti_ready) count_stall(EVENT_TI_STALL);
        if (to_valid && !to_ready) count_stall(EVENT_TO_STALL);
      end

      // Hold an offer until it is taken
      if (hi_valid && !hi_taken) begin
        next_hi_valid = 1;
        next_hi = hi_data;
      end else begin
        next_hi_valid = choose_host(next_hi);
      end
      if (ti_valid && !ti_taken) begin
        next_ti_valid = 1;
        next_ti = ti_data;
        ti_script_offer = ti_from_script;
      end else begin
        next_ti_valid = choose_target(next_ti);
        ti_script_offer = ti_from_script;
      end
      ti_from_script = ti_script_offer && next_ti_valid;
      port_hi_valid = next_hi_valid;
      port_ho_valid = ho_valid;
      port_to_valid = to_valid;
      port_ti_valid = next_ti_valid;
      next_to_ready = random.below(100) < to_ready_percent;
      next_ho_ready = random.below(100) < ho_ready_percent;
    endfunction
  endclass

endpackage
