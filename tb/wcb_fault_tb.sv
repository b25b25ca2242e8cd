// Directed cases for known faults of the write-combining buffer, one case per run.
module wcb_fault_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // RELEASE VALUES
  // The bench takes the release's values from the macros that set the block's parameters.
`ifdef WCB_HIT_RESERVE
  localparam int HIT_RESERVE = `WCB_HIT_RESERVE;
`else
  localparam int HIT_RESERVE = 4;
`endif
`ifdef WCB_PACE_HOLD
  localparam bit PACE_HOLD = `WCB_PACE_HOLD;
`else
  localparam bit PACE_HOLD = 0;
`endif

  // REGISTER MAP
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ERR_FLAGS = 12'h00C;
  localparam bit [11:0] REG_ERR_INJECT = 12'h014;

  // TIMING
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_PHASE = 2.3;
  localparam realtime RESET_LENGTH = 100.0;     // ten pclk periods, the minimum is eight
  localparam realtime RUN_LIMIT = 400000.0;
  // hit BIRsp watchdog (Warpath-WCB interface, Other numbers for verification)
  localparam int HIT_RESPONSE_LIMIT = 200;      // cycles with birsp_ready high after the last owed handshake
  localparam int SNOOP_LEAD = 8;                // edges between a line's write and a snoop that must hit it
  localparam int MISSES_AHEAD = 2;              // misses waiting for a BIRsp before the device sends a hit

  localparam bit [3:0] SNP_INV = 4'b0010;
  localparam bit [63:0] BE_FULL = '1;
  localparam bit [63:0] BE_HALF = 64'h0000_0000_FFFF_FFFF;

  typedef logic [39:0] line_t;

  // PORTS
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;

  logic         mesh_wr_valid;
  logic         mesh_wr_ready;
  logic [45:0]  mesh_wr_addr;
  logic [511:0] mesh_wr_data;
  logic [63:0]  mesh_wr_be;

  logic         bisnp_valid;
  logic         bisnp_ready;
  logic [45:0]  bisnp_addr;
  logic [3:0]   bisnp_opcode;
  logic [11:0]  bisnp_tag;

  logic         birsp_valid;
  logic         birsp_ready;
  logic [3:0]   birsp_opcode;
  logic [11:0]  birsp_tag;

  logic         rwd_valid;
  logic         rwd_ready;
  logic [45:0]  rwd_addr;
  logic [3:0]   rwd_opcode;
  logic [511:0] rwd_data;
  logic [63:0]  rwd_be;
  logic         rwd_poison;

  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [3:0]   apb_strb;
  logic [2:0]   apb_prot;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // DESIGN
  wcb dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .mesh_wr_valid (mesh_wr_valid),
    .mesh_wr_ready (mesh_wr_ready),
    .mesh_wr_addr  (mesh_wr_addr),
    .mesh_wr_data  (mesh_wr_data),
    .mesh_wr_be    (mesh_wr_be),
    .bisnp_valid   (bisnp_valid),
    .bisnp_ready   (bisnp_ready),
    .bisnp_addr    (bisnp_addr),
    .bisnp_opcode  (bisnp_opcode),
    .bisnp_tag     (bisnp_tag),
    .birsp_valid   (birsp_valid),
    .birsp_ready   (birsp_ready),
    .birsp_opcode  (birsp_opcode),
    .birsp_tag     (birsp_tag),
    .rwd_valid     (rwd_valid),
    .rwd_ready     (rwd_ready),
    .rwd_addr      (rwd_addr),
    .rwd_opcode    (rwd_opcode),
    .rwd_data      (rwd_data),
    .rwd_be        (rwd_be),
    .rwd_poison    (rwd_poison),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_strb      (apb_strb),
    .apb_prot      (apb_prot),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  real period_ns = 1.111;
  string test_name = "";
  string case_name = "";
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    realtime high;
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // STIMULUS STATE
  typedef struct {
    line_t     line;
    bit [63:0] be;
  } write_t;

  typedef struct {
    line_t     line;
    bit        hit;
    bit [11:0] tag;
  } offer_t;

  // a snoop from its handshake until its BIRsp is taken
  typedef struct {
    longint taken;
    bit     hit;
    line_t  line;
    longint left;                                // RwD handshake of the snooped line, -1 until then
    longint shown;                               // first edge with its BIRsp presented, -1 until then
    int     waited;                              // cycles with birsp_ready high since the later of taken and left
    int     slot;                                // hit slot, read from the hierarchy for the report only
    int     passed;                              // newer hits answered while it was owed
  } snoop_t;

  localparam int DEVICE_OFF = 0;
  localparam int DEVICE_HITS = 1;               // hits while few responses are owed in the low slots
  localparam int DEVICE_MISSES = 2;             // misses, and one hit on request

  longint cycle = 0;
  bit ports_watch = 0;
  write_t mesh_queue[$];
  longint written[line_t];
  line_t hit_pool[$];
  line_t next_open = 40'h40_0000_0000;
  line_t next_miss = 40'hC0_0000_0000;
  int next_tag = 0;
  bit tag_busy[4096];

  int device_mode = DEVICE_OFF;
  int low_slots = 2;                             // slots whose owed hits hold back a new hit
  int birsp_period = 1;                          // birsp_ready high at birsp_high edges of every birsp_period
  int birsp_high = 1;
  bit hit_requested = 0;
  line_t hit_request_line;
  int hit_request_tag = -1;
  offer_t offer;
  bit offer_pending = 0;

  snoop_t owed[int];
  int line_waiter[line_t];
  longint hits_taken = 0;
  longint misses_taken = 0;
  longint round_misses = 0;                      // misses taken before the round began
  longint hits_answered = 0;
  int late_hits = 0;
  int worst_wait = 0;
  int worst_tag = -1;
  longint poison_edge = -1;

  function automatic line_t fresh_open_line();
    next_open++;
    return next_open;
  endfunction

  function automatic line_t fresh_miss_line();
    next_miss++;
    return next_miss;
  endfunction

  function automatic bit [11:0] allocate_tag();
    for (int i = 0; i < 4096; i++) begin
      int tag = (next_tag + i) % 4096;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1;
        next_tag = (tag + 1) % 4096;
        return 12'(tag);
      end
    end
    fail("the device ran out of snoop tags");
    return 12'd0;
  endfunction

  function automatic void queue_write(line_t line, bit [63:0] be);
    write_t item;
    item.line = line;
    item.be = be;
    mesh_queue.push_back(item);
  endfunction

  function automatic int slot_index(logic [7:0] onehot);
    for (int s = 0; s < 8; s++) begin
      if (onehot[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic int misses_waiting();
    int count = 0;
    foreach (owed[tag]) begin
      count += !owed[tag].hit && owed[tag].shown < 0;
    end
    return count;
  endfunction

  // PORT MONITOR
  // Handshakes are taken at the rising edge, from the values of the cycle that the edge ends.
  // A BIRsp seen at an edge is handled before that edge's RwD handshake, so a response
  // presented in the cycle of its line's handshake counts as early.
  always @(posedge clk) begin
    cycle++;

    if (ports_watch && birsp_valid === 1'b1) begin
      int tag;
      tag = int'(birsp_tag);
      if (!owed.exists(tag)) begin
        fail($sformatf("%s: edge %0d: BIRsp tag 0x%03h is not owed", case_name, cycle, tag));
      end else if (owed[tag].shown < 0) begin
        owed[tag].shown = cycle;
        if (owed[tag].hit && owed[tag].left < 0) begin
          fail($sformatf("%s: edge %0d: BIRsp of hit tag 0x%03h before its line 0x%010h left", case_name, cycle, tag,
                         owed[tag].line));
        end
      end
    end

    if (rwd_valid === 1'b1 && rwd_ready === 1'b1) begin
      line_t line;
      line = rwd_addr[45:6];
      if (line_waiter.exists(line)) begin
        owed[line_waiter[line]].left = cycle;
        line_waiter.delete(line);
      end
      if (rwd_poison === 1'b1) begin
        poison_edge = cycle;
      end
    end

    // hit response limit
    foreach (owed[tag]) begin
      if (owed[tag].hit && owed[tag].left >= 0 && owed[tag].shown < 0 && cycle > owed[tag].left
          && cycle > owed[tag].taken && birsp_ready === 1'b1) begin
        owed[tag].waited++;
        if (owed[tag].waited == HIT_RESPONSE_LIMIT) begin
          late_hits++;
          fail($sformatf("%s: edge %0d: hit tag 0x%03h has no BIRsp after %0d cycles with birsp_ready high (slot %0d, snoop at edge %0d, line 0x%010h left at edge %0d)",
                         case_name, cycle, tag, HIT_RESPONSE_LIMIT, owed[tag].slot, owed[tag].taken, owed[tag].line,
                         owed[tag].left));
        end
      end
    end

    if (ports_watch && birsp_valid === 1'b1 && birsp_ready === 1'b1 && owed.exists(int'(birsp_tag))) begin
      int tag;
      tag = int'(birsp_tag);
      if (owed[tag].hit) begin
        hits_answered++;
        foreach (owed[older]) begin
          if (older != tag && owed[older].hit && owed[older].taken < owed[tag].taken) begin
            owed[older].passed++;
          end
        end
        if (owed[tag].waited > worst_wait) begin
          worst_wait = owed[tag].waited;
          worst_tag = tag;
        end
        if (owed[tag].waited >= HIT_RESPONSE_LIMIT) begin
          note($sformatf("%s: hit tag 0x%03h in slot %0d answered at edge %0d after %0d cycles with birsp_ready high, snoop at edge %0d, line left at edge %0d, %0d newer hits answered before it",
                         case_name, tag, owed[tag].slot, cycle, owed[tag].waited, owed[tag].taken, owed[tag].left,
                         owed[tag].passed));
        end
      end
      owed.delete(tag);
      tag_busy[tag] = 0;
    end

    if (dut.u_order.s1_take === 1'b1 && owed.exists(int'(dut.u_order.s1_tag))) begin
      owed[int'(dut.u_order.s1_tag)].slot = slot_index(dut.u_order.slot_new);
    end

    if (bisnp_valid === 1'b1 && bisnp_ready === 1'b1) begin
      snoop_t record;
      record.taken = cycle;
      record.hit = offer.hit;
      record.line = offer.line;
      record.left = -1;
      record.shown = -1;
      record.waited = 0;
      record.slot = -1;
      record.passed = 0;
      owed[int'(bisnp_tag)] = record;
      if (offer.hit) begin
        line_waiter[offer.line] = int'(bisnp_tag);
        hits_taken++;
      end else begin
        misses_taken++;
      end
      offer_pending = 1'b0;
      if (int'(bisnp_tag) == hit_request_tag) begin
        hit_request_tag = -1;
      end
    end

    if (mesh_wr_valid === 1'b1 && mesh_wr_ready === 1'b1) begin
      written[mesh_queue[0].line] = cycle;
      void'(mesh_queue.pop_front());
    end
  end

  // PORT DRIVERS
  // Inputs change at the falling edge, from the state that the last rising edge left. The device
  // offers a snoop only while bisnp_ready is high, so every offer is taken at the next edge.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && mesh_queue.size() != 0) begin
      mesh_wr_valid = 1'b1;
      mesh_wr_addr = {mesh_queue[0].line, 6'd0};
      mesh_wr_be = mesh_queue[0].be;
      mesh_wr_data = {16{32'(mesh_queue[0].line) ^ 32'h5A5A_0000}};
    end else begin
      mesh_wr_valid = 1'b0;
    end

    if (!offer_pending && device_mode != DEVICE_OFF && bisnp_ready === 1'b1) begin
      offer.hit = 1'b0;
      if (device_mode == DEVICE_HITS) begin
        logic [7:0] low_mask;
        low_mask = 8'((1 << low_slots) - 1);
        if ($countones(dut.u_order.slot_valid_q & low_mask) < low_slots
            && (misses_taken == round_misses || misses_waiting() >= MISSES_AHEAD)
            && hit_pool.size() != 0 && written.exists(hit_pool[0]) && written[hit_pool[0]] <= cycle - SNOOP_LEAD) begin
          offer.hit = 1'b1;
          offer.line = hit_pool.pop_front();
          queue_write(fresh_open_line(), BE_HALF);
          hit_pool.push_back(mesh_queue[$].line);
        end
      end else if (hit_requested) begin
        offer.hit = 1'b1;
        offer.line = hit_request_line;
        hit_requested = 0;
      end
      if (!offer.hit) begin
        offer.line = fresh_miss_line();
      end
      offer.tag = allocate_tag();
      if (offer.hit && device_mode == DEVICE_MISSES) begin
        hit_request_tag = int'(offer.tag);
      end
      offer_pending = 1'b1;
      bisnp_addr = {offer.line, 6'd0};
      bisnp_opcode = SNP_INV;
      bisnp_tag = offer.tag;
    end
    bisnp_valid = offer_pending;

    birsp_ready = (cycle + 1) % birsp_period < birsp_high;
  end

  // ERROR RECORD CROSSING
  // Multi-bit data crosses only while a four-phase handshake holds it stable (Warpath-WCB
  // specification, Clocks and crossings). The flags and record flag offered to the APB side may
  // therefore change at a clk edge only if, just before it, no request was raised and both flops
  // of the request synchronizer were clear. The check starts once the first core reset has ended.
  logic [2:0] seen_flags;
  logic       seen_rec;
  bit         seen_quiet;
  bit         record_watch = 0;
  bit         core_reset_seen = 0;
  longint     record_checks = 0;
  int         record_faults = 0;
  int         fault_offset = -1;
  int         faults_at_offset[int];

  always @(posedge clk) begin
    logic [2:0] flags;
    logic       rec;
    flags = dut.u_regs.tx_flags;
    rec = dut.u_regs.tx_rec;
    if (record_watch) begin
      assert ({flags, rec} === {seen_flags, seen_rec} || seen_quiet) record_checks++;
      else begin
        record_faults++;
        if (fault_offset >= 0) begin
          faults_at_offset[fault_offset] = 1;
        end
        if (record_faults <= 8) begin
          fail($sformatf("%s: edge %0d: error record offered to the APB side changed (tx_flags %03b to %03b, tx_rec %b to %b) while the request could be taken",
                         case_name, cycle - 1, seen_flags, flags, seen_rec, rec));
        end else begin
          error_count++;
        end
      end
    end
    seen_flags = flags;
    seen_rec = rec;
    seen_quiet = dut.u_regs.err_req === 1'b0 && dut.u_regs.u_err_req_sync.meta === 1'b0
                 && dut.u_regs.u_err_req_sync.q === 1'b0;
    if (dut.rst === 1'b1) begin
      core_reset_seen = 1;
    end else if (core_reset_seen) begin
      record_watch = 1;
    end
  end

  // APB ACCESS
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    int waits = 0;
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= addr;
    apb_wdata <= wdata;
    apb_strb <= write ? 4'hF : 4'h0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_ready !== 1'b1 && waits < 100);
    if (apb_ready !== 1'b1) begin
      fail($sformatf("%s: APB access to 0x%03h never completed", case_name, addr));
    end
    rdata = apb_rdata;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    apb_access(1'b1, addr, data, rdata);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    apb_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic wait_config_copy();
    bit [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[0]) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.CFG_BUSY stays 1", case_name));
  endtask

  task automatic set_timeout(int ticks);
    reg_write(REG_CTRL, 32'(ticks));
    wait_config_copy();
  endtask

  // RESETS
  task automatic wait_core_ready();
    int waits = 0;
    while (!(mesh_wr_ready === 1'b1 && bisnp_ready === 1'b1) && waits < 40) begin
      @(negedge clk);
      waits++;
    end
    if (!(mesh_wr_ready === 1'b1 && bisnp_ready === 1'b1)) begin
      fail($sformatf("%s: the core is not ready 40 cycles after its reset", case_name));
    end
  endtask

  task automatic full_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_ready();
    wait_config_copy();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_written(int limit);
    int waits = 0;
    while (mesh_queue.size() != 0 && waits < limit) begin
      @(negedge clk);
      waits++;
    end
    if (mesh_queue.size() != 0) begin
      fail($sformatf("%s: %0d writes not accepted within %0d cycles", case_name, mesh_queue.size(), limit));
    end
  endtask

  function automatic void set_birsp_pattern(int high, int period);
    birsp_high = high;
    birsp_period = period;
  endfunction

  // Stop the device, hold birsp_ready high and wait until every snoop is answered.
  task automatic wait_answered(int limit);
    int waits = 0;
    device_mode = DEVICE_OFF;
    set_birsp_pattern(1, 1);
    while ((offer_pending || owed.size() != 0) && waits < limit) begin
      @(negedge clk);
      waits++;
    end
    foreach (owed[tag]) begin
      fail($sformatf("%s: tag 0x%03h (%s, snoop at edge %0d) still unanswered %0d cycles after the device stopped",
                     case_name, tag, owed[tag].hit ? "hit" : "miss", owed[tag].taken, limit));
    end
    foreach (line_waiter[line]) begin
      fail($sformatf("%s: snooped line 0x%010h never left on RwD", case_name, line));
    end
  endtask

  // ================================================================
  // CASE hit_starve
  // ================================================================
  // Forty open lines wait to be hit, and each line hit is replaced by a new one. The device sends
  // a hit while fewer than low_slots hits are owed in the lowest slots and, from its first miss
  // on, at least two misses wait for their BIRsp. Every other snoop is a miss. The first hits
  // overrun the low slots before the slot register shows them, so one lands higher up. The
  // waiting misses keep the miss queue from running dry after a hit, so hit responses are loaded
  // at the pacing pauses, where the lowest ready slot wins, and new hits keep the low slots full.
  //
  // A full reset starts each round. With birsp_ready at every second edge the 1.0 pause falls
  // where the BIRsp register cannot load and no hit is answered at all, so the second round holds
  // birsp_ready low at one edge in four instead. With birsp_ready held high no hit waits long,
  // because each hit snoop leaves the miss queue empty at one load.
  localparam int STARVE_OPEN_LINES = 40;
  localparam int STARVE_EDGES = 2000;
  localparam int STARVE_HITS_MIN = 40;

  task automatic hit_starve_round(int slots, int high, int period);
    longint start;
    longint hits_start = hits_taken;

    case_name = $sformatf("hit_starve slots 0-%0d birsp_ready %0d in %0d", slots - 1, high, period);
    full_reset();
    set_timeout(0);
    hit_pool.delete();
    for (int i = 0; i < STARVE_OPEN_LINES; i++) begin
      queue_write(fresh_open_line(), BE_HALF);
      hit_pool.push_back(mesh_queue[$].line);
    end
    wait_written(200);
    idle(2 * SNOOP_LEAD);

    late_hits = 0;
    worst_wait = 0;
    worst_tag = -1;
    low_slots = slots;
    set_birsp_pattern(high, period);
    start = cycle;
    round_misses = misses_taken;
    device_mode = DEVICE_HITS;
    while (cycle - start < STARVE_EDGES) begin
      @(negedge clk);
    end
    note($sformatf("%s: device stopped at edge %0d after %0d hits and %0d misses", case_name, cycle,
                   hits_taken - hits_start, misses_taken - round_misses));
    wait_answered(1000);

    // a round that neither kept hits coming nor found a late one has checked nothing
    if (hits_taken - hits_start < STARVE_HITS_MIN && late_hits == 0) begin
      fail($sformatf("%s: only %0d hits in %0d edges", case_name, hits_taken - hits_start, STARVE_EDGES));
    end
    note($sformatf("%s: %0d hits over the limit, longest wait %0d cycles with birsp_ready high (tag 0x%03h)", case_name,
                   late_hits, worst_wait, worst_tag));
  endtask

  task automatic case_hit_starve();
    hit_starve_round(2, 1, 2);
    hit_starve_round(3, 3, 4);
    case_name = "hit_starve";
  endtask

  // ================================================================
  // CASE pace_pause
  // ================================================================
  // A miss every cycle and one hit on an open line, with birsp_ready at one edge in 2, 3 and 4.
  localparam int PAUSE_LEAD = 24;               // edges of misses before the hit

  task automatic case_pace_pause();
    case_name = "pace_pause";
    set_timeout(0);
    for (int every = 2; every <= 4; every++) begin
      line_t line = fresh_open_line();
      longint start;
      longint hits_before = hits_answered;

      case_name = $sformatf("pace_pause every %0d", every);
      queue_write(line, BE_HALF);
      wait_written(50);
      idle(SNOOP_LEAD);

      set_birsp_pattern(1, every);
      device_mode = DEVICE_MISSES;
      idle(PAUSE_LEAD);
      hit_request_line = line;
      hit_requested = 1;
      start = cycle;
      while ((hit_requested || hit_request_tag >= 0) && cycle - start < 100) begin
        @(negedge clk);
      end
      if (hit_requested || hit_request_tag >= 0) begin
        fail($sformatf("%s: the hit snoop was not taken within 100 cycles", case_name));
      end

      // long enough for the limit to run out at this pace
      idle((HIT_RESPONSE_LIMIT + 50) * every);
      note($sformatf("%s: device stopped at edge %0d", case_name, cycle));
      wait_answered(600);
      if (hits_answered != hits_before + 1) begin
        fail($sformatf("%s: %0d hits answered, expected one", case_name, hits_answered - hits_before));
      end
    end
    case_name = "pace_pause";
  endtask

  // ================================================================
  // CASE error_reset
  // ================================================================
  // Each iteration starts from a full reset, poisons one line through an armed injection and
  // drops rst_n in the cycle that follows edge h + offset, where h is the RwD handshake of that
  // line. The reference iteration has no reset and gives the length of the error transfer. The
  // offsets run from 0 to one pclk period past that length, so that the reset meets every phase
  // of the four-phase handshake whatever the phase of pclk.
  localparam int PHASE_BEFORE = 0;              // flags pending, no request yet
  localparam int PHASE_REQUEST = 1;             // request raised, acknowledge not yet seen by clk
  localparam int PHASE_ACKNOWLEDGE = 2;         // request raised and acknowledge seen
  localparam int PHASE_RELEASE = 3;             // request dropped, synchronizers or acknowledge not clear
  localparam int PHASE_IDLE = 4;                // handshake back at rest
  localparam int ERROR_OFFSETS_MAX = 150;

  string phase_names[5] = '{"before the request", "request", "acknowledge", "release", "idle"};

  function automatic bit handshake_busy();
    return dut.u_regs.err_req !== 1'b0 || dut.u_regs.u_err_req_sync.meta !== 1'b0 || dut.u_regs.u_err_req_sync.q !== 1'b0
           || dut.u_regs.err_ack !== 1'b0 || dut.u_regs.u_err_ack_sync.meta !== 1'b0
           || dut.u_regs.u_err_ack_sync.q !== 1'b0;
  endfunction

  function automatic int handshake_phase();
    if (dut.u_regs.err_req === 1'b1) begin
      return dut.u_regs.err_ack_sync === 1'b1 ? PHASE_ACKNOWLEDGE : PHASE_REQUEST;
    end
    if (handshake_busy()) begin
      return PHASE_RELEASE;
    end
    return dut.u_regs.pending != 3'b000 ? PHASE_BEFORE : PHASE_IDLE;
  endfunction

  // Arms an injection, writes a full line and returns the edge of its RwD handshake, -1 if it
  // did not leave poisoned.
  task automatic poisoned_line(output longint handshake);
    bit [31:0] data;
    int reads = 0;
    reg_write(REG_ERR_INJECT, 32'h1);
    do begin
      reg_read(REG_ERR_INJECT, data);
      reads++;
    end while (data[0] && reads < 40);
    if (data[0]) begin
      fail($sformatf("%s: ERR_INJECT.ARM still 1 after %0d reads", case_name, reads));
    end
    poison_edge = -1;
    @(negedge clk);
    queue_write(fresh_open_line(), BE_FULL);
    for (int waits = 0; waits < 40 && poison_edge < 0; waits++) begin
      @(negedge clk);
    end
    if (poison_edge < 0) begin
      fail($sformatf("%s: the injected line did not leave with rwd_poison", case_name));
    end
    handshake = poison_edge;
  endtask

  task automatic case_error_reset();
    longint handshake;
    longint started;
    int transfer_edges = -1;
    int offsets;
    int reached[5] = '{default: 0};
    int first_offset[5] = '{default: -1};
    int last_offset[5] = '{default: -1};
    bit [31:0] data;

    // reference transfer, no reset
    case_name = "error_reset reference";
    full_reset();
    poisoned_line(handshake);
    if (handshake >= 0) begin
      started = cycle;
      while (dut.u_regs.err_req !== 1'b1 && cycle - started < 100) begin
        @(negedge clk);
      end
      while (handshake_busy() && cycle - started < 400) begin
        @(negedge clk);
      end
      if (handshake_busy() || dut.u_regs.pending != 3'b000) begin
        fail($sformatf("%s: the error transfer did not complete", case_name));
      end else begin
        transfer_edges = int'(cycle - handshake);
      end
    end
    reg_read(REG_ERR_FLAGS, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("%s: ERR_FLAGS 0x%0h after the transfer, PARITY not set", case_name, data));
    end
    if (transfer_edges < 0) begin
      case_name = "error_reset";
      return;
    end
    offsets = transfer_edges + int'($ceil(PCLK_PERIOD / period_ns)) + 1;
    if (offsets > ERROR_OFFSETS_MAX) begin
      fail($sformatf("%s: transfer of %0d edges is longer than the sweep allows", case_name, transfer_edges));
      offsets = ERROR_OFFSETS_MAX;
    end
    note($sformatf("%s: the transfer ends %0d edges after the RwD handshake, sweeping offsets 0 to %0d", case_name,
                   transfer_edges, offsets - 1));

    for (int offset = 0; offset < offsets; offset++) begin
      int phase;
      case_name = $sformatf("error_reset offset %0d", offset);
      full_reset();
      poisoned_line(handshake);
      if (handshake < 0) begin
        continue;
      end
      while (cycle < handshake + offset) begin
        @(negedge clk);
      end

      // the first edge at which the synchronized reset acts
      fault_offset = offset;
      rst_n = 1'b0;
      while (dut.rst !== 1'b1) begin
        @(posedge clk);
      end
      phase = handshake_phase();
      reached[phase]++;
      if (first_offset[phase] < 0) begin
        first_offset[phase] = offset;
      end
      last_offset[phase] = offset;
      #(RESET_LENGTH);
      rst_n = 1'b1;
      wait_core_ready();
      idle(100);
      fault_offset = -1;
    end

    case_name = "error_reset";
    foreach (reached[phase]) begin
      if (reached[phase] != 0) begin
        note($sformatf("%s: reset met %-18s at %0d offsets, %0d to %0d", case_name, phase_names[phase], reached[phase],
                       first_offset[phase], last_offset[phase]));
      end
    end
    if (reached[PHASE_REQUEST] == 0 || reached[PHASE_RELEASE] == 0 || reached[PHASE_IDLE] == 0) begin
      fail($sformatf("%s: the sweep did not reset the block during the request, during its release and after the transfer",
                     case_name));
    end
    if (record_checks == 0) begin
      fail($sformatf("%s: the error record assertion was never evaluated", case_name));
    end
    if (record_faults != 0) begin
      string list = "";
      foreach (faults_at_offset[offset]) begin
        list = {list, $sformatf(" %0d", offset)};
      end
      note($sformatf("%s: %0d edges changed the offered record, at offsets%s", case_name, record_faults, list));
    end
  endtask

  // ================================================================
  // MAIN
  // ================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));

    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mesh_wr_valid = 1'b0;
    mesh_wr_addr = '0;
    mesh_wr_data = '0;
    mesh_wr_be = '0;
    bisnp_valid = 1'b0;
    bisnp_addr = '0;
    bisnp_opcode = '0;
    bisnp_tag = '0;
    birsp_ready = 1'b1;
    rwd_ready = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    apb_strb = '0;
    apb_prot = '0;
    for (int i = 0; i < 4096; i++) begin
      tag_busy[i] = 0;
    end

    fork
      begin
        #(RUN_LIMIT);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, RUN_LIMIT));
        finish_run();
      end
    join_none

    $display("test %s clk period %0.3f ns, hit-slot reserve %0d, pacing hold %0d", test_name, period_ns, HIT_RESERVE,
             PACE_HOLD);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_ready();
    wait_config_copy();
    ports_watch = 1;

    case (test_name)
      "hit_starve": case_hit_starve();
      "pace_pause": case_pace_pause();
      "error_reset": case_error_reset();
      default: fail($sformatf("unknown test \"%s\"", test_name));
    endcase

    idle(10);
    finish_run();
  end

endmodule
