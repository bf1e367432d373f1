// Stimulus sources and the pair scoreboard of the stub-pair filter testbench.
package spf_tb_pkg;
  import spf_model_pkg::*;

  localparam int MAX_PAIR_AGE   = 254;   // cycles, so the 7-bit crossing number stays unambiguous
  localparam int LATENCY_LIMIT  = 14;
  localparam int STALE_SETTLE   = 64;    // cycles after a long stall in which stale records may still leave

  // RANDOM NUMBERS
  // A generator of our own keeps the stimulus the same whatever the simulator seeds $urandom with.
  class spf_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1234_5678);
      if (state == 0)
        state = 32'h1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // STUB ON ITS WAY TO A LANE
  class spf_lane_item;
    bit [15:0] stub;
    int        bx;
    longint    earliest;     // first cycle in which it may be driven
    bit        exact;        // it must be driven in exactly that cycle

    function new(bit [15:0] stub_word, int crossing, longint first_cycle, bit exact_cycle);
      stub = stub_word;
      bx = crossing;
      earliest = first_cycle;
      exact = exact_cycle;
    endfunction
  endclass

  // AXI TRANSFER
  class spf_axi_op;
    bit        is_write;
    bit [7:0]  address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        done;
    bit        lost;
    bit [1:0]  resp;
    bit [31:0] rdata;
    longint    taken_edge;
    bit        check_resp;
    bit [1:0]  expected_resp;
    bit [31:0] expected_data;
    bit [31:0] expected_mask;
    int        address_delay;    // register cycles before the address (or read address) is offered
    int        data_delay;       // register cycles before the write data is offered
    bit        address_late;     // valid rises in the second half of its register cycle
    bit        data_late;
    bit        address_sent;
    bit        data_sent;

    function new(bit write, bit [7:0] address_value, bit [31:0] data_value, bit [3:0] strobe_value);
      is_write = write;
      address = address_value;
      data = data_value;
      strobe = strobe_value;
      address_delay = 0;
      data_delay = 0;
      address_late = 1'b0;
      data_late = 1'b0;
      address_sent = 1'b0;
      data_sent = 1'b0;
      done = 1'b0;
      lost = 1'b0;
      resp = 2'b00;
      rdata = '0;
      taken_edge = -1;
      check_resp = 1'b1;
      expected_resp = RESP_OKAY;
      expected_data = '0;
      expected_mask = '0;
    endfunction
  endclass

  // ONE READ UNDER CHECK
  class spf_expected;
    spf_read read;
    int      next;          // first pair that may still arrive
    int      received;
    bit      optional;      // the read falls on an uncertain edge and may be cut short or missing
    bit      closed;
    bit      overdue;
    longint  first_seen;
    longint  last_seen;     // port cycle of the last pair taken
    longint  last_order;    // transfer number of that pair

    function new(spf_read predicted, bit uncertain);
      read = predicted;
      next = 0;
      received = 0;
      optional = uncertain;
      closed = 1'b0;
      overdue = 1'b0;
      first_seen = -1;
      last_seen = -1;
      last_order = -1;
    endfunction
  endclass

  // SCOREBOARD
  class spf_scoreboard;
    spf_expected open[128][$];
    longint      optional_from[$];
    longint      optional_to[$];
    bit          allow_old;           // a stall beyond the permitted length is under way
    int          pairs_expected;
    int          pairs_received;
    int          first_received;
    int          later_received;
    longint      last_later_cycle;
    int          missing_low;         // pairs lost since the drop counters were last cleared
    int          missing_high;
    int          latency_max;
    int          latency_count;
    int          latency_word1_max;
    int          latency_after_stall_max; // no stall since the read, but the port not idle since the last one
    string       latency_worst;
    bit          output_clean;        // the port has been idle since the last stall
    longint      last_stall;          // last cycle with pair_valid high and pair_ready low
    int          age_max;
    int          backlog;             // fluid estimate of records waiting, two leave per crossing
    int          backlog_max;
    longint      transfer_order;      // pairs taken so far
    longint      long_stall_end;      // last cycle of a stall beyond the permitted length
    int          step_count;          // later pairs held to the one-per-cycle rule

    function new();
      allow_old = 1'b0;
      pairs_expected = 0;
      pairs_received = 0;
      first_received = 0;
      later_received = 0;
      last_later_cycle = 0;
      missing_low = 0;
      missing_high = 0;
      latency_max = -1;
      latency_count = 0;
      latency_word1_max = -1;
      latency_after_stall_max = -1;
      latency_worst = "";
      output_clean = 1'b1;
      last_stall = -1;
      age_max = 0;
      backlog = 0;
      backlog_max = 0;
      transfer_order = 0;
      long_stall_end = -1;
      step_count = 0;
    endfunction

    function bit uncertain(longint cycle0);
      foreach (optional_from[index])
        if (cycle0 >= optional_from[index] && cycle0 <= optional_to[index])
          return 1'b1;
      return 1'b0;
    endfunction

    function void add(spf_read read);
      spf_expected entry;
      backlog = backlog + read.pairs.size() > 2 ? backlog + read.pairs.size() - 2 : 0;
      if (backlog > backlog_max)
        backlog_max = backlog;
      if (read.pairs.size() == 0)
        return;
      entry = new(read, uncertain(read.cycle0));
      open[read.crossing].push_back(entry);
      pairs_expected += read.pairs.size();
    endfunction

    // Reads whose cycle 0 lies in the window may be cut short or skipped
    function void mark_optional(longint from_cycle, longint to_cycle);
      optional_from.push_back(from_cycle);
      optional_to.push_back(to_cycle);
      foreach (open[crossing]) begin
        for (int index = 0; index < open[crossing].size(); index++) begin
          if (open[crossing][index].read.cycle0 >= from_cycle && open[crossing][index].read.cycle0 <= to_cycle)
            open[crossing][index].optional = 1'b1;
        end
      end
    endfunction

    function void account(spf_expected entry);
      int lost;
      lost = entry.read.pairs.size() - entry.received;
      if (entry.optional)
        missing_high += lost;
      else begin
        missing_low += lost;
        missing_high += lost;
      end
      entry.closed = 1'b1;
    endfunction

    // Closes reads older than any pair may be, counting their missing pairs as dropped
    function void close_old(longint now);
      if (allow_old)
        return;
      foreach (open[crossing]) begin
        while (open[crossing].size() > 0 && now - open[crossing][0].read.cycle0 > MAX_PAIR_AGE) begin
          account(open[crossing][0]);
          void'(open[crossing].pop_front());
        end
      end
    endfunction

    function void close_all();
      foreach (open[crossing]) begin
        while (open[crossing].size() > 0) begin
          account(open[crossing][0]);
          void'(open[crossing].pop_front());
        end
      end
    endfunction

    // Core reset: records in flight are lost with the counters that would have counted them
    function void cancel_all();
      foreach (open[crossing])
        open[crossing].delete();
      missing_low = 0;
      missing_high = 0;
      backlog = 0;
    endfunction

    function void restart_drop_count();
      missing_low = 0;
      missing_high = 0;
    endfunction

    // Under the same conditions as the latency check, a first pair that is not on the port within the
    // limit is late or was dropped
    function string overdue(longint now);
      if (!output_clean)
        return "";
      foreach (open[crossing]) begin
        for (int index = 0; index < open[crossing].size(); index++) begin
          spf_expected entry;
          entry = open[crossing][index];
          if (entry.optional || entry.overdue || entry.first_seen >= 0 || last_stall >= entry.read.cycle0
              || now - entry.read.cycle0 <= LATENCY_LIMIT)
            continue;
          entry.overdue = 1'b1;
          return $sformatf("first pair %012h of crossing %0d (cycle 0 at %0d) is not on the port %0d cycles after cycle 0",
                           entry.read.pairs[0], crossing, entry.read.cycle0, now - entry.read.cycle0);
        end
      end
      return "";
    endfunction

    // Records are formed by cycle 8 of their read, and the lane takes less than the latency limit, so
    // with no stall since the read the port cannot be idle 23 cycles after cycle 0 while a pair waits.
    // This holds only where no pair is dropped.
    function string stuck(longint now);
      foreach (open[crossing]) begin
        for (int index = 0; index < open[crossing].size(); index++) begin
          spf_expected entry;
          entry = open[crossing][index];
          if (entry.optional || last_stall >= entry.read.cycle0 || now - entry.read.cycle0 < 23)
            continue;
          return $sformatf("pair_valid is low while pair %0d of crossing %0d (cycle 0 at %0d) still waits",
                           entry.next, crossing, entry.read.cycle0);
        end
      end
      return "";
    endfunction

    // Takes one transferred pair; returns an empty string or the reason it is wrong
    function string take(bit [47:0] word, longint appear, longint now);
      int crossing;
      crossing = int'(word[6:0]);
      transfer_order++;
      for (int index = 0; index < open[crossing].size(); index++) begin
        spf_expected entry;
        string       step_problem;
        entry = open[crossing][index];
        step_problem = "";
        if (entry.read.cycle0 >= appear)
          continue;
        for (int position = entry.next; position < entry.read.pairs.size(); position++) begin
          if (entry.read.pairs[position] != word)
            continue;
          if (position < entry.next)
            break;

          // With pair_ready high the next pair of a read follows in the next cycle, unless a pair of
          // another read comes between. Stale drops leave gaps, so reads just after a long stall are skipped.
          if (position > 0 && position == entry.next && !entry.optional && last_stall < entry.read.cycle0
              && (long_stall_end < 0 || entry.read.cycle0 > long_stall_end + STALE_SETTLE)
              && entry.last_order == transfer_order - 1) begin
            step_count++;
            if (appear - entry.last_seen > 1)
              step_problem = $sformatf("pair %0d of crossing %0d (cycle 0 at %0d) on the port %0d cycles after pair %0d, with pair_ready high and no other pair between",
                                       position, crossing, entry.read.cycle0, appear - entry.last_seen, position - 1);
          end
          entry.last_seen = appear;
          entry.last_order = transfer_order;
          entry.next = position + 1;
          entry.received++;
          pairs_received++;
          if (now - entry.read.cycle0 > age_max)
            age_max = int'(now - entry.read.cycle0);
          if (position == 0) begin
            first_received++;
            entry.first_seen = appear;
            // The 14-cycle bound is stated with pair_ready held high. After a stall the output buffer
            // stays fuller for as long as records wait, and a first pair can then come later than the
            // bound. So a first pair is checked only when the port has been idle since the last stall
            // and no stall came after its read. The others are printed as latency_after_stall_cycles
            // and not checked.
            if (output_clean && last_stall < entry.read.cycle0) begin
              int latency;
              latency = int'(appear - entry.read.cycle0);
              latency_count++;
              if (latency > latency_max) begin
                latency_max = latency;
                latency_worst = $sformatf("crossing %0d read at cycle %0d, first pick in word %0d, %0d pairs, %0d records estimated ahead",
                                          crossing, entry.read.cycle0, entry.read.word1_first, entry.read.pairs.size(), backlog);
              end
              if (entry.read.word1_first != 0 && latency > latency_word1_max)
                latency_word1_max = latency;
              if (latency > LATENCY_LIMIT)
                return $sformatf("first pair of crossing %0d (cycle 0 at %0d) on the port %0d cycles after cycle 0, limit %0d",
                                 crossing, entry.read.cycle0, latency, LATENCY_LIMIT);
            end
            else if (last_stall < entry.read.cycle0 && appear - entry.read.cycle0 > latency_after_stall_max)
              latency_after_stall_max = int'(appear - entry.read.cycle0);
          end
          else begin
            later_received++;
            last_later_cycle = now;
          end
          if (entry.next == entry.read.pairs.size()) begin
            account(entry);
            open[crossing].delete(index);
          end
          return step_problem;
        end
      end
      return $sformatf("pair %012h (crossing %0d, inner %0d.%0d, outer %0d.%0d) is no predicted pair, or out of order",
                       word, crossing, word[8:7], word[10:9], word[12:11], word[14:13]);
    endfunction
  endclass

endpackage
