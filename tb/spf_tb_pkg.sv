// Stimulus sources and the pair scoreboard of the stub-pair filter testbench.
package spf_tb_pkg;
  import spf_model_pkg::*;

  localparam int MAX_PAIR_AGE   = 254;   // cycles, so the 7-bit crossing number stays unambiguous
  localparam int LATENCY_LIMIT  = 14;
  localparam int STALE_SETTLE   = 64;    // cycles after a long stall in which stale records may still leave
  localparam int STALE_CYCLES   = 128;   // a record is stale from this cycle of its read on
  localparam int QUEUE_DEPTH    = 16;    // pair queue entries
  localparam int FORM_MARGIN    = 4;     // cycles by which a record's leaving must precede a formation to count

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
  // A read normally has one prediction. A read that a write of NEIGHBORS, HALF_MATCH or WIDE_ENABLE
  // catches in its span has two, and the pairs taken decide which one it follows.
  class spf_expected;
    spf_read   read;          // the prediction followed now
    spf_read   candidates[$]; // every prediction, the one followed first
    spf_read   original;      // the first prediction, with the value before a write
    bit        flexible;      // more than one prediction
    bit [47:0] taken[$];      // pairs taken so far, in order
    int        next;          // first pair that may still arrive
    int        received;
    bit        optional;      // the read falls on an uncertain edge and may be cut short or missing
    bit        closed;
    bit        overdue;
    longint    first_seen;
    longint    last_seen;     // port cycle of the last pair taken
    longint    last_order;    // transfer number of that pair

    // DROP ACCOUNTING, one element per predicted record
    int        formed;        // records the bench has counted as formed
    longint    seq[$];        // place in the order of formation since the last core reset
    int        inflight[$];   // records formed before it and not known to have left when it formed
    longint    gone[$];       // cycle by which it has left the slot and the queue, -1 while unknown
    bit        got[$];        // taken at the port
    int        evidence[$];   // queued records formed after it and taken since
    longint    stale_from;    // first cycle in which its records count as stale

    function new(spf_read predicted, bit uncertain);
      read = predicted;
      candidates.push_back(predicted);
      original = predicted;
      flexible = 1'b0;
      next = 0;
      received = 0;
      optional = uncertain;
      closed = 1'b0;
      overdue = 1'b0;
      first_seen = -1;
      last_seen = -1;
      last_order = -1;
      formed = 0;
      stale_from = predicted.cycle0 + STALE_CYCLES;
      size_records(predicted.pairs.size());
    endfunction

    function void size_records(int count);
      while (seq.size() < count) begin
        seq.push_back(-1);
        inflight.push_back(-1);
        gone.push_back(-1);
        got.push_back(1'b0);
        evidence.push_back(0);
      end
    endfunction

    function int records();
      return seq.size();
    endfunction

    // Records are formed in cycle 8 of the read for word 0 and cycle 9 for word 1. A read with two
    // predictions counts all its records from cycle 8.
    function longint formation(int position);
      if (flexible || position >= read.pairs.size())
        return read.cycle0 + 8;
      return read.cycle0 + 8 + longint'(read.pairs[position][14]);
    endfunction

    // A second prediction, for a read caught in a register's span
    function void add_candidate(spf_read other);
      candidates.push_back(other);
      flexible = 1'b1;
      size_records(other.pairs.size());
    endfunction

    // Position just after the pairs taken so far, found in order in a prediction, or -1 when it lacks one
    function int after_taken(spf_read candidate);
      int position;
      position = 0;
      foreach (taken[pick]) begin
        while (position < candidate.pairs.size() && candidate.pairs[position] != taken[pick])
          position++;
        if (position == candidate.pairs.size())
          return -1;
        position++;
      end
      return position;
    endfunction

    // Position of a taken pair in the prediction followed, or in another prediction that holds every
    // pair taken so far in order, which is then followed. -1 when no prediction has it.
    function int find(bit [47:0] word);
      for (int position = next; position < read.pairs.size(); position++)
        if (read.pairs[position] == word)
          return position;
      for (int index = 1; index < candidates.size(); index++) begin
        int after;
        after = after_taken(candidates[index]);
        if (after < 0)
          continue;
        for (int position = after; position < candidates[index].pairs.size(); position++)
          if (candidates[index].pairs[position] == word) begin
            spf_read chosen;
            chosen = candidates[index];
            candidates.delete(index);
            candidates.push_front(chosen);
            read = chosen;
            next = after;
            return position;
          end
      end
      return -1;
    endfunction

    // The prediction that fits the pairs taken with the fewest missing
    function spf_read best();
      spf_read chosen;
      chosen = read;
      foreach (candidates[index])
        if (after_taken(candidates[index]) >= 0 && candidates[index].pairs.size() < chosen.pairs.size())
          chosen = candidates[index];
      return chosen;
    endfunction

    function int missing();
      return best().pairs.size() - received;
    endfunction

    // Position of an earlier pair of the prediction followed that has been passed over, or -1
    function int passed(bit [47:0] word);
      for (int position = 0; position < next && position < read.pairs.size(); position++)
        if (read.pairs[position] == word && !got[position])
          return position;
      return -1;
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
    int          queue_low;           // of those, pairs that the queue may have dropped as full
    int          queue_high;
    int          stale_low;           // and pairs that may have been dropped as stale
    int          stale_high;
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
    int          span_old;            // reads in a write's span that gave the old value's pairs
    int          span_new;            // and those that gave the new value's

    // RECORDS IN FLIGHT
    // Records are counted in the order in which they are formed. A record is known to have left the
    // slot and the queue once it is taken, once a later pair of its read is taken, or once queued
    // records formed after it are taken (see gone_after).
    spf_expected forming[$];          // reads whose records are not all formed yet, in read order
    longint      formed_total;        // records formed since the last core reset
    longint      gone_times[$];       // cycles at which formed records were known to have left
    longint      gone_settled;        // those of them at or before the formation being counted
    string       problems[$];         // losses found while closing reads, for the bench to report

    function new();
      allow_old = 1'b0;
      pairs_expected = 0;
      pairs_received = 0;
      first_received = 0;
      later_received = 0;
      last_later_cycle = 0;
      restart_drop_count();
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
      span_old = 0;
      span_new = 0;
      formed_total = 0;
      gone_settled = 0;
    endfunction

    function bit uncertain(longint cycle0);
      foreach (optional_from[index])
        if (cycle0 >= optional_from[index] && cycle0 <= optional_to[index])
          return 1'b1;
      return 1'b0;
    endfunction

    // Reads are added in the order of their cycle 0, and a read added late takes its place in that order
    function void track(spf_expected entry);
      int place;
      place = forming.size();
      while (place > 0 && forming[place - 1].read.cycle0 > entry.read.cycle0)
        place--;
      forming.insert(place, entry);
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
      track(entry);
      pairs_expected += read.pairs.size();
    endfunction

    function spf_expected entry_of(spf_read read);
      for (int index = 0; index < open[read.crossing].size(); index++)
        if (open[read.crossing][index].candidates[0] == read)
          return open[read.crossing][index];
      return null;
    endfunction

    // A read whose cycle 0 comes after a register write reaches the core is predicted again with the
    // new value. Its records are not formed yet.
    function void replace(spf_read old_read, spf_read new_read);
      spf_expected entry;
      entry = entry_of(old_read);
      if (entry == null) begin
        add(new_read);
        return;
      end
      pairs_expected += new_read.pairs.size() - old_read.pairs.size();
      if (new_read.pairs.size() == 0) begin
        for (int index = 0; index < open[old_read.crossing].size(); index++)
          if (open[old_read.crossing][index] == entry) begin
            open[old_read.crossing].delete(index);
            break;
          end
        entry.closed = 1'b1;
        return;
      end
      entry.read = new_read;
      entry.candidates[0] = new_read;
      entry.size_records(new_read.pairs.size());
    endfunction

    // A read in the span of a register write may follow the old value or the new
    function void add_alternative(spf_read old_read, spf_read new_read);
      spf_expected entry;
      entry = entry_of(old_read);
      if (entry == null) begin
        if (new_read.pairs.size() == 0)
          return;
        entry = new(old_read, uncertain(old_read.cycle0));
        open[old_read.crossing].push_back(entry);
        track(entry);
      end
      entry.add_candidate(new_read);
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

    // FORMATION AND LEAVING
    function void leave(spf_expected entry, int position, longint now);
      if (entry.gone[position] >= 0)
        return;
      entry.gone[position] = now;
      if (position < entry.formed)
        gone_times.push_back(now);
    endfunction

    // Counts the records formed up to this cycle. A record finds the queue full only if at least
    // QUEUE_DEPTH records formed before it have not left, since the slot, the lane and the output buffer
    // hold the rest.
    function void form_records(longint now);
      while (forming.size() > 0) begin
        spf_expected entry;
        entry = forming[0];
        while (!entry.closed && entry.formed < entry.records() && entry.formation(entry.formed) <= now) begin
          longint at;
          at = entry.formation(entry.formed);
          while (gone_times.size() > 0 && gone_times[0] <= at - FORM_MARGIN) begin
            void'(gone_times.pop_front());
            gone_settled++;
          end
          entry.inflight[entry.formed] = int'(formed_total - gone_settled);
          entry.seq[entry.formed] = formed_total;
          formed_total++;
          if (entry.gone[entry.formed] >= 0)
            gone_times.push_back(entry.gone[entry.formed]);
          entry.formed++;
        end
        if (!entry.closed && entry.formed < entry.records())
          break;
        void'(forming.pop_front());
      end
    endfunction

    // A queued record formed after a record and taken at the port shows that the record has left: a
    // queued one is ahead of it in the queue, and one in the slot has had its turn before the next
    // queued record. Only records of reads with one certain prediction and not first in it are known
    // to be queued, so one such pair is enough for a record that is not first, and two for the others.
    function void gone_after(longint seq_taken, longint now);
      foreach (open[crossing]) begin
        for (int index = 0; index < open[crossing].size(); index++) begin
          spf_expected entry;
          entry = open[crossing][index];
          for (int position = 0; position < entry.formed; position++) begin
            if (entry.gone[position] >= 0 || entry.seq[position] >= seq_taken)
              continue;
            entry.evidence[position]++;
            if (entry.evidence[position] >= (position > 0 && !entry.optional && !entry.flexible ? 1 : 2))
              leave(entry, position, now);
          end
        end
      end
    endfunction

    // A missing pair was dropped as stale only if its record reached the stale cycle before it was
    // known to have left, and by a full queue only if enough records were in flight when it formed. A
    // certain pair that neither rule can have dropped is a loss of its own.
    function void account(spf_expected entry, longint now);
      int lost;
      lost = entry.flexible ? entry.missing() : entry.read.pairs.size() - entry.received;
      if (entry.flexible && !entry.optional) begin
        if (entry.best() == entry.original)
          span_old++;
        else
          span_new++;
      end
      if (entry.optional)
        missing_high += lost;
      else begin
        missing_low += lost;
        missing_high += lost;
      end
      for (int position = 0; position < entry.records(); position++) begin
        bit stale;
        bit full;
        longint left;
        if (entry.got[position] || (!entry.flexible && position >= entry.read.pairs.size()))
          continue;
        leave(entry, position, now);
        left = entry.gone[position];
        stale = position < entry.formed && entry.stale_from <= left;
        full = position < entry.formed && entry.inflight[position] >= QUEUE_DEPTH;
        if (!entry.optional && !entry.flexible && !stale && !full)
          problems.push_back($sformatf("pair %0d (%012h) of crossing %0d (cycle 0 at %0d) is missing, but it was neither stale nor behind a full queue (%0d records in flight when it formed, gone by cycle %0d)",
                                       position, entry.read.pairs[position], entry.read.crossing, entry.read.cycle0,
                                       entry.inflight[position], left));
        // The record of an uncertain read may never have formed, and one that did can only have been
        // dropped by a rule that admits it
        if (entry.optional && !entry.flexible) begin
          stale_high += stale;
          queue_high += full;
        end
        else if (entry.flexible || stale == full) begin
          stale_high += stale || !full;
          queue_high += full || !stale;
        end
        else if (stale) begin
          stale_low++;
          stale_high++;
        end
        else begin
          queue_low++;
          queue_high++;
        end
      end
      entry.closed = 1'b1;
    endfunction

    // Closes reads older than any pair may be, counting their missing pairs as dropped
    function void close_old(longint now);
      if (allow_old)
        return;
      foreach (open[crossing]) begin
        while (open[crossing].size() > 0 && now - open[crossing][0].read.cycle0 > MAX_PAIR_AGE) begin
          account(open[crossing][0], now);
          void'(open[crossing].pop_front());
        end
      end
    endfunction

    function void close_all(longint now);
      foreach (open[crossing]) begin
        while (open[crossing].size() > 0) begin
          account(open[crossing][0], now);
          void'(open[crossing].pop_front());
        end
      end
    endfunction

    // Core reset: records in flight are lost with the counters that would have counted them
    function void cancel_all();
      foreach (open[crossing])
        open[crossing].delete();
      restart_drop_count();
      backlog = 0;
      forming.delete();
      formed_total = 0;
      gone_times.delete();
      gone_settled = 0;
    endfunction

    function void restart_drop_count();
      missing_low = 0;
      missing_high = 0;
      queue_low = 0;
      queue_high = 0;
      stale_low = 0;
      stale_high = 0;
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
          if (entry.optional || entry.flexible || entry.overdue || entry.first_seen >= 0 || last_stall >= entry.read.cycle0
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
          if (entry.optional || entry.flexible || last_stall >= entry.read.cycle0 || now - entry.read.cycle0 < 23)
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
      form_records(now);
      for (int index = 0; index < open[crossing].size(); index++) begin
        spf_expected entry;
        string       step_problem;
        int          position;
        entry = open[crossing][index];
        step_problem = "";
        if (entry.read.cycle0 >= appear)
          continue;
        position = entry.find(word);
        if (position < 0)
          continue;
        // A record reaches the port three cycles after it is formed at the earliest
        if (position >= entry.formed && !entry.optional)
          return $sformatf("bench: pair %0d of crossing %0d (cycle 0 at %0d) taken before the cycle in which its record is counted as formed",
                           position, crossing, entry.read.cycle0);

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

        // The pairs passed over have left, and so has this one
        for (int skipped = entry.next; skipped < position; skipped++)
          leave(entry, skipped, now);
        leave(entry, position, now);
        entry.got[position] = 1'b1;
        entry.taken.push_back(word);
        if (position > 0 && !entry.optional && !entry.flexible && position < entry.formed)
          gone_after(entry.seq[position], now);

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
        // A read with two predictions stays open, since the other may still have pairs to come
        if (!entry.flexible && entry.next == entry.read.pairs.size()) begin
          account(entry, now);
          open[crossing].delete(index);
        end
        return step_problem;
      end

      // FIRST RECORD AND SCAN ORDER
      // The pairs of a crossing leave in scan order, less any dropped, so a pair that comes after a
      // later pick of its crossing was passed over. The first pick is the crossing's first record, which
      // takes the priority slot ahead of its other records, so it can never come after one of them.
      for (int index = 0; index < open[crossing].size(); index++) begin
        int position;
        if (open[crossing][index].read.cycle0 >= appear)
          continue;
        position = open[crossing][index].passed(word);
        if (position == 0)
          return $sformatf("first pair %012h of crossing %0d (cycle 0 at %0d) left after pair %0d of its crossing: the first record did not go ahead of the later ones",
                           word, crossing, open[crossing][index].read.cycle0, open[crossing][index].next - 1);
        if (position > 0)
          return $sformatf("pair %0d (%012h) of crossing %0d (cycle 0 at %0d) left after pair %0d: out of scan order",
                           position, word, crossing, open[crossing][index].read.cycle0, open[crossing][index].next - 1);
      end
      return $sformatf("pair %012h (crossing %0d, inner %0d.%0d, outer %0d.%0d) is no predicted pair, or out of order",
                       word, crossing, word[8:7], word[10:9], word[12:11], word[14:13]);
    endfunction
  endclass

endpackage
