// Laon-WPK reference model

package wpk_ref_pkg;

  localparam int SLOTS = 256;
  localparam int WAVE_IDS = 64;

  localparam int ERROR_QUAD_SLOT = 0;
  localparam int ERROR_QUAD_FORMAT = 1;
  localparam int ERROR_SETUP_SLOT = 2;
  localparam int ERROR_READ_WAVE = 3;
  localparam int ERROR_READ_VIEW = 4;
  localparam int ERROR_RETIRE_WAVE = 5;

  localparam int REASON_FULL = 0;
  localparam int REASON_EVICTION = 1;
  localparam int REASON_COMPLETION = 2;

  // Error flags are read from clk registers through the APB handshake, so a
  // flag raised this close to the start of a read may still be missing.
  localparam int ERROR_SETTLE = 24;

  typedef struct {
    int due;
    int first;
    logic [5:0] wave;
    logic kind;
    logic [1:0] group;
    logic [511:0] data;
    logic [511:0] care;
    logic [511:0] alternate;
    logic [15:0] alternate_lane;
    logic error;
    int lane_view[16];
    int lane_index[16];
    int lane_comp[16];
  } read_return_t;

  class wpk_ref;

    int now;
    int failures;
    int contexts;
    bit strict_order;
    bit quiet;

    // slots
    bit granted[SLOTS];
    int generation[SLOTS];
    bit mark[SLOTS][2];
    bit last_taken[SLOTS];
    bit attr_known[SLOTS][8];
    logic [383:0] planes[SLOTS][8];
    logic [45:0] quads[SLOTS][$];
    int quad_edge[SLOTS][$];
    int quad_port[SLOTS][$];
    int assigned[SLOTS];
    int port_next[SLOTS][2];
    int reorders;
    int live_waves[SLOTS];
    int complete_edge[SLOTS];
    int complete_port[SLOTS];
    int free_edge[SLOTS];
    int offer_edge[SLOTS];
    int slots_granted;
    int grants;
    int reuses;

    // waves
    int wave_state[WAVE_IDS];
    int wave_slot[WAVE_IDS];
    int wave_generation[WAVE_IDS];
    logic [15:0] wave_mask[WAVE_IDS];
    logic [3:0] wave_views[WAVE_IDS];
    int wave_launch_edge[WAVE_IDS];
    int last_key;
    int waves_full;
    int waves_partial;
    int waves_straddled;

    // view constants
    logic [31:0] constant[4][128][4];
    bit constant_known[4][128][4];
    logic [31:0] constant_other[4][128][4];
    bit constant_other_valid[4][128][4];
    int constant_settle[4][128][4];

    // reads
    read_return_t returns[$];
    int latency_max;
    int latency_count[8];

    // counters
    int quads_placed;
    int waves_launched;
    int evictions;
    int reads_taken;

    // error flags
    bit error_pending[6];
    int error_edge[6];
    bit error_maybe[6];
    int error_events[6];

    function new(int contexts_value);
      contexts = contexts_value;
      now = 0;
      failures = 0;
      strict_order = 0;
      quiet = 0;
      latency_max = 0;
      grants = 0;
      reuses = 0;
      reorders = 0;
      for (int s = 0; s < SLOTS; s++) begin
        generation[s] = 0;
        for (int a = 0; a < 8; a++) begin
          planes[s][a] = '0;
        end
      end
      for (int v = 0; v < 4; v++) begin
        for (int i = 0; i < 128; i++) begin
          for (int c = 0; c < 4; c++) begin
            constant[v][i][c] = '0;
            constant_known[v][i][c] = 0;
            constant_other[v][i][c] = '0;
            constant_other_valid[v][i][c] = 0;
            constant_settle[v][i][c] = 0;
          end
        end
      end
      for (int l = 0; l < 8; l++) begin
        latency_count[l] = 0;
      end
      for (int b = 0; b < 6; b++) begin
        error_events[b] = 0;
      end
      reset_core();
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", now, message);
    endfunction

    // Clear what the core reset clears
    function void reset_core();
      for (int s = 0; s < SLOTS; s++) begin
        granted[s] = 0;
        generation[s]++;
        mark[s][0] = 0;
        mark[s][1] = 0;
        last_taken[s] = 0;
        for (int a = 0; a < 8; a++) begin
          attr_known[s][a] = 0;
        end
        quads[s].delete();
        quad_edge[s].delete();
        quad_port[s].delete();
        assigned[s] = 0;
        port_next[s][0] = 0;
        port_next[s][1] = 0;
        live_waves[s] = 0;
        complete_edge[s] = -1;
        complete_port[s] = 0;
        free_edge[s] = -1;
        offer_edge[s] = -1;
      end
      slots_granted = 0;
      for (int w = 0; w < WAVE_IDS; w++) begin
        wave_state[w] = 0;
        wave_slot[w] = 0;
        wave_generation[w] = 0;
        wave_mask[w] = '0;
        wave_views[w] = '0;
        wave_launch_edge[w] = -1;
      end
      returns.delete();
      last_key = -1;
      quads_placed = 0;
      waves_launched = 0;
      evictions = 0;
      reads_taken = 0;
      for (int b = 0; b < 6; b++) begin
        error_pending[b] = 0;
        error_edge[b] = -1;
        error_maybe[b] = 0;
      end
    endfunction

    function void raise_error(int flag);
      error_pending[flag] = 1;
      error_edge[flag] = now;
      error_events[flag]++;
    endfunction

    // Slot is free once it holds nothing. A retire's reference drops in the
    // count update two edges after its transfer, and the slot is offered from
    // the second cycle after that update; other frees have no fixed timing.
    function void try_free(int slot, int earliest = 1);
      if (!granted[slot]) return;
      if (!(mark[slot][0] && mark[slot][1] && last_taken[slot])) return;
      if (assigned[slot] != quads[slot].size()) return;
      if (live_waves[slot] != 0) return;
      granted[slot] = 0;
      free_edge[slot] = now;
      offer_edge[slot] = now + earliest;
      slots_granted--;
    endfunction

    function bit slot_busy(int slot);
      return granted[slot];
    endfunction

    // alloc_ offer sampled at this edge
    function void alloc_offer(int slot);
      if (granted[slot]) begin
        fail($sformatf("alloc_ offers slot %0d, which is still granted (%0d waves live, %0d of %0d quads launched, marks %0d%0d, last %0d)",
                       slot, live_waves[slot], assigned[slot], quads[slot].size(), mark[slot][0], mark[slot][1], last_taken[slot]));
      end else if (offer_edge[slot] > now) begin
        fail($sformatf("alloc_ offers slot %0d at cycle %0d, freed at %0d and not to be offered before %0d",
                       slot, now, free_edge[slot], offer_edge[slot]));
      end
    endfunction

    function void alloc_take(int slot);
      alloc_offer(slot);
      if (free_edge[slot] >= 0) reuses++;
      granted[slot] = 1;
      generation[slot]++;
      mark[slot][0] = 0;
      mark[slot][1] = 0;
      last_taken[slot] = 0;
      for (int a = 0; a < 8; a++) begin
        attr_known[slot][a] = 0;
      end
      quads[slot].delete();
      quad_edge[slot].delete();
      quad_port[slot].delete();
      assigned[slot] = 0;
      port_next[slot][0] = 0;
      port_next[slot][1] = 0;
      live_waves[slot] = 0;
      complete_edge[slot] = -1;
      slots_granted++;
      grants++;
    endfunction

    function void setup_take(int slot, int attr, bit last, logic [383:0] data);
      if (!granted[slot] || last_taken[slot]) begin
        raise_error(ERROR_SETUP_SLOT);
        return;
      end
      planes[slot][attr] = data;
      attr_known[slot][attr] = 1;
      if (last) begin
        last_taken[slot] = 1;
        try_free(slot);
      end
    endfunction

    function void quad_take(int port, logic [63:0] beat);
      int slot;
      logic [15:0] coverage;
      logic [45:0] quad;
      slot = beat[53:46];
      coverage = beat[15:0];
      if (beat[63:55] != 0) raise_error(ERROR_QUAD_FORMAT);
      if (!granted[slot] || mark[slot][port]) begin
        raise_error(ERROR_QUAD_SLOT);
        return;
      end
      if (coverage != 0) begin
        quad = {beat[45:44], coverage, beat[43:30], beat[29:16]};
        quads[slot].push_back(quad);
        quad_edge[slot].push_back(now);
        quad_port[slot].push_back(port);
        quads_placed++;
      end
      if (beat[54]) begin
        mark[slot][port] = 1;
        if (mark[slot][0] && mark[slot][1]) begin
          complete_edge[slot] = now;
          complete_port[slot] = port;
          try_free(slot);
        end
      end
    endfunction

    // Beat 0 of a wave offered for the first time
    function void wave_offer(int id);
      if (wave_state[id] != 0) begin
        fail($sformatf("wave ID %0d offered while it is still held (state %0d)", id, wave_state[id]));
      end
      wave_state[id] = 1;
    endfunction

    // Last beat of a wave taken: check the whole image
    function void wave_launch(logic [767:0] image);
      int id;
      int slot;
      logic [15:0] mask;
      int reason;
      int count;
      int first;
      int key;
      int last;
      int candidate [2];
      int earlier;
      logic [45:0] quad;
      id = image[5:0];
      slot = image[13:6];
      mask = image[29:14];
      reason = image[31:30];
      waves_launched++;
      if (wave_state[id] != 1) begin
        fail($sformatf("wave ID %0d launched without being offered", id));
      end
      wave_state[id] = 2;
      wave_slot[id] = slot;
      wave_generation[id] = generation[slot];
      wave_mask[id] = mask;
      wave_launch_edge[id] = now;
      wave_views[id] = '0;
      if (!granted[slot]) begin
        fail($sformatf("wave %0d names slot %0d, which is not granted", id, slot));
        return;
      end
      if (!last_taken[slot]) begin
        fail($sformatf("wave %0d of slot %0d launched before the slot's last setup beat was taken", id, slot));
      end
      count = $countones(mask);
      if (count == 0 || mask != 16'((32'd1 << count) - 1)) begin
        fail($sformatf("wave %0d of slot %0d has quad mask %h, not a run from position 0", id, slot, mask));
      end
      first = assigned[slot];
      if (first + count > quads[slot].size()) begin
        fail($sformatf("wave %0d of slot %0d holds %0d quads but only %0d of the slot's %0d are unlaunched",
                       id, slot, count, quads[slot].size() - first, quads[slot].size()));
        count = quads[slot].size() - first;
        if (count < 0) count = 0;
      end
      // Each port's quads in that port's order; the ports may interleave otherwise after a wait
      last = -1;
      for (int n = 0; n < 16; n++) begin
        quad = image[46*n+32 +: 46];
        if (n < count) begin
          for (int p = 0; p < 2; p++) begin
            while (port_next[slot][p] < quads[slot].size() && quad_port[slot][port_next[slot][p]] != p) port_next[slot][p]++;
            candidate[p] = port_next[slot][p] < quads[slot].size() ? port_next[slot][p] : -1;
          end
          earlier = candidate[0] < 0 ? 1 : candidate[1] < 0 ? 0 : candidate[0] < candidate[1] ? 0 : 1;
          if (candidate[earlier] >= 0 && quad == quads[slot][candidate[earlier]]) begin
            last = candidate[earlier];
            port_next[slot][earlier]++;
          end else if (candidate[1 - earlier] >= 0 && quad == quads[slot][candidate[1 - earlier]]) begin
            last = candidate[1 - earlier];
            port_next[slot][1 - earlier]++;
            reorders++;
            if (strict_order) begin
              fail($sformatf("wave %0d of slot %0d position %0d holds quad %0d (port %0d, cycle %0d) ahead of quad %0d (port %0d, cycle %0d) where no quad waits",
                             id, slot, n, candidate[1 - earlier], 1 - earlier, quad_edge[slot][candidate[1 - earlier]],
                             candidate[earlier], earlier, quad_edge[slot][candidate[earlier]]));
            end
          end else begin
            string where;
            where = "not a quad of the slot";
            for (int k = 0; k < quads[slot].size(); k++) begin
              if (quads[slot][k] == quad) where = $sformatf("quad %0d, taken on port %0d at cycle %0d", k, quad_port[slot][k], quad_edge[slot][k]);
            end
            fail($sformatf("wave %0d of slot %0d position %0d holds %s; expected the next quad of either port (%0d, %0d)",
                           id, slot, n, where, candidate[0], candidate[1]));
          end
          wave_views[id][quad[45:44]] = 1'b1;
        end else if (quad != 0) begin
          fail($sformatf("wave %0d position %0d is empty but holds %h", id, n, quad));
        end
      end
      if (first != 0) waves_straddled++;

      // close reason
      if (count == 16 && reason != REASON_FULL) begin
        fail($sformatf("wave %0d of slot %0d holds 16 quads but close reason %0d", id, slot, reason));
      end
      if (count < 16 && reason == REASON_FULL) begin
        fail($sformatf("wave %0d of slot %0d holds %0d quads but close reason full", id, slot, count));
      end
      if (reason == 3) begin
        fail($sformatf("wave %0d sends close reason 3", id));
      end
      if (reason == REASON_COMPLETION) begin
        if (!(mark[slot][0] && mark[slot][1])) begin
          fail($sformatf("wave %0d of slot %0d closed by completion before both end marks arrived", id, slot));
        end else if (first + count != quads[slot].size()) begin
          fail($sformatf("wave %0d of slot %0d closed by completion with %0d quads still behind it",
                         id, slot, quads[slot].size() - first - count));
        end
      end
      if (reason == REASON_EVICTION) evictions++;
      if (count == 16) waves_full++;
      else waves_partial++;

      // launch order
      if (strict_order && count > 0) begin
        // Closes of one cycle queue as completions (port 0's beat first), then port 0's fill, then port 1's
        if (reason == REASON_FULL && last >= 0) key = 4 * quad_edge[slot][last] + 2 + quad_port[slot][last];
        else if (reason == REASON_COMPLETION) key = 4 * (complete_edge[slot] + 1) + complete_port[slot];
        else key = -1;
        if (key >= 0) begin
          if (key < last_key) begin
            fail($sformatf("wave %0d of slot %0d closed at cycle %0d (rank %0d) but leaves after a wave closed at %0d (rank %0d)",
                           id, slot, key / 4, key % 4, last_key / 4, last_key % 4));
          end else begin
            last_key = key;
          end
        end
      end
      assigned[slot] = first + count;
      live_waves[slot]++;
    endfunction

    function bit wave_in_flight(int id);
      return wave_state[id] == 2;
    endfunction

    function bit wave_held(int id);
      return wave_state[id] != 0;
    endfunction

    function int waves_held();
      int total;
      total = 0;
      for (int w = 0; w < WAVE_IDS; w++) begin
        if (wave_state[w] != 0) total++;
      end
      return total;
    endfunction

    function void retire_take(int id);
      int slot;
      if (wave_state[id] != 2) begin
        raise_error(ERROR_RETIRE_WAVE);
        return;
      end
      slot = wave_slot[id];
      wave_state[id] = 0;
      if (wave_generation[id] == generation[slot] && granted[slot]) begin
        live_waves[slot]--;
        try_free(slot, 4);
      end
    endfunction

    // Read request taken: queue what must come back six edges later
    function void read_take(logic [5:0] wave, logic kind, logic [6:0] index, logic [1:0] comp,
                            logic [1:0] group, logic [7:0] views, int first_edge);
      read_return_t r;
      int slot;
      int position;
      int view;
      r.due = now + 6;
      r.first = first_edge;
      r.wave = wave;
      r.kind = kind;
      r.group = group;
      r.data = '0;
      r.care = '1;
      r.alternate = '0;
      r.alternate_lane = '0;
      r.error = 0;
      for (int l = 0; l < 16; l++) begin
        r.lane_view[l] = -1;
        r.lane_index[l] = 0;
        r.lane_comp[l] = 0;
      end
      reads_taken++;
      if (wave_state[wave] != 2) begin
        r.error = 1;
        raise_error(ERROR_READ_WAVE);
      end else begin
        slot = wave_slot[wave];
        if (wave_generation[wave] != generation[slot]) begin
          fail($sformatf("read of wave %0d whose slot %0d has a new owner", wave, slot));
        end
        if (kind == 0) begin
          if (attr_known[slot][index[2:0]]) begin
            r.data[383:0] = planes[slot][index[2:0]];
          end else begin
            r.care[383:0] = '0;
          end
        end else begin
          for (int j = 0; j < 4; j++) begin
            position = 4 * group + j;
            view = views[2*j +: 2];
            if (wave_mask[wave][position]) begin
              if (wave_views[wave][view]) begin
                for (int k = 0; k < 4; k++) begin
                  r.lane_view[4*j+k] = view;
                  r.lane_index[4*j+k] = index;
                  r.lane_comp[4*j+k] = comp;
                  r.data[32*(4*j+k) +: 32] = constant[view][index][comp];
                  if (!constant_known[view][index][comp]) r.care[32*(4*j+k) +: 32] = '0;
                  if (constant_other_valid[view][index][comp]) begin
                    r.alternate[32*(4*j+k) +: 32] = constant_other[view][index][comp];
                    r.alternate_lane[4*j+k] = 1'b1;
                  end
                end
              end else begin
                r.error = 1;
                raise_error(ERROR_READ_VIEW);
              end
            end
          end
        end
      end
      returns.push_back(r);
    endfunction

    // Read return port sampled at this edge
    function void read_return(logic valid, logic [511:0] data, logic [5:0] wave, logic kind,
                              logic [1:0] group, logic error);
      read_return_t r;
      logic [31:0] lane;
      logic [31:0] expected;
      bit main_ok;
      bit other_ok;
      int v, i, c;
      int latency;
      if (returns.size() != 0 && returns[0].due < now) begin
        fail($sformatf("read of wave %0d taken at cycle %0d never returned", returns[0].wave, returns[0].due - 6));
        void'(returns.pop_front());
      end
      if (!valid) begin
        if (returns.size() != 0 && returns[0].due == now) begin
          fail($sformatf("read of wave %0d taken at cycle %0d did not return six cycles later", returns[0].wave, returns[0].due - 6));
          void'(returns.pop_front());
        end
        return;
      end
      if (returns.size() == 0 || returns[0].due != now) begin
        fail($sformatf("rdret_valid with no read taken six cycles earlier (wave %0d)", wave));
        return;
      end
      r = returns.pop_front();
      latency = now - r.first;
      if (latency > latency_max) latency_max = latency;
      if (latency >= 0 && latency < 8) latency_count[latency]++;
      if (latency > 7) begin
        fail($sformatf("read of wave %0d returned %0d cycles after it was first valid", r.wave, latency));
      end
      if (wave != r.wave || kind != r.kind || group != r.group) begin
        fail($sformatf("read return sideband wave %0d kind %0d group %0d, expected %0d %0d %0d",
                       wave, kind, group, r.wave, r.kind, r.group));
      end
      if (error != r.error) begin
        fail($sformatf("read of wave %0d kind %0d returned error %0d, expected %0d", r.wave, r.kind, error, r.error));
      end
      if (r.kind == 0) begin
        if (((data ^ r.data) & r.care) != 0) begin
          fail($sformatf("read of wave %0d kind %0d returned wrong data: got %h expected %h",
                         r.wave, r.kind, data[383:0], r.data[383:0]));
        end
        return;
      end
      for (int l = 0; l < 16; l++) begin
        lane = data[32*l +: 32];
        expected = r.data[32*l +: 32];
        main_ok = ((lane ^ expected) & r.care[32*l +: 32]) == 0;
        other_ok = r.alternate_lane[l] && lane == r.alternate[32*l +: 32];
        if (!main_ok && !other_ok) begin
          fail($sformatf("constant read of wave %0d lane %0d returned %h, expected %h%s", r.wave, l, lane, expected,
                         r.alternate_lane[l] ? $sformatf(" or %h", r.alternate[32*l +: 32]) : ""));
        end
        if (r.lane_view[l] >= 0 && r.alternate_lane[l]) begin
          v = r.lane_view[l];
          i = r.lane_index[l];
          c = r.lane_comp[l];
          if (constant_other_valid[v][i][c] && constant_settle[v][i][c] >= 0 && r.due - 6 > constant_settle[v][i][c]) begin
            if (other_ok && !main_ok) begin
              constant[v][i][c] = constant_other[v][i][c];
              constant_known[v][i][c] = 1;
            end
            constant_other_valid[v][i][c] = 0;
          end
        end
      end
    endfunction

    function bit returns_pending();
      return returns.size() != 0;
    endfunction

    // APB view-constant write under way: either value may be read
    function void constant_write_begin(int view, int index, int comp, logic [31:0] value);
      constant_other[view][index][comp] = value;
      constant_other_valid[view][index][comp] = 1;
      constant_settle[view][index][comp] = -1;
    endfunction

    function void constant_write_end(int view, int index, int comp, bit done);
      if (done) begin
        constant[view][index][comp] = constant_other[view][index][comp];
        constant_known[view][index][comp] = 1;
      end
      constant_other_valid[view][index][comp] = 0;
    endfunction

    // APB reset cut the write: it may still land, so both values stay
    // allowed until a read after the settle time picks one.
    function void constant_write_cut(int view, int index, int comp, int settle_edge);
      constant_settle[view][index][comp] = settle_edge;
    endfunction

    function bit constant_check(int view, int index, int comp, logic [31:0] value);
      if (constant_other_valid[view][index][comp] && value == constant_other[view][index][comp]) return 1;
      if (!constant_known[view][index][comp]) return 1;
      return value == constant[view][index][comp];
    endfunction

    function bit constant_settled(int view, int index, int comp);
      return constant_known[view][index][comp] && !constant_other_valid[view][index][comp];
    endfunction

    // ERROR register read back
    function void error_check(logic [31:0] value, int start_edge);
      for (int b = 0; b < 6; b++) begin
        if (error_pending[b] && error_edge[b] < start_edge - ERROR_SETTLE && !value[b]) begin
          fail($sformatf("ERROR bit %0d reads 0 but was raised at cycle %0d", b, error_edge[b]));
        end
        if (value[b] && !error_pending[b] && !error_maybe[b]) begin
          fail($sformatf("ERROR bit %0d reads 1 but no such error was made", b));
        end
      end
      if (value[31:6] != 0) fail($sformatf("ERROR reads %h, bits above 5 set", value));
    endfunction

    function void error_clear(logic [5:0] mask, int start_edge);
      for (int b = 0; b < 6; b++) begin
        if (mask[b]) begin
          if (error_pending[b] && error_edge[b] >= start_edge - ERROR_SETTLE) error_maybe[b] = 1;
          else error_maybe[b] = 0;
          error_pending[b] = 0;
        end
      end
    endfunction

    function logic [5:0] errors_expected();
      logic [5:0] flags;
      for (int b = 0; b < 6; b++) begin
        flags[b] = error_pending[b];
      end
      return flags;
    endfunction

    // Every accepted quad has left in a wave
    function void drained_check();
      for (int s = 0; s < SLOTS; s++) begin
        if (assigned[s] != quads[s].size()) begin
          fail($sformatf("slot %0d: %0d of its %0d quads never left in a wave", s, quads[s].size() - assigned[s], quads[s].size()));
        end
        if (granted[s]) begin
          fail($sformatf("slot %0d still granted after drain (marks %0d%0d, last %0d, waves live %0d)",
                         s, mark[s][0], mark[s][1], last_taken[s], live_waves[s]));
        end
      end
      for (int w = 0; w < WAVE_IDS; w++) begin
        if (wave_state[w] != 0) fail($sformatf("wave ID %0d still held after drain", w));
      end
      if (returns.size() != 0) fail("read returns still outstanding after drain");
    endfunction

  endclass

endpackage
