// Jarosite-CTE reference model

// One possible state of the grant path
class cte_grant_state;
  bit [2:0]   class_pointer[8];
  bit [2:0]   group_pointer[4096];
  bit [1:0]   class_flags;
  bit [1:0]   class_unknown;
  bit [1:0]   group_flags[8];
  bit [1:0]   group_unknown[8];
  bit         applied;
  longint     due_edge[8][$];
  bit [191:0] due_vector[8][$];
  bit [7:0]   read_pointers;
  bit [1:0]   read_start;
  bit [1:0]   read_set;
  bit [1:0]   clear_set;
  longint     recent_at[$];
  int         recent_class[$];
  bit [2:0]   recent_pointer[$];

  function new();
    for (int k = 0; k < 8; k++) class_pointer[k] = 0;
    for (int q = 0; q < 4096; q++) group_pointer[q] = 0;
    for (int s = 0; s < 8; s++) begin
      group_flags[s] = 0;
      group_unknown[s] = 0;
    end
    class_flags = 0;
    class_unknown = 0;
    applied = 0;
    read_pointers = 0;
    read_start = 0;
    read_set = 0;
    clear_set = 0;
  endfunction

  function cte_grant_state clone();
    cte_grant_state copy = new this;
    return copy;
  endfunction

  function bit same(cte_grant_state other);
    if (class_pointer != other.class_pointer) return 0;
    if (group_pointer != other.group_pointer) return 0;
    if (class_flags != other.class_flags || class_unknown != other.class_unknown) return 0;
    if (group_flags != other.group_flags || group_unknown != other.group_unknown) return 0;
    for (int s = 0; s < 8; s++) begin
      if (due_edge[s].size() != other.due_edge[s].size()) return 0;
      foreach (due_edge[s][i]) begin
        if (due_edge[s][i] != other.due_edge[s][i]) return 0;
        if (due_vector[s][i] != other.due_vector[s][i]) return 0;
      end
    end
    return 1;
  endfunction
endclass

