// Reference model of the stub-pair filter as seen at its ports and registers.
package spf_model_pkg;

  // REGISTER MAP
  localparam bit [7:0] ADDR_ID            = 8'h00;
  localparam bit [7:0] ADDR_CONTROL       = 8'h04;
  localparam bit [7:0] ADDR_STATUS        = 8'h08;
  localparam bit [7:0] ADDR_NEIGHBORS     = 8'h0C;
  localparam bit [7:0] ADDR_PROJECTION    = 8'h10;
  localparam bit [7:0] ADDR_WINDOW        = 8'h14;
  localparam bit [7:0] ADDR_ORIGIN_01     = 8'h18;
  localparam bit [7:0] ADDR_ORIGIN_23     = 8'h1C;
  localparam bit [7:0] ADDR_PT_SCALE      = 8'h20;
  localparam bit [7:0] ADDR_PHI_PITCH     = 8'h24;
  localparam bit [7:0] ADDR_PHI_ORIGIN_01 = 8'h28;
  localparam bit [7:0] ADDR_PHI_ORIGIN_23 = 8'h2C;
  localparam bit [7:0] ADDR_LATE          = 8'h40;
  localparam bit [7:0] ADDR_EXCESS        = 8'h44;
  localparam bit [7:0] ADDR_TRUNCATED     = 8'h48;
  localparam bit [7:0] ADDR_QUEUE_DROP    = 8'h4C;
  localparam bit [7:0] ADDR_STALE_DROP    = 8'h50;
  localparam bit [7:0] ADDR_MISALIGN      = 8'h54;
  localparam bit [7:0] ADDR_UNSERVED      = 8'h58;

  localparam bit [31:0] ID_VALUE        = 32'h5350_4600;
  localparam bit [31:0] CONTROL_RESET   = 32'h0000_4000;
  localparam bit [31:0] NEIGHBORS_RESET = 32'h0000_CE73;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int NUM_COUNTERS = 7;
  localparam int LATE         = 0;
  localparam int EXCESS       = 1;
  localparam int TRUNCATED    = 2;
  localparam int QUEUE_DROP   = 3;
  localparam int STALE_DROP   = 4;
  localparam int MISALIGN     = 5;
  localparam int UNSERVED     = 6;

  localparam int NUM_ROWS      = 12;
  localparam int ROW_SLOTS     = NUM_ROWS / 4;   // inner slots that have a row
  localparam int RING_DEPTH    = 128;
  localparam int SLOTS         = 4;
  localparam int READ_LEAD     = 2;    // cycle 0 of a read follows the first cycle of its crossing by two cycles

  typedef enum int {
    KIND_NONE,
    KIND_ID,
    KIND_STATUS,
    KIND_CONTROL,
    KIND_CONSTANT,
    KIND_COUNTER
  } register_kind_e;

  // STUB WORD
  function automatic int stub_position(bit [15:0] stub);
    return int'(stub[15:5]);
  endfunction

  function automatic int stub_bend(bit [15:0] stub);
    return int'($signed(stub[4:1]));
  endfunction

  function automatic bit stub_half(bit [15:0] stub);
    return stub[0];
  endfunction

  function automatic bit [15:0] make_stub(int position, int bend, bit half);
    bit [10:0] position_bits;
    bit [3:0]  bend_bits;
    position_bits = position[10:0];
    bend_bits = bend[3:0];
    return {position_bits, bend_bits, half};
  endfunction

  function automatic int crossing_age(int now, int bx);
    return (now - bx + 2 * RING_DEPTH) % RING_DEPTH;
  endfunction

  // CRUDE PT
  function automatic int leading_one(int value);
    int position;
    position = 0;
    while ((value >> (position + 1)) != 0)
      position++;
    return position;
  endfunction

  function automatic int pt_magnitude(int delta, int pt_scale);
    int a;
    int e;
    int f;
    int r;
    longint product;
    a = delta < 0 ? -delta : delta;
    if (a == 0)
      return 255;
    e = leading_one(a);
    if (e >= 6)
      f = (a >> (e - 6)) % 64;
    else
      f = (a << (6 - e)) % 64;
    r = f < 32 ? 128 - f - (f >> 1) : 96 - (f >> 1);
    product = (longint'(pt_scale) * r) >>> (e + 7);
    return product > 255 ? 255 : int'(product);
  endfunction

  function automatic int crude_pt(int delta, int pt_scale);
    int magnitude;
    magnitude = pt_magnitude(delta, pt_scale);
    return delta < 0 ? -magnitude : magnitude;
  endfunction

  function automatic int phi_value(int position, int phi_origin, int phi_pitch);
    return (phi_origin + ((position * phi_pitch) >> 8)) % 4096;
  endfunction

  // REGISTER FILE
  class spf_registers;
    bit [31:0]      value[64];
    bit [31:0]      field_mask[64];
    bit [31:0]      known[64];      // bits written since the model started
    register_kind_e kind[64];

    function new();
      foreach (kind[index]) begin
        kind[index] = KIND_NONE;
        value[index] = '0;
        field_mask[index] = '0;
        known[index] = '0;
      end
      define_register(ADDR_ID,            KIND_ID,       32'hFFFF_FFFF);
      define_register(ADDR_CONTROL,       KIND_CONTROL,  32'h0000_7F03);
      define_register(ADDR_STATUS,        KIND_STATUS,   32'h0000_0003);
      define_register(ADDR_NEIGHBORS,     KIND_CONSTANT, 32'h0000_FFFF);
      define_register(ADDR_PROJECTION,    KIND_CONSTANT, 32'h0000_00FF);
      define_register(ADDR_WINDOW,        KIND_CONSTANT, 32'h0000_07FF);
      define_register(ADDR_ORIGIN_01,     KIND_CONSTANT, 32'h1FFF_1FFF);
      define_register(ADDR_ORIGIN_23,     KIND_CONSTANT, 32'h1FFF_1FFF);
      define_register(ADDR_PT_SCALE,      KIND_CONSTANT, 32'h0000_FFFF);
      define_register(ADDR_PHI_PITCH,     KIND_CONSTANT, 32'h0000_00FF);
      define_register(ADDR_PHI_ORIGIN_01, KIND_CONSTANT, 32'h0FFF_0FFF);
      define_register(ADDR_PHI_ORIGIN_23, KIND_CONSTANT, 32'h0FFF_0FFF);
      for (int counter = 0; counter < NUM_COUNTERS; counter++)
        define_register(ADDR_LATE + 8'(4 * counter), KIND_COUNTER, 32'h0000_FFFF);
      value[ADDR_ID >> 2] = ID_VALUE;
      known[ADDR_ID >> 2] = '1;
      axi_reset();
    endfunction

    function void define_register(bit [7:0] address, register_kind_e register_kind, bit [31:0] mask);
      kind[address >> 2] = register_kind;
      field_mask[address >> 2] = mask;
    endfunction

    // CONTROL and NEIGHBORS return to their reset values, the constants keep theirs
    function void axi_reset();
      value[ADDR_CONTROL >> 2] = CONTROL_RESET;
      known[ADDR_CONTROL >> 2] = '1;
      value[ADDR_NEIGHBORS >> 2] = NEIGHBORS_RESET;
      known[ADDR_NEIGHBORS >> 2] = '1;
    endfunction

    function bit [31:0] get(bit [7:0] address);
      return value[address >> 2];
    endfunction

    function bit enable();
      return value[ADDR_CONTROL >> 2][0];
    endfunction

    function bit half_match();
      return value[ADDR_CONTROL >> 2][1];
    endfunction

    function int ring_offset();
      return int'(value[ADDR_CONTROL >> 2][14:8]);
    endfunction

    function bit neighbor(int inner_quarter, int outer_quarter);
      return value[ADDR_NEIGHBORS >> 2][4 * inner_quarter + outer_quarter];
    endfunction

    function int origin(int quarter);
      bit [31:0] word;
      word = quarter < 2 ? value[ADDR_ORIGIN_01 >> 2] : value[ADDR_ORIGIN_23 >> 2];
      return quarter % 2 == 0 ? int'(word[12:0]) : int'(word[28:16]);
    endfunction

    function int phi_origin(int quarter);
      bit [31:0] word;
      word = quarter < 2 ? value[ADDR_PHI_ORIGIN_01 >> 2] : value[ADDR_PHI_ORIGIN_23 >> 2];
      return quarter % 2 == 0 ? int'(word[11:0]) : int'(word[27:16]);
    endfunction

    function int pt_scale();
      return int'(value[ADDR_PT_SCALE >> 2][15:0]);
    endfunction

    function int phi_pitch();
      return int'(value[ADDR_PHI_PITCH >> 2][7:0]);
    endfunction

    function int projection(int position, int bend);
      bit [31:0] word;
      int        result;
      word = value[ADDR_PROJECTION >> 2];
      result = position;
      if (word[3])
        result += bend * (1 << word[2:0]);
      if (word[7])
        result += bend * (1 << word[6:4]);
      return result;
    endfunction

    function int half_width(int bend);
      bit [31:0] word;
      int        magnitude;
      word = value[ADDR_WINDOW >> 2];
      magnitude = bend < 0 ? -bend : bend;
      return int'(word[7:0]) + magnitude * (1 << word[10:8]);
    endfunction

    // Response and effect of a write taken at one edge
    function bit [1:0] write(input bit [7:0] address, input bit [31:0] data, input bit [3:0] strobe,
                             input bit core_in_reset, output bit enable_set, output int cleared_counter);
      int        index;
      bit [31:0] byte_mask;
      bit [31:0] merged;
      index = address >> 2;
      enable_set = 1'b0;
      cleared_counter = -1;
      for (int lane = 0; lane < 4; lane++)
        byte_mask[8 * lane +: 8] = {8{strobe[lane]}};
      merged = ((value[index] & ~byte_mask) | (data & byte_mask)) & field_mask[index];
      case (kind[index])
        KIND_NONE, KIND_ID, KIND_STATUS:
          return RESP_SLVERR;
        KIND_COUNTER: begin
          if (core_in_reset)
            return RESP_SLVERR;
          if (strobe != 4'b0000)
            cleared_counter = index - (ADDR_LATE >> 2);
          return RESP_OKAY;
        end
        KIND_CONTROL: begin
          if (merged[14:8] < 7'(spf_pkg::OFFSET_MIN) || merged[14:8] > 7'(spf_pkg::OFFSET_MAX))
            return RESP_SLVERR;
          if (value[index][0] && merged[14:8] != value[index][14:8])
            return RESP_SLVERR;
          enable_set = !value[index][0] && merged[0];
          value[index] = merged;
          return RESP_OKAY;
        end
        default: begin
          value[index] = merged;
          known[index] |= byte_mask;
          return RESP_OKAY;
        end
      endcase
    endfunction

    // Response of a read; data_mask marks the bits that the model predicts
    function bit [1:0] read(input bit [7:0] address, input bit core_in_reset,
                            output bit [31:0] data, output bit [31:0] data_mask);
      int index;
      index = address >> 2;
      data = '0;
      data_mask = '1;
      case (kind[index])
        KIND_NONE:
          return RESP_SLVERR;
        KIND_STATUS: begin
          data_mask = ~field_mask[index];
          return RESP_OKAY;
        end
        KIND_COUNTER: begin
          if (core_in_reset)
            return RESP_SLVERR;
          data_mask = ~field_mask[index];
          return RESP_OKAY;
        end
        default: begin
          data = value[index];
          data_mask = known[index] | ~field_mask[index];
          return RESP_OKAY;
        end
      endcase
    endfunction
  endclass

  // COUNTERS
  // Each counter is predicted as a range, since events near an uncertain edge may or may not count.
  class spf_counters;
    int low[NUM_COUNTERS];
    int high[NUM_COUNTERS];

    function new();
      clear_all();
    endfunction

    function void clear_all();
      foreach (low[index]) begin
        low[index] = 0;
        high[index] = 0;
      end
    endfunction

    function void clear(int index);
      low[index] = 0;
      high[index] = 0;
    endfunction

    function void add(int index, int count);
      low[index] += count;
      high[index] += count;
    endfunction

    function void add_uncertain(int index, int count);
      high[index] += count;
    endfunction

    function bit holds(int index, int observed);
      return observed >= low[index] % 65536 && observed <= high[index] % 65536;
    endfunction
  endclass

  // STUBS OF ONE CROSSING
  class spf_crossing_stubs;
    bit [15:0] inner[4][SLOTS];
    int        inner_count[4];
    bit [15:0] outer[4][SLOTS];
    int        outer_count[4];

    function new();
      foreach (inner_count[quarter]) begin
        inner_count[quarter] = 0;
        outer_count[quarter] = 0;
      end
    endfunction
  endclass

  // RING
  class spf_ring;
    bit [15:0] slot[8][RING_DEPTH][SLOTS];
    int        count[8][RING_DEPTH];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (count[lane, crossing])
        count[lane][crossing] = 0;
    endfunction

    // Slot taken, or -1 when the crossing is full on this lane
    function int store(int lane, int crossing, bit [15:0] stub);
      int taken;
      if (count[lane][crossing] == SLOTS)
        return -1;
      taken = count[lane][crossing];
      slot[lane][crossing][taken] = stub;
      count[lane][crossing] = taken + 1;
      return taken;
    endfunction

    function spf_crossing_stubs take(int crossing);
      spf_crossing_stubs stubs;
      stubs = new();
      for (int quarter = 0; quarter < 4; quarter++) begin
        stubs.inner_count[quarter] = count[quarter][crossing];
        stubs.outer_count[quarter] = count[quarter + 4][crossing];
        for (int index = 0; index < SLOTS; index++) begin
          stubs.inner[quarter][index] = slot[quarter][crossing][index];
          stubs.outer[quarter][index] = slot[quarter + 4][crossing][index];
        end
        count[quarter][crossing] = 0;
        count[quarter + 4][crossing] = 0;
      end
      return stubs;
    endfunction

    function int stored();
      int total;
      total = 0;
      foreach (count[lane, crossing])
        total += count[lane][crossing];
      return total;
    endfunction
  endclass

  // READ OF ONE CROSSING
  class spf_read;
    int        crossing;
    longint    cycle0;
    bit [47:0] pairs[$];
    int        truncated;
    int        unserved;
    int        match_count;
    int        word1_first;     // first pair comes from word 1
    spf_crossing_stubs stubs;   // the stubs read, so that the read can be predicted again

    function new(int crossing_number, longint first_cycle);
      crossing = crossing_number;
      cycle0 = first_cycle;
      truncated = 0;
      unserved = 0;
      match_count = 0;
      word1_first = 0;
    endfunction
  endclass

  // PAIRING
  function automatic bit flag(spf_registers registers, bit [15:0] inner, int inner_quarter,
                              bit [15:0] outer, int outer_quarter);
    int x;
    int d;
    int y;
    int projected;
    int width;
    int shift;
    x = stub_position(inner);
    d = stub_bend(inner);
    y = stub_position(outer);
    if (!registers.neighbor(inner_quarter, outer_quarter))
      return 1'b0;
    projected = registers.projection(x, d);
    width = registers.half_width(d);
    shift = registers.origin(inner_quarter) - registers.origin(outer_quarter);
    if (y < projected - width + shift || y > projected + width + shift)
      return 1'b0;
    if (registers.half_match() && stub_half(inner) != stub_half(outer))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit [47:0] pair_word(spf_registers registers, int crossing, int inner_quarter, int inner_slot,
                                          int outer_quarter, int outer_slot, bit [15:0] inner, bit [15:0] outer);
    int       x;
    int       y;
    int       delta;
    bit [8:0] pt_bits;
    bit [11:0] phi_bits;
    x = stub_position(inner);
    y = stub_position(outer);
    delta = (y + registers.origin(outer_quarter)) - (x + registers.origin(inner_quarter));
    pt_bits = 9'(crude_pt(delta, registers.pt_scale()));
    phi_bits = 12'(phi_value(x, registers.phi_origin(inner_quarter), registers.phi_pitch()));
    return spf_pkg::pack_pair(7'(crossing), 2'(inner_quarter), 2'(inner_slot), 2'(outer_quarter), 2'(outer_slot),
                              11'(x), phi_bits, pt_bits, 1'b0);
  endfunction

  // The selector's picks for one crossing, in output order
  function automatic void select_pairs(spf_registers registers, spf_crossing_stubs stubs, spf_read read);
    int crossing;
    int first_flag;
    int picks;
    crossing = read.crossing;
    read.truncated = 0;
    read.unserved = 0;
    read.match_count = 0;
    for (int quarter = 0; quarter < 4; quarter++)
      if (stubs.inner_count[quarter] > ROW_SLOTS)
        read.unserved += stubs.inner_count[quarter] - ROW_SLOTS;
    first_flag = 8 * (crossing % NUM_ROWS);
    for (int word = 0; word < 2; word++) begin
      picks = 0;
      for (int step = 0; step < 8 * NUM_ROWS; step++) begin
        int f;
        int row;
        int lane;
        int inner_quarter;
        int inner_slot;
        int outer_quarter;
        int outer_slot;
        f = (first_flag + step) % (8 * NUM_ROWS);
        row = f / 8;
        lane = f % 8;
        inner_quarter = row % 4;
        inner_slot = row / 4;
        outer_quarter = lane / 2;
        outer_slot = 2 * word + lane % 2;
        if (inner_slot >= stubs.inner_count[inner_quarter] || outer_slot >= stubs.outer_count[outer_quarter])
          continue;
        if (!flag(registers, stubs.inner[inner_quarter][inner_slot], inner_quarter,
                  stubs.outer[outer_quarter][outer_slot], outer_quarter))
          continue;
        read.match_count++;
        if (picks < 2) begin
          read.pairs.push_back(pair_word(registers, crossing, inner_quarter, inner_slot, outer_quarter, outer_slot,
                                    stubs.inner[inner_quarter][inner_slot], stubs.outer[outer_quarter][outer_slot]));
          picks++;
        end
        else
          read.truncated++;
      end
    end
  endfunction

  // PORT-LEVEL MODEL
  // One call of cycle() per port cycle in which the core is out of reset. Cycle t carries the
  // inputs that are sampled at the clock edge ending it.
  class spf_model;
    spf_registers registers;
    spf_ring      ring;
    spf_counters  counters;
    bit           aligned;
    longint       zero_cycle;
    spf_read      interrupted;   // read of the old alignment that a misaligned bx_zero catches at its start

    function new();
      registers = new();
      ring = new();
      counters = new();
      aligned = 1'b0;
      zero_cycle = 0;
      interrupted = null;
    endfunction

    function void core_reset();
      ring.clear();
      counters.clear_all();
      aligned = 1'b0;
    endfunction

    function void axi_reset();
      registers.axi_reset();
    endfunction

    // Crossing number and phase of cycle t under the present alignment
    function int crossing_of(longint t);
      return int'(((t - zero_cycle) / 2) % RING_DEPTH);
    endfunction

    function int phase_of(longint t);
      return int'((t - zero_cycle) % 2);
    endfunction

    // Stores one stub, or counts it as late or excess
    function void present_stub(longint t, int lane, bit [15:0] stub, int bx);
      if (!aligned || !registers.enable())
        return;
      if (crossing_age(crossing_of(t), bx) > registers.ring_offset() - 2)
        counters.add(LATE, 1);
      else if (ring.store(lane, bx, stub) < 0)
        counters.add(EXCESS, 1);
    endfunction

    // Returns the read whose cycle 0 is t + 2, or null
    function spf_read cycle(input longint t, input bit bx_zero, input bit [7:0] valid, input bit [127:0] data,
                            input bit [55:0] bx, output bit misaligned);
      spf_read           read;
      spf_crossing_stubs stubs;
      int                now;
      int                crossing;

      // ALIGNMENT
      // A read of the old alignment whose cycle 0 falls up to 3 cycles after the pulse has started,
      // so it is returned in interrupted and may give some of its pairs and counts or none.
      misaligned = 1'b0;
      interrupted = null;
      if (bx_zero) begin
        if (!aligned) begin
          aligned = 1'b1;
          zero_cycle = t;
        end
        else if ((t - zero_cycle) % (2 * RING_DEPTH) != 0) begin
          misaligned = 1'b1;
          if (registers.enable()) begin
            longint start;
            start = phase_of(t) == 0 ? t : t + 1;
            crossing = (crossing_of(start) - registers.ring_offset() + RING_DEPTH) % RING_DEPTH;
            interrupted = new(crossing, start + READ_LEAD);
            interrupted.stubs = ring.take(crossing);
            select_pairs(registers, interrupted.stubs, interrupted);
            counters.add(TRUNCATED, interrupted.truncated);
            counters.add(UNSERVED, interrupted.unserved);
          end
          zero_cycle = t;
          ring.clear();
          counters.add(MISALIGN, 1);
        end
      end

      // STUBS
      for (int lane = 0; lane < 8; lane++)
        if (valid[lane])
          present_stub(t, lane, data[16 * lane +: 16], int'(bx[7 * lane +: 7]));

      // READ
      if (!aligned || !registers.enable() || phase_of(t) != 0)
        return null;
      now = crossing_of(t);
      crossing = (now - registers.ring_offset() + RING_DEPTH) % RING_DEPTH;
      stubs = ring.take(crossing);
      read = new(crossing, t + READ_LEAD);
      read.stubs = stubs;
      select_pairs(registers, stubs, read);
      counters.add(TRUNCATED, read.truncated);
      counters.add(UNSERVED, read.unserved);
      if (read.pairs.size() > 0)
        read.word1_first = read.pairs[0][14];
      return read;
    endfunction
  endclass

  // SELF-CHECK ON HAND-WORKED VALUES
  function automatic int self_check();
    int errors;
    spf_registers registers;
    spf_ring ring;
    spf_crossing_stubs stubs;
    spf_read read;
    bit enable_set;
    int cleared;
    bit [31:0] data;
    bit [31:0] mask;
    errors = 0;

    // PT RECIPROCAL
    // delta 100: e 6, f 36, r 78, 1000 * 78 >> 13 = 9
    if (crude_pt(100, 1000) != 9) errors++;
    // delta -5: e 2, f 16, r 104, 1000 * 104 >> 9 = 203
    if (crude_pt(-5, 1000) != -203) errors++;
    // delta 0 and delta 1 saturate
    if (crude_pt(0, 1000) != 255) errors++;
    if (crude_pt(1, 1000) != 255) errors++;
    // delta 10000: e 13, f 14, r 107, 65535 * 107 >> 20 = 6
    if (crude_pt(10000, 65535) != 6) errors++;
    // delta -96: e 6, f 32, r 80, 4096 * 80 >> 13 = 40
    if (crude_pt(-96, 4096) != -40) errors++;
    // delta 127: e 6, f 63, r 65, 4096 * 65 >> 13 = 32
    if (crude_pt(127, 4096) != 32) errors++;
    // delta 3: e 1, f 32, r 80, 300 * 80 >> 8 = 93
    if (crude_pt(3, 300) != 93) errors++;
    // delta 2047: e 10, f 63, r 65, 60000 * 65 >> 17 = 29
    if (crude_pt(2047, 60000) != 29) errors++;
    if (crude_pt(-1, 0) != 0) errors++;

    // PHI
    // 100 + (1000 * 200 >> 8) = 100 + 781
    if (phi_value(1000, 100, 200) != 881) errors++;
    // (4000 + (2047 * 255 >> 8)) mod 4096 = (4000 + 2039) mod 4096
    if (phi_value(2047, 4000, 255) != 1943) errors++;

    // WINDOW
    registers = new();
    void'(registers.write(ADDR_PROJECTION, 32'h0000_00A2, 4'hF, 1'b0, enable_set, cleared));
    void'(registers.write(ADDR_WINDOW, 32'h0000_0110, 4'hF, 1'b0, enable_set, cleared));      // base 16, shift 1
    void'(registers.write(ADDR_ORIGIN_01, 32'h0800_0000, 4'hF, 1'b0, enable_set, cleared));   // 0 and 2048
    void'(registers.write(ADDR_ORIGIN_23, 32'h1800_1000, 4'hF, 1'b0, enable_set, cleared));
    // PROJECTION 0xA2 has SHIFT_A 2 off and SHIFT_B 2 on, so proj = x + 4d
    if (registers.projection(500, -3) != 488) errors++;
    if (registers.half_width(-3) != 22) errors++;
    // inner q0 x 500 d -3: window [466, 510] in its own frame
    if (!flag(registers, make_stub(500, -3, 0), 0, make_stub(466, 0, 1), 0)) errors++;
    if (!flag(registers, make_stub(500, -3, 0), 0, make_stub(510, 0, 1), 0)) errors++;
    if (flag(registers, make_stub(500, -3, 0), 0, make_stub(511, 0, 1), 0)) errors++;
    if (flag(registers, make_stub(500, -3, 0), 0, make_stub(465, 0, 1), 0)) errors++;
    // inner q1 x 10 d 0: window [-6, 26] + 2048 in quarter 0's frame
    if (!flag(registers, make_stub(10, 0, 0), 1, make_stub(2047, 0, 0), 0)) errors++;
    // quarter 3 is no neighbor of quarter 0 by default
    if (flag(registers, make_stub(10, 0, 0), 0, make_stub(10, 0, 0), 3)) errors++;

    // REGISTERS
    if (registers.write(ADDR_CONTROL, 32'h0000_0101, 4'hF, 1'b0, enable_set, cleared) != RESP_SLVERR) errors++;
    if (registers.write(ADDR_CONTROL, 32'h0000_7F01, 4'hF, 1'b0, enable_set, cleared) != RESP_SLVERR) errors++;
    if (registers.write(ADDR_CONTROL, 32'h0000_0001, 4'h1, 1'b0, enable_set, cleared) != RESP_OKAY || !enable_set) errors++;
    if (registers.write(ADDR_CONTROL, 32'h0000_0A01, 4'hF, 1'b0, enable_set, cleared) != RESP_SLVERR) errors++;
    if (registers.ring_offset() != 64 || !registers.enable()) errors++;
    if (registers.write(ADDR_ID, 32'h0, 4'h0, 1'b0, enable_set, cleared) != RESP_SLVERR) errors++;
    if (registers.write(ADDR_LATE, 32'h0, 4'h0, 1'b0, enable_set, cleared) != RESP_OKAY || cleared != -1) errors++;
    if (registers.write(ADDR_LATE, 32'h0, 4'h2, 1'b1, enable_set, cleared) != RESP_SLVERR) errors++;
    if (registers.read(8'h30, 1'b0, data, mask) != RESP_SLVERR || data != 0) errors++;
    if (registers.read(ADDR_NEIGHBORS, 1'b0, data, mask) != RESP_OKAY || data != NEIGHBORS_RESET) errors++;

    // SELECTOR
    // Three inner stubs of quarter 0 match one outer stub of word 0. Crossing 1 starts the scan at
    // flag 8, so rows 4 and 8 are picked and row 0 is truncated.
    registers = new();
    void'(registers.write(ADDR_PROJECTION, 32'h0, 4'hF, 1'b0, enable_set, cleared));
    void'(registers.write(ADDR_WINDOW, 32'h0000_0008, 4'hF, 1'b0, enable_set, cleared));
    void'(registers.write(ADDR_ORIGIN_01, 32'h0800_0000, 4'hF, 1'b0, enable_set, cleared));
    void'(registers.write(ADDR_ORIGIN_23, 32'h1800_1000, 4'hF, 1'b0, enable_set, cleared));
    void'(registers.write(ADDR_PT_SCALE, 32'h0000_1000, 4'hF, 1'b0, enable_set, cleared));
    void'(registers.write(ADDR_PHI_PITCH, 32'h0000_0000, 4'hF, 1'b0, enable_set, cleared));
    void'(registers.write(ADDR_PHI_ORIGIN_01, 32'h0000_0005, 4'hF, 1'b0, enable_set, cleared));
    ring = new();
    void'(ring.store(0, 1, make_stub(100, 0, 0)));
    void'(ring.store(0, 1, make_stub(104, 0, 0)));
    void'(ring.store(0, 1, make_stub(102, 0, 0)));
    void'(ring.store(4, 1, make_stub(102, 0, 0)));
    void'(ring.store(4, 1, make_stub(300, 0, 0)));
    void'(ring.store(5, 1, make_stub(2047, 0, 0)));
    stubs = ring.take(1);
    if (ring.stored() != 0) errors++;
    read = new(1, 0);
    select_pairs(registers, stubs, read);
    if (read.pairs.size() != 2 || read.truncated != 1 || read.match_count != 3) errors++;
    else begin
      // delta 102 - 104 = -2: e 1, f 0, r 128, 4096 * 128 >> 8 = 2048, so -255
      if (read.pairs[0] != spf_pkg::pack_pair(7'd1, 2'd0, 2'd1, 2'd0, 2'd0, 11'd104, 12'd5, 9'h101, 1'b0)) errors++;
      if (read.pairs[1] != spf_pkg::pack_pair(7'd1, 2'd0, 2'd2, 2'd0, 2'd0, 11'd102, 12'd5, 9'd255, 1'b0)) errors++;
    end

    // Crossing 23 starts the scan at flag 88 (row 11), so it takes row 11 and wraps to row 3. Row 7 is
    // truncated, and the fourth stub of quarter 3 has no row.
    ring = new();
    for (int index = 0; index < 4; index++)
      void'(ring.store(3, 23, make_stub(500 + 2 * index, 0, 0)));
    void'(ring.store(7, 23, make_stub(503, 0, 0)));
    stubs = ring.take(23);
    read = new(23, 0);
    select_pairs(registers, stubs, read);
    if (read.pairs.size() != 2 || read.truncated != 1 || read.unserved != 1) errors++;
    else begin
      // delta -1 saturates to -255, delta 3 to 255
      if (read.pairs[0] != spf_pkg::pack_pair(7'd23, 2'd3, 2'd2, 2'd3, 2'd0, 11'd504, 12'd0, 9'h101, 1'b0)) errors++;
      if (read.pairs[1] != spf_pkg::pack_pair(7'd23, 2'd3, 2'd0, 2'd3, 2'd0, 11'd500, 12'd0, 9'd255, 1'b0)) errors++;
    end
    return errors;
  endfunction

endpackage
