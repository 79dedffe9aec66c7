// Transaction-level reference model of the classifier, its update pipeline and its register map
package acl_model_pkg;

  // Address map
  localparam int unsigned ADDR_ID            = 'h0000;
  localparam int unsigned ADDR_STATUS        = 'h0004;
  localparam int unsigned ADDR_CTRL          = 'h0008;
  localparam int unsigned ADDR_BIST_CTRL     = 'h000C;
  localparam int unsigned ADDR_BIST_STATUS   = 'h0010;
  localparam int unsigned ADDR_COUNTER       = 'h1000;
  localparam int unsigned ADDR_TOKEN         = 'h1400;
  localparam int unsigned ADDR_POLCFG        = 'h1800;
  localparam int unsigned ADDR_LANE          = 'h8000;
  localparam int unsigned LANE_STRIDE        = 'h2000;
  localparam int unsigned OFFSET_PROFILE     = 'h000;
  localparam int unsigned OFFSET_PASSPROF    = 'h040;
  localparam int unsigned OFFSET_LANE_STATUS = 'h080;
  localparam int unsigned OFFSET_RULE        = 'h1000;

  // Fixed values
  localparam logic [31:0] ID_VALUE     = 32'h0AC1_5100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1AC1_5001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam int LANES         = 4;
  localparam int RING_TAGS     = 64;
  localparam int CLEAR_CYCLES  = 512;
  localparam int BIST_LIMIT    = 25000;
  localparam int BIST_DONE_CYCLES = 18000;
  localparam int BIST_MARCH_CYCLES = 17920;
  localparam int REFILL_PERIOD = 4096;
  localparam int MACROS        = 19;

  // TAP instructions
  localparam logic [3:0] IR_EXTEST      = 4'b0000;
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_SAMPLE      = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  // Register classes of the bus
  typedef enum int {
    CLASS_ERROR,
    CLASS_FABRIC,
    CLASS_CORE,
    CLASS_MEMORY
  } access_class_e;

  typedef enum int {
    TARGET_NONE,
    TARGET_ID,
    TARGET_STATUS,
    TARGET_CTRL,
    TARGET_BIST_CTRL,
    TARGET_BIST_STATUS,
    TARGET_COUNTER,
    TARGET_TOKEN,
    TARGET_POLCFG,
    TARGET_PROFILE,
    TARGET_PASSPROF,
    TARGET_LANE_STATUS,
    TARGET_RULE
  } access_target_e;

  typedef struct {
    access_class_e  kind;
    access_target_e target;
    bit             read_only;
    int             lane;
    int             offset;
    int             index;
  } access_t;

  // Decode of one bus access; size and alignment errors come first
  function automatic access_t decode(logic [15:0] addr, logic [2:0] size);
    access_t result;
    result.kind = CLASS_ERROR;
    result.target = TARGET_NONE;
    result.read_only = 0;
    result.lane = 0;
    result.offset = 0;
    result.index = 0;
    if (size != 3'b010 || addr[1:0] != 2'b00)
      return result;

    if (addr[15]) begin
      result.lane = int'(addr[14:13]);
      result.offset = int'(addr[12:0]);
      result.kind = CLASS_MEMORY;
      if (result.offset < 'h040) begin
        result.target = TARGET_PROFILE;
        result.index = result.offset / 4;
      end else if (result.offset < 'h060) begin
        result.target = TARGET_PASSPROF;
        result.index = (result.offset - 'h040) / 4;
      end else if (result.offset == OFFSET_LANE_STATUS) begin
        result.target = TARGET_LANE_STATUS;
        result.read_only = 1;
      end else if (result.offset >= OFFSET_RULE) begin
        result.target = TARGET_RULE;
        result.index = (result.offset - OFFSET_RULE) / 4;
      end else begin
        result.kind = CLASS_ERROR;
      end
      return result;
    end

    case (int'(addr))
      ADDR_ID: begin
        result.kind = CLASS_FABRIC;
        result.target = TARGET_ID;
        result.read_only = 1;
      end
      ADDR_STATUS: begin
        result.kind = CLASS_FABRIC;
        result.target = TARGET_STATUS;
        result.read_only = 1;
      end
      ADDR_CTRL: begin
        result.kind = CLASS_CORE;
        result.target = TARGET_CTRL;
      end
      ADDR_BIST_CTRL: begin
        result.kind = CLASS_CORE;
        result.target = TARGET_BIST_CTRL;
      end
      ADDR_BIST_STATUS: begin
        result.kind = CLASS_CORE;
        result.target = TARGET_BIST_STATUS;
        result.read_only = 1;
      end
      default: begin
        if (addr >= 16'h1000 && addr < 16'h1C00) begin
          result.kind = CLASS_MEMORY;
          result.index = int'(addr[9:2]);
          case (addr[11:10])
            2'b00: result.target = TARGET_COUNTER;
            2'b01: result.target = TARGET_TOKEN;
            default: result.target = TARGET_POLCFG;
          endcase
        end
      end
    endcase
    return result;
  endfunction

  // Address helpers
  function automatic logic [15:0] lane_address(int lane, int offset);
    return 16'(ADDR_LANE + lane * LANE_STRIDE + offset);
  endfunction

  function automatic logic [15:0] rule_address(int lane, int way, int bucket, bit high);
    return lane_address(lane, OFFSET_RULE + way * 'h800 + bucket * 8 + (high ? 4 : 0));
  endfunction

  // Field helpers
  function automatic logic [39:0] select_key(logic [63:0] desc, logic [31:0] pass_profile);
    logic [39:0] key;
    for (int byte_index = 0; byte_index < 5; byte_index++) begin
      int source;
      source = int'(pass_profile[3 * byte_index +: 3]);
      key[8 * byte_index +: 8] = pass_profile[15 + byte_index] ? desc[8 * source +: 8] : 8'h00;
    end
    return key;
  endfunction

  function automatic logic [7:0] hash_key(logic [39:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ key[39:32];
  endfunction

  function automatic logic [63:0] make_rule(bit valid, int pass, bit final_hit, int priority_level,
                                            logic [39:0] key, logic [23:0] fragment);
    return {valid, 3'(pass), final_hit, 3'(priority_level), key[39:8], fragment};
  endfunction

  function automatic logic [23:0] make_fragment(bit counter_enable, int counter_index, bit policer_enable,
                                                int policer_index, bit drop, bit queue_valid, int queue);
    return {counter_enable, 8'(counter_index), policer_enable, 8'(policer_index), drop, queue_valid, 4'(queue)};
  endfunction

  function automatic bit rule_hits(logic [63:0] rule, int pass, logic [39:0] key);
    return rule[63] && int'(rule[62:60]) == pass && rule[55:24] == key[39:8];
  endfunction

  // Partial match state of one descriptor
  typedef struct packed {
    logic       hit;
    logic       drop;
    logic [3:0] queue;
    logic       counter_enable;
    logic [7:0] counter_index;
    logic       policer_enable;
    logic [7:0] policer_index;
    logic [3:0] passes;
    logic       early;
  } merge_t;

  function automatic merge_t merge_fragment(merge_t state, logic [23:0] fragment);
    state.hit = 1'b1;
    if (fragment[23]) begin
      state.counter_enable = 1'b1;
      state.counter_index = fragment[22:15];
    end
    if (fragment[14]) begin
      state.policer_enable = 1'b1;
      state.policer_index = fragment[13:6];
    end
    state.drop = state.drop | fragment[5];
    if (fragment[4])
      state.queue = fragment[3:0];
    return state;
  endfunction

  function automatic logic [31:0] action_of(merge_t state);
    return {1'b0, state.hit, state.drop, state.queue, state.counter_index, state.counter_enable,
            state.policer_index, state.policer_enable, 3'(state.passes - 1), state.early, 3'b000};
  endfunction

  // One pass on fixed configuration; the state after it, and whether the passes end here
  function automatic merge_t run_pass(merge_t state, int pass, int pass_count, logic [63:0] rule0, logic [63:0] rule1,
                                      logic [39:0] key, output bit done);
    bit hit0;
    bit hit1;
    logic [63:0] winner;
    hit0 = rule_hits(rule0, pass, key);
    hit1 = rule_hits(rule1, pass, key);
    winner = (hit1 && (!hit0 || rule1[58:56] > rule0[58:56])) ? rule1 : rule0;
    state.passes = 4'(pass + 1);
    done = pass + 1 == pass_count;
    if (hit0 || hit1) begin
      state = merge_fragment(state, winner[23:0]);
      if (winner[59]) begin
        state.early = (pass + 1 != pass_count);
        done = 1;
      end
    end
    return state;
  endfunction

  // Register with its history of versions
  typedef struct {
    int          version;
    logic [63:0] value;
  } history_entry_t;

  class acl_register_history;
    history_entry_t entries[$];

    function new(logic [63:0] value);
      history_entry_t first;
      first.version = 0;
      first.value = value;
      entries.push_back(first);
    endfunction

    function void set(int version, logic [63:0] value);
      history_entry_t entry;
      entry.version = version;
      entry.value = value;
      entries.push_back(entry);
    endfunction

    function logic [63:0] current();
      return entries[entries.size() - 1].value;
    endfunction

    function logic [63:0] at(int version);
      for (int position = entries.size() - 1; position >= 0; position--)
        if (entries[position].version <= version)
          return entries[position].value;
      return entries[0].value;
    endfunction

    // Versions after low at which the value changes, up to high
    function void changes(int low, int high, ref int versions[$]);
      foreach (entries[position])
        if (entries[position].version > low && entries[position].version <= high)
          versions.push_back(entries[position].version);
    endfunction
  endclass

  // Distinct values of up to two registers over [low, high], each at its earliest version
  function automatic void choices(acl_register_history first, acl_register_history second, int low, int high,
                                  ref int versions[$], ref logic [127:0] values[$]);
    int candidates[$];
    candidates.push_back(low);
    first.changes(low, high, candidates);
    if (second != null)
      second.changes(low, high, candidates);
    candidates.sort();
    foreach (candidates[position]) begin
      logic [127:0] value;
      bit seen;
      value = {(second != null) ? second.at(candidates[position]) : 64'h0, first.at(candidates[position])};
      seen = 0;
      foreach (values[known])
        if (values[known] == value)
          seen = 1;
      if (!seen) begin
        versions.push_back(candidates[position]);
        values.push_back(value);
      end
    end
  endfunction

  // One walk through the passes under a choice of versions
  typedef struct packed {
    merge_t state;
    int     pass_count;
    int     pass;
    int     profile_version;
    int     version;
    bit     done;
  } walk_t;

  typedef struct {
    logic [63:0] desc;
    longint      accepted;
    int          low;
  } pending_t;

  // Lane: configuration by version, and the descriptors in flight in acceptance order
  class acl_lane_model;
    int index;
    acl_register_history profile[16];
    acl_register_history pass_profile[8];
    acl_register_history rule[2][256];
    logic [31:0] staging;
    int version;
    longint version_start[$];
    longint version_end[$];
    pending_t pending[$];

    function new(int index);
      this.index = index;
      reset();
    endfunction

    // Core reset: registers to zero, rule tables cleared, descriptors in flight lost
    function void reset();
      foreach (profile[entry])
        profile[entry] = new(64'h0);
      foreach (pass_profile[entry])
        pass_profile[entry] = new(64'h0);
      for (int way = 0; way < 2; way++)
        for (int bucket = 0; bucket < 256; bucket++)
          rule[way][bucket] = new(64'h0);
      staging = 32'h0;
      version = 0;
      version_start.delete();
      version_end.delete();
      version_start.push_back(0);
      version_end.push_back(0);
      pending.delete();
    endfunction

    // A write that the lane will take; returns its version, or -1 where passes cannot see it
    function int write_begin(int offset, logic [31:0] data, longint now);
      if (offset >= OFFSET_RULE && offset < OFFSET_RULE + 'h1000 && offset[2] == 1'b0) begin
        staging = data;
        return -1;
      end
      version++;
      version_start.push_back(now);
      version_end.push_back(longint'(64'h7FFF_FFFF_FFFF_FFFF));
      if (offset < 'h040)
        profile[offset / 4].set(version, {32'h0, data & 32'h07FF_FFFF});
      else if (offset < 'h060)
        pass_profile[(offset - 'h040) / 4].set(version, {32'h0, data & 32'h000F_FFFF});
      else if (offset >= OFFSET_RULE) begin
        rule[offset[11]][offset[10:3]].set(version, {data, staging});
      end
      return version;
    endfunction

    function void write_end(int written, longint now);
      if (written >= 0)
        version_end[written] = now;
    endfunction

    // Read of a configuration word as the lane holds it now
    function logic [31:0] read(int offset);
      if (offset < 'h040)
        return profile[offset / 4].current()[31:0];
      if (offset < 'h060)
        return pass_profile[(offset - 'h040) / 4].current()[31:0];
      if (offset >= OFFSET_RULE) begin
        logic [63:0] entry;
        entry = rule[offset[11]][offset[10:3]].current();
        return offset[2] ? entry[63:32] : entry[31:0];
      end
      return 32'h0;
    endfunction

    // Latest version finished before now, and latest version begun before now
    function int finished_before(longint now);
      for (int candidate = version; candidate > 0; candidate--)
        if (version_end[candidate] < now)
          return candidate;
      return 0;
    endfunction

    function int begun_before(longint now);
      for (int candidate = version; candidate > 0; candidate--)
        if (version_start[candidate] < now)
          return candidate;
      return 0;
    endfunction

    function void accept(logic [63:0] desc, longint now);
      pending_t entry;
      entry.desc = desc;
      entry.accepted = now;
      entry.low = finished_before(now);
      pending.push_back(entry);
    endfunction

    function int in_flight();
      return pending.size();
    endfunction

    function logic [63:0] head_desc();
      return pending.size() ? pending[0].desc : 64'h0;
    endfunction

    function longint head_accepted();
      return pending.size() ? pending[0].accepted : 0;
    endfunction

    // Every action that the lane may give for desc under the versions [low, high]
    function void outcomes(logic [63:0] desc, int low, int high, ref logic [31:0] actions[$]);
      walk_t live[$];
      walk_t next[$];
      int versions[$];
      logic [127:0] values[$];
      int profile_number;
      profile_number = int'(desc[63:60]);
      if (high < low)
        high = low;

      // allocation takes the pass count
      choices(profile[profile_number], null, low, high, versions, values);
      foreach (versions[choice]) begin
        walk_t walk;
        walk.state = '0;
        walk.pass_count = int'(values[choice][26:24]) + 1;
        walk.pass = 0;
        walk.profile_version = versions[choice];
        walk.version = versions[choice];
        walk.done = 0;
        live.push_back(walk);
      end

      // passes in order, each reading the registers at its own version
      while (live.size() != 0) begin
        next.delete();
        foreach (live[walk_index]) begin
          int select_versions[$];
          logic [127:0] select_values[$];
          if (live[walk_index].done) begin
            logic [31:0] action;
            bit seen;
            action = action_of(live[walk_index].state);
            seen = 0;
            foreach (actions[known])
              if (actions[known] == action)
                seen = 1;
            if (!seen)
              actions.push_back(action);
            continue;
          end
          choices(profile[profile_number], null, live[walk_index].profile_version, high, select_versions, select_values);
          foreach (select_versions[select_choice]) begin
            int number;
            int selector_versions[$];
            logic [127:0] selector_values[$];
            number = int'(select_values[select_choice][3 * live[walk_index].pass +: 3]);
            choices(pass_profile[number], null, live[walk_index].version, high, selector_versions, selector_values);
            foreach (selector_versions[selector_choice]) begin
              logic [39:0] key;
              int bucket;
              int rule_versions[$];
              logic [127:0] rule_values[$];
              key = select_key(desc, selector_values[selector_choice][31:0]);
              bucket = int'(hash_key(key));
              choices(rule[0][bucket], rule[1][bucket], selector_versions[selector_choice], high, rule_versions, rule_values);
              foreach (rule_versions[rule_choice]) begin
                walk_t walk;
                bit seen;
                bit done;
                merge_t state;
                walk = live[walk_index];
                state = run_pass(walk.state, walk.pass, walk.pass_count,
                                 rule_values[rule_choice][63:0], rule_values[rule_choice][127:64], key, done);
                walk.state = state;
                walk.done = done;
                walk.pass++;
                walk.profile_version = select_versions[select_choice];
                walk.version = rule_versions[rule_choice];
                seen = 0;
                foreach (next[known])
                  if (next[known] == walk)
                    seen = 1;
                if (!seen)
                  next.push_back(walk);
              end
            end
          end
        end
        live = next;
      end
    endfunction

    // Action for desc on the configuration of one version
    function logic [31:0] classify(logic [63:0] desc, int at_version);
      logic [31:0] actions[$];
      outcomes(desc, at_version, at_version, actions);
      return actions[0];
    endfunction

    // The oldest descriptor retires with action; returns 0 and a reason on a mismatch
    function bit retire(logic [31:0] action, longint now, ref string reason, ref logic [63:0] desc);
      logic [31:0] actions[$];
      int high;
      if (pending.size() == 0) begin
        reason = $sformatf("lane %0d: action %08h with no descriptor in flight", index, action);
        return 0;
      end
      desc = pending[0].desc;
      high = begun_before(now);
      outcomes(pending[0].desc, pending[0].low, high, actions);
      foreach (actions[choice])
        if (actions[choice][30:0] == action[30:0]) begin
          void'(pending.pop_front());
          return 1;
        end
      reason = $sformatf("lane %0d: descriptor %016h gave action %08h, expected %08h", index, pending[0].desc, action,
                         actions[0]);
      for (int choice = 1; choice < actions.size(); choice++)
        reason = {reason, $sformatf(" or %08h", actions[choice])};
      if (high != pending[0].low)
        reason = {reason, $sformatf(" (configuration versions %0d to %0d)", pending[0].low, high)};
      void'(pending.pop_front());
      return 0;
    endfunction
  endclass

  // Update pipeline: counters and policers as sets of states that the bus and the results allow
  typedef struct packed {
    longint value;
    int     refills;
    int     events;
  } track_state_t;

  typedef struct {
    bit     is_event;
    bit     write;
    longint value;
    longint length;
    bit     red;
    int     lane;
    longint early;
    longint late;
  } track_item_t;

  typedef struct {
    longint on_early;
    longint on_late;
    longint off_early;
    longint off_late;
  } refill_window_t;

  class acl_tracker;
    string        name;
    bit           policer;
    int           index;
    track_state_t states[$];
    track_item_t  items[$];
    int           events_logged;

    function new(string name, bit policer, int index);
      this.name = name;
      this.policer = policer;
      this.index = index;
      reset();
    endfunction

    function void reset();
      track_state_t first;
      first.value = 0;
      first.refills = 0;
      first.events = 0;
      states.delete();
      states.push_back(first);
      items.delete();
      events_logged = 0;
    endfunction

    function void add(track_state_t state, ref track_state_t into[$]);
      foreach (into[known])
        if (into[known] == state)
          return;
      into.push_back(state);
    endfunction

    function string describe();
      string text;
      text = "";
      foreach (states[position])
        if (position < 6)
          text = {text, $sformatf(" %0d", states[position].value)};
      if (states.size() > 6)
        text = {text, " ..."};
      return text;
    endfunction
  endclass

  class acl_top_model;
    longint clock_ps;
    acl_tracker counter[256];
    acl_tracker token[256];
    logic [31:0] polcfg[256];
    refill_window_t refill_windows[$];
    bit refill_on;

    function new(longint clock_ps);
      this.clock_ps = clock_ps;
      for (int entry = 0; entry < 256; entry++) begin
        counter[entry] = new($sformatf("COUNTER[%0d]", entry), 0, entry);
        token[entry] = new($sformatf("TOKEN[%0d]", entry), 1, entry);
      end
      reset();
    endfunction

    // Core reset: the clear zeroes all three memories and CTRL
    function void reset();
      for (int entry = 0; entry < 256; entry++) begin
        counter[entry].reset();
        token[entry].reset();
        polcfg[entry] = 32'h0;
      end
      refill_windows.delete();
      refill_on = 0;
    endfunction

    // A retired frame with the action that left on the result port
    function void log_result(int lane, logic [31:0] action, int length, longint accepted, longint returned);
      track_item_t item;
      item.is_event = 0;
      item.write = 0;
      item.value = 0;
      item.length = length;
      item.red = action[31];
      item.lane = lane;
      item.early = accepted;
      item.late = returned;
      if (action[16])
        counter[action[24:17]].items.push_back(item);
      if (action[7])
        token[action[15:8]].items.push_back(item);
    endfunction

    // A bus access to COUNTER or TOKEN that answered OKAY, with its window of effect
    function void log_access(bit is_token, int entry, bit write, logic [31:0] value, longint started, longint ended);
      track_item_t item;
      acl_tracker target;
      target = is_token ? token[entry] : counter[entry];
      item.is_event = 1;
      item.write = write;
      item.value = value;
      item.length = 0;
      item.red = 0;
      item.lane = -1;
      item.early = started;
      item.late = ended;
      target.items.push_back(item);
      target.events_logged++;
    endfunction

    function void write_polcfg(int entry, logic [31:0] value);
      if (refill_on)
        $error("acl_model: POLCFG[%0d] written while refills run; the model takes it as static", entry);
      polcfg[entry] = value;
    endfunction

    function void refill_enable(longint started, longint ended);
      refill_window_t window;
      if (refill_on)
        return;
      window.on_early = started;
      window.on_late = ended;
      window.off_early = longint'(64'h7FFF_FFFF_FFFF_FFFF);
      window.off_late = longint'(64'h7FFF_FFFF_FFFF_FFFF);
      refill_windows.push_back(window);
      refill_on = 1;
    endfunction

    function void refill_disable(longint started, longint ended);
      if (!refill_on)
        return;
      refill_windows[refill_windows.size() - 1].off_early = started;
      refill_windows[refill_windows.size() - 1].off_late = ended;
      refill_on = 0;
    endfunction

    // Bounds on the refills of one policer up to a time. The engine visits each policer once per 4,096 cycles;
    // we allow a quarter more for arbitration and 64 cycles for the enable to cross into the core.
    function int fewest_refills(longint moment);
      longint slow;
      int count;
      slow = longint'(REFILL_PERIOD) * clock_ps * 5 / 4;
      count = 0;
      foreach (refill_windows[position]) begin
        longint window_start;
        longint window_end;
        window_start = refill_windows[position].on_late + 64 * clock_ps;
        window_end = (moment < refill_windows[position].off_early) ? moment : refill_windows[position].off_early;
        if (window_end > window_start)
          count += int'((window_end - window_start) / slow);
      end
      return count;
    endfunction

    function int most_refills(longint moment);
      longint fast;
      int count;
      fast = longint'(REFILL_PERIOD - 16) * clock_ps;
      count = 0;
      foreach (refill_windows[position]) begin
        longint window_start;
        longint window_end;
        window_start = refill_windows[position].on_early;
        window_end = (moment < refill_windows[position].off_late) ? moment : refill_windows[position].off_late;
        if (window_end > window_start)
          count += int'((window_end - window_start) / fast) + 1;
      end
      return count;
    endfunction

    // All states that events and refills may reach before an item in [early, late]
    function void close_over(acl_tracker target, longint late, int first_event);
      int most;
      bit grew;
      int event_positions[$];
      most = target.policer ? most_refills(late) : 0;
      foreach (target.items[position])
        if (target.items[position].is_event)
          event_positions.push_back(position);
      do begin
        track_state_t found[$];
        grew = 0;
        foreach (target.states[position]) begin
          track_state_t state;
          state = target.states[position];
          if (state.refills < most) begin
            track_state_t next;
            longint filled;
            longint burst;
            filled = state.value + longint'(polcfg[target.index][15:0]);
            burst = longint'(polcfg[target.index][31:16]);
            next = state;
            next.refills++;
            next.value = (filled < burst) ? filled : burst;
            target.add(next, found);
          end
          if (state.events >= first_event && state.events < target.events_logged) begin
            track_item_t event_item;
            event_item = target.items[event_positions[state.events - first_event]];
            if (event_item.early <= late) begin
              track_state_t next;
              next = state;
              next.events++;
              if (event_item.write) begin
                next.value = event_item.value;
                target.add(next, found);
              end else if (state.value == event_item.value) begin
                target.add(next, found);
              end
            end
          end
        end
        foreach (found[position]) begin
          int size_before;
          size_before = target.states.size();
          target.add(found[position], target.states);
          if (target.states.size() != size_before)
            grew = 1;
        end
      end while (grew);
    endfunction

    // Runs one memory word's log; returns 0 and a reason where no order of effect explains it
    function bit settle(acl_tracker target, longint now, ref string reason);
      int first_event;
      int events_before;
      first_event = target.events_logged;
      foreach (target.items[position])
        if (target.items[position].is_event)
          first_event--;
      events_before = first_event;

      foreach (target.items[position]) begin
        track_item_t item;
        int needed_events;
        int fewest;
        track_state_t kept[$];
        item = target.items[position];
        if (item.is_event)
          continue;

        // events and refills that may come first
        close_over(target, item.late, first_event);
        needed_events = events_before;
        foreach (target.items[scan])
          if (target.items[scan].is_event && target.items[scan].late < item.early)
            needed_events++;
        fewest = target.policer ? fewest_refills(item.early) : 0;

        // the frame itself
        foreach (target.states[state_index]) begin
          track_state_t state;
          state = target.states[state_index];
          if (state.events < needed_events || state.refills < fewest)
            continue;
          if (target.policer) begin
            bit red;
            red = state.value < item.length;
            if (red != item.red)
              continue;
            if (!red)
              state.value -= item.length;
          end else begin
            state.value = (state.value + item.length) & 64'hFFFF_FFFF;
          end
          target.add(state, kept);
        end
        if (kept.size() == 0) begin
          reason = $sformatf("%s: lane %0d frame of length %0d %s is explained by no order of effect; values before:%s",
                             target.name, item.lane, item.length,
                             target.policer ? (item.red ? "marked red" : "conforming") : "counted", target.describe());
          return 0;
        end
        target.states = kept;
      end

      // bus accesses after the last frame
      close_over(target, now, first_event);
      begin
        track_state_t kept[$];
        foreach (target.states[state_index])
          if (target.states[state_index].events == target.events_logged)
            target.add(target.states[state_index], kept);
        if (kept.size() == 0) begin
          reason = $sformatf("%s: a bus access is explained by no order of effect; values:%s", target.name,
                             target.describe());
          foreach (target.items[position])
            if (target.items[position].is_event)
              reason = {reason, $sformatf(" [%s %08h]", target.items[position].write ? "write" : "read",
                                          target.items[position].value)};
          return 0;
        end
        target.states = kept;
      end
      target.items.delete();
      return 1;
    endfunction

    // Checks every log so far; call with no frame in flight
    function bit check(longint now, ref string reason);
      for (int entry = 0; entry < 256; entry++) begin
        if (counter[entry].items.size() != 0 && !settle(counter[entry], now, reason))
          return 0;
        if (token[entry].items.size() != 0 && !settle(token[entry], now, reason))
          return 0;
      end
      return 1;
    endfunction

    // The single value of a word where it is known, else -1
    function longint known_value(bit is_token, int entry);
      acl_tracker target;
      target = is_token ? token[entry] : counter[entry];
      if (target.items.size() != 0)
        return -1;
      if (!is_token || refill_windows.size() == 0) begin
        longint value;
        value = target.states[0].value;
        foreach (target.states[position])
          if (target.states[position].value != value)
            return -1;
        return value;
      end
      return -1;
    endfunction
  endclass

  // BIST_STATUS word: running, done, fail, macro, address
  function automatic logic [31:0] bist_status_word(bit running, bit done, bit fail, int macro_number, int address);
    return {8'h00, 8'(address), 3'b000, 5'(macro_number), 5'b00000, fail, done, running};
  endfunction

endpackage
