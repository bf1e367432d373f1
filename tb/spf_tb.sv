// Self-checking top-level testbench of the stub-pair filter.
module spf_tb;
  import spf_model_pkg::*;
  import spf_tb_pkg::*;

  localparam longint NEVER       = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     MAX_ERRORS  = 10;
  localparam int     STALL_LIMIT = 16;
  localparam int     SPAN        = 8;    // cycles before a pairing write reaches the core in which reads may mix

  localparam int READY_HIGH      = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_PATTERN   = 3;

  localparam int TRAFFIC_OFF     = 0;
  localparam int TRAFFIC_RANDOM  = 1;
  localparam int TRAFFIC_BACKLOG = 2;
  localparam int TRAFFIC_PAIRS   = 3;

  // CLOCKS
  real  period_ns;
  logic clk;
  logic axi_clk;

  // DUT PORTS
  logic          rst_n;
  logic          axi_rst_n;
  logic          bx_zero;
  logic [7:0]    stub_valid;
  logic [127:0]  stub_data;
  logic [55:0]   stub_bx;
  logic          pair_valid;
  logic          pair_ready;
  logic [47:0]   pair_data;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [7:0]    s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [7:0]    s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  stub_pair_filter dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .bx_zero       (bx_zero),
    .stub_valid    (stub_valid),
    .stub_data     (stub_data),
    .stub_bx       (stub_bx),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_data     (pair_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  string         test_name;
  bit            trace;          // +trace prints every read and transfer
  int            seed;
  int            errors;
  longint        cycle;
  longint        cycle_limit;
  spf_model      model;
  spf_scoreboard board;
  spf_random     random;

  // RESETS
  // Edges are numbered from the first rising edge of clk, and cycle t lies between edges t and t + 1.
  // axi_clk rises on the odd edges.
  bit            rst_n_request;
  bit            axi_rst_n_request;
  longint        core_enter;
  longint        core_leave;
  longint        axi_enter;
  longint        axi_leave;
  bit            axi_direct;          // the register-side pin last changed with test_mode high

  // STUB LANES
  spf_lane_item  lane_queue[8][$];
  longint        hold_until;
  longint        bx_zero_cycles[$];
  int            stubs_driven;
  int            drop_checks;         // checks of the two drop counters, and those with one value each
  int            drop_checks_exact;

  // TRAFFIC
  int            traffic;
  int            traffic_crossings;
  longint        traffic_first;
  int            inner_weight[5];
  int            outer_weight[5];
  int            match_percent;
  int            late_percent;
  int            excess_percent;
  bit            light_traffic;

  // PAIR OUTPUT
  int            ready_mode;
  int            ready_percent;
  int            ready_period;      // READY_PATTERN: high in the first ready_high cycles of each period
  int            ready_high;
  bit            lossless;          // no pair may be dropped, so one that waits must reach the port
  longint        stall_from;
  longint        stall_to;
  int            low_run;
  int            low_run_max;
  bit            previous_valid;
  bit            previous_ready;
  logic [47:0]   previous_data;
  longint        appear_cycle;
  longint        transfers;
  longint        window_from;
  longint        window_to;
  longint        window_transfers;
  bit            starvation_check;
  bit            keep_taken;        // pairs taken are kept in taken_words
  bit [47:0]     taken_words[$];

  // AXI MASTER
  spf_axi_op     write_queue[$];      // writes not yet made
  spf_axi_op     read_queue[$];       // reads not yet taken
  spf_axi_op     address_offer;       // write address on the port
  spf_axi_op     data_offer;          // write data on the port
  spf_axi_op     read_offer;          // read address on the port
  spf_axi_op     held_address;        // what the slave should hold
  spf_axi_op     held_data;
  spf_axi_op     write_waiting;
  spf_axi_op     read_waiting;
  int            bready_percent;
  int            rready_percent;
  int            axi_skew_percent;    // accesses offered with delays or late valids
  realtime       axi_edge_time;
  logic [31:0]   previous_rdata;
  logic [1:0]    previous_rresp;
  logic [1:0]    previous_bresp;
  bit            previous_rvalid_held;
  bit            previous_bvalid_held;
  longint        aligned_changed;

  // WRITES WHILE PAIRING RUNS
  spf_read       recent_reads[$];     // the last reads, which a write of a pairing register may still reach
  int            span_writes;         // writes of NEIGHBORS or HALF_MATCH while pairing runs
  int            span_inside;         // reads in a write's span whose pairs the write changes
  int            span_after;          // reads after the span, predicted again with the new value

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in test %s, run stopped", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (board.latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", board.latency_max);
      $display("worst first-pair latency: %s", board.latency_worst);
    end
    if (board.latency_after_stall_max >= 0)
      $display("FIGURE latency_after_stall_cycles %0d", board.latency_after_stall_max);
    $display("stubs %0d, pairs expected %0d, received %0d, first pairs %0d, latency measured %0d times, later pairs in step %0d, oldest pair %0d cycles",
             stubs_driven, board.pairs_expected, board.pairs_received, board.first_received, board.latency_count,
             board.step_count, board.age_max);
    $display("drop counters checked %0d times, %0d of them with one value each", drop_checks, drop_checks_exact);
    if (span_writes > 0)
      $display("pairing writes while pairing runs %0d, reads in their spans %0d (%0d gave the old value's pairs, %0d the new value's), reads after them predicted again %0d",
               span_writes, span_inside, board.span_old, board.span_new, span_after);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // CLOCK GENERATION
  // Both clocks change in one process, so their common edges fall in one time step.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        axi_clk = ~axi_clk;
    end
  end

  // REGISTER-SIDE OUTPUTS
  // They change only at axi_clk edges, so a ready that moves with a valid input is caught here.
  always @(posedge axi_clk)
    axi_edge_time = $realtime;

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid)
    if (bench_running && !test_mode && $realtime != axi_edge_time)
      fail($sformatf("an AXI ready or valid output moved between axi_clk edges (aw %b w %b ar %b b %b r %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));

  // Second watchdog, in case the bench stops ticking
  initial begin
    #(1.0e6 * 12.5);
    $display("BENCH FAIL: watchdog, simulation time ran out");
    $finish;
  end

  // CORE STATE
  // 0 out of reset, 1 in reset, 2 at the edge where it changes
  function automatic int core_state(longint edge_number);
    if (edge_number == core_enter || edge_number == core_leave)
      return 2;
    if (edge_number > core_enter && edge_number < core_leave)
      return 1;
    return 0;
  endfunction

  function automatic bit core_takes_inputs(longint t);
    if (t < core_enter - 1)
      return core_enter > 2;
    return t >= core_leave;
  endfunction

  // The slave raises its readies two axi_clk edges after it leaves reset
  function automatic bit axi_in_reset(longint start_edge);
    return start_edge >= axi_enter && start_edge < axi_leave + 2;
  endfunction

  // CROSSING ARITHMETIC
  function automatic longint crossing_start(longint absolute);
    return model.zero_cycle + 2 * absolute;
  endfunction

  function automatic longint absolute_now();
    return (cycle - model.zero_cycle) / 2;
  endfunction

  function automatic longint read_start(longint absolute);
    return crossing_start(absolute + model.registers.ring_offset()) + READ_LEAD;
  endfunction

  // Uncertain reads also make their truncation count uncertain
  function automatic void mark_uncertain(longint from_cycle, longint to_cycle);
    foreach (board.open[crossing])
      for (int index = 0; index < board.open[crossing].size(); index++)
        if (!board.open[crossing][index].optional && board.open[crossing][index].read.cycle0 >= from_cycle
            && board.open[crossing][index].read.cycle0 <= to_cycle)
        begin
          model.counters.low[TRUNCATED] -= board.open[crossing][index].read.truncated;
          model.counters.low[UNSERVED] -= board.open[crossing][index].read.unserved;
        end
    board.mark_optional(from_cycle, to_cycle);
  endfunction

  function automatic void add_read(spf_read read);
    if (trace && read.pairs.size() > 0)
      $display("cycle %0d: read of crossing %0d, cycle 0 at %0d, %0d pairs, first in word %0d, %0d truncated",
               cycle, read.crossing, read.cycle0, read.pairs.size(), read.word1_first, read.truncated);
    if (board.uncertain(read.cycle0)) begin
      model.counters.low[TRUNCATED] -= read.truncated;
      model.counters.low[UNSERVED] -= read.unserved;
    end
    board.add(read);
  endfunction

  // Losses that the scoreboard found while closing reads
  function automatic void report_losses();
    while (board.problems.size() > 0)
      fail(board.problems.pop_front());
  endfunction

  // PAIR OUTPUT CHECKS
  function automatic void check_pair_port();
    if (cycle == core_enter && core_enter > 2)
      board.cancel_all();
    if (cycle < 2)
      return;
    if (cycle >= core_enter && cycle < core_leave) begin
      if (pair_valid !== 1'b0)
        fail($sformatf("pair_valid is %b while the core is in reset", pair_valid));
      previous_valid = 1'b0;
      return;
    end
    if ($isunknown(pair_valid)) begin
      fail("pair_valid is unknown");
      return;
    end
    if (pair_valid && $isunknown(pair_data))
      fail($sformatf("pair_data %h has unknown bits while pair_valid is high", pair_data));
    if (previous_valid && !previous_ready) begin
      if (!pair_valid)
        fail($sformatf("pair_valid fell before pair %012h was taken", previous_data));
      else if (pair_data !== previous_data)
        fail($sformatf("pair_data changed from %012h to %012h while waiting for pair_ready", previous_data, pair_data));
    end
    if (pair_valid && !(previous_valid && !previous_ready))
      appear_cycle = cycle;
  endfunction

  function automatic bit choose_ready();
    bit ready;
    case (ready_mode)
      READY_RANDOM: begin
        ready = random.chance(ready_percent);
        if (!ready && low_run >= STALL_LIMIT)
          ready = 1'b1;
      end
      READY_ALTERNATE:
        ready = cycle % 2 == 0;
      READY_PATTERN:
        ready = cycle % ready_period < ready_high;
      default:
        ready = 1'b1;
    endcase
    if (cycle >= stall_from && cycle < stall_to)
      ready = 1'b0;
    return ready;
  endfunction

  function automatic void drive_pair_ready();
    bit    ready;
    string problem;
    ready = choose_ready();
    pair_ready = ready;
    if (ready) begin
      if (low_run > STALL_LIMIT)
        board.long_stall_end = cycle;
      low_run = 0;
    end
    else begin
      low_run++;
      if (low_run > low_run_max)
        low_run_max = low_run;
    end
    if (pair_valid !== 1'b1)
      board.output_clean = 1'b1;
    else if (!ready) begin
      board.output_clean = 1'b0;
      board.last_stall = cycle;
    end
    if (cycle >= 2 && !(cycle >= core_enter && cycle < core_leave) && pair_valid === 1'b1 && ready) begin
      transfers++;
      if (cycle >= window_from && cycle < window_to)
        window_transfers++;
      if (trace)
        $display("cycle %0d: pair %012h of crossing %0d, on the port since cycle %0d", cycle, pair_data, pair_data[6:0],
                 appear_cycle);
      if (keep_taken)
        taken_words.push_back(pair_data);
      problem = board.take(pair_data, appear_cycle, cycle);
      if (problem != "")
        fail(problem);
    end
    if (cycle >= 2 && core_takes_inputs(cycle)) begin
      problem = board.overdue(cycle);
      if (problem == "" && lossless && pair_valid === 1'b0)
        problem = board.stuck(cycle);
      if (problem != "")
        fail(problem);
    end
    previous_valid = pair_valid === 1'b1;
    previous_ready = ready;
    previous_data = pair_data;
    if (starvation_check && board.later_received > 0 && cycle - board.last_later_cycle > 64)
      fail($sformatf("no queued record has left for %0d cycles", cycle - board.last_later_cycle));
  endfunction

  // TRAFFIC PLANS
  function automatic int pick_count(input int weight[5]);
    int total;
    int draw;
    total = 0;
    foreach (weight[count])
      total += weight[count];
    draw = random.range(0, total - 1);
    foreach (weight[count]) begin
      if (draw < weight[count])
        return count;
      draw -= weight[count];
    end
    return 0;
  endfunction

  // A position of outer quarter o inside the window of an inner stub, or -1
  function automatic int matching_position(bit [15:0] inner, int inner_quarter, int outer_quarter);
    int x;
    int d;
    int center;
    int width;
    int low;
    int high;
    x = stub_position(inner);
    d = stub_bend(inner);
    center = model.registers.projection(x, d) + model.registers.origin(inner_quarter) - model.registers.origin(outer_quarter);
    width = model.registers.half_width(d);
    low = center - width < 0 ? 0 : center - width;
    high = center + width > 2047 ? 2047 : center + width;
    if (low > high)
      return -1;
    return random.range(low, high);
  endfunction

  // A call draws its random arguments one at a time, because simulators evaluate the arguments of a
  // call in different orders and the stimulus would then differ between them
  function automatic bit [15:0] random_stub(int low, int high, int bend_low = -8, int bend_high = 7,
                                            int half_percent = 50);
    int position;
    int bend;
    bit half;
    position = random.range(low, high);
    bend = random.range(bend_low, bend_high);
    half = random.chance(half_percent);
    return make_stub(position, bend, half);
  endfunction

  function automatic bit [15:0] outer_stub_for(spf_crossing_stubs plan, int outer_quarter, bit want_match);
    int inner_quarter;
    int slot;
    int y;
    int bend;
    bit half;
    bit [15:0] inner;
    if (want_match) begin
      inner_quarter = outer_quarter;
      if (random.chance(40))
        inner_quarter = outer_quarter + (random.chance(50) ? 1 : -1);
      if (inner_quarter >= 0 && inner_quarter < 4 && plan.inner_count[inner_quarter] > 0) begin
        slot = random.range(0, plan.inner_count[inner_quarter] - 1);
        inner = plan.inner[inner_quarter][slot];
        y = matching_position(inner, inner_quarter, outer_quarter);
        if (y >= 0) begin
          bend = random.range(-8, 7);
          half = random.chance(80) ? stub_half(inner) : random.chance(50);
          return make_stub(y, bend, half);
        end
      end
    end
    return random_stub(0, 2047);
  endfunction

  function automatic spf_crossing_stubs random_plan();
    spf_crossing_stubs plan;
    plan = new();
    for (int quarter = 0; quarter < 4; quarter++) begin
      plan.inner_count[quarter] = pick_count(inner_weight);
      for (int slot = 0; slot < plan.inner_count[quarter]; slot++) begin
        int x;
        x = random.chance(10) ? (random.chance(50) ? random.range(0, 40) : random.range(2000, 2047)) : random.range(0, 2047);
        plan.inner[quarter][slot] = random_stub(x, x);
      end
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      plan.outer_count[quarter] = pick_count(outer_weight);
      for (int slot = 0; slot < plan.outer_count[quarter]; slot++)
        plan.outer[quarter][slot] = outer_stub_for(plan, quarter, random.chance(match_percent));
    end
    return plan;
  endfunction

  // Drops outer stubs until the crossing gives at most two pairs
  function automatic void thin_plan(spf_crossing_stubs plan, int crossing);
    spf_read probe;
    for (int attempt = 0; attempt < 20; attempt++) begin
      int quarter;
      probe = new(crossing, 0);
      select_pairs(model.registers, plan, probe);
      if (probe.pairs.size() <= 2)
        return;
      quarter = random.range(0, 3);
      if (plan.outer_count[quarter] > 0)
        plan.outer_count[quarter]--;
    end
    foreach (plan.outer_count[quarter])
      plan.outer_count[quarter] = 0;
  endfunction

  // Every crossing has matches in both words on two outer quarters, so four picks per crossing
  function automatic spf_crossing_stubs backlog_plan(longint absolute, bit both_words);
    spf_crossing_stubs plan;
    int first_quarter;
    plan = new();
    for (int quarter = 0; quarter < 4; quarter++) begin
      plan.inner_count[quarter] = 1;
      plan.inner[quarter][0] = random_stub(100, 1900, -3, 3);
    end
    first_quarter = int'(absolute % 2);
    for (int quarter = first_quarter; quarter < 4; quarter += 2) begin
      plan.outer_count[quarter] = both_words ? 4 : 2;
      for (int slot = 0; slot < plan.outer_count[quarter]; slot++)
        plan.outer[quarter][slot] = make_stub(matching_position(plan.inner[quarter][0], quarter, quarter), 0,
                                              stub_half(plan.inner[quarter][0]));
    end
    return plan;
  endfunction

  // Matches only in word 1, two per word on the odd quarters or the even ones, so a crossing gives two picks
  function automatic spf_crossing_stubs word1_plan(longint absolute);
    spf_crossing_stubs plan;
    plan = new();
    for (int quarter = int'(absolute % 2); quarter < 4; quarter += 2) begin
      int x;
      x = random.range(100, 1000);
      add_inner(plan, quarter, x, 0);
      add_outer(plan, quarter, x + 700);
      add_outer(plan, quarter, x + 900);
      add_outer(plan, quarter, x + random.range(-8, 8));
      add_outer(plan, quarter, x + random.range(-8, 8));
    end
    return plan;
  endfunction

  // LANE DRIVERS
  function automatic void push_stub(int lane, bit [15:0] stub, int bx, longint first_cycle, bit exact);
    spf_lane_item item;
    item = new(stub, bx, first_cycle, exact);
    lane_queue[lane].push_back(item);
  endfunction

  function automatic void push_plan(spf_crossing_stubs plan, longint absolute, longint first_cycle);
    int bx;
    bx = int'(absolute % RING_DEPTH);
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int slot = 0; slot < plan.inner_count[quarter]; slot++)
        push_stub(quarter, plan.inner[quarter][slot], bx, first_cycle, 1'b0);
      for (int slot = 0; slot < plan.outer_count[quarter]; slot++)
        push_stub(quarter + 4, plan.outer[quarter][slot], bx, first_cycle, 1'b0);
    end
  endfunction

  function automatic bit lanes_empty();
    foreach (lane_queue[lane])
      if (lane_queue[lane].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Late, future and excess stubs beside the plan
  function automatic void push_extras(longint absolute, spf_crossing_stubs plan);
    int lane;
    int offset;
    bit [15:0] stub;
    offset = model.registers.ring_offset();
    if (random.chance(late_percent)) begin
      lane = random.range(0, 7);
      stub = random_stub(0, 2047, -8, 7, 0);
      push_stub(lane, stub, int'((absolute + 2 * RING_DEPTH - offset + 1 - random.range(0, 20)) % RING_DEPTH), cycle, 1'b0);
    end
    if (random.chance(late_percent)) begin
      lane = random.range(0, 7);
      stub = random_stub(0, 2047, -8, 7, 100);
      push_stub(lane, stub, int'((absolute + random.range(1, 30)) % RING_DEPTH), cycle, 1'b0);
    end
    if (random.chance(excess_percent)) begin
      lane = random.range(0, 7);
      if (light_traffic && (lane < 4 ? plan.inner_count[lane] : plan.outer_count[lane - 4]) < 4)
        return;
      if (lane < 4)
        for (int slot = plan.inner_count[lane]; slot < 5; slot++)
          push_stub(lane, random_stub(0, 2047, -8, 7, 0), int'(absolute % RING_DEPTH), cycle, 1'b0);
      else
        for (int slot = plan.outer_count[lane - 4]; slot < 5; slot++)
          push_stub(lane, outer_stub_for(plan, lane - 4, 1'b1), int'(absolute % RING_DEPTH), cycle, 1'b0);
    end
  endfunction

  function automatic void generate_traffic();
    spf_crossing_stubs plan;
    longint absolute;
    if (traffic == TRAFFIC_OFF || traffic_crossings <= 0 || !model.aligned || model.phase_of(cycle) != 0 || cycle <= hold_until)
      return;
    absolute = absolute_now();
    case (traffic)
      TRAFFIC_BACKLOG:
        plan = backlog_plan(absolute, 1'b1);
      TRAFFIC_PAIRS:
        plan = backlog_plan(absolute, random.chance(30));
      default: begin
        plan = random_plan();
        if (light_traffic)
          thin_plan(plan, int'(absolute % RING_DEPTH));
      end
    endcase
    if (traffic_first < 0)
      traffic_first = absolute;
    push_plan(plan, absolute, cycle);
    if (traffic == TRAFFIC_RANDOM)
      push_extras(absolute, plan);
    traffic_crossings--;
  endfunction

  function automatic void drive_stubs();
    bit [7:0]   valid;
    bit [127:0] data;
    bit [55:0]  bx;
    bit         zero;
    bit         misaligned;
    spf_read    read;

    generate_traffic();
    valid = '0;
    for (int lane = 0; lane < 8; lane++) begin
      data[16 * lane +: 16] = random.next();
      bx[7 * lane +: 7] = random.next();
      if (lane_queue[lane].size() > 0 && cycle > hold_until && lane_queue[lane][0].earliest <= cycle) begin
        spf_lane_item item;
        item = lane_queue[lane].pop_front();
        if (item.exact && item.earliest != cycle)
          fail($sformatf("bench: lane %0d could not drive its stub in cycle %0d", lane, item.earliest));
        valid[lane] = 1'b1;
        data[16 * lane +: 16] = item.stub;
        bx[7 * lane +: 7] = 7'(item.bx);
        stubs_driven++;
      end
    end
    zero = 1'b0;
    while (bx_zero_cycles.size() > 0 && bx_zero_cycles[0] < cycle)
      void'(bx_zero_cycles.pop_front());
    if (bx_zero_cycles.size() > 0 && bx_zero_cycles[0] == cycle)
      zero = 1'b1;
    stub_valid = valid;
    stub_data = data;
    stub_bx = bx;
    bx_zero = zero;

    // MODEL
    if (cycle == core_enter - 1 && core_enter > 2) begin
      model.core_reset();
      aligned_changed = cycle;
    end
    if (!core_takes_inputs(cycle))
      return;
    read = model.cycle(cycle, zero, valid, data, bx, misaligned);
    if (zero)
      aligned_changed = cycle;
    if (misaligned)
      mark_uncertain(cycle - 7, cycle + 3);
    if (model.interrupted != null)
      add_read(model.interrupted);
    if (read != null) begin
      add_read(read);
      recent_reads.push_back(read);
      if (recent_reads.size() > SPAN)
        void'(recent_reads.pop_front());
    end
  endfunction

  // RESET PINS
  // The pins change only in even cycles, so each reset edge is not an axi_clk edge. With test_mode
  // high the synchronizers are bypassed and the reset acts at once: the core is in reset from the next
  // edge, and axi_rst_n changes in an odd cycle, the first half of a register cycle, so the slave is in
  // reset for all of that register cycle and sets its readies at the register edge after the release.
  function automatic void drive_resets();
    if (test_mode && cycle % 2 == 1 && axi_rst_n !== axi_rst_n_request) begin
      axi_rst_n = axi_rst_n_request;
      axi_direct = 1'b1;
      if (!axi_rst_n_request) begin
        axi_enter = cycle;
        axi_leave = NEVER;
      end
      else
        axi_leave = cycle;
    end
    if (cycle % 2 != 0)
      return;
    if (rst_n !== rst_n_request) begin
      rst_n = rst_n_request;
      if (!rst_n_request) begin
        core_enter = test_mode ? cycle + 1 : cycle + 2;
        core_leave = NEVER;
      end
      else
        core_leave = test_mode ? cycle + 1 : cycle + 2;
    end
    if (axi_rst_n !== axi_rst_n_request && !test_mode) begin
      axi_rst_n = axi_rst_n_request;
      axi_direct = 1'b0;
      if (!axi_rst_n_request) begin
        axi_enter = cycle + 3;
        axi_leave = NEVER;
      end
      else
        axi_leave = cycle + 3;
    end
  endfunction

  // The register side enters reset at the edge after this cycle, or in this cycle when the pin acts
  // directly
  function automatic void apply_axi_reset();
    if (cycle != (axi_direct ? axi_enter : axi_enter - 1) || axi_enter <= 3)
      return;
    if (model.registers.enable())
      mark_uncertain(axi_enter - 8, axi_enter + 8);
    model.axi_reset();
  endfunction

  // AXI MASTER
  function automatic spf_axi_op next_address();
    foreach (write_queue[index])
      if (!write_queue[index].address_sent)
        return write_queue[index];
    return null;
  endfunction

  function automatic spf_axi_op next_data();
    foreach (write_queue[index])
      if (!write_queue[index].data_sent)
        return write_queue[index];
    return null;
  endfunction

  // A delay counts register cycles from the first half of each, and a late valid rises in the second half
  function automatic bit offer_now(inout int delay, input bit late, input bit second_half);
    if (!second_half && delay > 0) begin
      delay--;
      return 1'b0;
    end
    return delay == 0 && late == second_half;
  endfunction

  function automatic void axi_drive(bit second_half);
    spf_axi_op op;
    if (address_offer == null) begin
      op = next_address();
      if (op != null && offer_now(op.address_delay, op.address_late, second_half))
        address_offer = op;
    end
    if (data_offer == null) begin
      op = next_data();
      if (op != null && offer_now(op.data_delay, op.data_late, second_half))
        data_offer = op;
    end
    if (read_offer == null && read_queue.size() > 0)
      if (offer_now(read_queue[0].address_delay, read_queue[0].address_late, second_half))
        read_offer = read_queue[0];
    s_axi_awaddr = address_offer != null ? address_offer.address : 8'(random.next());
    s_axi_wdata = data_offer != null ? data_offer.data : random.next();
    s_axi_wstrb = data_offer != null ? data_offer.strobe : 4'(random.next());
    s_axi_araddr = read_offer != null ? read_offer.address : 8'(random.next());
    s_axi_awvalid = address_offer != null;
    s_axi_wvalid = data_offer != null;
    s_axi_arvalid = read_offer != null;
    if (!second_half) begin
      s_axi_bready = random.chance(bready_percent);
      s_axi_rready = random.chance(rready_percent);
    end
  endfunction

  function automatic void skew_op(spf_axi_op op);
    if (!random.chance(axi_skew_percent))
      return;
    op.address_delay = random.range(0, 3);
    op.data_delay = random.range(0, 3);
    op.address_late = random.chance(30);
    op.data_late = random.chance(30);
  endfunction

  function automatic void queue_write(spf_axi_op op);
    skew_op(op);
    write_queue.push_back(op);
  endfunction

  function automatic void queue_read(spf_axi_op op);
    skew_op(op);
    read_queue.push_back(op);
  endfunction

  // A transfer that the register-side reset catches part way is lost
  function automatic void lose_transfers();
    for (int index = write_queue.size() - 1; index >= 0; index--) begin
      if (write_queue[index].address_sent || write_queue[index].data_sent) begin
        write_queue[index].lost = 1'b1;
        write_queue.delete(index);
      end
    end
    if (address_offer != null && address_offer.lost)
      address_offer = null;
    if (data_offer != null && data_offer.lost)
      data_offer = null;
    held_address = null;
    held_data = null;
    if (write_waiting != null) begin
      write_waiting.lost = 1'b1;
      write_waiting = null;
    end
    if (read_waiting != null) begin
      read_waiting.lost = 1'b1;
      read_waiting = null;
    end
  endfunction

  // WRITES WHILE PAIRING RUNS
  // A write of NEIGHBORS or HALF_MATCH reaches the core at the edge that takes it. A read whose cycle 0
  // lies in the SPAN cycles before that edge may give the pairs of the old value or of the new, and a
  // later read gives those of the new. The model predicted the reads up to two cycles after the edge
  // with the old value, so those in the span get a second prediction and the later ones a new one.
  function automatic bit same_pairs(spf_read first, spf_read second);
    if (first.pairs.size() != second.pairs.size())
      return 1'b0;
    foreach (first.pairs[index])
      if (first.pairs[index] != second.pairs[index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void respan(longint edge_number);
    span_writes++;
    foreach (recent_reads[index]) begin
      spf_read old_read;
      spf_read new_read;
      bit      unsure;
      int      low_change;
      int      high_change;
      old_read = recent_reads[index];
      if (old_read.cycle0 < edge_number - SPAN)
        continue;
      if (board.entry_of(old_read) != null && board.entry_of(old_read).flexible)
        fail($sformatf("bench: the read of crossing %0d lies in the span of two pairing writes", old_read.crossing));
      new_read = new(old_read.crossing, old_read.cycle0);
      new_read.stubs = old_read.stubs;
      select_pairs(model.registers, old_read.stubs, new_read);
      if (new_read.pairs.size() > 0)
        new_read.word1_first = new_read.pairs[0][14];
      unsure = board.uncertain(old_read.cycle0);
      if (old_read.cycle0 >= edge_number) begin
        low_change = new_read.truncated - old_read.truncated;
        high_change = low_change;
        if (!same_pairs(old_read, new_read))
          span_after++;
        if (trace)
          $display("cycle %0d: read of crossing %0d (cycle 0 at %0d) follows the write at edge %0d, %0d pairs",
                   cycle, old_read.crossing, old_read.cycle0, edge_number, new_read.pairs.size());
        board.replace(old_read, new_read);
        recent_reads[index] = new_read;
      end
      else begin
        low_change = (new_read.truncated < old_read.truncated ? new_read.truncated : old_read.truncated)
                     - old_read.truncated;
        high_change = (new_read.truncated > old_read.truncated ? new_read.truncated : old_read.truncated)
                      - old_read.truncated;
        if (trace)
          $display("cycle %0d: read of crossing %0d (cycle 0 at %0d) lies in the span of the write at edge %0d, %0d or %0d pairs",
                   cycle, old_read.crossing, old_read.cycle0, edge_number, old_read.pairs.size(), new_read.pairs.size());
        if (!same_pairs(old_read, new_read)) begin
          span_inside++;
          board.add_alternative(old_read, new_read);
        end
      end
      if (!unsure)
        model.counters.low[TRUNCATED] += low_change;
      model.counters.high[TRUNCATED] += high_change;
    end
  endfunction

  function automatic void predict_write(spf_axi_op op, longint edge_number);
    int state;
    bit enabled_before;
    bit enable_set;
    int cleared;
    bit [31:0] neighbors_before;
    bit half_before;
    state = core_state(edge_number);
    enabled_before = model.registers.enable();
    neighbors_before = model.registers.get(ADDR_NEIGHBORS);
    half_before = model.registers.half_match();
    op.expected_resp = model.registers.write(op.address, op.data, op.strobe, state == 1, enable_set, cleared);
    if (enabled_before && model.registers.enable() && state == 0 && model.aligned
        && (model.registers.get(ADDR_NEIGHBORS) != neighbors_before || model.registers.half_match() != half_before))
      respan(edge_number);
    if (state == 2 && op.address >= ADDR_LATE && op.address <= ADDR_UNSERVED + 3)
      op.check_resp = 1'b0;
    if (enable_set)
      model.ring.clear();
    if (enabled_before && !model.registers.enable())
      mark_uncertain(edge_number - 8, edge_number + 8);
    if (cleared >= 0)
      model.counters.clear(cleared);
  endfunction

  function automatic void predict_read(spf_axi_op op, longint edge_number);
    int state;
    state = core_state(edge_number);
    op.expected_resp = model.registers.read(op.address, state == 1, op.expected_data, op.expected_mask);
    if (state == 2 && op.address >= ADDR_LATE && op.address <= ADDR_UNSERVED + 3) begin
      op.check_resp = 1'b0;
      op.expected_mask = '0;
    end
    if (op.address[7:2] == ADDR_STATUS[7:2]) begin
      if (state != 2) begin
        op.expected_mask[0] = 1'b1;
        op.expected_data[0] = state == 1;
      end
      if (state == 0 && cycle - aligned_changed > 8) begin
        op.expected_mask[1] = 1'b1;
        op.expected_data[1] = model.aligned;
      end
    end
  endfunction

  // Second half of an axi_clk cycle: check the outputs and find the handshakes at the edge that ends it
  function automatic void axi_handshake();
    longint start_edge;
    longint end_edge;
    bit     response_waits;
    bit     address_taken;
    bit     data_taken;
    bit     read_taken;
    start_edge = cycle - 1;
    end_edge = cycle + 1;
    if (start_edge < 3)
      return;

    // IN RESET
    if (axi_in_reset(start_edge)) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("AXI ready or valid high during the register-side reset or the two edges after it (aw %b w %b ar %b b %b r %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      lose_transfers();
      previous_bvalid_held = 1'b0;
      previous_rvalid_held = 1'b0;
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("AXI ready or valid outputs are unknown");
      return;
    end

    // READIES
    // Each ready follows the slave's own state alone, in every cycle, whether or not a valid is high.
    if (s_axi_awready !== (held_address == null))
      fail($sformatf("awready is %b, but the slave %s", s_axi_awready,
                     held_address == null ? "holds no write address" : "holds a write address"));
    if (s_axi_wready !== (held_data == null))
      fail($sformatf("wready is %b, but the slave %s write data", s_axi_wready, held_data == null ? "holds no" : "holds"));
    if (s_axi_arready !== (read_waiting == null))
      fail($sformatf("arready is %b, but a read response %s", s_axi_arready, read_waiting == null ? "is not waiting" : "waits"));

    // WRITE RESPONSE
    if (write_waiting != null) begin
      if (!s_axi_bvalid)
        fail($sformatf("no write response for the write to %02h made at edge %0d", write_waiting.address, write_waiting.taken_edge));
      else if (write_waiting.check_resp && s_axi_bresp !== write_waiting.expected_resp)
        fail($sformatf("write to %02h data %08h strobe %b: bresp %b, expected %b", write_waiting.address,
                       write_waiting.data, write_waiting.strobe, s_axi_bresp, write_waiting.expected_resp));
      if (previous_bvalid_held && s_axi_bresp !== previous_bresp)
        fail("bresp changed while waiting for bready");
    end
    else if (s_axi_bvalid)
      fail("bvalid without a write");
    previous_bresp = s_axi_bresp;
    previous_bvalid_held = s_axi_bvalid && !s_axi_bready;

    // READ RESPONSE
    if (read_waiting != null) begin
      if (!s_axi_rvalid)
        fail($sformatf("no read response for the read of %02h taken at edge %0d", read_waiting.address, read_waiting.taken_edge));
      else begin
        if (read_waiting.check_resp && s_axi_rresp !== read_waiting.expected_resp)
          fail($sformatf("read of %02h: rresp %b, expected %b", read_waiting.address, s_axi_rresp, read_waiting.expected_resp));
        if ($isunknown(s_axi_rdata & read_waiting.expected_mask)
            || ((s_axi_rdata ^ read_waiting.expected_data) & read_waiting.expected_mask) != 0)
          fail($sformatf("read of %02h: rdata %08h, expected %08h in the bits %08h", read_waiting.address, s_axi_rdata,
                         read_waiting.expected_data, read_waiting.expected_mask));
        if (previous_rvalid_held && (s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp))
          fail("rdata or rresp changed while waiting for rready");
      end
    end
    else if (s_axi_rvalid)
      fail("rvalid without a read");
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
    previous_rvalid_held = s_axi_rvalid && !s_axi_rready;

    // HANDSHAKES
    // A response that is waiting in this cycle blocks the write at the edge that ends it, even when
    // bready takes the response at the same edge.
    response_waits = write_waiting != null;
    address_taken = address_offer != null && s_axi_awready === 1'b1;
    data_taken = data_offer != null && s_axi_wready === 1'b1;
    read_taken = read_offer != null && s_axi_arready === 1'b1;
    if (s_axi_bvalid && s_axi_bready && write_waiting != null) begin
      write_waiting.resp = s_axi_bresp;
      write_waiting.done = 1'b1;
      write_waiting = null;
    end
    if (s_axi_rvalid && s_axi_rready && read_waiting != null) begin
      read_waiting.resp = s_axi_rresp;
      read_waiting.rdata = s_axi_rdata;
      read_waiting.done = 1'b1;
      read_waiting = null;
    end

    // A read and a write at one edge: the read sees the value from before the write
    if (read_taken) begin
      read_offer.taken_edge = end_edge;
      predict_read(read_offer, end_edge);
      read_waiting = read_offer;
      void'(read_queue.pop_front());
      read_offer = null;
    end
    if (address_taken) begin
      address_offer.address_sent = 1'b1;
      held_address = address_offer;
      address_offer = null;
    end
    if (data_taken) begin
      data_offer.data_sent = 1'b1;
      held_data = data_offer;
      data_offer = null;
    end
    if (held_address != null && held_data != null && !response_waits) begin
      if (held_address != held_data)
        fail("bench: the slave holds the address and the data of different writes");
      held_address.taken_edge = end_edge;
      predict_write(held_address, end_edge);
      write_waiting = held_address;
      foreach (write_queue[index])
        if (write_queue[index] == held_address) begin
          write_queue.delete(index);
          break;
        end
      held_address = null;
      held_data = null;
    end
  endfunction

  // ONE CYCLE
  // The cycle's work runs in one place, and the test process waits for it, so the two never race.
  event cycle_done;
  bit   bench_running = 1'b0;

  function automatic void cycle_work();
    cycle++;
    if (cycle > cycle_limit) begin
      $display("ERROR at cycle %0d: watchdog, test %s ran past %0d cycles", cycle, test_name, cycle_limit);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    drive_resets();
    check_pair_port();
    drive_stubs();
    board.form_records(cycle);
    drive_pair_ready();
    if (cycle % 2 == 1)
      axi_drive(1'b0);
    else begin
      axi_drive(1'b1);
      axi_handshake();
    end
    apply_axi_reset();
    board.close_old(cycle);
    report_losses();
  endfunction

  always @(negedge clk) begin
    if (bench_running) begin
      cycle_work();
      -> cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count) tick();
  endtask

  // AXI TASKS
  task automatic wait_op(spf_axi_op op);
    longint deadline;
    deadline = cycle + 400;
    while (!op.done && !op.lost) begin
      if (cycle > deadline) begin
        fail($sformatf("AXI access to %02h never completed", op.address));
        return;
      end
      tick();
    end
  endtask

  task automatic axi_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    spf_axi_op op;
    op = new(1'b1, address, data, strobe);
    queue_write(op);
    wait_op(op);
  endtask

  task automatic axi_read(input bit [7:0] address, output bit [31:0] data, output bit [1:0] resp);
    spf_axi_op op;
    op = new(1'b0, address, '0, '0);
    queue_read(op);
    wait_op(op);
    data = op.rdata;
    resp = op.resp;
  endtask

  task automatic check_read(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] data;
    bit [1:0]  resp;
    axi_read(address, data, resp);
    if (resp != RESP_OKAY || ((data ^ expected) & mask) != 0)
      fail($sformatf("register %02h reads %08h (%b), expected %08h in the bits %08h", address, data, resp, expected, mask));
  endtask

  task automatic axi_idle();
    while (write_queue.size() > 0 || read_queue.size() > 0 || write_waiting != null || read_waiting != null)
      tick();
  endtask

  // SET-UP TASKS
  task automatic hold_stubs(int cycles);
    if (cycle + cycles > hold_until)
      hold_until = cycle + cycles;
  endtask

  // CONTROL changes are kept clear of stubs, which the enable edge would judge either way
  task automatic write_control(bit enable, bit half, int offset);
    hold_stubs(400);
    run_cycles(4);
    axi_write(ADDR_CONTROL, {17'b0, 7'(offset), 6'b0, half, enable});
    hold_until = cycle + 4;
    run_cycles(4);
  endtask

  task automatic write_constants(bit [31:0] projection, bit [31:0] window, int origin[4], bit [31:0] pt_scale,
                                 bit [31:0] phi_pitch, int phi_origin[4]);
    axi_write(ADDR_PROJECTION, projection);
    axi_write(ADDR_WINDOW, window);
    axi_write(ADDR_ORIGIN_01, {3'b0, 13'(origin[1]), 3'b0, 13'(origin[0])});
    axi_write(ADDR_ORIGIN_23, {3'b0, 13'(origin[3]), 3'b0, 13'(origin[2])});
    axi_write(ADDR_PT_SCALE, pt_scale);
    axi_write(ADDR_PHI_PITCH, phi_pitch);
    axi_write(ADDR_PHI_ORIGIN_01, {4'b0, 12'(phi_origin[1]), 4'b0, 12'(phi_origin[0])});
    axi_write(ADDR_PHI_ORIGIN_23, {4'b0, 12'(phi_origin[3]), 4'b0, 12'(phi_origin[2])});
  endtask

  // Quarters tile the common frame, no projection, narrow windows
  task automatic configure_standard(int offset, bit half);
    int origin[4];
    int phi_origin[4];
    foreach (origin[quarter]) begin
      origin[quarter] = 2048 * quarter;
      phi_origin[quarter] = 1024 * quarter;
    end
    write_constants(32'h0000_0000, 32'h0000_0110, origin, 32'h0000_3000, 32'h0000_0090, phi_origin);
    write_control(1'b0, half, offset);
  endtask

  task automatic configure_random(int offset);
    int origin[4];
    int phi_origin[4];
    bit [31:0] projection;
    bit [31:0] window;
    bit [31:0] pt_scale;
    bit [31:0] phi_pitch;
    foreach (origin[quarter]) begin
      origin[quarter] = 2048 * quarter + random.range(0, 60) - (quarter > 0 ? 30 : 0);
      phi_origin[quarter] = random.range(0, 4095);
    end
    projection = random.next() & 32'hFF;
    window[10:8] = 3'(random.range(0, 3));
    window[7:0] = 8'(random.range(2, 60));
    window[31:11] = '0;
    pt_scale = random.next() & 32'hFFFF;
    phi_pitch = random.next() & 32'hFF;
    write_constants(projection, window, origin, pt_scale, phi_pitch, phi_origin);
    if (random.chance(50))
      axi_write(ADDR_NEIGHBORS, random.next() & 32'h0000_FFFF);
    write_control(1'b0, random.chance(30), offset);
  endtask

  // bx_zero a few cycles ahead, in an even cycle unless asked for an odd one
  task automatic align(bit odd = 1'b0);
    longint at;
    at = cycle + 4 + (cycle + odd) % 2;
    bx_zero_cycles.push_back(at);
    while (cycle < at)
      tick();
    run_cycles(2);
  endtask

  task automatic start_up();
    run_cycles(7);
    rst_n_request = 1'b1;
    axi_rst_n_request = 1'b1;
    run_cycles(8);
  endtask

  // Waits until the lanes are empty, every stored stub is read and the output is quiet
  task automatic drain();
    int quiet;
    int saved_mode;
    longint deadline;
    traffic_crossings = 0;
    saved_mode = ready_mode;
    ready_mode = READY_HIGH;
    deadline = cycle + 2000;
    quiet = 0;
    while (quiet < 40) begin
      tick();
      if (cycle > deadline) begin
        fail("bench: the output did not drain");
        break;
      end
      if (lanes_empty() && (model.ring.stored() == 0 || !model.registers.enable() || !model.aligned)
          && pair_valid === 1'b0 && cycle > stall_to)
        quiet++;
      else
        quiet = 0;
    end
    board.close_all(cycle);
    report_losses();
    ready_mode = saved_mode;
  endtask

  // Reads every counter and holds it to the model once the pipeline is quiet
  task automatic check_counters(output int queue_drops, output int stale_drops);
    bit [31:0] value[NUM_COUNTERS];
    bit [1:0]  resp;
    string     names[NUM_COUNTERS];
    int        drops;
    names = '{"LATE_COUNT", "EXCESS_COUNT", "TRUNCATED_COUNT", "QUEUE_DROP_COUNT", "STALE_DROP_COUNT",
              "MISALIGN_COUNT", "UNSERVED_COUNT"};
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      axi_read(ADDR_LATE + 8'(4 * counter), value[counter], resp);
      if (resp != RESP_OKAY)
        fail($sformatf("%s read gave %b", names[counter], resp));
    end
    foreach (value[counter]) begin
      if (counter == QUEUE_DROP || counter == STALE_DROP)
        continue;
      if (!model.counters.holds(counter, value[counter]))
        fail($sformatf("%s is %0d, expected %0d to %0d", names[counter], value[counter],
                       model.counters.low[counter], model.counters.high[counter]));
    end
    drops = value[QUEUE_DROP] + value[STALE_DROP];
    if (drops < board.missing_low || drops > board.missing_high)
      fail($sformatf("QUEUE_DROP_COUNT %0d + STALE_DROP_COUNT %0d = %0d, but %0d to %0d predicted pairs are missing",
                     value[QUEUE_DROP], value[STALE_DROP], drops, board.missing_low, board.missing_high));
    // Each missing pair is judged on its own: dropped by a full queue, as stale, or either
    if (value[QUEUE_DROP] < board.queue_low || value[QUEUE_DROP] > board.queue_high)
      fail($sformatf("QUEUE_DROP_COUNT is %0d, expected %0d to %0d", value[QUEUE_DROP], board.queue_low, board.queue_high));
    if (value[STALE_DROP] < board.stale_low || value[STALE_DROP] > board.stale_high)
      fail($sformatf("STALE_DROP_COUNT is %0d, expected %0d to %0d", value[STALE_DROP], board.stale_low, board.stale_high));
    drop_checks++;
    if (board.queue_low == board.queue_high && board.stale_low == board.stale_high)
      drop_checks_exact++;
    $display("counters at cycle %0d: late %0d, excess %0d, truncated %0d, queue drops %0d (%0d to %0d), stale drops %0d (%0d to %0d), misaligned %0d, unserved %0d",
             cycle, value[LATE], value[EXCESS], value[TRUNCATED], value[QUEUE_DROP], board.queue_low, board.queue_high,
             value[STALE_DROP], board.stale_low, board.stale_high, value[MISALIGN], value[UNSERVED]);
    queue_drops = value[QUEUE_DROP];
    stale_drops = value[STALE_DROP];
  endtask

  task automatic drain_and_check();
    int queue_drops;
    int stale_drops;
    drain();
    check_counters(queue_drops, stale_drops);
  endtask

  // Clears every counter in a quiet moment and starts a new drop count
  task automatic clear_counters();
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      axi_write(ADDR_LATE + 8'(4 * counter), 32'h0, 4'b0001);
    board.restart_drop_count();
  endtask

  task automatic use_random_profile();
    inner_weight = '{30, 35, 20, 10, 5};
    outer_weight = '{25, 35, 20, 12, 8};
    match_percent = 60;
    late_percent = 8;
    excess_percent = 3;
  endtask

  task automatic use_light_profile();
    inner_weight = '{45, 35, 15, 5, 0};
    outer_weight = '{45, 30, 15, 6, 4};
    match_percent = 50;
    late_percent = 5;
    excess_percent = 2;
  endtask

  // PLAN FUNCTIONS
  function automatic spf_crossing_stubs empty_plan();
    spf_crossing_stubs plan;
    plan = new();
    return plan;
  endfunction

  function automatic void add_inner(spf_crossing_stubs plan, int quarter, int x, int d, bit half = 1'b0);
    plan.inner[quarter][plan.inner_count[quarter]] = make_stub(x, d, half);
    plan.inner_count[quarter]++;
  endfunction

  function automatic void add_outer(spf_crossing_stubs plan, int quarter, int y, bit half = 1'b0);
    plan.outer[quarter][plan.outer_count[quarter]] = make_stub(y, 0, half);
    plan.outer_count[quarter]++;
  endfunction

  //============================================================================
  // TESTS
  //============================================================================

  // WORKLOAD
  // Four picks per crossing against one pair per cycle out, so the queue stays backlogged.
  task automatic test_workload();
    int crossings;
    real per_cycle;
    int queue_drops;
    int stale_drops;
    crossings = 1200;
    configure_standard(8, 1'b0);
    align();
    write_control(1'b1, 1'b0, 8);
    traffic = TRAFFIC_BACKLOG;
    traffic_crossings = crossings;
    while (traffic_first < 0)
      tick();
    window_from = read_start(traffic_first + 30);
    window_to = read_start(traffic_first + crossings - 1);
    while (traffic_crossings > 0)
      tick();
    drain();
    check_counters(queue_drops, stale_drops);
    per_cycle = real'(window_transfers) / real'(window_to - window_from);
    $display("FIGURE pairs_per_cycle %0.4f", per_cycle);
    $display("FIGURE workload_pairs %0d", transfers);
    $display("FIGURE workload_queue_drops %0d", queue_drops);
    if (board.backlog_max < 16)
      fail($sformatf("bench: the queue was never backlogged (estimate %0d)", board.backlog_max));
    // The queue stays full through the window, so the output must take a pair in every cycle of it
    if (window_transfers != window_to - window_from)
      fail($sformatf("%0d pairs in %0d cycles while records wait, %0.4f per cycle", window_transfers,
                     window_to - window_from, per_cycle));
  endtask

  // LATENCY
  task automatic latency_single(longint absolute, bit in_word1, int quarter, int x);
    spf_crossing_stubs plan;
    plan = empty_plan();
    add_inner(plan, quarter, x, 0);
    if (in_word1) begin
      add_outer(plan, quarter, (x + 700) % 2048);
      add_outer(plan, quarter, (x + 900) % 2048);
    end
    add_outer(plan, quarter, x + 3);
    if (in_word1 && random.chance(50)) begin
      plan.outer[quarter][3] = plan.outer[quarter][2];
      plan.outer[quarter][2] = make_stub((x + 1100) % 2048, 0, 1'b0);
      plan.outer_count[quarter] = 4;
    end
    push_plan(plan, absolute, crossing_start(absolute));
  endtask

  task automatic test_latency();
    longint absolute;
    int quarter;
    int queue_drops;
    int stale_drops;
    configure_standard(8, 1'b0);
    align();
    write_control(1'b1, 1'b0, 8);
    absolute = absolute_now() + 2;

    // Isolated crossings, first pick in word 0 or only in word 1, at every scan start
    for (int index = 0; index < 32; index++) begin
      latency_single(absolute, index % 2, index % 4, random.range(100, 1800));
      absolute += 5;
    end

    // Consecutive crossings whose only matches are in word 1
    for (int index = 0; index < 12; index++) begin
      quarter = random.range(0, 3);
      latency_single(absolute, 1'b1, quarter, random.range(100, 1800));
      absolute++;
    end
    absolute += 4;

    // Crossings behind a backlog of four picks per crossing
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 14; index++) begin
        push_plan(backlog_plan(absolute, 1'b1), absolute, crossing_start(absolute));
        absolute++;
      end
      quarter = random.range(0, 3);
      latency_single(absolute, round % 2 == 0, quarter, random.range(100, 1800));
      absolute++;
      for (int index = 0; index < 3; index++) begin
        push_plan(backlog_plan(absolute, 1'b1), absolute, crossing_start(absolute));
        absolute++;
      end
      quarter = random.range(0, 3);
      latency_single(absolute, round % 2 == 1, quarter, random.range(100, 1800));
      absolute += 8;
    end

    // Crossings with word-1 picks only, mixed at random with empty crossings and crossings of four picks,
    // so the queue stays backlogged and first records meet the output's turns in both phases
    for (int index = 0; index < 160; index++) begin
      int draw;
      draw = random.range(0, 9);
      if (draw < 4)
        push_plan(backlog_plan(absolute, 1'b1), absolute, crossing_start(absolute));
      else if (draw < 8)
        push_plan(word1_plan(absolute), absolute, crossing_start(absolute));
      absolute++;
    end
    while (absolute_now() < absolute + 10)
      tick();
    drain();
    check_counters(queue_drops, stale_drops);
    $display("FIGURE latency_word1_cycles %0d", board.latency_word1_max);
    if (board.latency_count < 60)
      fail($sformatf("bench: only %0d first pairs were timed", board.latency_count));
  endtask

  // RANDOM TRAFFIC
  task automatic test_random(bit exact);
    int offset;
    int crossings;
    int queue_drops;
    int stale_drops;
    bit [31:0] data;
    bit [1:0] resp;
    offset = random.range(6, 40);
    crossings = exact ? 2000 : 2500;
    configure_random(offset);
    align();
    write_control(1'b1, model.registers.half_match(), offset);
    if (exact) begin
      use_light_profile();
      light_traffic = 1'b1;
      lossless = 1'b1;
      ready_mode = READY_HIGH;
    end
    else begin
      use_random_profile();
      ready_mode = READY_RANDOM;
      ready_percent = random.range(40, 85);
      bready_percent = 60;
      rready_percent = 60;
    end
    traffic = TRAFFIC_RANDOM;

    // Each quarter of the run has a configuration of its own
    for (int part = 0; part < 4; part++) begin
      if (part > 0) begin
        drain_and_check();
        write_control(1'b0, model.registers.half_match(), offset);
        offset = random.range(6, 40);
        configure_random(offset);
        write_control(1'b1, model.registers.half_match(), offset);
      end
      traffic_crossings = crossings / 4;
      while (traffic_crossings > 0) begin
        run_cycles(50);
        axi_read(8'(4 * random.range(1, 11)), data, resp);
      end
    end
    drain();
    check_counters(queue_drops, stale_drops);
    if (exact && (board.missing_high != 0 || queue_drops != 0 || stale_drops != 0))
      fail($sformatf("light traffic without back-pressure lost %0d pairs", board.missing_high));
    if (!exact && low_run_max > STALL_LIMIT)
      fail("bench: pair_ready stalled beyond the permitted length");
  endtask

  // RING LIMITS
  task automatic ring_edge_case(int offset);
    spf_crossing_stubs plan;
    longint absolute;
    int bx;
    absolute = absolute_now() + 2;
    bx = int'(absolute % RING_DEPTH);

    // Age R - 2 in its last cycle is stored, on both lanes of a pair
    push_stub(0, make_stub(500, 0, 0), bx, crossing_start(absolute + offset - 2) + 1, 1'b1);
    push_stub(4, make_stub(503, 0, 0), bx, crossing_start(absolute + offset - 2), 1'b1);

    // Age R - 1 in its first cycle is late
    push_stub(1, make_stub(700, 0, 0), bx, crossing_start(absolute), 1'b1);
    push_stub(5, make_stub(702, 0, 0), bx, crossing_start(absolute + offset - 1), 1'b1);
    push_stub(2, make_stub(900, 0, 0), bx, crossing_start(absolute), 1'b1);
    push_stub(6, make_stub(901, 0, 0), bx, crossing_start(absolute + offset - 1) + 1, 1'b1);
    while (absolute_now() < absolute + offset + 10)
      tick();
  endtask

  // A stub three cycles before the edge that takes a CONTROL write is judged with the old ENABLE,
  // and one two cycles after it with the new
  task automatic enable_edge_case(bit enable, int offset);
    longint    edge_number;
    int        early_crossing;
    int        late_crossing;
    int        future;
    spf_axi_op op;
    axi_idle();
    while (cycle % 2 != 0 || !lanes_empty())
      tick();
    edge_number = cycle + 7;
    early_crossing = model.crossing_of(edge_number - 3);
    late_crossing = model.crossing_of(edge_number + 2);
    future = (early_crossing + 64) % RING_DEPTH;
    push_stub(0, make_stub(50, 0, 0), future, edge_number - 3, 1'b1);
    push_stub(2, make_stub(600, 0, 0), early_crossing, edge_number - 3, 1'b1);
    push_stub(6, make_stub(603, 0, 0), early_crossing, edge_number - 3, 1'b1);
    push_stub(1, make_stub(50, 0, 0), future, edge_number + 2, 1'b1);
    push_stub(3, make_stub(900, 0, 0), late_crossing, edge_number + 2, 1'b1);
    push_stub(7, make_stub(904, 0, 0), late_crossing, edge_number + 2, 1'b1);
    while (cycle < edge_number - 3)
      tick();
    op = new(1'b1, ADDR_CONTROL, {17'b0, 7'(offset), 7'b0, enable}, 4'hF);
    write_queue.push_back(op);
    wait_op(op);
    if (op.taken_edge != edge_number)
      fail($sformatf("bench: the CONTROL write was taken at edge %0d, not %0d", op.taken_edge, edge_number));
    while (cycle < edge_number + 2 * (offset + 12))
      tick();
  endtask

  task automatic test_ring();
    spf_crossing_stubs plan;
    longint absolute;
    configure_standard(10, 1'b0);
    align();
    write_control(1'b1, 1'b0, 10);

    // ACCEPTANCE WINDOW
    ring_edge_case(10);

    // EXCESS AND FUTURE STUBS
    absolute = absolute_now() + 2;
    plan = empty_plan();
    add_inner(plan, 1, 300, 0);
    add_outer(plan, 1, 1000);
    add_outer(plan, 1, 1100);
    add_outer(plan, 1, 1200);
    add_outer(plan, 1, 302);
    push_plan(plan, absolute, crossing_start(absolute));
    push_stub(5, make_stub(301, 0, 0), int'(absolute % RING_DEPTH), crossing_start(absolute), 1'b0);
    push_stub(5, make_stub(299, 0, 0), int'(absolute % RING_DEPTH), crossing_start(absolute), 1'b0);
    push_stub(7, make_stub(10, 0, 0), int'((absolute + 1) % RING_DEPTH), crossing_start(absolute), 1'b0);
    push_stub(3, make_stub(10, 0, 0), int'((absolute + 60) % RING_DEPTH), crossing_start(absolute), 1'b0);

    // EMPTY CROSSINGS AND RING WRAP
    while (absolute_now() < absolute + 40)
      tick();
    use_light_profile();
    light_traffic = 1'b1;
    traffic = TRAFFIC_RANDOM;
    traffic_crossings = 3 * RING_DEPTH + 20;
    while (traffic_crossings > 0)
      tick();
    drain_and_check();

    // OFFSET WRITE WHILE ENABLED
    axi_write(ADDR_CONTROL, 32'h0000_1401);
    check_read(ADDR_CONTROL, 32'h0000_0A01);
    axi_write(ADDR_CONTROL, 32'h0000_0A03);
    check_read(ADDR_CONTROL, 32'h0000_0A03);
    axi_write(ADDR_CONTROL, 32'h0000_0A01);

    // EDGES OF ENABLE
    enable_edge_case(1'b0, 10);
    enable_edge_case(1'b1, 10);

    // DISABLE, CHANGE, ENABLE
    write_control(1'b0, 1'b0, 10);
    write_control(1'b0, 1'b0, 20);
    write_control(1'b1, 1'b0, 20);
    ring_edge_case(20);

    // Stubs stored before a disable are gone after the next enable, even one turn later
    absolute = absolute_now() + 2;
    plan = empty_plan();
    add_inner(plan, 2, 800, 0);
    add_outer(plan, 2, 805);
    push_plan(plan, absolute, crossing_start(absolute));
    while (absolute_now() < absolute + 2)
      tick();
    if (model.ring.stored() != 2)
      fail("bench: the stubs before the disable were not stored");
    write_control(1'b0, 1'b0, 20);

    // Stubs while disabled are neither stored nor counted
    push_stub(0, make_stub(5, 0, 0), int'((absolute_now() + 60) % RING_DEPTH), cycle + 4, 1'b0);
    push_stub(4, make_stub(5, 0, 0), int'(absolute_now() % RING_DEPTH), cycle + 4, 1'b0);
    run_cycles(20);
    write_control(1'b0, 1'b0, 10);
    write_control(1'b1, 1'b0, 10);
    if (model.ring.stored() != 0)
      fail("bench: enabling did not empty the model's ring");
    traffic = TRAFFIC_RANDOM;
    traffic_crossings = RING_DEPTH + 40;
    while (traffic_crossings > 0)
      tick();
    drain_and_check();

    // OFFSET LIMITS
    write_control(1'b0, 1'b0, 2);
    write_control(1'b1, 1'b0, 2);
    ring_edge_case(2);
    traffic = TRAFFIC_RANDOM;
    traffic_crossings = 60;
    while (traffic_crossings > 0)
      tick();
    drain_and_check();
    write_control(1'b0, 1'b0, 126);
    write_control(1'b1, 1'b0, 126);
    ring_edge_case(126);
    traffic = TRAFFIC_RANDOM;
    traffic_crossings = 140;
    while (traffic_crossings > 0)
      tick();
    run_cycles(2 * 130);
    drain_and_check();
  endtask

  // SLOTS AND WINDOWS
  // Row occupancy alternates from crossing to crossing and every row's window moves, while outer
  // stubs sit in the windows of the crossing before. Only the present windows may match.
  task automatic test_slots();
    spf_crossing_stubs plan;
    spf_crossing_stubs previous;
    longint absolute;
    int counts[4];
    int base;
    int pattern[4];
    bit [31:0] mask;
    configure_standard(24, 1'b0);
    axi_write(ADDR_WINDOW, 32'h0000_0006);
    align();
    write_control(1'b1, 1'b0, 24);
    pattern = '{4, 3, 4, 2};
    absolute = absolute_now() + 2;
    previous = empty_plan();
    for (int step = 0; step < 160; step++) begin
      plan = empty_plan();
      base = 100 + 90 * int'((absolute + step / 40) % 3);
      for (int quarter = 0; quarter < 4; quarter++) begin
        counts[quarter] = (step + quarter) % 2 == 0 ? pattern[(step / 2 + quarter) % 4] : (step / 2 + quarter) % 2;
        for (int slot = 0; slot < counts[quarter]; slot++)
          add_inner(plan, quarter, base + 420 * slot + 7 * quarter, 0, slot % 2);
      end

      // One real match per word at most, on a row chosen by the crossing
      for (int quarter = 0; quarter < 4; quarter++) begin
        int slot;
        slot = (step + quarter) % 4;
        if (quarter == step % 4 && slot < counts[quarter])
          add_outer(plan, quarter, stub_position(plan.inner[quarter][slot]) + 2, slot % 2);
      end

      // Outer stubs in the last crossing's windows, in both words
      for (int quarter = 0; quarter < 4; quarter++) begin
        for (int slot = 0; slot < previous.inner_count[quarter] && plan.outer_count[quarter] < 3; slot++)
          if ((slot + step) % 2 == 0 || slot >= counts[quarter])
            add_outer(plan, quarter, stub_position(previous.inner[quarter][slot]) + 1, slot % 2);
      end
      thin_plan(plan, int'(absolute % RING_DEPTH));
      push_plan(plan, absolute, crossing_start(absolute));
      previous = plan;
      absolute++;
      while (absolute_now() < absolute - 6)
        tick();
    end
    while (absolute_now() < absolute + 30)
      tick();
    drain_and_check();
    if (board.missing_high != 0)
      fail($sformatf("%0d pairs lost without back-pressure", board.missing_high));

    // DENSE FLAG PATTERNS
    // Equal frames and exact positions, then shifted frames with bends and sensor halves, then frames
    // that overlap their neighbors in part, so windows are cut at both frame edges
    lossless = 1'b1;
    configure_scan(0, 32'h0000_0000, 32'h0000_0000, 1'b0, 32'h0000_FFFF);
    scan_phase(60, 3);
    scan_check();
    configure_scan(5, 32'h0000_0009, 32'h0000_0102, 1'b1, 32'h0000_FFFF);
    scan_phase(60, 3);
    scan_check();
    // A random neighbor mask and then its complement, so every bit is cleared once
    mask = random.next() & 32'h0000_FFFF;
    configure_scan(700, 32'h0000_00A9, 32'h0000_0003, 1'b0, mask);
    scan_phase(40, 3);
    scan_check();
    configure_scan(0, 32'h0000_0000, 32'h0000_0001, 1'b0, ~mask & 32'h0000_FFFF);
    scan_phase(40, 3);
    scan_check();

    // SCAN ORDER SWEEP
    configure_scan(2048, 32'h0000_0000, 32'h0000_0002, 1'b0, 32'h0000_FFFF);
    scan_sweep();
    scan_check();
    lossless = 1'b0;

    // Back to back under random back-pressure, with core resets that catch the selector at work and
    // alignments on both clock parities
    configure_scan(0, 32'h0000_0000, 32'h0000_0101, 1'b0, 32'h0000_FFFF);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int round = 0; round < 6; round++) begin
      scan_phase(20 + 3 * round, 1, 0);
      run_cycles(2 * model.registers.ring_offset() - 8);
      core_reset_now(round % 2);
    end
    scan_phase(30, 1);
    drain_and_check();
  endtask

  // An outer stub on the edge of, inside or just outside the window of an inner stub of the plan
  function automatic bit [15:0] near_window(spf_crossing_stubs plan, int outer_quarter);
    int inner_quarter;
    int x;
    int d;
    int center;
    int width;
    int y;
    bit [15:0] inner;
    inner_quarter = random.range(0, 3);
    if (plan.inner_count[inner_quarter] == 0 || random.chance(15))
      return random_stub(0, 2047);
    inner = plan.inner[inner_quarter][random.range(0, plan.inner_count[inner_quarter] - 1)];
    x = stub_position(inner);
    d = stub_bend(inner);
    center = model.registers.projection(x, d) + model.registers.origin(inner_quarter) - model.registers.origin(outer_quarter);
    width = model.registers.half_width(d);
    case (random.range(0, 4))
      0: y = center - width - 1;
      1: y = center - width;
      2: y = center + width;
      3: y = center + width + 1;
      default: y = center + random.range(-width, width);
    endcase
    if (y < 0)
      y = random.range(0, 1);
    if (y > 2047)
      y = random.range(2046, 2047);
    d = random.range(-8, 7);
    return make_stub(y, d, random.chance(70) ? stub_half(inner) : !stub_half(inner));
  endfunction

  // Inner positions come from three values, some at the frame edges, so rows share windows and one
  // lane can flag several rows as well as one row several lanes
  function automatic spf_crossing_stubs scan_plan();
    spf_crossing_stubs plan;
    int values[3];
    plan = new();
    foreach (values[index])
      case (random.range(0, 3))
        0: values[index] = random.range(0, 3);
        1: values[index] = random.range(2044, 2047);
        default: values[index] = random.range(4, 2043);
      endcase
    for (int quarter = 0; quarter < 4; quarter++) begin
      plan.inner_count[quarter] = random.range(0, 4);
      for (int slot = 0; slot < plan.inner_count[quarter]; slot++) begin
        int position;
        position = values[random.range(0, 2)];
        plan.inner[quarter][slot] = random_stub(position, position, -2, 2);
      end
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      plan.outer_count[quarter] = random.range(0, 4);
      for (int slot = 0; slot < plan.outer_count[quarter]; slot++)
        plan.outer[quarter][slot] = near_window(plan, quarter);
    end
    return plan;
  endfunction

  task automatic scan_phase(int crossings, int spacing, int settle = 20);
    longint absolute;
    absolute = absolute_now() + 2;
    for (int index = 0; index < crossings; index++) begin
      push_plan(scan_plan(), absolute, crossing_start(absolute));
      absolute += spacing;
      while (absolute_now() < absolute - 6)
        tick();
    end
    while (absolute_now() < absolute + settle)
      tick();
  endtask

  // SCAN ORDER SWEEP
  // The selector counts flagged rows over 24 scan positions (the rows from the first row on, then the
  // rows below it) in a prefix network whose node (p, d) joins positions p - 2d + 1 to p - d with
  // p - d + 1 to p. A pattern flags p - d and p once each, or one of them twice, and p + 1, so a lost
  // term shows as a wrong second pick. Flagged rows always lie within 12 consecutive positions, so the
  // nodes of distance 16 cannot be reached.
  typedef struct {
    int position[3];
    int flags[3];      // flags of each position's row, 0 for an unused entry
  } scan_pattern_t;

  function automatic int pattern_row(int position);
    return position % NUM_ROWS;
  endfunction

  // A low position is a row at or after the first row, a high one a row below it
  function automatic bit pattern_fits(scan_pattern_t pattern, int first_row);
    foreach (pattern.position[index]) begin
      if (pattern.flags[index] == 0)
        continue;
      if (pattern.position[index] < NUM_ROWS ? pattern.position[index] < first_row
                                             : pattern.position[index] - NUM_ROWS >= first_row)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Each outer quarter has two lanes per word, which limits a quarter to two flags
  function automatic bit pattern_usable(scan_pattern_t pattern);
    int per_quarter[4];
    bit fits_somewhere;
    per_quarter = '{0, 0, 0, 0};
    foreach (pattern.position[index]) begin
      int quarter;
      quarter = pattern_row(pattern.position[index]) % 4;
      per_quarter[quarter] += pattern.flags[index];
    end
    foreach (per_quarter[quarter])
      if (per_quarter[quarter] > 2)
        return 1'b0;
    fits_somewhere = 1'b0;
    for (int first_row = 0; first_row < NUM_ROWS; first_row++)
      fits_somewhere |= pattern_fits(pattern, first_row);
    return fits_somewhere;
  endfunction

  function automatic void scan_patterns(ref scan_pattern_t patterns[$]);
    scan_pattern_t pattern;
    for (int distance = 1; distance < 2 * NUM_ROWS; distance *= 2) begin
      for (int p = distance; p + 1 < 2 * NUM_ROWS; p++) begin
        for (int form = 0; form < 3; form++) begin
          pattern.position = '{p - distance, p, p + 1};
          case (form)
            0: pattern.flags = '{1, 1, 1};
            1: pattern.flags = '{2, 0, 1};
            default: pattern.flags = '{0, 2, 1};
          endcase
          if (form == 2 && distance > 1)
            continue;
          if (pattern_usable(pattern))
            patterns.push_back(pattern);
        end
      end
    end
  endfunction

  // Every row holds an inner stub, and each flag is an outer stub of the row's quarter in one word
  function automatic spf_crossing_stubs pattern_plan(scan_pattern_t pattern);
    spf_crossing_stubs plan;
    int word;
    int targets[4][$];
    plan = new();
    for (int quarter = 0; quarter < 4; quarter++)
      for (int slot = 0; slot < ROW_SLOTS; slot++)
        add_inner(plan, quarter, 100 + 600 * slot + random.range(0, 200), 0);
    foreach (pattern.position[index]) begin
      int row;
      row = pattern_row(pattern.position[index]);
      repeat (pattern.flags[index])
        targets[row % 4].push_back(row / 4);
    end
    word = random.range(0, 1);
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (targets[quarter].size() == 0 && random.chance(50))
        continue;
      if (targets[quarter].size() == 2 && random.chance(50))
        targets[quarter].reverse();
      if (word == 1) begin
        add_outer(plan, quarter, random.range(1800, 2047));
        add_outer(plan, quarter, random.range(1800, 2047));
      end
      for (int lane = 0; lane < 2; lane++)
        if (lane < targets[quarter].size())
          add_outer(plan, quarter, stub_position(plan.inner[quarter][targets[quarter][lane]]) + random.range(-2, 2));
        else
          add_outer(plan, quarter, random.range(1800, 2047));
    end
    return plan;
  endfunction

  // Each crossing takes the first pattern that fits its first row
  task automatic scan_sweep();
    scan_pattern_t patterns[$];
    longint absolute;
    int first_row;
    int chosen;
    scan_patterns(patterns);
    absolute = absolute_now() + 2;
    while (patterns.size() > 0) begin
      first_row = int'(absolute % RING_DEPTH) % NUM_ROWS;
      chosen = -1;
      for (int index = 0; index < patterns.size() && chosen < 0; index++)
        if (pattern_fits(patterns[index], first_row))
          chosen = index;
      if (chosen >= 0) begin
        push_plan(pattern_plan(patterns[chosen]), absolute, crossing_start(absolute));
        patterns.delete(chosen);
        absolute++;
      end
      absolute++;
      while (absolute_now() < absolute - 6)
        tick();
    end
    while (absolute_now() < absolute + 20)
      tick();
  endtask

  // At most four pairs in three crossings never fill the queue, so nothing may be lost
  task automatic scan_check();
    drain_and_check();
    if (board.missing_high != 0)
      fail($sformatf("%0d pairs lost with pair_ready high", board.missing_high));
  endtask

  // The ring offset stays, since it can change only while pairing is disabled
  task automatic configure_scan(int origin_step, bit [31:0] projection, bit [31:0] window, bit half,
                                bit [31:0] neighbors);
    int origin[4];
    int phi_origin[4];
    int offset;
    bit [31:0] pt_scale;
    bit [31:0] phi_pitch;
    offset = model.registers.ring_offset();
    foreach (origin[quarter]) begin
      origin[quarter] = origin_step * quarter;
      phi_origin[quarter] = random.range(0, 4095);
    end
    pt_scale = random.next() & 32'hFFFF;
    phi_pitch = random.next() & 32'hFF;
    write_control(1'b0, half, offset);
    write_constants(projection, window, origin, pt_scale, phi_pitch, phi_origin);
    axi_write(ADDR_NEIGHBORS, neighbors);
    write_control(1'b1, half, offset);
  endtask

  // Core reset in mid-traffic, then a new alignment
  task automatic core_reset_now(bit odd);
    run_cycles(random.range(0, 9));
    rst_n_request = 1'b0;
    run_cycles(8);
    traffic_crossings = 0;
    foreach (lane_queue[lane])
      lane_queue[lane].delete();
    rst_n_request = 1'b1;
    run_cycles(6);
    align(odd);
  endtask

  // RESETS
  task automatic test_resets();
    bit [31:0] data;
    bit [1:0] resp;
    spf_axi_op write_op;
    spf_axi_op read_op;
    spf_axi_op status_op;
    spf_axi_op pending_write;
    spf_axi_op held_write;
    spf_axi_op pending_read;
    spf_crossing_stubs plan;
    longint leave;
    int queue_drops;
    int stale_drops;
    configure_standard(10, 1'b0);
    align();
    write_control(1'b1, 1'b0, 10);
    use_random_profile();
    traffic = TRAFFIC_RANDOM;
    traffic_crossings = 100000;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run_cycles(300);
    check_read(ADDR_STATUS, 32'h0000_0002);

    // CORE RESET IN MID-TRAFFIC
    while (cycle % 2 != 1)
      tick();
    rst_n_request = 1'b0;
    run_cycles(12);
    check_read(ADDR_STATUS, 32'h0000_0001);
    axi_read(ADDR_LATE, data, resp);
    if (resp != RESP_SLVERR || data != 0)
      fail($sformatf("counter read during core reset gave %b, data %08h", resp, data));
    axi_write(ADDR_EXCESS, 32'h0, 4'hF);
    check_read(ADDR_CONTROL, 32'h0000_0A01);
    check_read(ADDR_WINDOW, 32'h0000_0110);
    check_read(ADDR_ORIGIN_23, 32'h1800_1000);
    traffic_crossings = 0;
    foreach (lane_queue[lane])
      lane_queue[lane].delete();
    while (cycle % 2 != 1)
      tick();
    rst_n_request = 1'b1;
    tick();
    leave = core_leave;

    // First stub and bx_zero after the reset: one cycle early is ignored, the next one aligns
    bx_zero_cycles.push_back(leave - 1);
    bx_zero_cycles.push_back(leave);
    push_stub(0, make_stub(1200, 0, 0), 0, leave - 1, 1'b1);
    push_stub(1, make_stub(1300, 0, 0), 0, leave, 1'b1);
    push_stub(5, make_stub(1302, 0, 0), 0, leave, 1'b1);
    push_stub(4, make_stub(1201, 0, 0), 0, leave, 1'b1);

    // Counter read in the first register cycle after the reset
    while (cycle < leave - 2)
      tick();
    read_op = new(1'b0, ADDR_MISALIGN, '0, '0);
    read_queue.push_back(read_op);
    wait_op(read_op);
    if (read_op.taken_edge != leave + 1 || read_op.resp != RESP_OKAY || read_op.rdata != 0)
      fail($sformatf("counter read taken at edge %0d after the core reset (leave %0d): %b, %08h",
                     read_op.taken_edge, leave, read_op.resp, read_op.rdata));
    traffic_crossings = 100000;
    run_cycles(1000);
    drain_and_check();

    // REGISTER-SIDE RESET IN MID-TRAFFIC
    traffic = TRAFFIC_RANDOM;
    traffic_crossings = 100000;
    ready_mode = READY_RANDOM;
    run_cycles(300);
    axi_idle();

    // Two responses wait and an address is held without its data when the reset comes, and all three
    // transfers are lost
    bready_percent = 0;
    rready_percent = 0;
    pending_write = new(1'b1, ADDR_PT_SCALE, 32'h0000_3000, 4'hF);
    held_write = new(1'b1, ADDR_PHI_PITCH, 32'h0000_0090, 4'hF);
    held_write.data_delay = 100;
    pending_read = new(1'b0, ADDR_ID, '0, '0);
    write_queue.push_back(pending_write);
    write_queue.push_back(held_write);
    read_queue.push_back(pending_read);
    run_cycles(8);
    while (cycle % 2 != 1)
      tick();
    hold_stubs(20);
    run_cycles(5);
    axi_rst_n_request = 1'b0;
    run_cycles(8);
    bready_percent = 100;
    rready_percent = 100;
    if (!pending_write.lost || !held_write.lost || !pending_read.lost)
      fail("bench: the transfers under way were not caught by the register-side reset");
    write_op = new(1'b1, ADDR_NEIGHBORS, 32'h0000_FFFF, 4'hF);
    read_op = new(1'b0, ADDR_NEIGHBORS, '0, '0);
    write_queue.push_back(write_op);
    read_queue.push_back(read_op);
    run_cycles(30);
    if (write_op.done || read_op.done)
      fail("a transfer was taken during the register-side reset");
    while (cycle % 2 != 1)
      tick();
    axi_rst_n_request = 1'b1;
    tick();
    leave = axi_leave;
    wait_op(write_op);
    wait_op(read_op);
    if (write_op.taken_edge != leave + 4 || read_op.taken_edge != leave + 4)
      fail($sformatf("transfers held through the register-side reset taken at edges %0d and %0d, expected %0d",
                     write_op.taken_edge, read_op.taken_edge, leave + 4));
    check_read(ADDR_NEIGHBORS, 32'h0000_FFFF);
    check_read(ADDR_CONTROL, CONTROL_RESET);
    check_read(ADDR_WINDOW, 32'h0000_0110);
    check_read(ADDR_PHI_ORIGIN_23, 32'h0C00_0800);

    // Pairing stays off until CONTROL is written again
    run_cycles(400);
    write_control(1'b0, 1'b0, 10);
    write_control(1'b1, 1'b0, 10);
    traffic_crossings = 300;
    while (traffic_crossings > 0)
      tick();
    drain_and_check();

    // RESET BYPASS
    // With test_mode high the pin acts at once, so pair_valid is low from the next cycle on, and a
    // bx_zero in the cycle after the release is taken. The configuration stays, counter accesses are
    // refused, and the ring, the queue and the counters are empty afterwards.
    traffic_crossings = 100000;
    ready_mode = READY_HIGH;
    while (pair_valid !== 1'b1 || cycle % 2 != 1)
      tick();
    test_mode = 1'b1;
    rst_n_request = 1'b0;
    run_cycles(12);
    check_read(ADDR_STATUS, 32'h0000_0001);
    axi_read(ADDR_TRUNCATED, data, resp);
    if (resp != RESP_SLVERR || data != 0)
      fail($sformatf("counter read during the core reset with test_mode high gave %b, data %08h", resp, data));
    check_read(ADDR_CONTROL, 32'h0000_0A01);
    check_read(ADDR_ORIGIN_23, 32'h1800_1000);
    traffic_crossings = 0;
    foreach (lane_queue[lane])
      lane_queue[lane].delete();
    while (cycle % 2 != 1)
      tick();
    rst_n_request = 1'b1;
    tick();
    leave = core_leave;
    bx_zero_cycles.push_back(leave);
    push_stub(2, make_stub(700, 0, 0), 0, leave, 1'b1);
    push_stub(6, make_stub(702, 0, 0), 0, leave, 1'b1);
    run_cycles(8);
    test_mode = 1'b0;
    run_cycles(4);
    traffic_crossings = 200;
    while (traffic_crossings > 0)
      tick();
    drain_and_check();

    // REGISTER-SIDE RESET BYPASS
    // With test_mode high the pin acts at once. In mid-traffic, with HALF_MATCH and a neighbor mask
    // set, a response waiting and an address held without its data, the slave drops all three
    // transfers and takes none while the pin is low, CONTROL and NEIGHBORS return to their reset
    // values so pairing stops, and the constants keep theirs.
    axi_write(ADDR_NEIGHBORS, 32'h0000_5A5A);
    axi_write(ADDR_CONTROL, 32'h0000_0A03);
    traffic_crossings = 100000;
    ready_mode = READY_RANDOM;
    run_cycles(200);
    axi_idle();
    bready_percent = 0;
    rready_percent = 0;
    pending_write = new(1'b1, ADDR_PT_SCALE, 32'h0000_3000, 4'hF);
    held_write = new(1'b1, ADDR_PHI_PITCH, 32'h0000_0090, 4'hF);
    held_write.data_delay = 100;
    pending_read = new(1'b0, ADDR_WINDOW, '0, '0);
    write_queue.push_back(pending_write);
    write_queue.push_back(held_write);
    read_queue.push_back(pending_read);
    run_cycles(8);
    test_mode = 1'b1;
    hold_stubs(20);
    axi_rst_n_request = 1'b0;
    run_cycles(4);
    if (!axi_direct || axi_rst_n !== 1'b0)
      fail("bench: the register-side pin did not fall with test_mode high");
    bready_percent = 100;
    rready_percent = 100;
    if (!pending_write.lost || !held_write.lost || !pending_read.lost)
      fail("the transfers under way were not lost when the register-side reset acted with test_mode high");
    write_op = new(1'b1, ADDR_NEIGHBORS, 32'h0000_0F0F, 4'hF);
    read_op = new(1'b0, ADDR_NEIGHBORS, '0, '0);
    write_queue.push_back(write_op);
    read_queue.push_back(read_op);
    run_cycles(20);
    if (write_op.done || read_op.done)
      fail("a transfer was taken during the register-side reset with test_mode high");
    axi_rst_n_request = 1'b1;
    while (axi_rst_n !== 1'b1)
      tick();
    leave = axi_leave;
    wait_op(write_op);
    wait_op(read_op);
    if (write_op.taken_edge != leave + 4 || read_op.taken_edge != leave + 4)
      fail($sformatf("transfers held through the register-side reset with test_mode high taken at edges %0d and %0d, expected %0d",
                     write_op.taken_edge, read_op.taken_edge, leave + 4));
    run_cycles(4);
    test_mode = 1'b0;
    check_read(ADDR_NEIGHBORS, 32'h0000_0F0F);
    check_read(ADDR_CONTROL, CONTROL_RESET);
    check_read(ADDR_WINDOW, 32'h0000_0110);
    check_read(ADDR_PT_SCALE, 32'h0000_3000);
    check_read(ADDR_PHI_ORIGIN_23, 32'h0C00_0800);

    // Pairing stays off until CONTROL is written again
    run_cycles(300);
    write_control(1'b0, 1'b0, 10);
    write_control(1'b1, 1'b0, 10);
    traffic_crossings = 200;
    while (traffic_crossings > 0)
      tick();
    drain_and_check();
  endtask

  // CROSSING ALIGNMENT
  task automatic test_bx_zero();
    bit [15:0] stub;
    longint zero;
    longint absolute;
    spf_crossing_stubs plan;
    int queue_drops;
    int stale_drops;
    configure_standard(8, 1'b0);
    write_control(1'b1, 1'b0, 8);

    // Unaligned: stubs are ignored
    for (int index = 0; index < 40; index++) begin
      stub = random_stub(0, 2047, 0, 0, 0);
      push_stub(index % 8, stub, random.range(0, 127), cycle + 2 + index, 1'b0);
    end
    run_cycles(60);
    check_read(ADDR_STATUS, 32'h0000_0000);
    align();
    run_cycles(10);
    check_read(ADDR_STATUS, 32'h0000_0002);

    // Repeated bx_zero on crossing 0 changes nothing
    zero = model.zero_cycle;
    for (int turn = 1; turn <= 3; turn++)
      bx_zero_cycles.push_back(zero + 2 * RING_DEPTH * turn);
    use_light_profile();
    light_traffic = 1'b1;
    traffic = TRAFFIC_RANDOM;
    traffic_crossings = 3 * RING_DEPTH + 40;
    while (traffic_crossings > 0)
      tick();

    // Misaligned bx_zero in phase 1, with stubs judged against the new alignment
    traffic_crossings = 0;
    while (!lanes_empty())
      tick();
    run_cycles(3);
    if (model.phase_of(cycle) == 0)
      tick();
    absolute = absolute_now();
    bx_zero_cycles.push_back(cycle + 4);
    push_stub(0, make_stub(640, 0, 0), 0, cycle + 4, 1'b1);
    push_stub(4, make_stub(641, 0, 0), 0, cycle + 4, 1'b1);
    push_stub(5, make_stub(641, 0, 0), int'((absolute + 2) % RING_DEPTH), cycle + 4, 1'b1);
    run_cycles(10);
    check_read(ADDR_STATUS, 32'h0000_0002);
    traffic_crossings = 100000;
    zero = model.zero_cycle;
    for (int turn = 1; turn <= 2; turn++)
      bx_zero_cycles.push_back(zero + 2 * RING_DEPTH * turn);
    while (cycle < zero + 2 * RING_DEPTH * 2 + 40)
      tick();

    // Misaligned bx_zero in phase 0 of another crossing
    while (model.phase_of(cycle + 5) != 0)
      tick();
    bx_zero_cycles.push_back(cycle + 5 + 2 * 17);
    run_cycles(200);

    // Misaligned pulses at sixteen offsets while dense crossings are read. Only reads whose cycle 0
    // lies from 7 cycles before to 3 cycles after a pulse may lose pairs.
    traffic_crossings = 0;
    drain_and_check();
    for (int offset = 0; offset < 16; offset++) begin
      scan_phase(6, 1, 0);
      run_cycles(2 * model.registers.ring_offset() - 10);
      bx_zero_cycles.push_back(cycle + 2 + offset);
      run_cycles(24);
    end
    scan_phase(6, 1);
    drain_and_check();

    // Core reset leaves the block unaligned until the next bx_zero
    drain_and_check();
    while (cycle % 2 != 1)
      tick();
    rst_n_request = 1'b0;
    run_cycles(9);
    rst_n_request = 1'b1;
    run_cycles(9);
    check_read(ADDR_STATUS, 32'h0000_0000);
    for (int index = 0; index < 20; index++) begin
      stub = random_stub(0, 2047, 0, 0, 0);
      push_stub(index % 8, stub, random.range(0, 127), cycle + 2 + index, 1'b0);
    end
    run_cycles(40);
    align();
    traffic = TRAFFIC_RANDOM;
    traffic_crossings = 200;
    while (traffic_crossings > 0)
      tick();
    drain_and_check();
  endtask

  // WRITES WHILE PAIRING RUNS
  // One crossing is read every crossing. Each has one inner stub and, in word 0, outer stubs that tell
  // the old value from the new: for NEIGHBORS one in the inner stub's quarter and one in the next
  // quarter, with one diagonal of NEIGHBORS set before the write and the next diagonal after it, and
  // for HALF_MATCH two in the inner stub's quarter, one of them in the other sensor half. With one row
  // and one word, a crossing gives either the pairs of the old value or those of the new.
  localparam bit [31:0] DIAGONAL      = 32'h0000_8421;   // bit 4q + q
  localparam bit [31:0] NEXT_DIAGONAL = 32'h0000_1842;   // bit 4q + (q + 1) mod 4
  localparam int        SPAN_NEIGHBORS = 0;
  localparam int        SPAN_HALF      = 1;

  function automatic spf_crossing_stubs span_plan(longint absolute, int kind);
    spf_crossing_stubs plan;
    int quarter;
    int x;
    plan = empty_plan();
    quarter = int'(absolute % 4);
    x = random.range(100, 1900);
    add_inner(plan, quarter, x, 0, 1'b0);
    case (kind)
      SPAN_NEIGHBORS: begin
        add_outer(plan, quarter, x + 1);
        add_outer(plan, (quarter + 1) % 4, x + 2);
      end
      default: begin
        add_outer(plan, quarter, x + 1, 1'b0);
        add_outer(plan, quarter, x + 3, 1'b1);
      end
    endcase
    return plan;
  endfunction

  task automatic span_write(int kind, bit [31:0] value);
    case (kind)
      SPAN_NEIGHBORS:
        axi_write(ADDR_NEIGHBORS, value);
      default:
        axi_write(ADDR_CONTROL, {17'b0, 7'(model.registers.ring_offset()), 6'b0, value[0], 1'b1});
    endcase
  endtask

  // Sixteen crossings, and the write while the middle ones are read. The four reads whose cycle 0 lies
  // in the span get two predictions, and the read after it that the model had already predicted gets
  // the new value's.
  task automatic span_case(int kind, bit [31:0] old_value, bit [31:0] new_value);
    longint absolute;
    longint write_cycle;
    int inside_before;
    int after;
    span_write(kind, old_value);
    absolute = absolute_now() + 2;
    for (int index = 0; index < 16; index++)
      push_plan(span_plan(absolute + index, kind), absolute + index, crossing_start(absolute + index));
    write_cycle = read_start(absolute + 8) - random.range(0, 3);
    while (cycle < write_cycle)
      tick();
    inside_before = span_inside;
    after = span_after;
    span_write(kind, new_value);
    if (span_inside - inside_before != SPAN / 2 || span_after - after != 1)
      fail($sformatf("bench: the write of kind %0d caught %0d reads in its span and %0d after it, not %0d and 1",
                     kind, span_inside - inside_before, span_after - after, SPAN / 2));
    while (absolute_now() < absolute + 16 + model.registers.ring_offset() + 12)
      tick();
  endtask

  // Both values of each register before and after, and reads on both parities against the write edge
  task automatic span_sweep();
    axi_write(ADDR_ORIGIN_01, 32'h0);
    axi_write(ADDR_ORIGIN_23, 32'h0);
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1) begin
        drain();
        align(1'b1);
      end
      span_case(SPAN_NEIGHBORS, DIAGONAL, NEXT_DIAGONAL);
      span_case(SPAN_NEIGHBORS, NEXT_DIAGONAL, DIAGONAL);
      span_case(SPAN_HALF, 32'h0, 32'h1);
      span_case(SPAN_HALF, 32'h1, 32'h0);
    end
    scan_check();
    clear_counters();
  endtask

  // REGISTER MAP
  task automatic test_registers();
    bit [31:0] data;
    bit [1:0] resp;
    bit [7:0] address;
    spf_axi_op write_op;
    spf_axi_op read_op;
    spf_crossing_stubs plan;
    longint absolute;
    bit [7:0] constants[10];
    bit [7:0] refused[12];
    int queue_drops;
    int stale_drops;

    // RESET VALUES
    check_read(ADDR_ID, 32'h5350_4600);
    check_read(ADDR_CONTROL, 32'h0000_4000);
    check_read(ADDR_NEIGHBORS, 32'h0000_CE73);
    check_read(ADDR_STATUS, 32'h0000_0000);
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      check_read(ADDR_LATE + 8'(4 * counter), 32'h0);

    // FIELD MASKS
    constants = '{ADDR_NEIGHBORS, ADDR_PROJECTION, ADDR_WINDOW, ADDR_ORIGIN_01, ADDR_ORIGIN_23, ADDR_PT_SCALE,
                   ADDR_PHI_PITCH, ADDR_PHI_ORIGIN_01, ADDR_PHI_ORIGIN_23, ADDR_NEIGHBORS};
    foreach (constants[index]) begin
      axi_write(constants[index], 32'hFFFF_FFFF);
      check_read(constants[index], model.registers.get(constants[index]));
      axi_write(constants[index], 32'h0000_0000);
      check_read(constants[index], 32'h0);
      axi_write(constants[index], random.next());
      check_read(constants[index], model.registers.get(constants[index]));
    end
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    axi_write(ADDR_CONTROL, 32'hFFFF_FE02);
    check_read(ADDR_CONTROL, 32'h0000_7E02);
    axi_write(ADDR_CONTROL, 32'h0000_0200);
    check_read(ADDR_CONTROL, 32'h0000_0200);

    // BYTE STROBES
    axi_write(ADDR_PT_SCALE, 32'h1234_5678, 4'b0001);
    axi_write(ADDR_PT_SCALE, 32'hAAAA_BBCC, 4'b0010);
    axi_write(ADDR_ORIGIN_01, 32'hFFFF_FFFF, 4'b1010);
    axi_write(ADDR_ORIGIN_01, 32'h0000_0000, 4'b0100);
    axi_write(ADDR_PHI_ORIGIN_23, 32'h0123_4567, 4'b1001);
    axi_write(ADDR_WINDOW, 32'h0000_0000, 4'b0000);
    foreach (constants[index])
      check_read(constants[index], model.registers.get(constants[index]));

    // The strobes leave out the offset byte, so an offset of 0 in the data changes nothing
    axi_write(ADDR_CONTROL, 32'h0000_0001, 4'b0001);
    check_read(ADDR_CONTROL, 32'h0000_0201);
    axi_write(ADDR_CONTROL, 32'h0000_0000, 4'b0000);
    axi_write(ADDR_CONTROL, 32'h0000_0000, 4'b0001);
    check_read(ADDR_CONTROL, 32'h0000_0200);

    // REFUSED ACCESSES
    refused = '{8'h30, 8'h34, 8'h38, 8'h3C, 8'h5C, 8'h60, 8'h80, 8'hC4, 8'hFC, 8'h31, 8'h36, 8'h3F};
    foreach (refused[index]) begin
      axi_write(refused[index], 32'hFFFF_FFFF);
      axi_write(refused[index], 32'h0, 4'b0000);
      axi_read(refused[index], data, resp);
    end
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_ID, 32'h0, 4'b0000);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_read(ADDR_ID, ID_VALUE);
    axi_write(ADDR_CONTROL, 32'h0000_0100);
    axi_write(ADDR_CONTROL, 32'h0000_7F00);
    axi_write(ADDR_CONTROL, 32'h0000_0000);
    check_read(ADDR_CONTROL, 32'h0000_0200);
    axi_write(ADDR_CONTROL, 32'h0000_7E00);
    axi_write(ADDR_CONTROL, 32'h0000_0200);
    axi_write(ADDR_CONTROL, 32'h0000_0201);
    axi_write(ADDR_CONTROL, 32'h0000_0301);
    axi_write(ADDR_CONTROL, 32'h0000_0300, 4'b0010);
    check_read(ADDR_CONTROL, 32'h0000_0201);
    axi_write(ADDR_CONTROL, 32'h0000_0200);

    // ADDRESS BITS 1 AND 0
    check_read(8'h07, 32'h0000_0200);
    axi_write(8'h0E, 32'h0000_CE73);
    check_read(8'h0D, 32'h0000_CE73);

    // A READ AND A WRITE TO ONE REGISTER IN ONE CYCLE
    foreach (constants[index]) begin
      write_op = new(1'b1, constants[index], random.next(), 4'hF);
      read_op = new(1'b0, constants[index], '0, '0);
      write_queue.push_back(write_op);
      read_queue.push_back(read_op);
      wait_op(write_op);
      wait_op(read_op);
      if (write_op.taken_edge != read_op.taken_edge)
        fail("bench: the read and the write were not taken together");
    end
    configure_standard(8, 1'b0);
    axi_write(ADDR_WINDOW, 32'h0000_0010);
    axi_write(ADDR_NEIGHBORS, NEIGHBORS_RESET);

    // COUNTERS AND THEIR CLEAR
    align();
    write_control(1'b1, 1'b0, 8);
    absolute = absolute_now() + 2;
    for (int index = 0; index < 5; index++)
      push_stub(index, make_stub(100, 0, 0), int'((absolute + 20) % RING_DEPTH), crossing_start(absolute) + index, 1'b0);
    plan = empty_plan();
    add_inner(plan, 0, 400, 0);
    add_inner(plan, 0, 402, 0);
    add_inner(plan, 0, 404, 0);
    add_outer(plan, 0, 401);
    for (int index = 0; index < 4; index++)
      add_outer(plan, 1, random.range(0, 2047));
    push_plan(plan, absolute, crossing_start(absolute));
    for (int index = 0; index < 2; index++)
      push_stub(5, make_stub(77, 0, 0), int'(absolute % RING_DEPTH), crossing_start(absolute), 1'b0);
    while (absolute_now() < absolute + 20)
      tick();
    drain();
    check_counters(queue_drops, stale_drops);
    check_read(ADDR_LATE, 32'd5);
    check_read(ADDR_EXCESS, 32'd2);
    check_read(ADDR_TRUNCATED, 32'd1);
    axi_write(ADDR_LATE, 32'hFFFF_FFFF, 4'b0000);
    check_read(ADDR_LATE, 32'd5);
    axi_write(ADDR_LATE, 32'h0, 4'b0100);
    check_read(ADDR_LATE, 32'd0);
    write_op = new(1'b1, ADDR_EXCESS, 32'h0, 4'b1000);
    read_op = new(1'b0, ADDR_EXCESS, '0, '0);
    write_queue.push_back(write_op);
    read_queue.push_back(read_op);
    wait_op(write_op);
    wait_op(read_op);
    if (read_op.rdata != 2)
      fail($sformatf("EXCESS_COUNT read with its clear gave %0d, expected the old value 2", read_op.rdata));
    check_read(ADDR_EXCESS, 32'd0);
    check_read(ADDR_TRUNCATED, 32'd1);
    clear_counters();

    // Events of one cycle all count: a late and a fifth stub on every lane at once, and a crossing in
    // which every row matches every lane, so 94 flags of each word are truncated and the four stubs of
    // slot 3 are unserved
    axi_write(ADDR_ORIGIN_01, 32'h0);
    axi_write(ADDR_ORIGIN_23, 32'h0);
    axi_write(ADDR_NEIGHBORS, 32'h0000_FFFF);
    absolute = absolute_now() + 2;
    plan = empty_plan();
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int slot = 0; slot < 4; slot++) begin
        add_inner(plan, quarter, 1000 + slot, 0);
        add_outer(plan, quarter, 1002 - slot);
      end
    end
    push_plan(plan, absolute, crossing_start(absolute));
    for (int lane = 0; lane < 8; lane++) begin
      push_stub(lane, make_stub(1001, 0, 0), int'(absolute % RING_DEPTH), crossing_start(absolute) + 5, 1'b1);
      push_stub(lane, make_stub(1001, 0, 0), int'((absolute + 9) % RING_DEPTH), crossing_start(absolute) + 6, 1'b1);
    end
    while (absolute_now() < absolute + 20)
      tick();
    drain();
    check_counters(queue_drops, stale_drops);
    check_read(ADDR_LATE, 32'd8);
    check_read(ADDR_EXCESS, 32'd8);
    check_read(ADDR_TRUNCATED, 32'd188);
    check_read(ADDR_UNSERVED, 32'd4);
    clear_counters();

    // WRITES WHILE PAIRING RUNS
    span_sweep();

    // HANDSHAKE ORDERS
    // Address before data, data before address and both together, with valids that rise early or
    // late in their cycle and a read of the same register beside each write
    for (int order = 0; order < 6; order++) begin
      write_op = new(1'b1, ADDR_PT_SCALE, random.next(), 4'hF);
      write_op.address_delay = order % 3 == 1 ? 3 : 0;
      write_op.data_delay = order % 3 == 0 ? 3 : 0;
      write_op.address_late = order >= 3;
      write_op.data_late = order == 4;
      read_op = new(1'b0, ADDR_PT_SCALE, '0, '0);
      read_op.address_delay = order % 3;
      write_queue.push_back(write_op);
      read_queue.push_back(read_op);
      wait_op(write_op);
      wait_op(read_op);
    end
    axi_idle();

    // A write that arrives while a response waits is held, and the next one is refused until the
    // response is taken. In the second round the held address waits for its data after bready.
    for (int round = 0; round < 2; round++) begin
      spf_axi_op held[3];
      bready_percent = 0;
      for (int index = 0; index < 3; index++) begin
        held[index] = new(1'b1, 8'(ADDR_PROJECTION + 4 * index), random.next(), 4'hF);
        if (round == 1 && index == 1)
          held[index].data_delay = 14;
        write_queue.push_back(held[index]);
      end
      read_op = new(1'b0, ADDR_PROJECTION, '0, '0);
      read_queue.push_back(read_op);
      run_cycles(20);
      if (held[0].taken_edge < 0 || held[1].taken_edge >= 0 || held[2].taken_edge >= 0)
        fail("bench: the writes behind a waiting response were not held as planned");
      bready_percent = 100;
      wait_op(held[2]);
      axi_idle();
    end

    // Back-to-back writes with reads between them
    for (int index = 0; index < 8; index++) begin
      address = 8'(4 * random.range(3, 11));
      write_op = new(1'b1, address, random.next(), 4'hF);
      write_queue.push_back(write_op);
      if (index % 2 == 0) begin
        read_op = new(1'b0, 8'(4 * random.range(0, 11)), '0, '0);
        read_queue.push_back(read_op);
      end
    end
    axi_idle();

    // BACK-PRESSURE ON THE RESPONSES
    axi_skew_percent = 60;
    bready_percent = 25;
    rready_percent = 25;
    for (int index = 0; index < 40; index++) begin
      address = 8'(4 * random.range(0, 23));
      if (random.chance(50))
        axi_read(address, data, resp);
      else if (address != ADDR_CONTROL) begin
        data = random.next();
        axi_write(address, data, 4'(random.next()));
      end
    end
    bready_percent = 60;
    rready_percent = 60;
    for (int index = 0; index < 12; index++) begin
      address = 8'(4 * random.range(3, 11));
      write_op = new(1'b1, address, random.next(), 4'hF);
      queue_write(write_op);
      read_op = new(1'b0, 8'(4 * random.range(0, 23)), '0, '0);
      queue_read(read_op);
    end
    wait_op(write_op);
    wait_op(read_op);
    axi_idle();
    axi_skew_percent = 0;
    bready_percent = 100;
    rready_percent = 100;
  endtask

  // STALE RECORDS AT THE HEAD OF THE QUEUE
  // Four crossings of four picks fill the output buffer, the lane, the slot and part of the queue, and
  // three younger crossings of two picks queue behind them. pair_ready stays low until the old records
  // have aged past 64 crossings while the young ones have not. The interface lets the output idle one
  // cycle for each stale record dropped at the head of the queue while valid records wait, so the
  // cycles with pair_valid low between the stall's end and the last young pair may not outnumber the
  // stale drops counted after the stall.
  task automatic stale_case();
    longint    absolute;
    longint    stall_end;
    longint    last_transfer;
    int        idle;
    int        low_cycles;
    int        quiet;
    int        at_end;
    int        queue_drops;
    int        stale_drops;
    spf_axi_op read_op;
    absolute = absolute_now() + 2;
    for (int index = 0; index < 4; index++)
      push_plan(backlog_plan(absolute + index, 1'b1), absolute + index, crossing_start(absolute + index));
    for (int index = 45; index < 48; index++)
      push_plan(backlog_plan(absolute + index, 1'b0), absolute + index, crossing_start(absolute + index));
    stall_from = read_start(absolute) + 9;
    stall_end = read_start(absolute) + 130;
    stall_to = stall_end;
    while (cycle < stall_end - 8)
      tick();
    read_op = new(1'b0, ADDR_STALE_DROP, '0, '0);
    read_queue.push_back(read_op);
    wait_op(read_op);
    if (read_op.taken_edge > stall_end || read_op.resp != RESP_OKAY)
      fail($sformatf("bench: STALE_DROP_COUNT read at edge %0d, after the stall's end at %0d", read_op.taken_edge, stall_end));
    at_end = int'(read_op.rdata);
    while (cycle < stall_end)
      tick();
    idle = 0;
    low_cycles = 0;
    quiet = 0;
    last_transfer = -1;
    while (quiet < 40) begin
      if (pair_valid === 1'b1) begin
        idle = low_cycles;
        last_transfer = cycle;
        quiet = 0;
      end
      else begin
        low_cycles++;
        quiet++;
      end
      tick();
    end
    drain();
    check_counters(queue_drops, stale_drops);
    $display("stale case: %0d stale drops, %0d after the stall ended at cycle %0d, %0d cycles with pair_valid low before the last pair at cycle %0d",
             stale_drops, stale_drops - at_end, stall_end, idle, last_transfer);
    if (idle > stale_drops - at_end)
      fail($sformatf("after a stall beyond the permitted length pair_valid was low in %0d cycles while records waited, but only %0d stale records were dropped",
                     idle, stale_drops - at_end));
    clear_counters();
  endtask

  // OUTPUT RULES
  task automatic test_output();
    spf_crossing_stubs plan;
    longint absolute;
    int queue_drops;
    int stale_drops;
    configure_standard(8, 1'b0);
    align();
    write_control(1'b1, 1'b0, 8);

    // Two or more matches in every crossing and pair_ready every second cycle
    traffic = TRAFFIC_PAIRS;
    traffic_crossings = 300;
    ready_mode = READY_ALTERNATE;
    run_cycles(60);
    starvation_check = 1'b1;
    while (traffic_crossings > 0)
      tick();
    starvation_check = 1'b0;
    drain();
    check_counters(queue_drops, stale_drops);
    if (board.age_max > MAX_PAIR_AGE)
      fail($sformatf("a pair left %0d cycles after its read", board.age_max));
    clear_counters();

    // Stalls of the permitted length with the buffer full and the priority slot taken
    ready_mode = READY_HIGH;
    absolute = absolute_now() + 2;
    for (int index = 0; index < 40; index++) begin
      int quarter;
      plan = empty_plan();
      quarter = index % 4;
      add_inner(plan, quarter, 200 + 37 * index, 0);
      add_outer(plan, quarter, 201 + 37 * index);
      if (index % 5 == 4)
        add_outer(plan, quarter, 203 + 37 * index);
      push_plan(plan, absolute + index, crossing_start(absolute + index));
    end
    for (int round = 0; round < 3; round++) begin
      stall_from = read_start(absolute + 12 * round) + 12;
      while (cycle < stall_from)
        tick();
      stall_to = stall_from + STALL_LIMIT;
      while (cycle < stall_to + 6)
        tick();
    end
    while (absolute_now() < absolute + 60)
      tick();
    drain();
    check_counters(queue_drops, stale_drops);
    if (board.missing_high != 0)
      fail($sformatf("%0d pairs lost in stalls of the permitted length", board.missing_high));
    clear_counters();

    // The first record waits in the slot at the queue's turn
    // Three crossings of two, two and one picks fill the output buffer behind a stall, the last record
    // from the slot, so the queue has the next turn. The next crossing's first record then waits in
    // the slot and its word 1 record in the queue, which must let the first go ahead.
    for (int round = 0; round < 4; round++) begin
      absolute = absolute_now() + 2;
      for (int index = 0; index < 3; index++) begin
        plan = empty_plan();
        add_inner(plan, index, 300 + 50 * round, 0);
        add_outer(plan, index, 301 + 50 * round);
        if (index < 2)
          add_outer(plan, index, 302 + 50 * round);
        push_plan(plan, absolute + index, crossing_start(absolute + index));
      end
      plan = empty_plan();
      add_inner(plan, 3, 600 + 50 * round, 0);
      add_outer(plan, 3, 601 + 50 * round);
      add_outer(plan, 3, 1500);
      add_outer(plan, 3, 602 + 50 * round);
      push_plan(plan, absolute + 3, crossing_start(absolute + 3));
      stall_from = read_start(absolute) + 8;
      stall_to = stall_from + STALL_LIMIT;
      while (absolute_now() < absolute + 20)
        tick();
    end
    drain();
    check_counters(queue_drops, stale_drops);
    if (board.missing_high != 0)
      fail($sformatf("%0d pairs lost behind a first record in the slot", board.missing_high));
    clear_counters();

    // A stall beyond the permitted length makes queued records stale
    absolute = absolute_now() + 2;
    traffic = TRAFFIC_PAIRS;
    traffic_crossings = 40;
    stall_from = read_start(absolute);
    stall_to = stall_from + 160;
    while (cycle < stall_to + 10)
      tick();
    drain();
    check_counters(queue_drops, stale_drops);
    if (stale_drops == 0)
      fail("a stall of 160 cycles dropped no stale record");
    clear_counters();
    stale_case();

    // Dense flag patterns under periodic back-pressure of every short period
    configure_scan(0, 32'h0000_0000, 32'h0000_0101, 1'b0, 32'h0000_FFFF);
    ready_mode = READY_PATTERN;
    for (int period = 2; period <= 5; period++) begin
      for (int high = 1; high < period; high++) begin
        ready_period = period;
        ready_high = high;
        scan_phase(12, 1 + (period + high) % 3);
      end
    end
    drain_and_check();
  endtask

  // CHANGES OF THE READ SCHEDULE
  // Records age from their own read, whatever ENABLE, the ring offset, the register-side reset or the
  // alignment do while they wait, and a stub presented with a misaligned bx_zero is stored by the new
  // alignment. Each case runs with +case=NAME alone, or with every case whose name starts with NAME.
  localparam int HOLD_DISABLE = 0;
  localparam int HOLD_RESET   = 1;
  localparam int HOLD_PULSE   = 2;

  string schedule_only;

  function automatic bit schedule_selected(string name);
    return schedule_only.len() == 0
           || (name.len() >= schedule_only.len() && name.substr(0, schedule_only.len() - 1) == schedule_only);
  endfunction

  // The first crossing from earliest on that has the given number under the present alignment
  function automatic longint next_crossing_numbered(longint earliest, int number);
    return earliest + ((number - earliest) % RING_DEPTH + RING_DEPTH) % RING_DEPTH;
  endfunction

  // Drains the output and holds one case to its pair count, with no pair dropped
  task automatic schedule_check(string name, longint taken_before, int expected);
    int queue_drops;
    int stale_drops;
    drain();
    check_counters(queue_drops, stale_drops);
    $display("schedule %s: %0d of %0d pairs, %0d queue drops, %0d stale drops", name, transfers - taken_before,
             expected, queue_drops, stale_drops);
    if (transfers - taken_before != expected || queue_drops != 0 || stale_drops != 0)
      fail($sformatf("schedule %s: %0d pairs left and %0d queue and %0d stale drops were counted, expected %0d pairs and no drop",
                     name, transfers - taken_before, queue_drops, stale_drops, expected));
    clear_counters();
  endtask

  // ENABLE, HALF_MATCH and ring offset 8 with windows that take every outer stub of the same half
  task automatic configure_hold();
    int origin[4];
    int phi_origin[4];
    origin = '{0, 0, 0, 0};
    phi_origin = '{100, 1100, 2100, 3100};
    if (model.registers.enable())
      write_control(1'b0, model.registers.half_match(), model.registers.ring_offset());
    write_constants(32'h0000_0000, 32'h0000_07FF, origin, 32'h0000_3000, 32'h0000_0090, phi_origin);
    axi_write(ADDR_NEIGHBORS, 32'h0000_FFFF);
    write_control(1'b1, 1'b1, 8);
  endtask

  // Six crossings two apart, each with one inner stub and two outer stubs in word 0 that match it,
  // read while pair_ready is high one cycle in seventeen. About 20 cycles after the last read, with 9
  // or 10 records waiting, the change comes and pair_ready stays high. Every pair must leave.
  task automatic hold_case(string name, int change, int pulse_crossing = 0);
    longint absolute;
    longint taken_before;
    longint change_cycle;
    int     lead;
    int     waiting;
    if (!schedule_selected(name))
      return;
    clear_counters();
    axi_idle();
    taken_before = transfers;
    lead = model.registers.ring_offset() + 27;
    absolute = absolute_now() + 2;
    if (change == HOLD_PULSE)
      absolute = next_crossing_numbered(absolute + lead, pulse_crossing) - lead;
    ready_mode = READY_PATTERN;
    ready_period = STALL_LIMIT + 1;
    ready_high = 1;
    for (int index = 0; index < 6; index++) begin
      spf_crossing_stubs plan;
      plan = empty_plan();
      add_inner(plan, 0, 1000, 7);
      add_outer(plan, 0, 1000);
      add_outer(plan, 0, 1001);
      push_plan(plan, absolute + 2 * index, crossing_start(absolute + 2 * index));
    end

    // The reads are 27 to 17 crossings before a pulse, which lands on phase 0 of its crossing
    if (change == HOLD_PULSE) begin
      change_cycle = crossing_start(absolute + lead);
      bx_zero_cycles.push_back(change_cycle);
    end
    else
      change_cycle = read_start(absolute + 10) + 20;
    while (cycle < change_cycle - 1)
      tick();
    waiting = 12 - int'(transfers - taken_before);
    if (waiting < 9)
      fail($sformatf("bench: schedule %s has only %0d records waiting at the change", name, waiting));
    $display("schedule %s: %0d records wait at cycle %0d", name, waiting, change_cycle);

    case (change)
      HOLD_DISABLE: begin
        axi_write(ADDR_CONTROL, 32'h0000_0802);
        axi_write(ADDR_CONTROL, 32'h0000_4402);
        ready_mode = READY_HIGH;
      end
      HOLD_RESET: begin
        axi_rst_n_request = 1'b0;
        run_cycles(6);
        axi_rst_n_request = 1'b1;
        ready_mode = READY_HIGH;
        run_cycles(8);
      end
      default:
        ready_mode = READY_HIGH;
    endcase
    schedule_check(name, taken_before, 12);
  endtask

  // One inner and one outer stub of the same crossing come with a misaligned bx_zero in phase 0 of
  // crossing R - age, where the read of the old alignment that the pulse cuts short is of the stubs'
  // crossing. The new alignment stores both, and their pair forms in cycle 0 of their read.
  task automatic same_cycle_case(int offset, int age);
    string  name;
    longint taken_before;
    longint absolute;
    longint pulse;
    int     bx;
    int     x;
    name = $sformatf("same_cycle_offset%0d_age%0d", offset, age);
    if (!schedule_selected(name))
      return;
    if (model.registers.ring_offset() != offset || !model.registers.enable()) begin
      if (model.registers.enable())
        write_control(1'b0, 1'b0, model.registers.ring_offset());
      write_control(1'b1, 1'b0, offset);
    end
    clear_counters();
    taken_before = transfers;
    absolute = next_crossing_numbered(absolute_now() + 6, offset - age);
    pulse = crossing_start(absolute);
    bx = (RING_DEPTH - age) % RING_DEPTH;
    x = random.range(100, 1900);
    bx_zero_cycles.push_back(pulse);
    push_stub(1, make_stub(x, 0, 0), bx, pulse, 1'b1);
    push_stub(6, make_stub(x, 0, 0), bx, pulse, 1'b1);
    while (cycle < pulse + 2 * (offset - age) + 2 + LATENCY_LIMIT + 8)
      tick();
    schedule_check(name, taken_before, 1);
  endtask

  // STALE CYCLE
  // Five records fill the output buffer behind pair_ready held low. A later crossing's first record
  // waits in the priority slot and its second at the head of the queue, behind the first. The buffer
  // frees an entry in the cycle after a transfer, so with pair_ready rising in cycle r of the later
  // read the slot's record can go to the lane in cycle r + 1 and the queue's in cycle r + 2. Each
  // leaves if that is before cycle 128 of its read and is dropped as stale otherwise. The cases run on
  // both parities of cycle 0.
  task automatic stale_cycle_case(int ready_cycle);
    string  name;
    string  parity;
    longint absolute;
    longint taken_before;
    int     stale;
    bit     first_left;
    bit     second_left;
    bit     first_seen;
    bit     second_seen;
    int     queue_drops;
    int     stale_drops;
    spf_crossing_stubs plan;
    parity = "odd";
    if (model.zero_cycle % 2 == 0)
      parity = "even";
    name = $sformatf("stale_cycle_%0d_%s", ready_cycle, parity);
    if (!schedule_selected(name))
      return;
    taken_before = transfers;
    absolute = absolute_now() + 2;
    plan = empty_plan();
    add_inner(plan, 0, 1000, 0);
    for (int slot = 0; slot < 4; slot++)
      add_outer(plan, 0, 1000 + slot);
    push_plan(plan, absolute, crossing_start(absolute));
    plan = empty_plan();
    add_inner(plan, 1, 1000, 0);
    add_outer(plan, 1, 1000);
    push_plan(plan, absolute + 1, crossing_start(absolute + 1));
    add_outer(plan, 1, 1001);
    push_plan(plan, absolute + 3, crossing_start(absolute + 3));
    stall_from = read_start(absolute);
    stall_to = read_start(absolute + 3) + ready_cycle;
    first_left = ready_cycle + 1 < STALE_CYCLES;
    second_left = ready_cycle + 2 < STALE_CYCLES;
    stale = 2 - first_left - second_left;
    taken_words.delete();
    keep_taken = 1'b1;
    while (cycle < stall_to + 40)
      tick();
    drain();
    keep_taken = 1'b0;
    check_counters(queue_drops, stale_drops);
    $display("schedule %s: %0d of %0d pairs, %0d queue drops, %0d stale drops", name, transfers - taken_before,
             7 - stale, queue_drops, stale_drops);
    if (transfers - taken_before != 7 - stale || queue_drops != 0 || stale_drops != stale)
      fail($sformatf("schedule %s: %0d pairs left and %0d queue and %0d stale drops were counted, expected %0d pairs and %0d stale drops",
                     name, transfers - taken_before, queue_drops, stale_drops, 7 - stale, stale));

    // The slot's record is outer slot 0 and the queue's outer slot 1
    first_seen = 1'b0;
    second_seen = 1'b0;
    foreach (taken_words[index])
      if (taken_words[index][6:0] == 7'(absolute + 3)) begin
        first_seen |= taken_words[index][14:13] == 2'd0;
        second_seen |= taken_words[index][14:13] == 2'd1;
      end
    if (first_seen != first_left)
      fail($sformatf("schedule %s: the slot's record %s, but it could reach the lane in cycle %0d of its read",
                     name, first_seen ? "left" : "was dropped", ready_cycle + 1));
    if (second_seen != second_left)
      fail($sformatf("schedule %s: the queue's record %s, but it could reach the lane in cycle %0d of its read",
                     name, second_seen ? "left" : "was dropped", ready_cycle + 2));
    clear_counters();
  endtask

  task automatic test_schedule();
    int pulses[6];
    int offsets[4];
    if (!$value$plusargs("case=%s", schedule_only))
      schedule_only = "";
    configure_hold();
    align();
    clear_counters();

    // RECORDS WAITING THROUGH A CHANGE
    hold_case("disable", HOLD_DISABLE);
    configure_hold();
    hold_case("axi_reset", HOLD_RESET);
    configure_hold();
    pulses = '{40, 60, 64, 70, 90, 110};
    foreach (pulses[index])
      hold_case($sformatf("pulse_%0d", pulses[index]), HOLD_PULSE, pulses[index]);

    // THE STALE CYCLE
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1) begin
        align(model.zero_cycle % 2 == 0);
        clear_counters();
      end
      for (int ready_cycle = STALE_CYCLES - 3; ready_cycle < STALE_CYCLES; ready_cycle++)
        stale_cycle_case(ready_cycle);
    end

    // STUBS WITH A MISALIGNED BX_ZERO
    write_control(1'b0, 1'b0, model.registers.ring_offset());
    axi_write(ADDR_WINDOW, 32'h0000_0000);
    offsets = '{4, 6, 8, 10};
    foreach (offsets[index])
      for (int age = 0; age < 3; age++)
        same_cycle_case(offsets[index], age);
  endtask

  //============================================================================
  // MAIN
  //============================================================================
  initial begin
    int model_errors;

    // PINS AT TIME ZERO
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    bx_zero = 1'b0;
    stub_valid = '0;
    stub_data = '0;
    stub_bx = '0;
    pair_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // BENCH VARIABLES
    bench_running = 1'b0;
    errors = 0;
    trace = 1'b0;
    cycle = 0;
    cycle_limit = 40000;
    rst_n_request = 1'b0;
    axi_rst_n_request = 1'b0;
    core_enter = 2;
    core_leave = NEVER;
    axi_enter = 3;
    axi_leave = NEVER;
    axi_direct = 1'b0;
    hold_until = 0;
    stubs_driven = 0;
    drop_checks = 0;
    drop_checks_exact = 0;
    span_writes = 0;
    span_inside = 0;
    span_after = 0;
    traffic = TRAFFIC_OFF;
    traffic_crossings = 0;
    traffic_first = -1;
    light_traffic = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_period = 2;
    ready_high = 1;
    lossless = 1'b0;
    stall_from = -1;
    stall_to = -1;
    low_run = 0;
    low_run_max = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    appear_cycle = 0;
    transfers = 0;
    window_from = NEVER;
    window_to = NEVER;
    window_transfers = 0;
    starvation_check = 1'b0;
    keep_taken = 1'b0;
    address_offer = null;
    data_offer = null;
    read_offer = null;
    held_address = null;
    held_data = null;
    axi_skew_percent = 0;
    axi_edge_time = -1.0;
    write_waiting = null;
    read_waiting = null;
    bready_percent = 100;
    rready_percent = 100;
    previous_rdata = '0;
    previous_rresp = '0;
    previous_bresp = '0;
    previous_rvalid_held = 1'b0;
    previous_bvalid_held = 1'b0;
    aligned_changed = 0;
    use_random_profile();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    model = new();
    board = new();
    random = new(seed);

    model_errors = self_check();
    if (model_errors != 0)
      fail($sformatf("the reference model disagrees with %0d hand-worked values", model_errors));

    @(posedge clk);
    bench_running = 1'b1;
    start_up();
    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "random":    test_random(1'b0);
      "exact":     test_random(1'b1);
      "ring":      test_ring();
      "slots":     test_slots();
      "resets":    test_resets();
      "bx_zero":   test_bx_zero();
      "registers": test_registers();
      "output":    test_output();
      "schedule":  test_schedule();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
