// Marquee-IOS reference model

package marquee_ref_pkg;

  typedef bit [255:0] descriptor_t;

  // Frame kinds
  localparam bit [7:0] RCTL_DATA = 8'h01;
  localparam bit [7:0] RCTL_XFER_RDY = 8'h05;
  localparam bit [7:0] RCTL_CMND = 8'h06;
  localparam bit [7:0] RCTL_RSP = 8'h07;
  localparam bit [7:0] RCTL_ABTS = 8'h81;
  localparam bit [7:0] TYPE_FCP = 8'h08;

  // SCSI status bytes
  localparam bit [7:0] STATUS_GOOD = 8'h00;
  localparam bit [7:0] STATUS_CONDITION_MET = 8'h04;
  localparam bit [7:0] STATUS_BUSY = 8'h08;
  localparam bit [7:0] STATUS_TASK_SET_FULL = 8'h28;
  localparam bit [7:0] STATUS_TASK_ABORTED = 8'h40;
  localparam bit [7:0] STATUS_ACA_ACTIVE = 8'h30;
  localparam bit [7:0] STATUS_RESERVATION_CONFLICT = 8'h18;
  localparam bit [7:0] STATUS_CHECK_CONDITION = 8'h02;

  // Register map
  localparam int ADDRESS_VOLUME = 'h0000;
  localparam int ADDRESS_EXTENT = 'h0800;
  localparam int ADDRESS_CONTROL = 'h1000;
  localparam int ADDRESS_STATUS = 'h1001;
  localparam int ADDRESS_OWN_PORT_ID = 'h1002;
  localparam int ADDRESS_RELEASE = 'h1003;
  localparam int ADDRESS_TARGET = 'h1010;
  localparam int ADDRESS_HOST = 'h1020;
  localparam int ADDRESS_COUNTER = 'h1040;

  // Event counters
  localparam int EVENT_PARENT_ACCEPTED = 0;
  localparam int EVENT_SPLIT = 1;
  localparam int EVENT_MIRRORED = 2;
  localparam int EVENT_REJECT_CHECK = 3;
  localparam int EVENT_REJECT_FULL = 4;
  localparam int EVENT_CHILD_SENT = 5;
  localparam int EVENT_HOST_DATA = 6;
  localparam int EVENT_TARGET_DATA_SENT = 7;
  localparam int EVENT_DATA_CUT = 8;
  localparam int EVENT_PART_DROPPED = 9;
  localparam int EVENT_HOST_DATA_DROPPED = 10;
  localparam int EVENT_HOST_UNSUPPORTED = 11;
  localparam int EVENT_HOST_ABTS = 12;
  localparam int EVENT_TARGET_XFER_RDY = 13;
  localparam int EVENT_PROTOCOL_ERROR = 14;
  localparam int EVENT_READ_DATA = 15;
  localparam int EVENT_TARGET_STATUS = 16;
  localparam int EVENT_TARGET_EPOCH = 17;
  localparam int EVENT_TARGET_NOT_LIVE = 18;
  localparam int EVENT_TARGET_UNSUPPORTED = 19;
  localparam int EVENT_HOST_XFER_RDY = 20;
  localparam int EVENT_HOST_RESPONSE = 21;
  localparam int EVENT_HOST_RESPONSE_BAD = 22;
  localparam int EVENT_RELEASED = 23;
  localparam int EVENT_RING_RELEASED = 24;
  localparam int EVENT_RING_RELEASE_DROPPED = 25;
  localparam int EVENT_RING_DONE = 26;
  localparam int EVENT_RING_REFUSED = 27;
  localparam int EVENT_BIST = 28;
  localparam int EVENT_HI_STALL = 29;
  localparam int EVENT_TI_STALL = 30;
  localparam int EVENT_TO_STALL = 31;

  // Cycles after which released IDs are certainly back in their lists
  localparam int RELEASE_SETTLE_CYCLES = 64;

  // Header fields
  function automatic bit [7:0] field_r_ctl(descriptor_t d);
    return d[31:24];
  endfunction

  function automatic bit [23:0] field_d_id(descriptor_t d);
    return d[23:0];
  endfunction

  function automatic bit [23:0] field_s_id(descriptor_t d);
    return d[55:32];
  endfunction

  function automatic bit [7:0] field_type(descriptor_t d);
    return d[95:88];
  endfunction

  function automatic bit [23:0] field_f_ctl(descriptor_t d);
    return d[87:64];
  endfunction

  function automatic bit [7:0] field_seq_id(descriptor_t d);
    return d[127:120];
  endfunction

  function automatic bit [15:0] field_seq_cnt(descriptor_t d);
    return d[111:96];
  endfunction

  function automatic bit [15:0] field_ox_id(descriptor_t d);
    return d[159:144];
  endfunction

  function automatic bit [15:0] field_rx_id(descriptor_t d);
    return d[143:128];
  endfunction

  function automatic bit [31:0] field_parameter(descriptor_t d);
    return d[191:160];
  endfunction

  function automatic bit [47:0] exchange_key(bit [23:0] s_id, bit [15:0] ox_id);
    return {8'h00, s_id, ox_id};
  endfunction

  // Build a header with every other bit zero
  function automatic descriptor_t make_header(bit [7:0] r_ctl, bit [23:0] d_id, bit [23:0] s_id, bit [23:0] f_ctl,
                                              bit [15:0] ox_id, bit [15:0] rx_id, bit [31:0] relative_offset);
    descriptor_t d;
    d = '0;
    d[31:24] = r_ctl;
    d[23:0] = d_id;
    d[55:32] = s_id;
    d[95:88] = TYPE_FCP;
    d[87:64] = f_ctl;
    d[159:144] = ox_id;
    d[143:128] = rx_id;
    d[191:160] = relative_offset;
    return d;
  endfunction

  // Status merge order, best first
  function automatic int status_rank(bit [7:0] status);
    case (status)
      STATUS_GOOD: return 0;
      STATUS_CONDITION_MET: return 1;
      STATUS_BUSY: return 2;
      STATUS_TASK_SET_FULL: return 3;
      STATUS_TASK_ABORTED: return 4;
      STATUS_ACA_ACTIVE: return 5;
      STATUS_RESERVATION_CONFLICT: return 6;
      default: return 7;
    endcase
  endfunction

  function automatic bit [7:0] rank_status(int rank);
    case (rank)
      0: return STATUS_GOOD;
      1: return STATUS_CONDITION_MET;
      2: return STATUS_BUSY;
      3: return STATUS_TASK_SET_FULL;
      4: return STATUS_TASK_ABORTED;
      5: return STATUS_ACA_ACTIVE;
      6: return STATUS_RESERVATION_CONFLICT;
      default: return STATUS_CHECK_CONDITION;
    endcase
  endfunction

  function automatic string describe(descriptor_t d);
    return $sformatf("R_CTL %02h D_ID %06h CS_CTL %02h S_ID %06h TYPE %02h F_CTL %06h SEQ_ID %02h DF_CTL %02h SEQ_CNT %04h OX_ID %04h RX_ID %04h PARAM %08h HIGH %016h",
                     d[31:24], d[23:0], d[63:56], d[55:32], d[95:88], d[87:64], d[127:120], d[119:112], d[111:96],
                     d[159:144], d[143:128], d[191:160], d[255:192]);
  endfunction

  function automatic string difference(descriptor_t expected, descriptor_t seen);
    string text;
    text = "";
    if (expected[31:24] != seen[31:24]) text = {text, $sformatf(" R_CTL %02h/%02h", expected[31:24], seen[31:24])};
    if (expected[23:0] != seen[23:0]) text = {text, $sformatf(" D_ID %06h/%06h", expected[23:0], seen[23:0])};
    if (expected[63:56] != seen[63:56]) text = {text, $sformatf(" CS_CTL %02h/%02h", expected[63:56], seen[63:56])};
    if (expected[55:32] != seen[55:32]) text = {text, $sformatf(" S_ID %06h/%06h", expected[55:32], seen[55:32])};
    if (expected[95:88] != seen[95:88]) text = {text, $sformatf(" TYPE %02h/%02h", expected[95:88], seen[95:88])};
    if (expected[87:64] != seen[87:64]) text = {text, $sformatf(" F_CTL %06h/%06h", expected[87:64], seen[87:64])};
    if (expected[127:120] != seen[127:120]) text = {text, $sformatf(" SEQ_ID %02h/%02h", expected[127:120], seen[127:120])};
    if (expected[119:112] != seen[119:112]) text = {text, $sformatf(" DF_CTL %02h/%02h", expected[119:112], seen[119:112])};
    if (expected[111:96] != seen[111:96]) text = {text, $sformatf(" SEQ_CNT %04h/%04h", expected[111:96], seen[111:96])};
    if (expected[159:144] != seen[159:144]) text = {text, $sformatf(" OX_ID %04h/%04h", expected[159:144], seen[159:144])};
    if (expected[143:128] != seen[143:128]) text = {text, $sformatf(" RX_ID %04h/%04h", expected[143:128], seen[143:128])};
    if (expected[191:160] != seen[191:160]) text = {text, $sformatf(" PARAM %08h/%08h", expected[191:160], seen[191:160])};
    if (expected[255:192] != seen[255:192]) text = {text, $sformatf(" HIGH %016h/%016h", expected[255:192], seen[255:192])};
    return {"(expected/seen)", text};
  endfunction

  // Bench random numbers, independent of the simulator's generator
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int count);
      if (count <= 0) return 0;
      return int'(next() % 64'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function descriptor_t wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  typedef class parent_info;

  class child_info;
    parent_info parent;
    int slot;
    int target_index;
    bit [35:0] lba;
    int length;
    bit is_write;
    int segment_start;
    descriptor_t command;
    int id = -1;
    bit seen;
    bit asked;
    bit ended;
    descriptor_t data_expected[$];
    longint data_frame[$];
    int data_part[$];
    descriptor_t read_expected[$];
    longint read_origin[$];
  endclass

  // Host transfer-ready and response progress
  typedef enum int {STEP_NONE, STEP_DUE, STEP_SEEN, STEP_EITHER} step_t;

  class parent_info;
    int serial;
    bit [47:0] key;
    bit [23:0] s_id;
    bit [15:0] ox_id;
    bit is_write;
    bit mirrored;
    bit split;
    bit [35:0] lba;
    int length;
    int boundary;
    child_info children[$];
    int next_child;
    int id = -1;
    int merged_rank;
    step_t xrdy;
    step_t response;
    bit eos_seen;
    longint accept_cycle;
    longint response_origin = -1;
    bit releasing;
    bit released;
    bit ring_released;
    longint release_deadline = -1;
  endclass

  // Data part queued for a child that ended or was released, which may leave or be dropped
  class stale_part;
    descriptor_t data;
    child_info owner;
  endclass

  class reject_info;
    bit [47:0] key;
    descriptor_t expected;
  endclass

  // Outcome of matching one output descriptor
  typedef struct {
    string error;
    longint origin;
    int path;
  } match_t;

  class marquee_ref_model;
    // Register and table mirror
    bit [63:0] volume[64];
    bit volume_known[64];
    bit [63:0] extent[int];
    bit [31:0] target[16];
    bit target_known[16];
    bit [24:0] host[16];
    bit host_known[16];
    bit host_invalid[16];
    bit [23:0] own_port_id;
    bit own_port_id_known;
    bit enable;
    bit [6:0] epoch;

    // Event counts, as a range where the specification leaves a choice
    longint count_low[32];
    longint count_high[32];

    longint now;
    int serial_count;
    parent_info active[$];
    parent_info by_key[bit [47:0]];
    parent_info parent_owner[int];
    child_info child_owner[int];
    parent_info releasing_list[$];
    reject_info rejects[$];
    stale_part stale_parts[$];
    bit stale_frame[longint];
    child_info last_command[bit [39:0]];
    int parents_held;
    int children_held;
    int parents_releasing;
    int children_releasing;
    longint frame_serial;
    int frame_next_part[longint];
    int lost_count;
    int completed_count;
    longint target_drops;
    int either_count;
    int either_by_xfer_rdy;

    function new();
      foreach (host_invalid[n]) host_invalid[n] = 1;
      foreach (count_low[n]) begin
        count_low[n] = 0;
        count_high[n] = 0;
      end
    endfunction

    // Counting
    function void count(int event_number);
      count_low[event_number]++;
      count_high[event_number]++;
    endfunction

    function void count_maybe(int event_number);
      count_high[event_number]++;
    endfunction

    function void clear_counter(int event_number);
      count_low[event_number] = 0;
      count_high[event_number] = 0;
    endfunction

    function string check_counter(int event_number, bit [31:0] value);
      longint low;
      longint high;
      low = count_low[event_number];
      high = count_high[event_number];
      // The access that reads counter 26 is already counted here, and the value read may leave it out
      if (event_number == EVENT_RING_DONE) low--;
      if (longint'(value) < (low & 64'hFFFF_FFFF) || longint'(value) > high) begin
        if (low == high) return $sformatf("counter %0d reads %0d, expected %0d", event_number, value, low);
        return $sformatf("counter %0d reads %0d, expected %0d to %0d", event_number, value, low, high);
      end
      count_low[event_number] = longint'(value);
      count_high[event_number] = longint'(value);
      return "";
    endfunction

    // Tables
    function bit host_index(bit [23:0] s_id, output int index);
      for (int n = 0; n < 16; n++) begin
        if (host_known[n] && host[n][24] && host[n][23:0] == s_id) begin
          index = n;
          return 1;
        end
      end
      index = -1;
      return 0;
    endfunction

    function bit extent_valid(int entry, output bit known);
      known = extent.exists(entry);
      if (!known) return 0;
      return extent[entry][63];
    endfunction

    // Identifier bookkeeping
    function int free_parents();
      return 512 - parents_held;
    endfunction

    function int free_children();
      return 512 - children_held;
    endfunction

    function bit settled();
      return parents_releasing == 0;
    endfunction

    // IDs of a completed parent go back only once its response has been taken on ho_
    function bit returning(parent_info parent);
      return parent.response == STEP_SEEN || parent.ring_released;
    endfunction

    function void returning_counts(output int parents, output int children);
      parents = 0;
      children = 0;
      foreach (releasing_list[n]) begin
        if (returning(releasing_list[n])) begin
          parents++;
          children += releasing_list[n].children.size();
        end
      end
    endfunction

    function void start_release(parent_info parent);
      if (parent.releasing) return;
      parent.releasing = 1;
      parents_releasing++;
      children_releasing += parent.children.size();
      releasing_list.push_back(parent);
    endfunction

    function void cancel_release(parent_info parent);
      if (!parent.releasing || parent.released) return;
      parent.releasing = 0;
      parents_releasing--;
      children_releasing -= parent.children.size();
      foreach (releasing_list[n]) begin
        if (releasing_list[n] == parent) begin
          releasing_list.delete(n);
          break;
        end
      end
    endfunction

    function void free_identifiers(parent_info parent);
      if (parent.released) return;
      if (parent.id >= 0 && parent_owner.exists(parent.id) && parent_owner[parent.id] == parent) parent_owner.delete(parent.id);
      foreach (parent.children[n]) begin
        child_info child = parent.children[n];
        if (child.id >= 0 && child_owner.exists(child.id) && child_owner[child.id] == child) child_owner.delete(child.id);
      end
      parent.released = 1;
      parents_held--;
      children_held -= parent.children.size();
      if (parent.releasing) begin
        parents_releasing--;
        children_releasing -= parent.children.size();
      end
      foreach (releasing_list[n]) begin
        if (releasing_list[n] == parent) begin
          releasing_list.delete(n);
          break;
        end
      end
    endfunction

    function void tick(longint cycle);
      parent_info due[$];
      now = cycle;
      foreach (releasing_list[n]) begin
        if (releasing_list[n].release_deadline >= 0 && now >= releasing_list[n].release_deadline) due.push_back(releasing_list[n]);
      end
      foreach (due[n]) free_identifiers(due[n]);
    endfunction

    function string bind_parent(parent_info parent, bit [15:0] rx_id);
      int id;
      if (rx_id[15:9] != epoch) return $sformatf("RX_ID %04h carries epoch %0d, current epoch is %0d", rx_id, rx_id[15:9], epoch);
      id = int'(rx_id[8:0]);
      if (parent.id >= 0) begin
        if (parent.id != id) return $sformatf("RX_ID %04h names parent %0d, the exchange holds parent %0d", rx_id, id, parent.id);
        return "";
      end
      if (parent_owner.exists(id)) begin
        parent_info other = parent_owner[id];
        if (!other.releasing) return $sformatf("parent ID %0d handed out while it is held by host OX_ID %04h", id, other.ox_id);
        if (!returning(other))
          return $sformatf("parent ID %0d handed out again before the host response of its owner (host OX_ID %04h) was taken on ho_", id, other.ox_id);
        free_identifiers(other);
      end
      parent.id = id;
      parent_owner[id] = parent;
      return "";
    endfunction

    function string bind_child(child_info child, bit [15:0] ox_id);
      int id;
      if (ox_id[15:9] != epoch) return $sformatf("OX_ID %04h carries epoch %0d, current epoch is %0d", ox_id, ox_id[15:9], epoch);
      id = int'(ox_id[8:0]);
      foreach (child.parent.children[n]) begin
        if (child.parent.children[n] != child && child.parent.children[n].id == id)
          return $sformatf("child ID %0d given to two children of one parent", id);
      end
      if (child_owner.exists(id)) begin
        child_info other = child_owner[id];
        if (!other.parent.releasing) return $sformatf("child ID %0d handed out while it is held by host OX_ID %04h slot %0d", id, other.parent.ox_id, other.slot);
        if (!returning(other.parent))
          return $sformatf("child ID %0d handed out again before the host response of its owner (host OX_ID %04h slot %0d) was taken on ho_",
                           id, other.parent.ox_id, other.slot);
        free_identifiers(other.parent);
      end
      child.id = id;
      child_owner[id] = child;
      return "";
    endfunction

    // Expected host frames
    function descriptor_t host_frame(parent_info parent, bit [7:0] r_ctl, bit [23:0] f_ctl);
      bit [15:0] rx_id;
      rx_id = {epoch, 9'(parent.id < 0 ? 0 : parent.id)};
      return make_header(r_ctl, parent.s_id, own_port_id, f_ctl, parent.ox_id, rx_id, 32'h0);
    endfunction

    function descriptor_t expected_response(parent_info parent);
      descriptor_t d;
      d = host_frame(parent, RCTL_RSP, 24'h990000);
      d[199:192] = rank_status(parent.merged_rank);
      return d;
    endfunction

    function descriptor_t expected_host_xfer_rdy(parent_info parent);
      descriptor_t d;
      d = host_frame(parent, RCTL_XFER_RDY, 24'h890000);
      d[223:192] = 32'h0;
      d[255:224] = 32'(parent.length * 512);
      return d;
    endfunction

    // Compare with the parent ID of the exchange, or the one seen when the parent is not yet bound
    function bit same_frame(parent_info parent, ref descriptor_t expected, input descriptor_t seen);
      expected[136:128] = parent.id >= 0 ? 9'(parent.id) : seen[136:128];
      return expected == seen;
    endfunction

    // Host descriptor accepted on hi_
    function string host_in(descriptor_t d);
      bit [7:0] r_ctl;
      r_ctl = field_r_ctl(d);
      if (r_ctl == RCTL_CMND && field_type(d) == TYPE_FCP) return host_command(d);
      if (r_ctl == RCTL_DATA && field_type(d) == TYPE_FCP) return host_data(d);
      if (r_ctl == RCTL_ABTS) begin
        count(EVENT_HOST_ABTS);
        return "";
      end
      count(EVENT_HOST_UNSUPPORTED);
      return "";
    endfunction

    function void reject(descriptor_t d, bit [7:0] status);
      reject_info item;
      item = new;
      item.key = exchange_key(field_s_id(d), field_ox_id(d));
      item.expected = make_header(RCTL_RSP, field_s_id(d), own_port_id, 24'h990000, field_ox_id(d), 16'hFFFF, 32'h0);
      item.expected[199:192] = status;
      rejects.push_back(item);
      if (status == STATUS_TASK_SET_FULL) count(EVENT_REJECT_FULL);
      else count(EVENT_REJECT_CHECK);
      count_maybe(EVENT_HOST_RESPONSE_BAD);
    endfunction

    function string host_command(descriptor_t d);
      bit [23:0] s_id;
      bit [15:0] ox_id;
      bit [7:0] lun;
      bit [1:0] direction;
      int length;
      bit [35:0] lba;
      int host_entry;
      bit [63:0] entry;
      int code;
      int base;
      int volume_length;
      longint first_extent;
      longint last_extent;
      int boundary;
      int entry_first;
      int entry_second;
      bit known_first;
      bit known_second;
      bit valid_first;
      bit valid_second;
      bit mirrored;
      int needed;
      bit fits_now;
      bit fits_later;
      int parents_returning;
      int children_returning;
      parent_info parent;
      bit [47:0] key;

      s_id = field_s_id(d);
      ox_id = field_ox_id(d);
      lun = d[199:192];
      direction = d[201:200];
      length = int'(d[217:202]);
      lba = d[253:218];
      key = exchange_key(s_id, ox_id);

      // Table checks in the order of the specification
      if (!host_index(s_id, host_entry)) begin
        reject(d, STATUS_CHECK_CONDITION);
        return "";
      end
      if (lun >= 64) begin
        reject(d, STATUS_CHECK_CONDITION);
        return "";
      end
      if (!volume_known[lun]) return $sformatf("bench: command for volume %0d, which was never programmed", lun);
      entry = volume[lun];
      code = int'(entry[3:0]);
      if (!entry[63] || code > 10) begin
        reject(d, STATUS_CHECK_CONDITION);
        return "";
      end
      if (!(direction == 2'b01 || direction == 2'b10) || length == 0 || length > 2048) begin
        reject(d, STATUS_CHECK_CONDITION);
        return "";
      end
      base = int'(entry[14:4]);
      volume_length = int'(entry[26:15]);
      first_extent = longint'(lba) >> (11 + code);
      last_extent = (longint'(lba) + longint'(length) - 1) >> (11 + code);
      if (last_extent >= volume_length) begin
        reject(d, STATUS_CHECK_CONDITION);
        return "";
      end
      entry_first = int'((longint'(base) + first_extent) % 2048);
      entry_second = int'((longint'(base) + first_extent + 1) % 2048);
      valid_first = extent_valid(entry_first, known_first);
      if (!known_first) return $sformatf("bench: command uses extent entry %0d, which was never programmed", entry_first);
      if (!valid_first) begin
        reject(d, STATUS_CHECK_CONDITION);
        return "";
      end
      boundary = 0;
      if (last_extent > first_extent) begin
        valid_second = extent_valid(entry_second, known_second);
        if (!known_second) return $sformatf("bench: command uses extent entry %0d, which was never programmed", entry_second);
        if (!valid_second) begin
          reject(d, STATUS_CHECK_CONDITION);
          return "";
        end
        boundary = int'(((first_extent + 1) << (11 + code)) - longint'(lba));
      end

      // Identifiers
      mirrored = entry[27] && direction == 2'b01;
      needed = (boundary > 0 ? 2 : 1) * (mirrored ? 2 : 1);
      fits_now = free_parents() >= 1 && free_children() >= needed;
      returning_counts(parents_returning, children_returning);
      fits_later = (free_parents() + parents_returning) >= 1 && (free_children() + children_returning) >= needed;
      if (!fits_now && fits_later)
        return $sformatf("bench: command OX_ID %04h arrives while identifiers are still being released, so its outcome is undecided", ox_id);
      if (!fits_now) begin
        if (boundary > 0) count_maybe(EVENT_SPLIT);
        if (mirrored) count_maybe(EVENT_MIRRORED);
        reject(d, STATUS_TASK_SET_FULL);
        return "";
      end
      if (by_key.exists(key)) return $sformatf("bench: host S_ID %06h reuses OX_ID %04h while that exchange is open", s_id, ox_id);

      // Parent and children
      parent = new;
      parent.serial = serial_count++;
      parent.key = key;
      parent.s_id = s_id;
      parent.ox_id = ox_id;
      parent.is_write = direction == 2'b01;
      parent.mirrored = mirrored;
      parent.split = boundary > 0;
      parent.lba = lba;
      parent.length = length;
      parent.boundary = boundary;
      parent.accept_cycle = now;
      for (int slot = 0; slot < 4; slot++) begin
        child_info child;
        bit [63:0] extent_entry;
        int segment;
        segment = slot / 2;
        if (segment == 1 && boundary == 0) continue;
        if (slot % 2 == 1 && !mirrored) continue;
        extent_entry = extent[segment == 0 ? entry_first : entry_second];
        child = new;
        child.parent = parent;
        child.slot = slot;
        child.target_index = int'(slot % 2 == 0 ? extent_entry[28:25] : extent_entry[32:29]);
        child.is_write = parent.is_write;
        if (segment == 0) begin
          bit [35:0] offset_in_extent;
          offset_in_extent = lba & ((36'h1 << (11 + code)) - 1);
          child.lba = (36'(extent_entry[24:0]) << 11) + offset_in_extent;
          child.length = boundary > 0 ? boundary : length;
          child.segment_start = 0;
        end else begin
          child.lba = 36'(extent_entry[24:0]) << 11;
          child.length = length - boundary;
          child.segment_start = boundary * 512;
        end
        if (!target_known[child.target_index]) return $sformatf("bench: target entry %0d used but never programmed", child.target_index);
        child.command = make_header(RCTL_CMND, target[child.target_index][23:0], own_port_id, 24'h290000, 16'h0, 16'hFFFF, 32'h0);
        child.command[199:192] = target[child.target_index][31:24];
        child.command[201:200] = direction;
        child.command[217:202] = 16'(child.length);
        child.command[253:218] = child.lba;
        parent.children.push_back(child);
      end
      parents_held++;
      children_held += parent.children.size();
      by_key[key] = parent;
      active.push_back(parent);
      count(EVENT_PARENT_ACCEPTED);
      if (parent.split) count(EVENT_SPLIT);
      if (parent.mirrored) count(EVENT_MIRRORED);
      return "";
    endfunction

    function child_info child_in_slot(parent_info parent, int slot);
      foreach (parent.children[n]) begin
        if (parent.children[n].slot == slot) return parent.children[n];
      end
      return null;
    endfunction

    // Queue one part of a host data frame for a segment's children
    function string steer_part(parent_info parent, descriptor_t d, int segment, int part_length, int payload_offset,
                               bit [31:0] relative_offset, bit [23:0] f_ctl, longint serial, ref int part_index);
      for (int copy = 0; copy < 2; copy++) begin
        child_info child;
        descriptor_t part;
        child = child_in_slot(parent, segment * 2 + copy);
        if (child == null) continue;
        if (child.ended) begin
          count(EVENT_PART_DROPPED);
          continue;
        end
        if (child.id < 0) return $sformatf("bench: host data for host OX_ID %04h before its slot %0d child was sent", parent.ox_id, child.slot);
        part = make_header(RCTL_DATA, target[child.target_index][23:0], own_port_id, f_ctl, {epoch, 9'(child.id)}, 16'hFFFF, relative_offset);
        part[127:120] = field_seq_id(d);
        part[111:96] = field_seq_cnt(d);
        part[203:192] = 12'(part_length);
        part[215:204] = 12'(payload_offset);
        child.data_expected.push_back(part);
        child.data_frame.push_back(serial);
        child.data_part.push_back(part_index);
        part_index++;
        count(EVENT_TARGET_DATA_SENT);
      end
      return "";
    endfunction

    function string host_data(descriptor_t d);
      bit [15:0] rx_id;
      parent_info parent;
      longint offset;
      longint payload;
      int payload_offset;
      longint boundary_bytes;
      bit [23:0] f_ctl;
      longint serial;
      int part_index;
      string error;

      rx_id = field_rx_id(d);
      if (rx_id[15:9] != epoch || !parent_owner.exists(int'(rx_id[8:0]))) begin
        count(EVENT_HOST_DATA_DROPPED);
        return "";
      end
      parent = parent_owner[int'(rx_id[8:0])];
      if (parent.releasing || parent.ring_released || !parent.is_write)
        return $sformatf("bench: host data names parent %0d after it completed or for a read", rx_id[8:0]);
      count(EVENT_HOST_DATA);
      offset = longint'(field_parameter(d));
      payload = longint'(d[203:192]);
      payload_offset = int'(d[215:204]);
      boundary_bytes = longint'(parent.boundary) * 512;
      f_ctl = field_f_ctl(d);
      f_ctl[23] = 1'b0;
      serial = frame_serial++;
      part_index = 0;
      if (!parent.split || offset >= boundary_bytes) begin
        bit [31:0] relative_offset;
        int segment;
        segment = parent.split ? 1 : 0;
        relative_offset = 32'(offset - (parent.split ? boundary_bytes : 0));
        error = steer_part(parent, d, segment, int'(payload), payload_offset, relative_offset, f_ctl, serial, part_index);
      end else if (offset + payload <= boundary_bytes) begin
        bit [23:0] part_f_ctl;
        part_f_ctl = f_ctl;
        if (offset + payload == boundary_bytes) begin
          part_f_ctl[19] = 1'b1;
          part_f_ctl[16] = 1'b1;
        end
        error = steer_part(parent, d, 0, int'(payload), payload_offset, 32'(offset), part_f_ctl, serial, part_index);
      end else begin
        bit [23:0] first_f_ctl;
        int first_length;
        count(EVENT_DATA_CUT);
        first_length = int'(boundary_bytes - offset);
        first_f_ctl = f_ctl;
        first_f_ctl[19] = 1'b1;
        first_f_ctl[16] = 1'b1;
        error = steer_part(parent, d, 0, first_length, payload_offset, 32'(offset), first_f_ctl, serial, part_index);
        if (error == "")
          error = steer_part(parent, d, 1, int'(payload) - first_length, payload_offset + first_length, 32'h0, f_ctl, serial, part_index);
      end
      frame_next_part[serial] = 0;
      if (part_index == 0) frame_next_part.delete(serial);
      if (error != "") return error;
      if (field_f_ctl(d)[19]) begin
        parent.eos_seen = 1;
        progress(parent, -1);
      end
      return "";
    endfunction

    // Parts still queued for a child that ends or is released either leave before its ID is given out again or are dropped
    function void make_stale(child_info child);
      foreach (child.data_expected[n]) begin
        stale_part item;
        item = new;
        item.data = child.data_expected[n];
        item.owner = child;
        stale_parts.push_back(item);
        stale_frame[child.data_frame[n]] = 1;
        count_low[EVENT_TARGET_DATA_SENT]--;
        count_maybe(EVENT_PART_DROPPED);
      end
      child.data_expected.delete();
      child.data_frame.delete();
      child.data_part.delete();
    endfunction

    // Advance a parent after a child's request or status, or the host's last data frame
    function void progress(parent_info parent, longint origin);
      bit all_ended;
      bit all_answered;
      if (parent.response != STEP_NONE) return;
      all_ended = 1;
      all_answered = 1;
      foreach (parent.children[n]) begin
        if (!parent.children[n].ended) all_ended = 0;
        if (!parent.children[n].ended && !parent.children[n].asked) all_answered = 0;
      end
      if (parent.is_write && parent.xrdy == STEP_NONE) begin
        if (all_ended) begin
          // Every child ended before the last one asked: transfer-ready then response, or the response alone
          parent.xrdy = STEP_EITHER;
          parent.response = STEP_EITHER;
          parent.response_origin = -1;
          either_count++;
          start_release(parent);
          return;
        end
        if (all_answered) parent.xrdy = STEP_DUE;
      end
      if (all_ended && (!parent.is_write || parent.eos_seen)) begin
        parent.response = STEP_DUE;
        parent.response_origin = origin;
        start_release(parent);
      end
    endfunction

    // Target descriptor accepted on ti_
    function string target_in(descriptor_t d);
      bit [7:0] r_ctl;
      bit [15:0] ox_id;
      child_info child;
      parent_info parent;
      r_ctl = field_r_ctl(d);
      ox_id = field_ox_id(d);
      child = null;
      if (ox_id[15:9] == epoch && child_owner.exists(int'(ox_id[8:0]))) begin
        child = child_owner[int'(ox_id[8:0])];
        if (child.ended || child.parent.ring_released) child = null;
      end

      // Drops, where the order of the three checks is left open for unsupported frames
      if (field_type(d) != TYPE_FCP || !(r_ctl == RCTL_DATA || r_ctl == RCTL_XFER_RDY || r_ctl == RCTL_RSP)) begin
        target_drops++;
        if (child != null) begin
          count(EVENT_TARGET_UNSUPPORTED);
        end else begin
          count_maybe(EVENT_TARGET_UNSUPPORTED);
          count_maybe(ox_id[15:9] != epoch ? EVENT_TARGET_EPOCH : EVENT_TARGET_NOT_LIVE);
        end
        return "";
      end
      if (ox_id[15:9] != epoch) begin
        target_drops++;
        count(EVENT_TARGET_EPOCH);
        return "";
      end
      if (child == null) begin
        target_drops++;
        count(EVENT_TARGET_NOT_LIVE);
        return "";
      end
      parent = child.parent;
      if (!child.seen) return $sformatf("bench: target frame for child %0d before its command was seen", ox_id[8:0]);
      case (r_ctl)
        RCTL_XFER_RDY: begin
          if (!child.is_write) return "bench: transfer-ready from a read child";
          count(EVENT_TARGET_XFER_RDY);
          if (child.asked || d[223:192] != 0 || d[255:224] != 32'(child.length * 512)) begin
            count(EVENT_PROTOCOL_ERROR);
            parent.merged_rank = 7;
          end
          child.asked = 1;
          progress(parent, now);
        end
        RCTL_DATA: begin
          descriptor_t expected;
          if (child.is_write) return "bench: data from a write child";
          count(EVENT_READ_DATA);
          expected = d;
          expected[23:0] = parent.s_id;
          expected[55:32] = own_port_id;
          expected[159:144] = parent.ox_id;
          expected[143:128] = {epoch, 9'(parent.id < 0 ? 0 : parent.id)};
          expected[127:120] = 8'(child.slot);
          expected[191:160] = field_parameter(d) + 32'(child.segment_start);
          child.read_expected.push_back(expected);
          child.read_origin.push_back(now);
        end
        default: begin
          int rank;
          count(EVENT_TARGET_STATUS);
          rank = status_rank(d[199:192]);
          if (rank > parent.merged_rank) parent.merged_rank = rank;
          child.ended = 1;
          make_stale(child);
          progress(parent, now);
        end
      endcase
      return "";
    endfunction

    // A target names an exchange by its OX_ID, so data must belong to the child last commanded there with that OX_ID
    function string exchange_at_target(child_info child, descriptor_t d);
      bit [39:0] key;
      child_info commanded;
      key = {field_d_id(d), field_ox_id(d)};
      commanded = last_command.exists(key) ? last_command[key] : null;
      if (commanded == child) return "";
      if (commanded == null)
        return $sformatf("FCP_DATA of host OX_ID %04h slot %0d reached D_ID %06h with OX_ID %04h, which no child command opened there",
                         child.parent.ox_id, child.slot, field_d_id(d), field_ox_id(d));
      return $sformatf("FCP_DATA of host OX_ID %04h slot %0d (parameter %08h) reached D_ID %06h after the child command of host OX_ID %04h slot %0d took its OX_ID %04h there",
                       child.parent.ox_id, child.slot, field_parameter(d), field_d_id(d), commanded.parent.ox_id, commanded.slot, field_ox_id(d));
    endfunction

    // Descriptor leaving on to_
    function match_t target_out(descriptor_t d);
      match_t result;
      bit [7:0] r_ctl;
      result.error = "";
      result.origin = -1;
      result.path = 0;
      r_ctl = field_r_ctl(d);
      if (r_ctl == RCTL_CMND) begin
        descriptor_t bare;
        child_info found;
        bare = d;
        bare[159:144] = 16'h0;
        found = null;
        foreach (active[n]) begin
          parent_info parent = active[n];
          if (parent.next_child < parent.children.size() && parent.children[parent.next_child].command == bare) begin
            found = parent.children[parent.next_child];
            break;
          end
        end
        if (found == null && field_ox_id(d)[15:9] == epoch && child_owner.exists(int'(d[152:144]))) begin
          child_info owner = child_owner[int'(d[152:144])];
          if (owner.parent.releasing && !returning(owner.parent)) begin
            result.error = $sformatf("child ID %0d handed out again (child command to D_ID %06h) before the host response of its owner (host OX_ID %04h slot %0d) was taken on ho_",
                                     d[152:144], field_d_id(d), owner.parent.ox_id, owner.slot);
            return result;
          end
        end
        if (found == null) begin
          result.error = {"child command that no accepted command explains: ", describe(d)};
          foreach (active[n]) begin
            parent_info parent = active[n];
            if (parent.next_child < parent.children.size()) begin
              result.error = {result.error, "\n  nearest pending (host OX_ID ", $sformatf("%04h", parent.ox_id), "): ",
                              difference(parent.children[parent.next_child].command, bare)};
              break;
            end
          end
          return result;
        end
        result.error = bind_child(found, field_ox_id(d));
        if (result.error != "") return result;
        found.seen = 1;
        last_command[{field_d_id(d), field_ox_id(d)}] = found;
        found.parent.next_child++;
        count(EVENT_CHILD_SENT);
        if (found.parent.next_child == 1) begin
          result.origin = found.parent.accept_cycle;
          result.path = 1;
        end
        return result;
      end
      if (r_ctl == RCTL_DATA) begin
        bit [15:0] ox_id;
        child_info child;
        descriptor_t expected;
        longint serial;
        int part;
        ox_id = field_ox_id(d);
        foreach (stale_parts[n]) begin
          if (stale_parts[n].data == d) begin
            child = stale_parts[n].owner;
            result.error = exchange_at_target(child, d);
            if (result.error != "") return result;
            stale_parts.delete(n);
            count_low[EVENT_TARGET_DATA_SENT]++;
            count_high[EVENT_PART_DROPPED]--;
            return result;
          end
        end
        if (ox_id[15:9] != epoch || !child_owner.exists(int'(ox_id[8:0]))) begin
          result.error = {"target data frame for no live child: ", describe(d)};
          return result;
        end
        child = child_owner[int'(ox_id[8:0])];
        if (child.data_expected.size() == 0) begin
          result.error = $sformatf("target data frame for child %0d (host OX_ID %04h slot %0d) that expects none: %s",
                                   ox_id[8:0], child.parent.ox_id, child.slot, describe(d));
          return result;
        end
        expected = child.data_expected.pop_front();
        serial = child.data_frame.pop_front();
        part = child.data_part.pop_front();
        if (expected != d) begin
          result.error = $sformatf("target data frame for child %0d (host OX_ID %04h slot %0d) differs %s",
                                   ox_id[8:0], child.parent.ox_id, child.slot, difference(expected, d));
          return result;
        end
        result.error = exchange_at_target(child, d);
        if (result.error != "") return result;
        if (stale_frame.exists(serial)) return result;
        if (!frame_next_part.exists(serial) || frame_next_part[serial] != part) begin
          result.error = $sformatf("target data part %0d of a host frame left out of order (host OX_ID %04h slot %0d)",
                                   part, child.parent.ox_id, child.slot);
          return result;
        end
        frame_next_part[serial]++;
        return result;
      end
      result.error = {"unexpected frame kind on to_: ", describe(d)};
      return result;
    endfunction

    function void finish_parent(parent_info parent);
      foreach (active[n]) begin
        if (active[n] == parent) begin
          active.delete(n);
          break;
        end
      end
      if (by_key.exists(parent.key) && by_key[parent.key] == parent) by_key.delete(parent.key);
    endfunction

    // Descriptor leaving on ho_
    function match_t host_out(descriptor_t d);
      match_t result;
      bit [7:0] r_ctl;
      bit [47:0] key;
      parent_info parent;
      result.error = "";
      result.origin = -1;
      result.path = 0;
      r_ctl = field_r_ctl(d);
      key = exchange_key(field_d_id(d), field_ox_id(d));

      // Rejects
      if (r_ctl == RCTL_RSP && field_rx_id(d) == 16'hFFFF) begin
        foreach (rejects[n]) begin
          if (rejects[n].key == key) begin
            if (rejects[n].expected != d) begin
              result.error = {"reject response differs ", difference(rejects[n].expected, d)};
              return result;
            end
            rejects.delete(n);
            return result;
          end
        end
        result.error = {"reject response that no command explains: ", describe(d)};
        return result;
      end

      if (!by_key.exists(key)) begin
        result.error = {"host frame for no open exchange: ", describe(d)};
        return result;
      end
      parent = by_key[key];
      case (r_ctl)
        RCTL_XFER_RDY: begin
          descriptor_t expected;
          if (!(parent.xrdy == STEP_DUE || parent.xrdy == STEP_EITHER)) begin
            result.error = $sformatf("host transfer-ready before every child asked or ended, or a second one (host OX_ID %04h)", parent.ox_id);
            return result;
          end
          expected = expected_host_xfer_rdy(parent);
          if (!same_frame(parent, expected, d)) begin
            result.error = {"host transfer-ready differs ", difference(expected, d)};
            return result;
          end
          result.error = bind_parent(parent, field_rx_id(d));
          if (result.error != "") return result;
          if (parent.xrdy == STEP_EITHER) begin
            parent.response = STEP_NONE;
            either_by_xfer_rdy++;
            cancel_release(parent);
          end
          parent.xrdy = STEP_SEEN;
          count(EVENT_HOST_XFER_RDY);
        end
        RCTL_RSP: begin
          descriptor_t expected;
          if (!(parent.response == STEP_DUE || parent.response == STEP_EITHER)) begin
            result.error = $sformatf("host response before the parent completed (host OX_ID %04h, held for the host's last data frame: %0d)",
                                     parent.ox_id, parent.is_write && parent.xrdy != STEP_NONE && !parent.eos_seen);
            return result;
          end
          expected = expected_response(parent);
          if (!same_frame(parent, expected, d)) begin
            result.error = {"host response differs ", difference(expected, d)};
            return result;
          end
          foreach (parent.children[n]) begin
            if (parent.children[n].read_expected.size() != 0) begin
              result.error = $sformatf("host response overtook read data of slot %0d (host OX_ID %04h)", parent.children[n].slot, parent.ox_id);
              return result;
            end
          end
          result.error = bind_parent(parent, field_rx_id(d));
          if (result.error != "") return result;
          if (parent.xrdy == STEP_EITHER) parent.xrdy = STEP_NONE;
          parent.response = STEP_SEEN;
          parent.release_deadline = now + RELEASE_SETTLE_CYCLES;
          count(EVENT_HOST_RESPONSE);
          if (parent.merged_rank != 0) count(EVENT_HOST_RESPONSE_BAD);
          count(EVENT_RELEASED);
          completed_count++;
          result.origin = parent.response_origin;
          result.path = 2;
          finish_parent(parent);
        end
        RCTL_DATA: begin
          child_info child;
          descriptor_t expected;
          longint origin;
          child = child_in_slot(parent, int'(field_seq_id(d)));
          if (child == null || child.read_expected.size() == 0) begin
            result.error = $sformatf("host read data for slot %0d that expects none (host OX_ID %04h): %s",
                                     field_seq_id(d), parent.ox_id, describe(d));
            return result;
          end
          expected = child.read_expected.pop_front();
          origin = child.read_origin.pop_front();
          if (!same_frame(parent, expected, d)) begin
            result.error = $sformatf("host read data of slot %0d differs %s", child.slot, difference(expected, d));
            return result;
          end
          result.error = bind_parent(parent, field_rx_id(d));
          if (result.error != "") return result;
          result.origin = origin;
          result.path = 2;
        end
        default: begin
          result.error = {"unexpected frame kind on ho_: ", describe(d)};
        end
      endcase
      return result;
    endfunction

    // Outputs that are due and not yet seen
    function int due_outputs(output string text);
      int total;
      total = rejects.size();
      text = "";
      if (rejects.size() != 0) text = $sformatf("reject for host OX_ID %04h", rejects[0].key[15:0]);
      foreach (active[n]) begin
        parent_info parent = active[n];
        int pending;
        pending = parent.children.size() - parent.next_child;
        if (parent.xrdy == STEP_DUE || parent.xrdy == STEP_EITHER) pending++;
        if (parent.response == STEP_DUE) pending++;
        foreach (parent.children[k]) pending += parent.children[k].data_expected.size() + parent.children[k].read_expected.size();
        if (pending != 0 && text == "") begin
          text = $sformatf("host OX_ID %04h: %0d of %0d child commands seen, transfer-ready %s, response %s",
                           parent.ox_id, parent.next_child, parent.children.size(), parent.xrdy.name(), parent.response.name());
        end
        total += pending;
      end
      return total;
    endfunction

    function parent_info parent_of_key(bit [47:0] key);
      if (by_key.exists(key)) return by_key[key];
      return null;
    endfunction

    function child_info child_of_id(int id);
      if (child_owner.exists(id)) return child_owner[id];
      return null;
    endfunction

    // Register ring
    function bit [63:0] register_mask(int address, output bit known_address);
      known_address = 1;
      if (address >= ADDRESS_VOLUME && address < ADDRESS_VOLUME + 64) return 64'h8000_0000_0FFF_FFFF;
      if (address >= ADDRESS_EXTENT && address < ADDRESS_EXTENT + 2048) return 64'h8000_0001_FFFF_FFFF;
      if (address == ADDRESS_CONTROL) return 64'h1;
      if (address == ADDRESS_STATUS) return 64'h000F_FFFF_007F_FFFF;
      if (address == ADDRESS_OWN_PORT_ID) return 64'hFF_FFFF;
      if (address == ADDRESS_RELEASE) return 64'h0;
      if (address >= ADDRESS_TARGET && address < ADDRESS_TARGET + 16) return 64'hFFFF_FFFF;
      if (address >= ADDRESS_HOST && address < ADDRESS_HOST + 16) return 64'h1FF_FFFF;
      if (address >= ADDRESS_COUNTER && address < ADDRESS_COUNTER + 32) return 64'hFFFF_FFFF;
      known_address = 0;
      return 64'h0;
    endfunction

    function string check_unlisted_bits(int address, bit [63:0] data);
      bit known_address;
      bit [63:0] mask;
      mask = register_mask(address, known_address);
      if (known_address && (data & ~mask) != 0) return $sformatf("ring read of %04h returns %016h, with bits set outside %016h", address, data, mask);
      return "";
    endfunction

    function string check_read(int address, bit [63:0] data);
      bit known_address;
      bit [63:0] mask;
      bit [63:0] expected;
      bit known;
      mask = register_mask(address, known_address);
      if (!known_address) return "";
      if ((data & ~mask) != 0) return $sformatf("ring read of %04h returns %016h, with bits set outside %016h", address, data, mask);
      known = 1;
      expected = 0;
      if (address < ADDRESS_VOLUME + 64) begin
        known = volume_known[address];
        expected = volume[address];
      end else if (address >= ADDRESS_EXTENT && address < ADDRESS_EXTENT + 2048) begin
        known = extent.exists(address - ADDRESS_EXTENT);
        if (known) expected = extent[address - ADDRESS_EXTENT];
      end else if (address == ADDRESS_CONTROL) begin
        expected = {63'h0, enable};
      end else if (address == ADDRESS_STATUS) begin
        known = 0;
      end else if (address == ADDRESS_OWN_PORT_ID) begin
        known = own_port_id_known;
        expected = 64'(own_port_id);
      end else if (address >= ADDRESS_TARGET && address < ADDRESS_TARGET + 16) begin
        known = target_known[address - ADDRESS_TARGET];
        expected = 64'(target[address - ADDRESS_TARGET]);
      end else if (address >= ADDRESS_HOST && address < ADDRESS_HOST + 16) begin
        known = host_known[address - ADDRESS_HOST];
        expected = 64'(host[address - ADDRESS_HOST]);
        if (!known && host_invalid[address - ADDRESS_HOST] && data[24])
          return $sformatf("host entry %0d reads valid, though it was cleared at power-up and never written", address - ADDRESS_HOST);
      end else if (address >= ADDRESS_COUNTER && address < ADDRESS_COUNTER + 32) begin
        return check_counter(address - ADDRESS_COUNTER, data[31:0]);
      end
      if (known && data != expected) return $sformatf("ring read of %04h returns %016h, expected %016h", address, data, expected);
      return "";
    endfunction

    function void apply_write(int address, bit [63:0] data);
      bit known_address;
      bit [63:0] mask;
      mask = register_mask(address, known_address);
      if (address < ADDRESS_VOLUME + 64) begin
        volume[address] = data & mask;
        volume_known[address] = 1;
      end else if (address >= ADDRESS_EXTENT && address < ADDRESS_EXTENT + 2048) begin
        extent[address - ADDRESS_EXTENT] = data & mask;
      end else if (address == ADDRESS_CONTROL) begin
        enable = data[0] && !data[1];
        if (data[1]) count(EVENT_BIST);
      end else if (address == ADDRESS_OWN_PORT_ID) begin
        own_port_id = data[23:0];
        own_port_id_known = 1;
      end else if (address >= ADDRESS_TARGET && address < ADDRESS_TARGET + 16) begin
        target[address - ADDRESS_TARGET] = data[31:0];
        target_known[address - ADDRESS_TARGET] = 1;
      end else if (address >= ADDRESS_HOST && address < ADDRESS_HOST + 16) begin
        host[address - ADDRESS_HOST] = data[24:0];
        host_known[address - ADDRESS_HOST] = 1;
      end else if (address >= ADDRESS_COUNTER && address < ADDRESS_COUNTER + 32) begin
        clear_counter(address - ADDRESS_COUNTER);
      end
    endfunction

    // Ring RELEASE of a parent ID, taken when its response arrives
    function string ring_release(int id);
      parent_info parent;
      if (!parent_owner.exists(id) || parent_owner[id].releasing) begin
        count(EVENT_RING_RELEASE_DROPPED);
        return "";
      end
      parent = parent_owner[id];
      foreach (parent.children[n]) begin
        if (parent.children[n].read_expected.size() != 0)
          return $sformatf("bench: ring release of parent %0d with outputs still due", id);
      end
      if (parent.next_child != parent.children.size() || parent.xrdy == STEP_DUE || parent.response != STEP_NONE)
        return $sformatf("bench: ring release of parent %0d with outputs still due", id);
      foreach (parent.children[n]) make_stale(parent.children[n]);
      count(EVENT_RING_RELEASED);
      parent.ring_released = 1;
      start_release(parent);
      parent.release_deadline = now + RELEASE_SETTLE_CYCLES;
      finish_parent(parent);
      return "";
    endfunction

    // RELEASE sent while the parent's last status is on its way: either may reach the completion loop first
    function string release_race(int id, bit response_seen, output bit release_first);
      parent_info parent;
      release_first = !response_seen;
      if (response_seen) begin
        count(EVENT_RING_RELEASE_DROPPED);
        return "";
      end
      if (!parent_owner.exists(id)) return $sformatf("bench: parent %0d of the release race is not held", id);
      parent = parent_owner[id];
      if (parent.response != STEP_DUE) return $sformatf("bench: parent %0d of the release race has no response due", id);

      // The status was dropped as a frame of a released parent, at the return mapper or at the loop
      count_low[EVENT_TARGET_STATUS]--;
      count_maybe(EVENT_TARGET_NOT_LIVE);
      target_drops = -1;
      count(EVENT_RING_RELEASED);
      parent.response = STEP_NONE;
      parent.ring_released = 1;
      parent.release_deadline = now + RELEASE_SETTLE_CYCLES;
      finish_parent(parent);
      return "";
    endfunction

    // Core reset: every exchange is dropped, and the epoch advances when the reset ends
    function void core_reset();
      lost_count += active.size();
      active.delete();
      by_key.delete();
      parent_owner.delete();
      child_owner.delete();
      releasing_list.delete();
      rejects.delete();
      frame_next_part.delete();
      stale_parts.delete();
      stale_frame.delete();
      last_command.delete();
      parents_held = 0;
      children_held = 0;
      parents_releasing = 0;
      children_releasing = 0;
      enable = 0;
      target_drops = 0;
      foreach (count_low[n]) clear_counter(n);
    endfunction

    function void core_reset_end();
      epoch = next_epoch(epoch);
    endfunction

    // Epochs run from 1 to 126 and then from 1 again, so that epoch 127 with index 511 never forms the unassigned ID FFFFh
    function bit [6:0] next_epoch(bit [6:0] value);
      if (value >= 7'd126) return 7'd1;
      return value + 7'd1;
    endfunction

    // End of BIST: open exchanges are lost, the epoch advances, and the SRAM tables hold zeros, or, after a failed test, anything
    function string bist_done(bit passed);
      string text;
      if (due_outputs(text) != 0) return {"outputs still due when BIST ran: ", text};
      epoch = next_epoch(epoch);
      lost_count += active.size();
      active.delete();
      by_key.delete();
      parent_owner.delete();
      child_owner.delete();
      releasing_list.delete();
      frame_next_part.delete();
      stale_parts.delete();
      stale_frame.delete();
      last_command.delete();
      parents_held = 0;
      children_held = 0;
      parents_releasing = 0;
      children_releasing = 0;
      foreach (volume[n]) begin
        volume[n] = 0;
        volume_known[n] = passed;
      end
      extent.delete();
      if (passed) begin
        for (int n = 0; n < 2048; n++) extent[n] = 0;
      end
      return "";
    endfunction
  endclass

endpackage