class cte_ref_model;
  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  // address kinds
  localparam int KIND_NONE = 0;
  localparam int KIND_ID = 1;
  localparam int KIND_STATUS = 2;
  localparam int KIND_CW_LO = 3;
  localparam int KIND_CW_HI = 4;
  localparam int KIND_SLICE = 5;
  localparam int KIND_GW_LO = 6;
  localparam int KIND_GW_HI = 7;

  // commit kinds
  localparam int COMMIT_NONE = 0;
  localparam int COMMIT_CLASS = 1;
  localparam int COMMIT_GROUP = 2;

  // configuration
  bit [55:0]   class_weights[8];
  bit [55:0]   group_weights[4096];
  bit [31:0]   class_staging;
  bit [31:0]   group_staging[8];
  bit [23:0]   threshold[64];
  bit          threshold_unsure[64];
  bit [23:0]   threshold_other[64];
  bit [15:0]   age_interval[8];
  bit [7:0]    max_age[8];
  longint      sweep_changed[8];
  longint      flush_start[8];
  longint      flush_end[8];
  bit          flush_running[8];
  longint      flush_response[8];

  // threshold history, one list per slice and index
  bit [23:0]   history_value[64][$];
  longint      history_from[64][$];
  longint      history_to[64][$];

  // accepted credits not yet drained
  int unsigned message_count[4096][$];
  bit          message_urgent[4096][$];
  longint      message_edge[4096][$];
  longint      pending_sum[4096];
  int unsigned drain_total[4096];
  longint      last_drain[4096];
  longint      last_drain_edge[4096];
  bit          last_drain_aged[4096];

  // grant path
  cte_grant_state states[$];
  int          latency[8];
  int          max_latency;
  int          commit_kind;
  int          commit_index;
  bit [55:0]   commit_weights;
  bit [2:0]    commit_pointer;

  // open transaction
  int          open_kind;
  int          open_slice;
  int          open_index;
  bit          open_write;
  bit [31:0]   open_data;
  bit [15:0]   open_addr;
  bit          open_error;
  longint      open_edge;

  string       error;

  function new();
    for (int s = 0; s < 8; s++) latency[s] = -1;
    max_latency = 0;
    open_slice = 0;
    open_index = 0;
    open_write = 0;
    open_data = 0;
    open_addr = 0;
    open_error = 0;
    open_edge = 0;
    error = "";
    core_reset(0);
  endfunction

  // Reset values
  function void core_reset(longint at);
    cte_grant_state fresh = new;
    for (int k = 0; k < 8; k++) class_weights[k] = weights_of_16();
    for (int q = 0; q < 4096; q++) begin
      group_weights[q] = weights_of_16();
      message_count[q].delete();
      message_urgent[q].delete();
      message_edge[q].delete();
      pending_sum[q] = 0;
      drain_total[q] = 0;
      last_drain[q] = -1;
      last_drain_edge[q] = -1;
      last_drain_aged[q] = 0;
    end
    class_staging = 0;
    for (int s = 0; s < 8; s++) begin
      group_staging[s] = 0;
      age_interval[s] = 16;
      max_age[s] = 255;
      sweep_changed[s] = at;
      flush_start[s] = -1;
      flush_end[s] = -1;
      flush_running[s] = 0;
      flush_response[s] = -1;
    end
    for (int i = 0; i < 64; i++) begin
      threshold[i] = 24'h001000;
      threshold_unsure[i] = 0;
      threshold_other[i] = 0;
      history_value[i].delete();
      history_from[i].delete();
      history_to[i].delete();
      history_value[i].push_back(24'h001000);
      history_from[i].push_back(at);
      history_to[i].push_back(FOREVER);
    end
    states.delete();
    states.push_back(fresh);
    commit_kind = COMMIT_NONE;
    open_kind = KIND_NONE;
  endfunction

  static function bit [55:0] weights_of_16();
    bit [55:0] word = 0;
    for (int i = 0; i < 8; i++) word[7*i +: 7] = 7'd16;
    return word;
  endfunction

  // Split rule
  static function void split(input longint share, input bit [55:0] weights, input bit [2:0] pointer,
                             output longint part[8], output bit [2:0] next, output bit over, output bit zero);
    int sum = 0;
    int target = -1;
    longint given = 0;
    for (int i = 0; i < 8; i++) begin
      int j = (int'(pointer) + i) % 8;
      part[i] = 0;
      sum += int'(weights[7*i +: 7]);
      if (target < 0 && weights[7*j +: 7] != 0) target = j;
    end
    over = 0;
    zero = 0;
    if (target < 0) begin
      target = int'(pointer);
      part[target] = share;
      zero = 1;
    end else if (sum > 128) begin
      part[target] = share;
      over = 1;
    end else begin
      for (int i = 0; i < 8; i++) begin
        part[i] = (share * longint'(weights[7*i +: 7])) >> 7;
        given += part[i];
      end
      part[target] += share - given;
    end
    next = 3'((target + 1) % 8);
  endfunction

  // Address decode
  static function int decode(input bit [15:0] addr, output int slice, output int index);
    slice = 0;
    index = 0;
    if (addr[1:0] != 0) return KIND_NONE;
    if (addr == 16'h0000) return KIND_ID;
    if (addr == 16'h0004) return KIND_STATUS;
    if (addr >= 16'h0100 && addr < 16'h0140) begin
      index = int'(addr[5:3]);
      return addr[2] ? KIND_CW_HI : KIND_CW_LO;
    end
    if (addr >= 16'h4000 && addr < 16'h4800) begin
      slice = int'(addr[10:8]);
      index = int'(addr[7:2]);
      return (addr[7:0] < 8'h34) ? KIND_SLICE : KIND_NONE;
    end
    if (addr >= 16'h8000) begin
      slice = int'(addr[14:12]);
      index = int'(addr[11:3]);
      return addr[2] ? KIND_GW_HI : KIND_GW_LO;
    end
    return KIND_NONE;
  endfunction

  static function bit [1:0] response_of(input bit write, input bit [15:0] addr, input bit [3:0] strobe);
    int slice;
    int index;
    if (decode(addr, slice, index) == KIND_NONE) return 2'b10;
    if (write && strobe != 4'hF) return 2'b10;
    return 2'b00;
  endfunction

  // Whether an access takes a grant slot
  static function bit takes_slot(input bit write, input bit [15:0] addr, input bit [3:0] strobe);
    int slice;
    int index;
    int kind = decode(addr, slice, index);
    if (write && strobe != 4'hF) return 0;
    if (write) return kind == KIND_CW_HI || kind == KIND_GW_HI;
    return kind == KIND_GW_LO || kind == KIND_GW_HI;
  endfunction

  // Weights seen by one state
  function bit [55:0] class_word(cte_grant_state state, int k);
    if (commit_kind == COMMIT_CLASS && commit_index == k && state.applied) return commit_weights;
    return class_weights[k];
  endfunction

  function bit [55:0] group_word(cte_grant_state state, int q);
    if (commit_kind == COMMIT_GROUP && commit_index == q && state.applied) return commit_weights;
    return group_weights[q];
  endfunction

  function void apply_commit(cte_grant_state state);
    state.applied = 1;
    if (commit_kind == COMMIT_CLASS) state.class_pointer[commit_index] = commit_pointer;
    if (commit_kind == COMMIT_GROUP) state.group_pointer[commit_index] = commit_pointer;
    if (open_kind == KIND_CW_HI && !open_write && commit_kind == COMMIT_CLASS && open_index == commit_index)
      state.read_pointers[commit_pointer] = 1;
  endfunction

  function bit touches(cte_grant_state state, int group, longint count, int k);
    longint part[8];
    bit [2:0] next;
    bit over;
    bit zero;
    if (commit_kind == COMMIT_CLASS) return k == commit_index;
    if (group != commit_index % 512) return 0;
    split(count, class_word(state, k), state.class_pointer[k], part, next, over, zero);
    return part[commit_index / 512] != 0;
  endfunction

  function void set_class_flags(cte_grant_state state, bit [1:0] bits);
    state.class_flags |= bits;
    state.class_unknown |= bits & state.clear_set & {2{open_kind == KIND_STATUS}};
    if (open_kind == KIND_STATUS && !open_write) state.read_set |= bits;
  endfunction

  function void set_group_flags(cte_grant_state state, int s, bit [1:0] bits);
    bit this_slice = open_kind == KIND_SLICE && open_index == 11 && open_slice == s;
    state.group_flags[s] |= bits;
    state.group_unknown[s] |= bits & state.clear_set & {2{this_slice}};
    if (this_slice && !open_write) state.read_set |= bits;
  endfunction

  function void run_grant(cte_grant_state state, int group, longint count, int k, longint at);
    longint cshare[8];
    longint part[8];
    bit [2:0] next;
    bit over;
    bit zero;
    while (state.recent_at.size() > 0 && state.recent_at[0] < at - 16) begin
      void'(state.recent_at.pop_front());
      void'(state.recent_class.pop_front());
      void'(state.recent_pointer.pop_front());
    end
    state.recent_at.push_back(at);
    state.recent_class.push_back(k);
    state.recent_pointer.push_back(state.class_pointer[k]);
    split(count, class_word(state, k), state.class_pointer[k], cshare, next, over, zero);
    state.class_pointer[k] = next;
    if (open_kind == KIND_CW_HI && !open_write && open_index == k) state.read_pointers[next] = 1;
    set_class_flags(state, {zero, over});
    for (int s = 0; s < 8; s++) begin
      if (cshare[s] != 0) begin
        int q = s * 512 + group;
        bit [191:0] vector = 0;
        split(cshare[s], group_word(state, q), state.group_pointer[q], part, next, over, zero);
        state.group_pointer[q] = next;
        if ((open_kind == KIND_GW_HI || open_kind == KIND_GW_LO) && !open_write && open_slice == s && open_index == group)
          state.read_pointers[next] = 1;
        set_group_flags(state, s, {zero, over});
        for (int b = 0; b < 8; b++) vector[24*b +: 24] = 24'(part[b]);
        state.due_edge[s].push_back(at);
        state.due_vector[s].push_back(vector);
      end
    end
  endfunction

  // Accepted downward grant
  // A weight commit in flight forks the state at every grant that uses the word, because the cut between old and
  // new weights lies anywhere between the write's acceptance and its response. Bundles then prune the forks.
  function void grant(int group, longint count, int k, longint at);
    if (commit_kind != COMMIT_NONE) begin
      int n = states.size();
      for (int i = 0; i < n; i++) begin
        if (!states[i].applied && touches(states[i], group, count, k)) begin
          cte_grant_state copy = states[i].clone();
          apply_commit(copy);
          states.push_back(copy);
        end
      end
    end
    foreach (states[i]) run_grant(states[i], group, count, k, at);
  endfunction

  // Bundle lanes of one slice, loaded at an at
  function bit bundles(int s, bit [7:0] valid, bit [191:0] data, longint load_edge, bit lenient);
    bit keep[$];
    int alive = 0;
    bit [191:0] first_expect = 0;
    bit first_due = 0;
    if (latency[s] < 0) begin
      cte_grant_state head = states[0];
      if (head.due_edge[s].size() == 0) begin
        if (valid != 0 && !lenient) begin
          error = $sformatf("slice %0d drives bundles with no grant accepted", s);
          return 0;
        end
        return 1;
      end
      if (valid == 0) begin
        if (load_edge - head.due_edge[s][0] > 12 && !lenient) begin
          error = $sformatf("slice %0d loads no bundle within 12 edges of the grant at edge %0d", s, head.due_edge[s][0]);
          return 0;
        end
        return 1;
      end
      latency[s] = int'(load_edge - head.due_edge[s][0]);
      if (latency[s] > max_latency) max_latency = latency[s];
      if (latency[s] < 1 || latency[s] > 12) begin
        error = $sformatf("slice %0d loads its bundles %0d edges after the grant", s, latency[s]);
        return 0;
      end
    end
    foreach (states[i]) begin
      cte_grant_state state = states[i];
      bit [191:0] expect_vector = 0;
      bit ok = 1;
      while (state.due_edge[s].size() > 0 && state.due_edge[s][0] + latency[s] < load_edge) begin
        void'(state.due_edge[s].pop_front());
        void'(state.due_vector[s].pop_front());
        ok = lenient;
      end
      if (state.due_edge[s].size() > 0 && state.due_edge[s][0] + latency[s] == load_edge) begin
        void'(state.due_edge[s].pop_front());
        expect_vector = state.due_vector[s].pop_front();
        if (i == 0) first_due = 1;
      end
      if (i == 0) first_expect = expect_vector;
      for (int b = 0; b < 8; b++) begin
        if (valid[b] != (expect_vector[24*b +: 24] != 0)) ok = 0;
        if (valid[b] && data[24*b +: 24] != expect_vector[24*b +: 24]) ok = 0;
      end
      if (lenient) ok = 1;
      keep.push_back(ok);
      if (ok) alive++;
    end
    if (alive == 0) begin
      string text = "";
      string due_text = first_due ? "a grant due" : "no grant due";
      for (int b = 0; b < 8; b++)
        text = {text, $sformatf(" %0d:%s/%0d", b, valid[b] ? $sformatf("%0d", data[24*b +: 24]) : "-", first_expect[24*b +: 24])};
      error = $sformatf("slice %0d bundles loaded at edge %0d with %s, seen/expected%s", s, load_edge, due_text, text);
      return 0;
    end
    for (int i = keep.size() - 1; i >= 0; i--) if (!keep[i]) states.delete(i);
    return 1;
  endfunction

  // Merge states that can no longer be told apart
  function void merge_states();
    if (states.size() < 2 || commit_kind != COMMIT_NONE) return;
    for (int i = states.size() - 1; i > 0; i--) begin
      for (int j = 0; j < i; j++) begin
        if (states[i].same(states[j])) begin
          states.delete(i);
          break;
        end
      end
    end
  endfunction

  // Accepted credit message
  function void credit(int s, int group, int unsigned count, bit urgent, longint at);
    int q = s * 512 + group;
    message_count[q].push_back(count);
    message_urgent[q].push_back(urgent);
    message_edge[q].push_back(at);
    pending_sum[q] += count;
  endfunction

  // Number of messages that sum exactly to a drain, from a start position
  function int run_length(int q, int start, longint count);
    longint sum = 0;
    int i = start;
    while (sum < count && i < message_count[q].size()) begin
      sum += message_count[q][i];
      i++;
    end
    if (sum != count) return -1;
    return i - start;
  endfunction

  function void threshold_bounds(int s, int index, longint from, longint to, output longint low, output longint high);
    int h = s * 8 + index;
    low = FOREVER;
    high = 0;
    foreach (history_value[h][j]) begin
      if (history_from[h][j] <= to && history_to[h][j] >= from) begin
        if (history_value[h][j] < low) low = history_value[h][j];
        if (history_value[h][j] > high) high = history_value[h][j];
      end
    end
  endfunction

  function bit flush_covers(int s, longint at);
    if (flush_start[s] < 0 || at < flush_start[s]) return 0;
    if (flush_running[s]) return 1;
    return at <= flush_end[s] + 4000;
  endfunction

  // Check and retire one drain of n messages
  // Aged drains outside a flush must wait for MAX_AGE visits. Half the nominal time is allowed, because a visit
  // delayed by a full drain queue may be caught up.
  function bit retire(int s, int group, int n, longint count, bit aged, longint at);
    int q = s * 512 + group;
    bit urgent = 0;
    longint first_edge = -1;
    longint last_edge;
    int j;
    if (count == 0) begin
      error = $sformatf("slice %0d group %0d drains a count of 0", s, group);
      return 0;
    end
    for (int i = 0; i < n; i++) begin
      if (message_urgent[q][i]) urgent = 1;
      if (first_edge < 0 && message_count[q][i] != 0) first_edge = message_edge[q][i];
    end
    last_edge = message_edge[q][n - 1];
    j = n;
    while (j < message_count[q].size() && message_count[q][j] == 0) begin
      if (message_urgent[q][j]) urgent = 1;
      j++;
    end
    if (!aged) begin
      longint low;
      longint high;
      threshold_bounds(s, group / 64, last_edge, at, low, high);
      if (count < low && !urgent) begin
        error = $sformatf("slice %0d group %0d drains %0d below its threshold %0d with no urgent message", s, group, count, low);
        return 0;
      end
    end else if (!flush_covers(s, at) && sweep_changed[s] <= first_edge) begin
      longint wait_min = 0;
      if (age_interval[s] == 0) begin
        error = $sformatf("slice %0d group %0d drains aged with the sweep stopped and no flush", s, group);
        return 0;
      end
      if (max_age[s] > 1) wait_min = (longint'(max_age[s]) - 1) * 64 * longint'(age_interval[s]) / 2;
      if (at - first_edge < wait_min) begin
        error = $sformatf("slice %0d group %0d drains aged %0d cycles after its first credit, expected at least %0d",
                          s, group, at - first_edge, wait_min);
        return 0;
      end
    end
    for (int i = 0; i < n; i++) begin
      void'(message_count[q].pop_front());
      void'(message_urgent[q].pop_front());
      void'(message_edge[q].pop_front());
    end
    pending_sum[q] -= count;
    drain_total[q]++;
    last_drain[q] = count;
    last_drain_edge[q] = at;
    last_drain_aged[q] = aged;
    return 1;
  endfunction

  // One drain leaving the block
  function bit drain(int s, int group, longint count, bit aged, longint at);
    int q = s * 512 + group;
    int n = run_length(q, 0, count);
    if (n < 0 || count == 0) begin
      error = $sformatf("slice %0d group %0d drains %0d, not a run of its accepted credits (pending %0d in %0d messages)",
                        s, group, count, pending_sum[q], message_count[q].size());
      return 0;
    end
    return retire(s, group, n, count, aged, at);
  endfunction

  // Two drains of one slice and group in one cycle, in either order
  function bit drain_pair(int s, int group, longint count0, bit aged0, longint count1, bit aged1, longint at);
    int q = s * 512 + group;
    int n0 = run_length(q, 0, count0);
    int n1 = (n0 < 0) ? -1 : run_length(q, n0, count1);
    if (n0 > 0 && n1 > 0) begin
      if (!retire(s, group, n0, count0, aged0, at)) return 0;
      return retire(s, group, n1, count1, aged1, at);
    end
    return drain(s, group, count1, aged1, at) && drain(s, group, count0, aged0, at);
  endfunction

  // Entries at rest must be below threshold and hold no urgent credit
  function bit check_settled(longint at, bit check_age, longint age_slack);
    for (int q = 0; q < 4096; q++) begin
      int s = q / 512;
      int group = q % 512;
      longint sum = 0;
      longint first_edge = -1;
      if (message_count[q].size() == 0) continue;
      foreach (message_count[q][i]) begin
        sum += message_count[q][i];
        if (first_edge < 0 && message_count[q][i] != 0) first_edge = message_edge[q][i];
        if (message_urgent[q][i] && sum != 0) begin
          error = $sformatf("slice %0d group %0d holds an urgent credit undrained (pending %0d)", s, group, pending_sum[q]);
          return 0;
        end
      end
      if (sum != 0) begin
        longint low;
        longint high;
        threshold_bounds(s, group / 64, message_edge[q][message_edge[q].size() - 1], at, low, high);
        if (sum >= high) begin
          error = $sformatf("slice %0d group %0d holds %0d at or above its threshold %0d", s, group, sum, high);
          return 0;
        end
        if (check_age && age_interval[s] != 0 && sweep_changed[s] <= first_edge &&
            at - first_edge > longint'(max_age[s]) * 64 * longint'(age_interval[s]) + age_slack) begin
          error = $sformatf("slice %0d group %0d holds %0d for %0d cycles without aging out", s, group, sum, at - first_edge);
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Every credit drained
  function bit check_empty();
    int nonzero = 0;
    int first = -1;
    for (int q = 0; q < 4096; q++) begin
      if (pending_sum[q] != 0) begin
        nonzero++;
        if (first < 0) first = q;
      end
    end
    if (nonzero != 0) begin
      error = $sformatf("%0d groups keep credits after the flush, first slice %0d group %0d with %0d",
                        nonzero, first / 512, first % 512, pending_sum[first]);
      return 0;
    end
    return 1;
  endfunction

  function int urgent_waiting();
    int count = 0;
    for (int q = 0; q < 4096; q++) begin
      longint sum = 0;
      foreach (message_count[q][i]) begin
        sum += message_count[q][i];
        if (message_urgent[q][i] && sum != 0) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction

  // Register values
  function bit [31:0] lo_half(bit [55:0] word);
    return {4'b0, word[27:0]};
  endfunction

  function bit [31:0] hi_half(bit [55:0] word, bit [2:0] pointer);
    return {1'b0, pointer, word[55:28]};
  endfunction

  function bit [31:0] slice_register(int s, int index);
    case (index)
      0, 1, 2, 3, 4, 5, 6, 7: return {8'b0, threshold[s * 8 + index]};
      8: return {16'b0, age_interval[s]};
      9: return {24'b0, max_age[s]};
      10: return {31'b0, flush_running[s]};
      12: return 32'b0;
      default: return 32'b0;
    endcase
  endfunction

  // Write accepted by the slave
  function void write_accept(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe, longint at);
    int slice;
    int index;
    int kind = decode(addr, slice, index);
    open_kind = kind;
    open_slice = slice;
    open_index = index;
    open_write = 1;
    open_data = data;
    open_addr = addr;
    open_edge = at;
    open_error = response_of(1, addr, strobe) != 2'b00;
    if (open_error) return;
    case (kind)
      KIND_STATUS: foreach (states[i]) states[i].clear_set = data[9:8];
      KIND_CW_HI: begin
        commit_kind = COMMIT_CLASS;
        commit_index = index;
        commit_weights = {data[27:0], class_staging[27:0]};
        commit_pointer = data[30:28];
        foreach (states[i]) states[i].applied = 0;
      end
      KIND_GW_HI: begin
        commit_kind = COMMIT_GROUP;
        commit_index = slice * 512 + index;
        commit_weights = {data[27:0], group_staging[slice][27:0]};
        commit_pointer = data[30:28];
        foreach (states[i]) states[i].applied = 0;
      end
      KIND_SLICE: begin
        if (index < 8) begin
          int h = slice * 8 + index;
          bit [23:0] value = (data[23:0] > 24'hF00000) ? 24'hF00000 : data[23:0];
          history_value[h].push_back(value);
          history_from[h].push_back(at);
          history_to[h].push_back(FOREVER);
        end
        if (index == 8 || index == 9) sweep_changed[slice] = FOREVER;
        if (index == 10 && data[0]) begin
          flush_start[slice] = at;
          flush_running[slice] = 1;
        end
        if (index == 11) foreach (states[i]) states[i].clear_set = data[1:0];
      end
      default: ;
    endcase
  endfunction

  // Write response taken, so the write has taken effect
  function void write_response(longint at);
    if (open_error || !open_write) begin
      open_kind = KIND_NONE;
      return;
    end
    case (open_kind)
      KIND_STATUS: foreach (states[i]) begin
        states[i].class_flags &= ~(states[i].clear_set & ~states[i].class_unknown);
        states[i].clear_set = 0;
      end
      KIND_CW_LO: class_staging = open_data;
      KIND_CW_HI, KIND_GW_HI: begin
        foreach (states[i]) if (!states[i].applied) apply_commit(states[i]);
        foreach (states[i]) states[i].applied = 0;
        if (commit_kind == COMMIT_CLASS) class_weights[commit_index] = commit_weights;
        else group_weights[commit_index] = commit_weights;
        commit_kind = COMMIT_NONE;
      end
      KIND_GW_LO: group_staging[open_slice] = open_data;
      KIND_SLICE: begin
        if (open_index < 8) begin
          int h = open_slice * 8 + open_index;
          threshold[h] = history_value[h][history_value[h].size() - 1];
          threshold_unsure[h] = 0;
          for (int j = 0; j < history_to[h].size() - 1; j++)
            if (history_to[h][j] == FOREVER) history_to[h][j] = at;
          while (history_value[h].size() > 12) begin
            void'(history_value[h].pop_front());
            void'(history_from[h].pop_front());
            void'(history_to[h].pop_front());
          end
        end
        if (open_index == 8) age_interval[open_slice] = open_data[15:0];
        if (open_index == 9) max_age[open_slice] = open_data[7:0];
        if (open_index == 8 || open_index == 9) sweep_changed[open_slice] = at;
        if (open_index == 10 && open_data[0]) flush_response[open_slice] = at;
        if (open_index == 11) foreach (states[i]) begin
          states[i].group_flags[open_slice] &= ~(states[i].clear_set & ~states[i].group_unknown[open_slice]);
          states[i].clear_set = 0;
        end
      end
      default: ;
    endcase
    open_kind = KIND_NONE;
  endfunction

  // Drop the open transaction at an AXI4-Lite reset
  // A request that reached the hub is still performed, so an abandoned threshold write leaves either value.
  function void write_abandon(longint at);
    if (open_write && !open_error && open_kind == KIND_SLICE && open_index < 8) begin
      int h = open_slice * 8 + open_index;
      threshold_other[h] = history_value[h][history_value[h].size() - 1];
      threshold_unsure[h] = 1;
      open_kind = KIND_NONE;
      return;
    end
    if (open_write && !open_error && open_kind != KIND_NONE) begin
      write_response(at);
      return;
    end
    open_kind = KIND_NONE;
  endfunction

  // Read accepted by the slave
  // Class words are read from flops with no slot, so grants still in the spine pipeline may not have written back
  // their pointer yet. Pointers left by grants of the last 16 edges are accepted.
  function void read_accept(bit [15:0] addr, longint at);
    int slice;
    int index;
    open_kind = decode(addr, slice, index);
    open_slice = slice;
    open_index = index;
    open_write = 0;
    open_addr = addr;
    open_edge = at;
    open_error = open_kind == KIND_NONE;
    foreach (states[i]) begin
      cte_grant_state state = states[i];
      state.read_set = 0;
      state.read_pointers = 0;
      if (open_kind == KIND_CW_HI) begin
        state.read_pointers[state.class_pointer[index]] = 1;
        foreach (state.recent_at[j])
          if (state.recent_class[j] == index && state.recent_at[j] >= at - 16) state.read_pointers[state.recent_pointer[j]] = 1;
      end
      if (open_kind == KIND_GW_HI) state.read_pointers[state.group_pointer[slice * 512 + index]] = 1;
      if (open_kind == KIND_STATUS) state.read_start = state.class_flags;
      if (open_kind == KIND_SLICE && index == 11) state.read_start = state.group_flags[slice];
    end
  endfunction

  function bit flags_fit(bit [1:0] seen, bit [1:0] start, bit [1:0] set, bit [1:0] unknown);
    for (int b = 0; b < 2; b++) begin
      if (unknown[b]) continue;
      if (seen[b] != start[b] && !(seen[b] && set[b])) return 0;
    end
    return 1;
  endfunction

  // Read response taken
  function bit read_check(bit [31:0] rdata, longint at, output bit [31:0] expect_data);
    int kind = open_kind;
    int s = open_slice;
    int index = open_index;
    bit keep[$];
    int alive = 0;
    open_kind = KIND_NONE;
    expect_data = 0;
    if (open_error) return rdata == 0;
    case (kind)
      KIND_ID: expect_data = 32'h4354_0100;
      KIND_CW_LO: expect_data = lo_half(class_weights[index]);
      KIND_GW_LO: expect_data = lo_half(group_weights[s * 512 + index]);
      KIND_SLICE: begin
        expect_data = slice_register(s, index);
        if (index < 8 && threshold_unsure[s * 8 + index]) begin
          int h = s * 8 + index;
          if (rdata == {8'b0, threshold_other[h]}) threshold[h] = threshold_other[h];
          threshold_unsure[h] = 0;
          return rdata == {8'b0, threshold[h]};
        end
        if (index == 10 && flush_running[s]) begin
          if (rdata == 32'h1) return 1;
          if (rdata != 32'h0) return 0;
          if (flush_response[s] >= 0 && open_edge - flush_response[s] < 16) return 0;
          flush_running[s] = 0;
          flush_end[s] = at;
          return 1;
        end
      end
      default: ;
    endcase
    if (kind != KIND_STATUS && kind != KIND_CW_HI && kind != KIND_GW_HI && !(kind == KIND_SLICE && index == 11))
      return rdata == expect_data;

    // Values that depend on the grant path
    foreach (states[i]) begin
      cte_grant_state state = states[i];
      bit ok = 1;
      bit [31:0] value = 0;
      case (kind)
        KIND_STATUS: begin
          value = {22'b0, state.class_flags, 8'hFF};
          ok = rdata[31:10] == 0 && rdata[7:0] == 8'hFF &&
               flags_fit(rdata[9:8], state.read_start, state.read_set, state.class_unknown);
          if (ok) begin
            state.class_flags |= rdata[9:8];
            state.class_unknown &= ~rdata[9:8];
          end
        end
        KIND_SLICE: begin
          value = {29'b0, 1'b1, state.group_flags[s]};
          ok = rdata[31:2] == 30'b1 && flags_fit(rdata[1:0], state.read_start, state.read_set, state.group_unknown[s]);
          if (ok) begin
            state.group_flags[s] |= rdata[1:0];
            state.group_unknown[s] &= ~rdata[1:0];
          end
        end
        KIND_CW_HI: begin
          value = hi_half(class_weights[index], state.class_pointer[index]);
          ok = rdata[31] == 0 && rdata[27:0] == class_weights[index][55:28] && state.read_pointers[rdata[30:28]];
        end
        KIND_GW_HI: begin
          value = hi_half(group_weights[s * 512 + index], state.group_pointer[s * 512 + index]);
          ok = rdata[31] == 0 && rdata[27:0] == group_weights[s * 512 + index][55:28] && state.read_pointers[rdata[30:28]];
        end
        default: ;
      endcase
      if (i == 0) expect_data = value;
      keep.push_back(ok);
      if (ok) alive++;
    end
    if (alive == 0) return 0;
    for (int i = keep.size() - 1; i >= 0; i--) if (!keep[i]) states.delete(i);
    return 1;
  endfunction

  function void read_abandon();
    open_kind = KIND_NONE;
  endfunction
endclass
