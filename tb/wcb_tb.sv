// Self-checking top-level testbench of the write-combining buffer.
module wcb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wcb_model_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ERR_FLAGS = 12'h00C;
  localparam bit [11:0] REG_ERR_INFO = 12'h010;
  localparam bit [11:0] REG_ERR_INJECT = 12'h014;

  localparam bit [31:0] ID_VALUE = 32'h5743_4201;
  localparam int TIMEOUT_RESET = 8'h40;
  localparam bit [31:0] FLAG_PARITY = 32'h1;
  localparam bit [31:0] FLAG_OPCODE = 32'h2;
  localparam bit [31:0] FLAG_OVERFLOW = 32'h4;

  // RESET AND CLOCK TIMING
  // A synchronized reset rises at the second or third edge after its port falls and falls at
  // the second or third edge after the port rises. apb_ready also stays low one pclk cycle more.
  localparam int RESET_LATE = 3;
  localparam int CORE_RELEASE_EDGES = 2;
  localparam int APB_RELEASE_EDGES = 3;
  localparam realtime RESET_MIN = 80.0;          // eight pclk periods
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_PHASE = 3.7;
  localparam int CFG_COPY_PCLK = 16;             // CFG_BUSY clears within this many pclk periods
  localparam int FLUSH_QUIET = 64;               // idle mesh cycles before a flush that must catch every line
  localparam int FLUSH_DRAIN = 128 + 16;         // ENTRIES + 16 at the largest ENTRIES
  localparam int BISNP_QUIET = 16;
  localparam int SPACE_LIFE_MIN = 64;            // ENTRIES - 8 at the smallest ENTRIES, less margin
  localparam int SPACE_LIFE_MAX = 300;
  localparam int SPACE_REORDER = 4;              // edges a line may trail a later one

  // BLOCK SIZE
  // The timeout, allocation and priority runs walk every entry, so they need the size as built.
  localparam int ENTRIES = 96;
  localparam int ENTRY_FLUSH_DRAIN = ENTRIES + 16;

  // OPCODES
  localparam bit [3:0] SNP_CUR = 4'b0000;
  localparam bit [3:0] SNP_DATA = 4'b0001;
  localparam bit [3:0] SNP_INV = 4'b0010;
  localparam bit [3:0] SNP_CUR_BLK = 4'b0100;
  localparam bit [3:0] SNP_DATA_BLK = 4'b0101;
  localparam bit [3:0] SNP_INV_BLK = 4'b0110;

  localparam bit [63:0] BE_FULL = '1;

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
  real period_ns = 1.149;
  string test_name = "workload";
  int unsigned seed = 1;
  bit verbose = 0;
  wcb_model model = new();

  // ERRORS
  int error_count = 0;
  string case_name = "";
  int case_errors = 0;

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

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable whatever the simulator does to $urandom.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(random64() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Byte and word loops run to a variable bound, so that the simulator does not unroll them
  // into every caller.
  int line_bytes = 64;
  int line_words = 8;
  int entry_count = ENTRIES;

  function automatic bit [511:0] random_bits512();
    bit [511:0] value;
    for (int i = 0; i < line_words; i++) begin
      value[64*i +: 64] = random64();
    end
    return value;
  endfunction

  function automatic bit [7:0] mix8(line_t line, int position);
    longint unsigned x = {24'd0, line} ^ (64'(position) * 64'h9E37_79B9_7F4A_7C15) ^ {32'd0, seed} << 40;
    x ^= x >> 33;
    x *= 64'hFF51_AFD7_ED55_8CCD;
    x ^= x >> 33;
    x *= 64'hC4CE_B9FE_1A85_EC53;
    x ^= x >> 33;
    return x[7:0];
  endfunction

  // STIMULUS STATE
  typedef struct {
    bit [45:0]  addr;
    bit [63:0]  be;
    bit [511:0] data;
    longint     at;
    int         serial;
  } mesh_item_t;

  typedef struct {
    bit [45:0] addr;
    bit [3:0]  opcode;
    bit [11:0] tag;
    longint    at;
  } snoop_item_t;

  typedef struct {
    line_t       line;
    bit [63:0]   be;
    bit [3:0]    opcode;
    bit          poison;
    longint      taken;
    int          group;
    int unsigned first_id;
    int unsigned last_id;
  } rwd_entry_t;

  mesh_item_t mesh_queue[$];
  snoop_item_t snoop_queue[$];
  int unsigned line_writes[line_t];
  bit tag_busy[4096];
  int next_tag = 0;
  int write_serial = 0;
  bit inject_next = 0;

  // observations kept for directed cases
  longint write_edge[int];
  line_t serial_line[int];
  int unsigned write_id[int];
  longint snoop_edge[int];
  longint response_edge[int];
  longint rwd_first_valid[line_t];
  rwd_entry_t rwd_log[$];

  longint cycle = 0;
  longint writes_total = 0;
  longint snoops_total = 0;
  longint drain_bytes_total = 0;
  longint bisnp_ready_low = 0;

  // traffic generators run inside the clock process
  localparam int WRITE_OFF = 0;
  localparam int WRITE_FULL = 1;
  localparam int WRITE_RANDOM = 2;
  localparam int WRITE_HALF = 3;
  localparam int SNOOP_OFF = 0;
  localparam int SNOOP_MISS = 1;
  localparam int SNOOP_RANDOM = 2;
  localparam int SNOOP_AFTER_WRITE = 3;

  int write_mode = WRITE_OFF;
  int write_idle_percent = 0;
  int snoop_mode = SNOOP_OFF;
  int snoop_percent = 100;
  bit snoop_blocks = 0;
  bit snoop_reserved_codes = 0;
  int snoop_pool_percent = 60;
  int snoop_delay = 2;
  line_t pool[$];

  int rwd_percent = 100;
  int birsp_percent = 100;
  longint rwd_pulse_at = -1;
  longint rwd_release_at = -1;

  // line addresses: fresh lines step by four so that their blocks never overlap
  line_t fresh_base;
  line_t miss_base;
  longint fresh_count = 0;
  longint miss_count = 0;

  function automatic line_t fresh_line();
    fresh_count++;
    return fresh_base + line_t'(4 * fresh_count);
  endfunction

  function automatic line_t miss_line();
    miss_count++;
    return miss_base + line_t'(4 * miss_count);
  endfunction

  function automatic bit [45:0] line_addr(line_t line);
    return {line, 6'(random_below(64))};
  endfunction

  // byte enables
  function automatic bit [63:0] chunks_be(bit [7:0] chunks);
    bit [63:0] be;
    for (int c = 0; c < 8; c++) begin
      be[8*c +: 8] = {8{chunks[c]}};
    end
    return be;
  endfunction

  function automatic bit [63:0] sparse_be(int percent);
    bit [63:0] be;
    do begin
      for (int b = 0; b < line_bytes; b++) begin
        be[b] = chance(percent);
      end
    end while (be == 0);
    return be;
  endfunction

  // a few bytes of one chunk, never the whole chunk
  function automatic bit [63:0] piece_be(int chunk);
    bit [7:0] bytes;
    do begin
      bytes = 8'(random64());
    end while (bytes == 0 || bytes == 8'hFF);
    return 64'(bytes) << (8 * chunk);
  endfunction

  function automatic bit [63:0] chunk_be(int chunk);
    return 64'hFF << (8 * chunk);
  endfunction

  // seven full chunks and a piece of the eighth
  function automatic bit [63:0] open_be(int chunk);
    return (BE_FULL & ~chunk_be(chunk)) | piece_be(chunk);
  endfunction

  // random bytes with one chunk left short, so that the line stays open
  function automatic bit [63:0] open_sparse_be();
    int chunk = random_below(8);
    bit [63:0] be;
    do begin
      be = random64() & random64();
      be = (be & ~chunk_be(chunk)) | piece_be(chunk);
    end while (be == 0);
    return be;
  endfunction

  function automatic bit [63:0] random_be();
    int kind = random_below(100);
    if (kind < 15) begin
      return BE_FULL;
    end else if (kind < 50) begin
      bit [7:0] chunks;
      do begin
        chunks = 8'(random64());
      end while (chunks == 0);
      return chunks_be(chunks);
    end else if (kind < 80) begin
      return sparse_be(25);
    end
    return piece_be(random_below(8));
  endfunction

  // SENDING
  // Byte b of the n-th write to a line carries mix8(line, b) + n, so successive values of a
  // byte always differ and the scoreboard can tell which writes a drained line holds.
  function automatic int send_write(line_t line, bit [63:0] be, longint at);
    mesh_item_t item;
    int unsigned count = line_writes.exists(line) ? line_writes[line] : 0;
    if (count >= 255) begin
      fail($sformatf("stimulus sent too many writes to line 0x%010h", line));
    end
    line_writes[line] = count + 1;
    item.addr = line_addr(line);
    item.be = be;
    item.data = random_bits512();
    for (int b = 0; b < line_bytes; b++) begin
      if (be[b]) begin
        item.data[8*b +: 8] = mix8(line, b) + 8'(count);
      end
    end
    item.at = at;
    item.serial = write_serial;
    write_serial++;
    mesh_queue.push_back(item);
    return item.serial;
  endfunction

  function automatic int allocate_tag();
    for (int i = 0; i < 4096; i++) begin
      int tag = (next_tag + i) % 4096;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1;
        next_tag = (tag + 1) % 4096;
        return tag;
      end
    end
    fail("stimulus ran out of snoop tags");
    return 0;
  endfunction

  function automatic int send_snoop(bit [45:0] addr, bit [3:0] opcode, longint at);
    snoop_item_t item;
    item.addr = addr;
    item.opcode = opcode;
    item.tag = 12'(allocate_tag());
    item.at = at;
    snoop_queue.push_back(item);
    response_edge.delete(int'(item.tag));
    snoop_edge.delete(int'(item.tag));
    return int'(item.tag);
  endfunction

  function automatic bit [45:0] block_addr(line_t line, bit [1:0] size_code);
    return {line[39:2], size_code, 6'(random_below(64))};
  endfunction

  // generated traffic
  function automatic line_t pool_line();
    line_t line;
    for (int tries = 0; tries < 16; tries++) begin
      line = pool[random_below(pool.size())];
      if (!line_writes.exists(line) || line_writes[line] < 250) begin
        return line;
      end
    end
    return fresh_line();
  endfunction

  function automatic void generate_write();
    case (write_mode)
      WRITE_FULL: void'(send_write(fresh_line(), BE_FULL, 0));
      WRITE_HALF: void'(send_write(fresh_line(), chunks_be(8'h0F), 0));
      WRITE_RANDOM: void'(send_write(pool_line(), random_be(), 0));
      default: ;
    endcase
  endfunction

  function automatic bit [3:0] random_snoop_opcode();
    bit [3:0] opcode;
    if (snoop_reserved_codes && chance(4)) begin
      do begin
        opcode = 4'(random64());
      end while (opcode inside {4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6} || (!snoop_blocks && opcode[2]));
      return opcode;
    end
    opcode = 4'(random_below(3));
    if (snoop_blocks && chance(25)) begin
      opcode[2] = 1;
    end
    return opcode;
  endfunction

  function automatic void generate_snoop();
    bit [3:0] opcode = random_snoop_opcode();
    line_t line = chance(snoop_pool_percent) ? pool[random_below(pool.size())] : miss_line();
    bit [45:0] addr = line_addr(line);
    if (opcode[2] && !snoop_reserved_codes && addr[7:6] == 2'b00) begin
      addr[7:6] = 2'b10;
    end
    void'(send_snoop(addr, opcode, 0));
  endfunction

  // CLOCKS
  // halves rounded to the picosecond so that the period is exact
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

  // CORE RESET TRACKING
  int core_low = 0;
  int core_high = 0;
  bit core_acted = 0;
  bit core_masked = 0;
  bit core_discard = 0;
  longint core_rise_edge = 0;
  longint last_hit_activity = -100;
  longint last_birsp_low_edge = -100;
  bit rwd_hold = 0;
  bit birsp_hold = 0;
  logic [45:0] held_rwd_addr;
  logic [3:0] held_rwd_opcode;
  logic [511:0] held_rwd_data;
  logic [63:0] held_rwd_be;
  logic held_rwd_poison;
  logic [3:0] held_birsp_opcode;
  logic [11:0] held_birsp_tag;

  function automatic void rebuild_tags();
    for (int i = 0; i < 4096; i++) begin
      tag_busy[i] = 0;
    end
    foreach (snoop_queue[i]) begin
      tag_busy[snoop_queue[i].tag] = 1;
    end
  endfunction

  // CLOCK PROCESS
  // Every handshake is sampled here and fed to the model in a fixed order: responses seen,
  // lines drained, writes accepted, snoops accepted. Inputs for the next edge follow.
  always @(posedge clk) begin
    bit mesh_fire;
    bit snoop_fire;
    bit rwd_fire;
    bit birsp_fire;
    bit checking;

    cycle++;
    mesh_fire = mesh_wr_valid && mesh_wr_ready;
    snoop_fire = bisnp_valid && bisnp_ready;
    rwd_fire = rwd_valid && rwd_ready;
    birsp_fire = birsp_valid && birsp_ready;

    // reset windows
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      core_low = 0;
    end
    if (core_low > RESET_LATE) begin
      core_acted = 1;
    end
    core_discard = core_low >= 1 && core_low <= RESET_LATE;
    core_masked = core_low > RESET_LATE || (core_acted && rst_n && core_high <= CORE_RELEASE_EDGES);
    if (core_high == 1) begin
      core_rise_edge = cycle;
    end
    checking = core_acted && !core_discard && !core_masked;
    if (core_low == 1) begin
      model.clear();
      rebuild_tags();
      inject_next = 0;
    end

    // no transfer while the core is in reset
    if (core_acted && core_masked) begin
      if (mesh_wr_ready !== 1'b0 || bisnp_ready !== 1'b0 || rwd_valid !== 1'b0 || birsp_valid !== 1'b0) begin
        fail($sformatf("edge %0d: core in reset but mesh_wr_ready %b bisnp_ready %b rwd_valid %b birsp_valid %b",
                       cycle, mesh_wr_ready, bisnp_ready, rwd_valid, birsp_valid));
      end
    end

    if (checking) begin
      // unknown controls
      if ($isunknown({mesh_wr_ready, bisnp_ready, rwd_valid, birsp_valid})) begin
        fail($sformatf("edge %0d: unknown handshake output", cycle));
      end
      if (rwd_valid && $isunknown({rwd_addr, rwd_opcode, rwd_be, rwd_poison})) begin
        fail($sformatf("edge %0d: unknown RwD payload", cycle));
      end
      if (birsp_valid && $isunknown({birsp_opcode, birsp_tag})) begin
        fail($sformatf("edge %0d: unknown BIRsp payload", cycle));
      end

      // outputs held until taken
      if (rwd_hold && (!rwd_valid || rwd_addr !== held_rwd_addr || rwd_opcode !== held_rwd_opcode
                       || rwd_data !== held_rwd_data || rwd_be !== held_rwd_be || rwd_poison !== held_rwd_poison)) begin
        fail($sformatf("edge %0d: RwD line 0x%010h withdrawn or changed before rwd_ready", cycle, held_rwd_addr[45:6]));
      end
      if (birsp_hold && (!birsp_valid || birsp_tag !== held_birsp_tag || birsp_opcode !== held_birsp_opcode)) begin
        fail($sformatf("edge %0d: BIRsp tag 0x%03h withdrawn or changed before birsp_ready", cycle, held_birsp_tag));
      end
      if (rwd_valid && rwd_addr[5:0] != 6'd0) begin
        fail($sformatf("edge %0d: rwd_addr 0x%012h is not line aligned", cycle, rwd_addr));
      end

      // responses seen, before this edge's drain
      if (birsp_valid && !birsp_hold) begin
        model.response_seen(birsp_tag, birsp_opcode, cycle);
        if (!response_edge.exists(int'(birsp_tag))) begin
          response_edge[int'(birsp_tag)] = cycle;
        end
      end

      // lines drained
      if (rwd_valid && !rwd_hold) begin
        model.rwd_presented(rwd_addr[45:6], cycle - 1);
      end
      if (rwd_valid) begin
        if (!rwd_first_valid.exists(rwd_addr[45:6])) begin
          rwd_first_valid[rwd_addr[45:6]] = cycle;
        end
      end
      if (rwd_fire) begin
        automatic rwd_entry_t entry;
        model.rwd_accepted(rwd_addr[45:6], rwd_be, rwd_data, rwd_opcode, rwd_poison, cycle);
        entry.line = rwd_addr[45:6];
        entry.be = rwd_be;
        entry.opcode = rwd_opcode;
        entry.poison = rwd_poison;
        entry.taken = cycle;
        entry.group = model.group_size;
        entry.first_id = model.group_first_id;
        entry.last_id = model.group_last_id;
        rwd_log.push_back(entry);
        if (verbose) begin
          $display("edge %0d rwd line 0x%010h be 0x%016h opcode %04b poison %0d writes %0d", cycle, entry.line, rwd_be,
                   rwd_opcode, rwd_poison, entry.group);
        end
        drain_bytes_total += $countones(rwd_be);
      end

      // writes accepted
      if (mesh_fire) begin
        automatic mesh_item_t item = mesh_queue[0];
        if (item.addr !== mesh_wr_addr || item.be !== mesh_wr_be) begin
          fail("stimulus queue out of step with the mesh port");
        end
        write_id[item.serial] = model.write_accepted(item.addr[45:6], item.be, item.data, inject_next && item.be[0], cycle);
        write_edge[item.serial] = cycle;
        serial_line[item.serial] = item.addr[45:6];
        if (verbose) begin
          $display("edge %0d write %0d line 0x%010h be 0x%016h inject %0d", cycle, item.serial, item.addr[45:6], item.be, inject_next);
        end
        if (item.be[0]) begin
          inject_next = 0;
        end
        writes_total++;
        if (snoop_mode == SNOOP_AFTER_WRITE) begin
          void'(send_snoop(line_addr(item.addr[45:6]), SNP_INV, cycle + snoop_delay));
        end
      end

      // snoops accepted
      if (snoop_fire) begin
        model.snoop_accepted(bisnp_tag, bisnp_opcode, bisnp_addr, cycle);
        snoop_edge[int'(bisnp_tag)] = cycle;
        if (verbose) begin
          $display("edge %0d snoop tag 0x%03h opcode %04b addr 0x%012h", cycle, bisnp_tag, bisnp_opcode, bisnp_addr);
        end
        snoops_total++;
      end

      // responses taken
      if (birsp_fire) begin
        model.response_accepted(birsp_tag, cycle);
        if (verbose) begin
          $display("edge %0d birsp tag 0x%03h opcode %04b", cycle, birsp_tag, birsp_opcode);
        end
        tag_busy[birsp_tag] = 0;
      end

      if (!bisnp_ready) begin
        bisnp_ready_low++;
      end
      // with no hits and birsp_ready high the snoop port never closes
      if (model.hits_outstanding() != 0) begin
        last_hit_activity = cycle;
      end
      if (!birsp_ready) begin
        last_birsp_low_edge = cycle;
      end
      if (!bisnp_ready && cycle - last_hit_activity > BISNP_QUIET && cycle - last_birsp_low_edge > BISNP_QUIET
          && cycle - core_rise_edge > BISNP_QUIET) begin
        fail($sformatf("edge %0d: bisnp_ready low with no snoop hits and birsp_ready high", cycle));
      end

      model.note_ports(rwd_valid, rwd_ready, birsp_valid, birsp_ready, cycle);
      model.tick(cycle);
      rwd_hold = rwd_valid && !rwd_ready;
      birsp_hold = birsp_valid && !birsp_ready;
    end else begin
      rwd_hold = 0;
      birsp_hold = 0;
      model.note_ports(1'b1, 1'b0, 1'b1, 1'b0, cycle);
      last_hit_activity = cycle;
    end
    held_rwd_addr = rwd_addr;
    held_rwd_opcode = rwd_opcode;
    held_rwd_data = rwd_data;
    held_rwd_be = rwd_be;
    held_rwd_poison = rwd_poison;
    held_birsp_opcode = birsp_opcode;
    held_birsp_tag = birsp_tag;

    while (model.errors.size() != 0) begin
      fail(model.errors.pop_front());
    end
    if (error_count > 40) begin
      $display("too many errors");
      finish_run();
    end

    // MESH DRIVE
    if (mesh_fire) begin
      void'(mesh_queue.pop_front());
    end
    if (write_mode != WRITE_OFF && mesh_queue.size() < 3) begin
      generate_write();
    end
    if (mesh_wr_valid && !mesh_fire) begin
      mesh_wr_valid <= 1'b1;
    end else if (mesh_queue.size() != 0 && mesh_queue[0].at <= cycle + 1
                 && !(write_mode != WRITE_OFF && chance(write_idle_percent))) begin
      mesh_wr_valid <= 1'b1;
      mesh_wr_addr <= mesh_queue[0].addr;
      mesh_wr_be <= mesh_queue[0].be;
      mesh_wr_data <= mesh_queue[0].data;
    end else begin
      mesh_wr_valid <= 1'b0;
      mesh_wr_addr <= 46'(random64());
      mesh_wr_be <= random64();
      mesh_wr_data <= random_bits512();
    end

    // SNOOP DRIVE
    if (snoop_fire) begin
      void'(snoop_queue.pop_front());
    end
    if (snoop_mode == SNOOP_MISS && snoop_queue.size() < 3) begin
      void'(send_snoop(line_addr(miss_line()), 4'(random_below(3)), 0));
    end
    if (snoop_mode == SNOOP_RANDOM && snoop_queue.size() < 2 && chance(snoop_percent)) begin
      generate_snoop();
    end
    if (bisnp_valid && !snoop_fire) begin
      bisnp_valid <= 1'b1;
    end else if (snoop_queue.size() != 0 && snoop_queue[0].at <= cycle + 1) begin
      bisnp_valid <= 1'b1;
      bisnp_addr <= snoop_queue[0].addr;
      bisnp_opcode <= snoop_queue[0].opcode;
      bisnp_tag <= snoop_queue[0].tag;
    end else begin
      bisnp_valid <= 1'b0;
      bisnp_addr <= 46'(random64());
      bisnp_opcode <= 4'(random64());
      bisnp_tag <= 12'(random64());
    end

    // READY DRIVE
    rwd_ready <= (cycle + 1 == rwd_pulse_at) || (rwd_release_at >= 0 && cycle + 1 >= rwd_release_at) || chance(rwd_percent);
    birsp_ready <= chance(birsp_percent);
  end

  // APB RESET TRACKING
  int apb_low = 0;
  int apb_high = 0;
  bit apb_acted = 0;
  bit apb_masked = 0;
  realtime apb_rise_time = 0;

  always @(posedge presetn) begin
    apb_rise_time = $realtime;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low++;
      apb_high = 0;
    end else begin
      apb_high++;
      apb_low = 0;
    end
    if (apb_low > RESET_LATE) begin
      apb_acted = 1;
    end
    apb_masked = apb_low > RESET_LATE || (apb_acted && presetn && apb_high <= APB_RELEASE_EDGES);
    if (apb_acted && apb_masked && apb_ready !== 1'b0) begin
      fail("apb_ready high while the APB side is in reset");
    end
  end

  // APB ACCESS
  bit apb_busy = 0;
  bit apb_wait_allowed = 0;

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                            output bit [31:0] rdata, output bit slverr);
    int waits = 0;
    bit in_reset;
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1;
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= addr;
    apb_wdata <= write ? wdata : 32'(random64());
    apb_strb <= write ? strb : 4'b0000;
    apb_prot <= 3'(random64());
    @(posedge pclk);
    apb_enable <= 1'b1;
    in_reset = apb_masked || !presetn;
    do begin
      @(posedge pclk);
      waits++;
      in_reset |= apb_masked || !presetn;
    end while (apb_ready !== 1'b1 && waits < 400);
    if (apb_ready !== 1'b1) begin
      fail($sformatf("APB access to 0x%03h never completed", addr));
    end else if (waits > 1 && !in_reset && !apb_wait_allowed) begin
      fail($sformatf("APB access to 0x%03h took %0d wait states", addr, waits - 1));
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
    apb_busy = 0;
  endtask

  task automatic reg_write_strobed(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, bit expect_error = 0);
    bit [31:0] rdata;
    bit slverr;
    apb_access(1'b1, addr, data, strb, rdata, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB write to 0x%03h: apb_slverr %b, expected %b", addr, slverr, expect_error));
    end
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 0);
    reg_write_strobed(addr, data, 4'hF, expect_error);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    bit slverr;
    apb_access(1'b0, addr, 32'd0, 4'h0, data, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB read of 0x%03h: apb_slverr %b, expected %b", addr, slverr, expect_error));
    end
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, expected, mask));
    end
  endtask

  // pclk rising edges in (start, stop]
  function automatic int pclk_edges(realtime start, realtime stop);
    realtime first = PCLK_PHASE + PCLK_PERIOD / 2.0;
    return int'($floor((stop - first) / PCLK_PERIOD + 1e-6)) - int'($floor((start - first) / PCLK_PERIOD + 1e-6));
  endfunction

  // CONFIGURATION
  int timeout_setting = TIMEOUT_RESET;

  // a read returns the value at the end of its setup phase, one pclk period before it completes
  task automatic wait_config_copy();
    bit [31:0] status;
    realtime start = $realtime;
    for (int i = 0; i < 60; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[0]) begin
        return;
      end
      if ($realtime - PCLK_PERIOD - start > CFG_COPY_PCLK * PCLK_PERIOD) begin
        fail($sformatf("STATUS.CFG_BUSY still 1 %0d pclk periods after the write or release", CFG_COPY_PCLK));
        return;
      end
    end
  endtask

  task automatic set_timeout(int ticks);
    model.note_timeout(ticks, cycle);
    timeout_setting = ticks;
    reg_write(REG_CTRL, 32'(ticks));
    wait_config_copy();
    model.note_timeout(ticks, cycle);
  endtask

  task automatic request_flush();
    model.note_flush(cycle);
    reg_write(REG_CTRL, 32'h100 | 32'(timeout_setting));
    wait_config_copy();
    model.note_flush(cycle);
  endtask

  // the mesh port stays idle until the core has taken the arm
  task automatic arm_injection();
    reg_write(REG_ERR_INJECT, 32'h1);
    wait_arm_taken();
  endtask

  task automatic wait_arm_taken();
    bit [31:0] data;
    realtime start = $realtime;
    do begin
      reg_read(REG_ERR_INJECT, data);
    end while (data[0] && $realtime - start < 400.0);
    if (data[0]) begin
      fail("ERR_INJECT.ARM still 1 long after the write");
    end
    inject_next = 1;
  endtask

  task automatic read_flags(output bit [31:0] flags);
    reg_read(REG_ERR_FLAGS, flags);
  endtask

  task automatic clear_flags();
    reg_write(REG_ERR_FLAGS, 32'h7);
  endtask

  // poll until the flags show what is expected, for the error crossing
  task automatic wait_flags(bit [31:0] expected, string what);
    bit [31:0] flags;
    for (int i = 0; i < 40; i++) begin
      read_flags(flags);
      if (flags == expected) begin
        return;
      end
    end
    fail($sformatf("%s: ERR_FLAGS reads 0x%01h, expected 0x%01h", what, flags, expected));
  endtask

  // ERR_PENDING falls only once every event is in ERR_FLAGS
  task automatic wait_not_pending(string what);
    bit [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[1]) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.ERR_PENDING stays 1", what));
  endtask

  task automatic clean_flags(string what);
    clear_flags();
    wait_not_pending(what);
    clear_flags();
    wait_flags(0, what);
  endtask

  // WAITING
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic sync_clk();
    @(negedge clk);
  endtask

  task automatic wait_until_edge(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_response(int tag, int limit, string what);
    longint start = cycle;
    while (!response_edge.exists(tag) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!response_edge.exists(tag)) begin
      fail($sformatf("%s: no BIRsp for tag 0x%03h within %0d cycles", what, tag, limit));
    end
  endtask

  task automatic wait_written(int serial, int limit, string what);
    longint start = cycle;
    while (!write_edge.exists(serial) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!write_edge.exists(serial)) begin
      fail($sformatf("%s: write %0d not accepted within %0d cycles", what, serial, limit));
    end
  endtask

  task automatic wait_sent(int limit, string what);
    longint start = cycle;
    while ((mesh_queue.size() != 0 || snoop_queue.size() != 0) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (mesh_queue.size() != 0 || snoop_queue.size() != 0) begin
      fail($sformatf("%s: %0d writes and %0d snoops not accepted within %0d cycles",
                     what, mesh_queue.size(), snoop_queue.size(), limit));
    end
  endtask

  task automatic wait_idle(int limit, string what);
    longint start = cycle;
    while ((model.pending_writes() != 0 || model.outstanding_snoops() != 0) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (model.pending_writes() != 0 || model.outstanding_snoops() != 0) begin
      fail($sformatf("%s: %0d writes undrained and %0d snoops unanswered after %0d cycles",
                     what, model.pending_writes(), model.outstanding_snoops(), limit));
      model.report_leftovers(cycle);
    end
  endtask

  // Stop traffic, flush and wait until every write has left and every snoop is answered.
  // The mesh port is idle before the flush so that no write waits inside when it arrives.
  task automatic drain_all(string what, int limit = FLUSH_DRAIN);
    longint flushed;
    bit snoops_waiting;
    write_mode = WRITE_OFF;
    snoop_mode = SNOOP_OFF;
    rwd_percent = 100;
    birsp_percent = 100;
    wait_sent(3000, what);
    idle(FLUSH_QUIET);
    snoops_waiting = model.outstanding_snoops() != 0;
    request_flush();
    sync_clk();
    flushed = cycle;
    while (model.pending_writes() != 0 && cycle - flushed < 3000) begin
      @(negedge clk);
    end
    if (!snoops_waiting && model.pending_writes() == 0 && cycle - flushed > limit + 1) begin
      fail($sformatf("%s: lines took %0d cycles to leave after the flush", what, cycle - flushed));
    end
    wait_idle(3000, what);
    sync_clk();
  endtask

  // DIRECTED CASES
  task automatic case_begin(string name, bit keep_log = 0);
    case_name = name;
    case_errors = error_count;
    if (!keep_log) begin
      rwd_first_valid.delete();
      rwd_log.delete();
    end
    sync_clk();
  endtask

  task automatic case_end();
    if (error_count == case_errors) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL", case_name);
    end
    case_name = "";
  endtask

  function automatic void check(bit condition, string text);
    if (!condition) begin
      fail($sformatf("%s: %s", case_name, text));
    end
  endfunction

  function automatic line_t mesh_line(int serial);
    return serial_line.exists(serial) ? serial_line[serial] : '1;
  endfunction

  function automatic int write_to(line_t line, bit [63:0] be, longint at);
    int serial = send_write(line, be, at);
    serial_line[serial] = line;
    return serial;
  endfunction

  // index of the drained line that carried a write, -1 while it is pending
  function automatic int group_of(int serial);
    if (!write_id.exists(serial)) begin
      return -1;
    end
    foreach (rwd_log[i]) begin
      if (rwd_log[i].first_id <= write_id[serial] && write_id[serial] <= rwd_log[i].last_id
          && rwd_log[i].line == mesh_line(serial)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int drained_count(line_t line);
    int count = 0;
    foreach (rwd_log[i]) begin
      if (rwd_log[i].line == line) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint drained_edge(line_t line, int nth);
    int count = 0;
    foreach (rwd_log[i]) begin
      if (rwd_log[i].line == line) begin
        if (count == nth) begin
          return rwd_log[i].taken;
        end
        count++;
      end
    end
    return -1;
  endfunction

  task automatic wait_left(int serial, int limit, string what);
    longint start = cycle;
    while (group_of(serial) < 0 && cycle - start < limit) begin
      @(negedge clk);
    end
    if (group_of(serial) < 0) begin
      fail($sformatf("%s: write %0d has not left %0d cycles on", what, serial, limit));
    end
  endtask

  // edge at which a line was first presented, -1 if never
  function automatic longint presented(line_t line);
    return rwd_first_valid.exists(line) ? rwd_first_valid[line] - 1 : -1;
  endfunction

  // RESET SEQUENCES
  task automatic power_on(realtime length);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_ready("power-on reset");
  endtask

  task automatic wait_core_ready(string what);
    longint start;
    sync_clk();
    start = cycle;
    while (!(mesh_wr_ready === 1'b1 && bisnp_ready === 1'b1) && cycle - start < 40) begin
      @(negedge clk);
    end
    if (!(mesh_wr_ready === 1'b1 && bisnp_ready === 1'b1)) begin
      fail($sformatf("%s: mesh_wr_ready and bisnp_ready not up 40 cycles after reset", what));
    end
  endtask

  // the reset falls a fraction of a clk period after a rising edge
  task automatic core_reset(realtime length, real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // what the bench knows of CTRL returns to its reset value with presetn
  function automatic void apb_defaults();
    timeout_setting = TIMEOUT_RESET;
    model.note_timeout(TIMEOUT_RESET, cycle);
  endfunction

  task automatic apb_reset(realtime length, real phase);
    @(posedge pclk);
    #(phase * PCLK_PERIOD);
    presetn = 1'b0;
    apb_defaults();
    #(length);
    presetn = 1'b1;
  endtask

  // a partial line that only the timeout closes: the edge of its presentation, -1 if none
  task automatic timed_line(int limit, output longint allocated, output longint shown);
    line_t line = fresh_line();
    int serial = write_to(line, chunks_be(8'h01), cycle + 2);
    longint start;
    wait_written(serial, 50, "timed line");
    allocated = write_edge.exists(serial) ? write_edge[serial] : cycle;
    start = cycle;
    while (group_of(serial) < 0 && cycle - start < limit) begin
      @(negedge clk);
    end
    shown = group_of(serial) < 0 ? -1 : presented(line);
  endtask

  function automatic bit timeout_window(longint allocated, longint shown, int ticks);
    return shown >= allocated + 16 * (ticks - 1) && shown <= allocated + 16 * ticks + 8;
  endfunction

  // ================================================================
  // RUN workload
  // ================================================================
  task automatic run_workload();
    longint writes_start;
    longint drain_start;
    longint snoops_start;
    longint edge_start;
    longint window;
    realtime time_start;
    real write_rate;
    real drain_rate;
    real snoop_rate;

    write_mode = WRITE_FULL;
    snoop_mode = SNOOP_MISS;
    idle(300);

    writes_start = writes_total;
    drain_start = drain_bytes_total;
    snoops_start = snoops_total;
    edge_start = cycle;
    time_start = $realtime;
    idle(2048);
    window = cycle - edge_start;
    write_rate = 64.0 * real'(writes_total - writes_start) / real'(window);
    drain_rate = real'(drain_bytes_total - drain_start) / real'(window);
    snoop_rate = real'(snoops_total - snoops_start) / real'(window);
    $display("FIGURE write_bytes_per_cycle %0.3f", write_rate);
    $display("FIGURE drain_bytes_per_cycle %0.3f", drain_rate);
    $display("FIGURE snoops_per_cycle %0.3f", snoop_rate);
    $display("FIGURE cycles %0d", window);
    $display("FIGURE steady_start_ns %0.1f", time_start);
    $display("FIGURE steady_end_ns %0.1f", $realtime);

    drain_all("workload");
  endtask

  // ================================================================
  // RUN random
  // ================================================================
  task automatic run_random(bit blocks);
    bit [31:0] flags;
    longint stop_at;
    line_t base;

    // line pool in groups of four so that block snoops hit several lines
    for (int g = 0; g < 12; g++) begin
      base = {2'b00, 38'(random64())} & ~line_t'(3);
      for (int i = 0; i < 4; i++) begin
        pool.push_back(base + line_t'(i));
      end
    end

    snoop_blocks = blocks;
    snoop_reserved_codes = blocks;
    write_mode = WRITE_RANDOM;
    write_idle_percent = 20;
    snoop_mode = SNOOP_RANDOM;
    snoop_percent = 60;
    snoop_pool_percent = 65;
    stop_at = cycle + 8000;

    fork
      // backpressure
      while (cycle < stop_at) begin
        int kind = random_below(10);
        rwd_percent = kind < 4 ? 100 : (kind < 7 ? 60 : (kind < 9 ? 25 : 0));
        kind = random_below(10);
        birsp_percent = kind < 5 ? 100 : (kind < 8 ? 70 : (kind < 9 ? 30 : 0));
        idle(20 + random_below(120));
      end

      // configuration changes
      while (cycle < stop_at) begin
        idle(400 + random_below(800));
        if (chance(50)) begin
          request_flush();
        end else begin
          set_timeout(chance(30) ? TIMEOUT_RESET : 1 + random_below(6));
        end
      end
    join

    drain_all("random");
    read_flags(flags);
    if (flags[0]) begin
      fail("ERR_FLAGS.PARITY set without an injected error");
    end
    if (flags[1] != blocks) begin
      fail($sformatf("ERR_FLAGS.SNP_OPCODE is %0d after a run %s reserved opcodes", flags[1], blocks ? "with" : "without"));
    end
    note($sformatf("%0d writes, %0d lines drained, %0d snoops (%0d hits), hit latency checked for %0d lines, miss latency for %0d snoops",
                   model.writes_accepted, model.lines_drained, model.snoops_accepted, model.hits_accepted,
                   model.hit_latency_checked, model.miss_latency_checked));
  endtask

  // ================================================================
  // RUN ordering
  // ================================================================
  task automatic case_write_snoop_same_cycle();
    line_t line;
    int first;
    int second;
    int tag;
    longint at;

    case_begin("write_snoop_same_cycle");

    // no entry yet: the write in the skid buffer is owed
    line = fresh_line();
    at = cycle + 3;
    first = write_to(line, chunks_be(8'h03), at);
    tag = send_snoop(line_addr(line), SNP_INV, at);
    wait_response(tag, 300, case_name);
    check(write_edge[first] == snoop_edge[tag], "write and snoop not accepted at one edge");
    check(group_of(first) >= 0, "owed write has not left");
    check(presented(line) >= 0 && presented(line) <= snoop_edge[tag] + 7,
          $sformatf("line of a same-edge write presented at s+%0d, not s+7", presented(line) - snoop_edge[tag]));

    // open entry: the snoop closes it and the write starts a new one
    line = fresh_line();
    first = write_to(line, chunks_be(8'h01), cycle + 3);
    idle(10);
    at = cycle + 3;
    second = write_to(line, chunks_be(8'h02), at);
    tag = send_snoop(line_addr(line), SNP_CUR, at);
    wait_response(tag, 300, case_name);
    check(write_edge[second] == snoop_edge[tag], "write and snoop not accepted at one edge");
    check(group_of(first) >= 0 && group_of(second) >= 0, "owed writes have not left");
    check(group_of(first) != group_of(second), "write merged into the entry that a same-edge snoop closed");
    check(presented(line) >= 0 && presented(line) <= snoop_edge[tag] + HIT_LIMIT,
          $sformatf("older entry presented at s+%0d", presented(line) - snoop_edge[tag]));

    drain_all(case_name);
    case_end();
  endtask

  task automatic case_write_then_snoop();
    line_t line;
    int first;
    int second;
    int tag;
    longint at;

    case_begin("write_then_snoop");
    line = fresh_line();
    at = cycle + 3;
    first = write_to(line, chunks_be(8'h10), at);
    tag = send_snoop(line_addr(line), SNP_DATA, at + 1);
    wait_response(tag, 300, case_name);
    check(snoop_edge[tag] == write_edge[first] + 1, "snoop not accepted one edge after the write");
    check(group_of(first) >= 0, "owed write has not left");

    // a merge one edge ahead of the snoop joins the line that the snoop drains
    line = fresh_line();
    first = write_to(line, chunks_be(8'h01), cycle + 3);
    idle(10);
    at = cycle + 3;
    second = write_to(line, chunks_be(8'h02), at);
    tag = send_snoop(line_addr(line), SNP_INV, at + 1);
    wait_response(tag, 300, case_name);
    check(group_of(first) >= 0 && group_of(first) == group_of(second), "merged writes did not leave as one line");
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_snoop_then_write();
    line_t line;
    int first;
    int second;
    int tag;
    longint at;

    case_begin("snoop_then_write");

    // empty line: a miss, and the later write stays open
    line = fresh_line();
    at = cycle + 3;
    tag = send_snoop(line_addr(line), SNP_INV, at);
    first = write_to(line, chunks_be(8'h04), at + 1);
    wait_response(tag, 50, case_name);
    idle(40);
    check(write_edge[first] == snoop_edge[tag] + 1, "write not accepted one edge after the snoop");
    check(group_of(first) < 0, "a write after a missing snoop left without being closed");

    // open line: the snoop drains the older write only
    line = fresh_line();
    first = write_to(line, chunks_be(8'h01), cycle + 3);
    idle(10);
    at = cycle + 3;
    tag = send_snoop(line_addr(line), SNP_CUR, at);
    second = write_to(line, chunks_be(8'h02), at + 1);
    wait_response(tag, 300, case_name);
    idle(40);
    check(group_of(first) >= 0, "owed write has not left");
    check(group_of(second) < 0, "a write after the snoop left with the snooped line");
    drain_all(case_name);
    case_end();
  endtask

  // twelve closed lines behind a stalled RwD: the first five are being read, the rest wait
  task automatic case_closed_and_reading();
    line_t lines[12];
    int first[12];
    int again_last;
    int again_first;

    case_begin("write_to_closed_line");
    rwd_percent = 0;
    for (int i = 0; i < 12; i++) begin
      lines[i] = fresh_line();
      first[i] = write_to(lines[i], BE_FULL, cycle + 2 + i);
    end
    idle(40);
    again_last = write_to(lines[11], BE_FULL, cycle + 2);
    again_first = write_to(lines[0], BE_FULL, cycle + 3);
    idle(20);
    rwd_percent = 100;
    wait_idle(400, case_name);
    check(group_of(first[11]) >= 0 && group_of(again_last) >= 0 && group_of(first[11]) != group_of(again_last),
          "write to a closed line merged into it");
    for (int i = 7; i < 11; i++) begin
      check(drained_edge(lines[11], 0) < drained_edge(lines[i], 0),
            $sformatf("promoted line left after closed line %0d", i));
    end
    case_end();

    case_begin("write_to_reading_line", 1);
    check(group_of(first[0]) >= 0 && group_of(again_first) >= 0 && group_of(first[0]) != group_of(again_first),
          "write to a line being read merged into it");
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_two_snoops_one_line();
    line_t line = fresh_line();
    int first;
    int second;
    int third;
    longint at;
    longint left;

    case_begin("two_snoops_one_line");
    void'(write_to(line, chunks_be(8'h0C), cycle + 2));
    idle(10);
    rwd_percent = 0;
    at = cycle + 3;
    first = send_snoop(line_addr(line), SNP_INV, at);
    second = send_snoop(line_addr(line), SNP_DATA, at + 1);
    third = send_snoop(line_addr(miss_line()), SNP_CUR, at + 2);
    idle(30);
    check(snoop_edge.exists(third) && snoop_edge[second] == snoop_edge[first] + 1
          && snoop_edge[third] == snoop_edge[first] + 2, "snoop port held back a second snoop to one line");
    check(response_edge.exists(third), "a miss behind two hits was not answered");
    check(!response_edge.exists(first) && !response_edge.exists(second), "hit answered while its line could not leave");
    rwd_percent = 100;
    wait_response(first, 100, case_name);
    wait_response(second, 100, case_name);
    left = drained_edge(line, 0);
    check(left > 0 && response_edge[first] <= left + 12 && response_edge[second] <= left + 12,
          "second response waited for the first");
    drain_all(case_name);
    case_end();
  endtask

  // the snoop is accepted at h + offset, where h is the planned handshake of a line alone on RwD
  task automatic case_snoop_near_handshake(string name, int offset);
    line_t line = fresh_line();
    int tag;
    longint handshake;

    case_begin(name);
    rwd_percent = 0;
    void'(write_to(line, BE_FULL, cycle + 2));
    idle(20);
    handshake = cycle + 10;
    rwd_pulse_at = handshake;
    tag = send_snoop(line_addr(line), SNP_INV, handshake + offset);
    wait_response(tag, 100, case_name);
    idle(5);
    check(drained_edge(line, 0) == handshake, $sformatf("line left at edge %0d, not at the planned %0d", drained_edge(line, 0), handshake));
    check(snoop_edge[tag] == handshake + offset, "snoop not accepted at the planned edge");
    if (offset <= -2) begin
      check(response_edge[tag] - 1 >= handshake + 1, "hit answered before h+1");
    end else begin
      check(response_edge[tag] - 1 <= snoop_edge[tag] + MISS_LIMIT,
            $sformatf("miss presented at s+%0d", response_edge[tag] - 1 - snoop_edge[tag]));
    end
    rwd_pulse_at = -1;
    rwd_percent = 100;
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_flush_during_merge();
    line_t line = fresh_line();
    int serials[150];
    int first_group;

    case_begin("flush_during_merge");
    for (int i = 0; i < 150; i++) begin
      serials[i] = write_to(line, piece_be(random_below(8)), cycle + 2 + i);
    end
    idle(20);
    request_flush();
    wait_written(serials[149], 400, case_name);
    first_group = group_of(serials[0]);
    check(first_group >= 0 && rwd_log[first_group].last_id < write_id[serials[149]],
          "flush did not split the stream of merges");
    drain_all(case_name);
    case_end();

    case_begin("timeout_during_merge");
    set_timeout(1);
    line = fresh_line();
    for (int i = 0; i < 120; i++) begin
      serials[i] = write_to(line, piece_be(random_below(8)), cycle + 2 + i);
    end
    wait_written(serials[119], 400, case_name);
    idle(4);
    check(drained_count(line) >= 3, $sformatf("timeout closed the merging line %0d times", drained_count(line)));
    set_timeout(TIMEOUT_RESET);
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_drain_read_after_write();
    line_t line;
    int second;
    int tag;
    int chunks[8];
    longint at;

    case_begin("drain_read_after_write");

    // the snoop closes an entry while its last merge is still on the way to the macros
    for (int offset = 0; offset < 4; offset++) begin
      line = fresh_line();
      void'(write_to(line, chunks_be(8'h01), cycle + 2));
      idle(8);
      at = cycle + 3;
      second = write_to(line, piece_be(1 + offset), at);
      tag = send_snoop(line_addr(line), SNP_INV, at + offset);
      wait_response(tag, 200, case_name);
      check(group_of(second) >= 0, $sformatf("merge %0d edges ahead of the snoop has not left", offset));
    end

    // the last chunk closes the line on its way to the macros
    line = fresh_line();
    for (int c = 0; c < 8; c++) begin
      chunks[c] = write_to(line, chunks_be(8'(1 << c)), cycle + 2 + c);
    end
    wait_written(chunks[7], 100, case_name);
    idle(20);
    check(group_of(chunks[0]) >= 0 && group_of(chunks[0]) == group_of(chunks[7]), "line filled chunk by chunk left without its last chunk");
    drain_all(case_name);
    case_end();
  endtask

  // A 32-byte write A, then an 8-byte write B over A's first chunk, with a flush swept across
  // the cycles around B's merge. Whichever way the flush falls, B's bytes must leave.
  task automatic case_stale_read_sweep();
    line_t line;
    int first;
    int second;
    longint start;

    case_begin("stale_read_sweep");
    for (int offset = 0; offset < 48; offset += 2) begin
      line = fresh_line();
      first = write_to(line, chunks_be(8'h0F), cycle + 2);
      wait_written(first, 20, case_name);
      idle(FLUSH_QUIET);
      sync_clk();
      start = cycle;
      fork
        request_flush();
        second = write_to(line, chunks_be(8'h01), start + 2 + offset);
      join
      wait_written(second, 100, case_name);
      idle(30);
      if (group_of(first) >= 0 && group_of(first) == group_of(second)) begin
        check(rwd_log[group_of(first)].opcode == RWD_MEMWRPTL, "merged line not MemWrPtl");
      end
    end
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_snoop_on_skid_write();
    line_t line = fresh_line();
    line_t other = fresh_line();
    int first;
    int again;
    int partial;
    int line_tag;
    int other_tag;
    int miss_tag;

    case_begin("snoop_on_skid_write");
    rwd_percent = 0;
    first = write_to(line, BE_FULL, cycle + 2);
    idle(12);
    again = write_to(line, BE_FULL, cycle + 2);
    partial = write_to(other, chunks_be(8'h30), cycle + 3);
    wait_written(partial, 30, case_name);
    idle(2);
    line_tag = send_snoop(line_addr(line), SNP_INV, cycle + 2);
    other_tag = send_snoop(line_addr(other), SNP_INV, cycle + 3);
    miss_tag = send_snoop(line_addr(miss_line()), SNP_INV, cycle + 4);
    idle(20);
    check(response_edge.exists(miss_tag), "miss blocked by snoops on waiting writes");
    check(!response_edge.exists(line_tag) && !response_edge.exists(other_tag), "snoop on a waiting write answered early");
    rwd_percent = 100;
    wait_response(line_tag, 200, case_name);
    wait_response(other_tag, 200, case_name);
    check(group_of(first) != group_of(again), "write to a line being read merged into it");
    check(group_of(partial) >= 0, "snooped skid write did not leave");
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_block_snoops();
    line_t base;
    int serials[4];
    int tag;

    case_begin("block_snoop_two_lines");
    base = fresh_line();
    for (int i = 0; i < 4; i++) begin
      serials[i] = write_to(base + line_t'(i), chunks_be(8'h81), cycle + 2 + i);
    end
    wait_written(serials[3], 50, case_name);
    idle(4);
    tag = send_snoop(block_addr(base + 1, 2'b01), SNP_INV_BLK, cycle + 2);
    wait_response(tag, 200, case_name);
    idle(40);
    check(group_of(serials[0]) >= 0 && group_of(serials[1]) >= 0, "a line of the two-line block stayed");
    check(group_of(serials[2]) < 0 && group_of(serials[3]) < 0, "a line outside the two-line block left");
    tag = send_snoop(block_addr(miss_line(), 2'b01), SNP_DATA_BLK, cycle + 2);
    wait_response(tag, 20, case_name);
    drain_all(case_name);
    case_end();

    case_begin("block_snoop_four_lines");
    for (int size = 1; size < 4; size++) begin
      bit [1:0] code = size == 1 ? 2'b10 : (size == 2 ? 2'b11 : 2'b00);
      base = fresh_line();
      serials[0] = write_to(base + line_t'(size - 1), chunks_be(8'h42), cycle + 2);
      serials[1] = write_to(base + 3, piece_be(5), cycle + 3);
      wait_written(serials[1], 50, case_name);
      idle(2);
      tag = send_snoop(block_addr(base + line_t'(size), code), size == 2 ? SNP_DATA_BLK : SNP_CUR_BLK, cycle + 2);
      wait_response(tag, 200, case_name);
      check(group_of(serials[0]) >= 0 && group_of(serials[1]) >= 0, $sformatf("block code %02b left a line behind", code));
    end
    tag = send_snoop(block_addr(miss_line(), 2'b11), SNP_INV_BLK, cycle + 2);
    wait_response(tag, 20, case_name);
    wait_flags(FLAG_OPCODE, "reserved block size");
    clean_flags(case_name);
    drain_all(case_name);
    case_end();
  endtask

  // A hit must pass a backlog of closed lines left by an RwD stall. The snoop comes k edges
  // after the release and j edges after the write that closed its line.
  task automatic case_hit_over_closed_backlog();
    line_t line;
    int serial;
    int tag;
    longint snoop_at;
    int gaps[4] = '{0, 1, 2, 4};

    case_begin("hit_over_closed_backlog");
    for (int k = 0; k < 7; k++) begin
      foreach (gaps[g]) begin
        rwd_percent = 0;
        for (int i = 0; i < 16; i++) begin
          void'(write_to(fresh_line(), BE_FULL, cycle + 2 + i));
        end
        wait_sent(60, case_name);
        idle(8);
        line = fresh_line();
        snoop_at = cycle + 10;
        serial = write_to(line, BE_FULL, snoop_at - gaps[g]);
        tag = send_snoop(line_addr(line), SNP_INV, snoop_at);
        rwd_release_at = snoop_at - k;
        wait_response(tag, 200, case_name);
        rwd_percent = 100;
        rwd_release_at = -1;
        check(snoop_edge[tag] == snoop_at && write_edge[serial] == snoop_at - gaps[g], "snoop or write not at the planned edge");
        check(presented(line) <= snoop_at + (gaps[g] == 0 ? 7 : HIT_LIMIT),
              $sformatf("release at s-%0d, write at s-%0d: hit line presented at s+%0d", k, gaps[g], presented(line) - snoop_at));
        wait_idle(200, case_name);
      end
    end
    drain_all(case_name);
    case_end();
  endtask

  task automatic run_ordering();
    case_write_snoop_same_cycle();
    case_write_then_snoop();
    case_snoop_then_write();
    case_closed_and_reading();
    case_two_snoops_one_line();
    case_snoop_near_handshake("snoop_before_handshake", -2);
    case_snoop_near_handshake("snoop_at_handshake", -1);
    case_snoop_near_handshake("snoop_after_handshake", 0);
    case_snoop_near_handshake("snoop_after_handshake_late", 1);
    case_flush_during_merge();
    case_drain_read_after_write();
    case_stale_read_sweep();
    case_snoop_on_skid_write();
    case_block_snoops();
    case_hit_over_closed_backlog();
  endtask

  // ================================================================
  // RUN pacing
  // ================================================================
  task automatic case_hit_burst_then_misses();
    line_t lines[5];
    int tags[5];
    longint at;

    case_begin("hit_burst_then_misses");
    for (int i = 0; i < 5; i++) begin
      lines[i] = fresh_line();
      void'(write_to(lines[i], chunks_be(8'h11), cycle + 2 + i));
    end
    idle(12);
    at = cycle + 3;
    for (int i = 0; i < 5; i++) begin
      tags[i] = send_snoop(line_addr(lines[i]), SNP_INV, at + i);
    end
    wait_until_edge(at + 4);
    snoop_mode = SNOOP_MISS;
    idle(200);
    for (int i = 0; i < 5; i++) begin
      check(response_edge.exists(tags[i]), $sformatf("hit %0d starved behind misses", i));
    end
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_snoop_after_each_write();
    longint edge_start;
    longint writes_start;

    case_begin("snoop_after_each_write");
    snoop_mode = SNOOP_AFTER_WRITE;
    snoop_delay = 2;
    write_mode = WRITE_FULL;
    idle(200);
    edge_start = cycle;
    writes_start = writes_total;
    idle(600);
    check(writes_total - writes_start == cycle - edge_start,
          $sformatf("%0d writes in %0d cycles", writes_total - writes_start, cycle - edge_start));
    write_mode = WRITE_OFF;
    idle(10);
    snoop_mode = SNOOP_OFF;
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_hits_with_promotions();
    line_t closed[20];
    line_t open[40];
    int tags[40];
    longint at;

    case_begin("hits_with_promotions");
    rwd_percent = 0;
    for (int i = 0; i < 20; i++) begin
      closed[i] = fresh_line();
      void'(write_to(closed[i], BE_FULL, cycle + 2 + i));
    end
    for (int i = 0; i < 40; i++) begin
      open[i] = fresh_line();
      void'(write_to(open[i], chunks_be(8'h05), cycle + 22 + i));
    end
    wait_sent(200, case_name);
    idle(10);
    rwd_percent = 100;
    idle(1);
    at = cycle + 3;
    for (int i = 0; i < 40; i++) begin
      tags[i] = send_snoop(line_addr(open[i]), SNP_INV, at + i);
      if (i < 19) begin
        void'(write_to(closed[19 - i], BE_FULL, at + i));
      end
    end
    wait_sent(400, case_name);
    idle(30);
    for (int i = 0; i < 40; i++) begin
      if (!snoop_edge.exists(tags[i]) || presented(open[i]) < 0) begin
        check(0, $sformatf("hit %0d on line 0x%010h never presented", i, open[i]));
      end else begin
        check(presented(open[i]) <= snoop_edge[tags[i]] + HIT_LIMIT,
              $sformatf("hit %0d accepted at edge %0d presented at edge %0d", i, snoop_edge[tags[i]], presented(open[i])));
      end
    end
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_partial_writes_new_lines();
    longint edge_start;
    longint writes_start;
    int serial_start;
    longint latest;

    case_begin("partial_writes_new_lines");
    set_timeout(0);
    serial_start = write_serial;
    write_mode = WRITE_HALF;
    idle(FLUSH_DRAIN + 16);
    edge_start = cycle;
    writes_start = writes_total;
    idle(600);
    check(writes_total - writes_start == cycle - edge_start,
          $sformatf("%0d partial writes in %0d cycles", writes_total - writes_start, cycle - edge_start));
    write_mode = WRITE_OFF;

    // Closing for space takes the oldest open line, so every line stays open about ENTRIES - 8
    // cycles and the lines leave close to the order of their writes.
    latest = -1;
    for (int serial = serial_start; serial < write_serial; serial++) begin
      if (write_edge.exists(serial) && write_edge[serial] >= edge_start && write_edge[serial] < edge_start + 300) begin
        longint shown = presented(serial_line[serial]);
        if (shown < 0 || shown - write_edge[serial] < SPACE_LIFE_MIN || shown - write_edge[serial] > SPACE_LIFE_MAX) begin
          check(0, $sformatf("line 0x%010h written at edge %0d presented at edge %0d", serial_line[serial], write_edge[serial], shown));
          break;
        end
        if (shown < latest - SPACE_REORDER) begin
          check(0, $sformatf("line written at edge %0d presented at edge %0d, after a later line at edge %0d",
                             write_edge[serial], shown, latest));
          break;
        end
        latest = shown > latest ? shown : latest;
      end
    end
    drain_all(case_name);
    set_timeout(TIMEOUT_RESET);
    case_end();
  endtask

  task automatic case_stall_then_misses();
    longint low_start;

    case_begin("stall_then_misses");
    rwd_percent = 0;
    for (int i = 0; i < 30; i++) begin
      void'(write_to(fresh_line(), BE_FULL, cycle + 2 + i));
    end
    wait_sent(100, case_name);
    low_start = bisnp_ready_low;
    snoop_mode = SNOOP_MISS;
    idle(20);
    rwd_percent = 100;
    idle(80);
    check(bisnp_ready_low == low_start, $sformatf("bisnp_ready dropped %0d times with no hits", bisnp_ready_low - low_start));
    drain_all(case_name);
    case_end();
  endtask

  task automatic run_pacing();
    case_hit_burst_then_misses();
    case_snoop_after_each_write();
    case_hits_with_promotions();
    case_partial_writes_new_lines();
    case_stall_then_misses();
  endtask

  // ================================================================
  // RUN fill
  // ================================================================
  // a filled line must leave soon after its last write, whole and as MemWr
  task automatic expect_filled(int serials[$], string what);
    int group = group_of(serials[0]);
    longint last = write_edge[serials[serials.size() - 1]];
    check(group >= 0, $sformatf("%s: line has not left", what));
    if (group >= 0) begin
      check(group == group_of(serials[serials.size() - 1]) && rwd_log[group].group == serials.size(),
            $sformatf("%s: line left in pieces", what));
      check(rwd_log[group].opcode == RWD_MEMWR && rwd_log[group].be == BE_FULL, $sformatf("%s: not a MemWr of all bytes", what));
      check(rwd_log[group].taken <= last + 12, $sformatf("%s: line left %0d edges after its last write", what, rwd_log[group].taken - last));
    end
  endtask

  task automatic case_fill_two_halves();
    line_t line = fresh_line();
    int serials[$];

    case_begin("fill_two_halves");
    set_timeout(0);
    serials.push_back(write_to(line, chunks_be(8'h0F), cycle + 2));
    serials.push_back(write_to(line, chunks_be(8'hF0), cycle + 6));
    wait_written(serials[1], 50, case_name);
    idle(20);
    expect_filled(serials, "two 32-byte writes");
    set_timeout(TIMEOUT_RESET);
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_fill_eight_chunks();
    line_t line = fresh_line();
    int serials[$];
    int order[8] = '{5, 2, 7, 0, 3, 6, 1, 4};

    case_begin("fill_eight_chunks");
    for (int i = 0; i < 8; i++) begin
      serials.push_back(write_to(line, chunks_be(8'(1 << order[i])), cycle + 2 + 2 * i));
    end
    wait_written(serials[7], 80, case_name);
    idle(20);
    expect_filled(serials, "eight 8-byte writes");
    drain_all(case_name);
    case_end();
  endtask

  // all 64 bytes written but no chunk in one write: only the timeout closes the line
  task automatic expect_timeout_close(int serials[$], line_t line, int ticks, string what);
    int group = group_of(serials[0]);
    longint allocated = write_edge[serials[0]];
    check(group >= 0, $sformatf("%s: line never left", what));
    if (group >= 0) begin
      check(rwd_log[group].group == serials.size(), $sformatf("%s: line left in pieces", what));
      check(rwd_log[group].opcode == RWD_MEMWR, $sformatf("%s: a fully written line did not leave as MemWr", what));
      check(timeout_window(allocated, presented(line), ticks),
            $sformatf("%s: written at edge %0d, presented at edge %0d, outside the timeout window", what, allocated, presented(line)));
    end
  endtask

  task automatic case_fill_bytewise();
    line_t line;
    int serials[$];
    int order[32];

    case_begin("fill_bytewise_timeout");
    set_timeout(8);
    line = fresh_line();
    for (int i = 0; i < 32; i++) begin
      order[i] = i;
    end
    for (int i = 31; i > 0; i--) begin
      int j = random_below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 32; i++) begin
      serials.push_back(write_to(line, 64'h3 << (2 * order[i]), cycle + 2 + i));
    end
    wait_written(serials[31], 100, case_name);
    idle(150);
    expect_timeout_close(serials, line, 8, "bytewise line");
    case_end();

    case_begin("fill_split_chunk_timeout");
    serials.delete();
    line = fresh_line();
    serials.push_back(write_to(line, 64'h0F, cycle + 2));
    for (int c = 1; c < 8; c++) begin
      serials.push_back(write_to(line, chunks_be(8'(1 << c)), cycle + 2 + c));
    end
    serials.push_back(write_to(line, 64'hF0, cycle + 12));
    wait_written(serials[8], 100, case_name);
    idle(150);
    expect_timeout_close(serials, line, 8, "chunk 0 in two halves");
    set_timeout(TIMEOUT_RESET);
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_opcode_and_byte_enables();
    line_t lines[7];
    bit [63:0] masks[7];
    int serials[7];

    case_begin("opcode_and_byte_enables");
    masks[0] = BE_FULL;
    masks[1] = BE_FULL & ~64'h1;
    masks[2] = 64'h8000_0000_0000_0000;
    masks[3] = chunks_be(8'h7F);
    masks[4] = sparse_be(50);
    masks[5] = 64'h1;
    masks[6] = 64'h0;
    for (int i = 0; i < 7; i++) begin
      lines[i] = fresh_line();
      serials[i] = write_to(lines[i], masks[i], cycle + 2 + i);
    end
    wait_sent(50, case_name);
    drain_all(case_name);
    for (int i = 0; i < 7; i++) begin
      int group = group_of(serials[i]);
      check(group >= 0, $sformatf("line %0d never left", i));
      if (group >= 0) begin
        check(rwd_log[group].be == masks[i], $sformatf("line %0d rwd_be 0x%016h, written 0x%016h", i, rwd_log[group].be, masks[i]));
        check(rwd_log[group].opcode == (i == 0 ? RWD_MEMWR : RWD_MEMWRPTL), $sformatf("line %0d opcode %04b", i, rwd_log[group].opcode));
      end
    end
    case_end();
  endtask

  // every entry in turn: eight single-chunk writes close the line at the last one
  task automatic case_fill_every_entry();
    line_t line;
    int serials[$];
    int order[8];
    int failures = 0;

    case_begin("fill_every_entry");
    for (int n = 0; n < 136; n++) begin
      line = fresh_line();
      serials.delete();
      for (int i = 0; i < 8; i++) begin
        order[i] = i;
      end
      for (int i = 7; i > 0; i--) begin
        int j = random_below(i + 1);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < 8; i++) begin
        serials.push_back(write_to(line, chunks_be(8'(1 << order[i])), cycle + 2 + i));
      end
      wait_written(serials[7], 60, case_name);
      idle(14);
      if (failures < 3) begin
        int errors_before = error_count;
        expect_filled(serials, $sformatf("line %0d", n));
        failures += error_count - errors_before;
      end
    end
    drain_all(case_name);
    case_end();
  endtask

  // Seven full chunks of eight never close a line. Lines take the entries in turn, so every
  // entry sees every missing chunk. The writes come every other cycle, so chunk-full bits must
  // also hold over idle cycles, and only the timeout (48 cycles at least) closes the lines.
  task automatic case_seven_chunks_stay_open();
    line_t line;
    int first;
    int failures = 0;

    case_begin("seven_chunks_stay_open");
    set_timeout(4);
    for (int n = 0; n < 1024; n++) begin
      int skip = (n / 128) % 8;
      line = fresh_line();
      for (int c = 0; c < 8; c++) begin
        if (c != skip) begin
          int serial = write_to(line, chunks_be(8'(1 << c)), cycle + 2 + 2 * c);
          if (c == (skip == 0 ? 1 : 0)) begin
            first = serial;
          end
        end
      end
      wait_sent(60, case_name);
      if (n >= 8 && failures < 3) begin
        line_t earlier = serial_line[first - 56];
        longint allocated = write_edge[first - 56];
        if (!timeout_window(allocated, presented(earlier), 4)) begin
          check(0, $sformatf("line 0x%010h without chunk %0d presented at edge %0d, written from edge %0d",
                             earlier, ((n - 8) / 128) % 8, presented(earlier), allocated));
          failures++;
        end
      end
    end
    set_timeout(TIMEOUT_RESET);
    drain_all(case_name);
    case_end();
  endtask

  task automatic run_fill();
    case_fill_two_halves();
    case_fill_eight_chunks();
    case_fill_bytewise();
    case_opcode_and_byte_enables();
    case_fill_every_entry();
    case_seven_chunks_stay_open();
  endtask

  // ================================================================
  // RUN regs
  // ================================================================
  task automatic expect_defaults(string what);
    reg_expect(REG_ID, ID_VALUE, '1, what);
    reg_expect(REG_CTRL, TIMEOUT_RESET, '1, what);
    reg_expect(REG_STATUS, 0, '1, what);
    reg_expect(REG_ERR_FLAGS, 0, '1, what);
    reg_expect(REG_ERR_INFO, 0, '1, what);
    reg_expect(REG_ERR_INJECT, 0, '1, what);
  endtask

  task automatic case_register_reset_values();
    case_begin("register_reset_values");
    expect_defaults(case_name);
    case_end();
  endtask

  task automatic case_register_access();
    case_begin("register_access");
    reg_write(REG_CTRL, 32'h0000_00A5);
    reg_expect(REG_CTRL, 32'h0000_00A5, '1, "CTRL write");
    reg_write_strobed(REG_CTRL, 32'hFFFF_FE3C, 4'b0001);
    reg_expect(REG_CTRL, 32'h0000_003C, '1, "CTRL byte 0 strobe");
    reg_write_strobed(REG_CTRL, 32'h0000_0011, 4'b0000);
    reg_expect(REG_CTRL, 32'h0000_003C, '1, "CTRL no strobe");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h0000_00FF, '1, "CTRL all ones, FLUSH reads 0");
    reg_expect(REG_CTRL | 12'h3, 32'h0000_00FF, '1, "CTRL with apb_addr[1:0] set");
    reg_expect(REG_ID | 12'h2, ID_VALUE, '1, "ID with apb_addr[1:0] set");
    wait_config_copy();
    reg_write(REG_CTRL, TIMEOUT_RESET);
    wait_config_copy();
    reg_write(REG_ERR_INJECT, 32'h0);
    reg_expect(REG_ERR_INJECT, 32'h0, '1, "ERR_INJECT after writing 0");
    reg_write(REG_ERR_FLAGS, 32'hFFFF_FFFF);
    reg_expect(REG_ERR_FLAGS, 32'h0, '1, "ERR_FLAGS W1C with nothing set");
    case_end();
  endtask

  task automatic case_register_slverr();
    bit [31:0] data;
    case_begin("register_slverr");
    reg_read(12'h018, data, 1);
    check(data == 0, "unmapped read data not 0");
    reg_read(12'h400, data, 1);
    check(data == 0, "unmapped read data not 0");
    reg_read(12'hFFC, data, 1);
    check(data == 0, "unmapped read data not 0");
    reg_write(12'h020, 32'h1234_5678, 1);
    reg_write(REG_ID, 32'h0, 1);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    reg_write(REG_ERR_INFO, 32'hFFFF_FFFF, 1);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(REG_STATUS, 0, '1, "STATUS after a write");
    reg_expect(REG_ERR_INFO, 0, '1, "ERR_INFO after a write");
    reg_expect(REG_CTRL, TIMEOUT_RESET, '1, "CTRL after bad writes");
    case_end();
  endtask

  task automatic case_ctrl_timeout();
    longint allocated;
    longint shown;

    case_begin("ctrl_timeout");
    set_timeout(3);
    timed_line(200, allocated, shown);
    check(timeout_window(allocated, shown, 3), $sformatf("TIMEOUT 3: line written at edge %0d presented at edge %0d", allocated, shown));
    set_timeout(0);
    timed_line(1300, allocated, shown);
    check(shown < 0, "TIMEOUT 0: a partial line left without a flush");
    set_timeout(TIMEOUT_RESET);
    drain_all(case_name);
    case_end();
  endtask

  // every entry in turn closes by the timeout inside its window
  task automatic case_timeout_every_entry();
    line_t lines[136];
    int serials[136];
    int failures = 0;

    case_begin("timeout_every_entry");
    set_timeout(2);
    for (int n = 0; n < 136; n++) begin
      lines[n] = fresh_line();
      serials[n] = write_to(lines[n], piece_be(random_below(8)), cycle + 2 + 4 * n);
    end
    wait_sent(700, case_name);
    idle(60);
    for (int n = 0; n < 136 && failures < 3; n++) begin
      if (!timeout_window(write_edge[serials[n]], presented(lines[n]), 2)) begin
        check(0, $sformatf("line written at edge %0d presented at edge %0d", write_edge[serials[n]], presented(lines[n])));
        failures++;
      end
    end
    set_timeout(TIMEOUT_RESET);
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_ctrl_flush();
    int serials[10];
    case_begin("ctrl_flush");
    for (int i = 0; i < 10; i++) begin
      serials[i] = write_to(fresh_line(), sparse_be(20), cycle + 2 + i);
    end
    wait_sent(50, case_name);
    idle(FLUSH_QUIET);
    for (int i = 0; i < 10; i++) begin
      check(group_of(serials[i]) < 0, "a partial line left before the flush");
    end
    request_flush();
    reg_expect(REG_CTRL, TIMEOUT_RESET, '1, "CTRL after a flush");
    idle(FLUSH_DRAIN);
    for (int i = 0; i < 10; i++) begin
      check(group_of(serials[i]) >= 0, "a partial line stayed after the flush");
    end
    case_end();
  endtask

  // writes while a copy is in flight go in the next copy, and no request is lost
  task automatic case_config_write_during_copy();
    longint allocated;
    longint shown;
    int serials[4];

    case_begin("config_write_during_copy");
    reg_write(REG_CTRL, 32'h5);
    reg_write(REG_CTRL, 32'h7);
    timeout_setting = 7;
    model.note_timeout(7, cycle);
    wait_config_copy();
    reg_expect(REG_CTRL, 32'h7, '1, "CTRL after two quick writes");
    timed_line(200, allocated, shown);
    check(timeout_window(allocated, shown, 7), $sformatf("TIMEOUT 7: line written at edge %0d presented at edge %0d", allocated, shown));

    set_timeout(0);
    for (int i = 0; i < 4; i++) begin
      serials[i] = write_to(fresh_line(), chunks_be(8'h18), cycle + 2 + i);
    end
    wait_sent(50, case_name);
    idle(FLUSH_QUIET);
    model.note_flush(cycle);
    reg_write(REG_CTRL, 32'h100);
    reg_write(REG_CTRL, 32'h0);
    wait_config_copy();
    idle(FLUSH_DRAIN);
    for (int i = 0; i < 4; i++) begin
      check(group_of(serials[i]) >= 0, "flush request lost behind a second CTRL write");
    end
    set_timeout(TIMEOUT_RESET);
    drain_all(case_name);
    case_end();
  endtask

  task automatic check_parity_info(line_t line, string what);
    bit [31:0] info;
    reg_read(REG_ERR_INFO, info);
    check(info[1:0] == 2'd1, $sformatf("%s: ERR_INFO type %0d after a parity error", what, info[1:0]));
    check(info[8:2] < 128, $sformatf("%s: ERR_INFO entry %0d", what, info[8:2]));
    check(info[31:16] == line[15:0], $sformatf("%s: ERR_INFO line bits 0x%04h, expected 0x%04h", what, info[31:16], line[15:0]));
  endtask

  task automatic check_opcode_info(line_t line, string what);
    bit [31:0] info;
    reg_read(REG_ERR_INFO, info);
    check(info[1:0] == 2'd2 && info[8:2] == 0 && info[31:16] == line[15:0],
          $sformatf("%s: ERR_INFO 0x%08h, expected an opcode error on line bits 0x%04h", what, info, line[15:0]));
  endtask

  task automatic case_error_injection();
    line_t line;
    int serial;
    bit [31:0] data;

    case_begin("error_injection_poison");
    clean_flags(case_name);
    line = fresh_line();
    arm_injection();
    serial = write_to(line, BE_FULL, cycle + 2);
    wait_written(serial, 50, case_name);
    idle(20);
    check(group_of(serial) >= 0 && rwd_log[group_of(serial)].poison, "injected line left without poison");
    wait_flags(FLAG_PARITY, "parity error");
    check_parity_info(line, case_name);
    reg_expect(REG_ERR_INJECT, 0, '1, "ERR_INJECT after its shot");
    clean_flags(case_name);

    // the shot waits for a write with byte 0, and that write's line is poisoned
    line = fresh_line();
    arm_injection();
    serial = write_to(line, BE_FULL & ~64'hFF, cycle + 2);
    wait_written(serial, 50, case_name);
    idle(20);
    read_flags(data);
    check(data[0] == 0, "parity error logged for a line without byte 0");
    line = fresh_line();
    serial = write_to(line, BE_FULL, cycle + 2);
    wait_written(serial, 50, case_name);
    idle(20);
    check(group_of(serial) >= 0 && rwd_log[group_of(serial)].poison, "shot not spent on the next write with byte 0");
    wait_flags(FLAG_PARITY, "parity error of the later write");
    check_parity_info(line, case_name);
    clean_flags(case_name);

    // a later merge that rewrites byte 0 clears the error
    line = fresh_line();
    arm_injection();
    serial = write_to(line, chunks_be(8'h01), cycle + 2);
    serial = write_to(line, 64'h1, cycle + 6);
    wait_written(serial, 50, case_name);
    drain_all(case_name);
    read_flags(data);
    check(data[0] == 0, "parity error logged for a rewritten byte 0");
    case_end();
  endtask

  task automatic case_errors_consecutive();
    bit [31:0] flags;
    line_t first_line;
    line_t second_line;
    int first;
    int second;
    longint first_left;
    longint second_left;
    longint at;

    case_begin("errors_consecutive_cycles");
    clean_flags(case_name);
    rwd_percent = 0;
    first_line = fresh_line();
    second_line = fresh_line();
    arm_injection();
    first = write_to(first_line, BE_FULL, cycle + 2);
    wait_written(first, 50, case_name);
    arm_injection();
    second = write_to(second_line, BE_FULL, cycle + 2);
    wait_written(second, 50, case_name);
    idle(10);
    rwd_percent = 100;
    idle(20);
    first_left = drained_edge(first_line, 0);
    second_left = drained_edge(second_line, 0);
    check(second_left == first_left + 1, $sformatf("poisoned lines left at edges %0d and %0d, not back to back", first_left, second_left));
    wait_flags(FLAG_PARITY | FLAG_OVERFLOW, "two parity errors on consecutive cycles");
    check_parity_info(first_line, "first of two parity errors");
    clean_flags(case_name);

    // reserved opcodes on consecutive snoops
    first_line = miss_line();
    at = cycle + 3;
    void'(send_snoop(line_addr(first_line), 4'b1000, at));
    void'(send_snoop(line_addr(miss_line()), 4'b0011, at + 1));
    idle(20);
    wait_flags(FLAG_OPCODE | FLAG_OVERFLOW, "two opcode errors on consecutive cycles");
    check_opcode_info(first_line, "first of two opcode errors");
    clean_flags(case_name);
    case_end();

    // events far apart never overflow
    case_begin("first_error_overflow");
    flags = 0;
    first_line = miss_line();
    void'(send_snoop(line_addr(first_line), 4'b1111, cycle + 2));
    idle(10);
    wait_flags(FLAG_OPCODE, "single error after clearing");
    check_opcode_info(first_line, case_name);
    wait_not_pending(case_name);
    repeat (20) @(posedge pclk);
    sync_clk();
    void'(send_snoop(line_addr(miss_line()), 4'b0111, cycle + 2));
    wait_sent(20, case_name);
    repeat (5) @(posedge pclk);
    wait_not_pending(case_name);
    read_flags(flags);
    check(flags == FLAG_OPCODE, $sformatf("ERR_PENDING fell with ERR_FLAGS 0x%01h after two errors 20 pclk periods apart", flags));
    check_opcode_info(first_line, "ERR_INFO keeps the first error while flags are set");
    clean_flags(case_name);
    drain_all(case_name);
    case_end();
  endtask

  // The parity event is raised as the poisoned line drains and the opcode event in the snoop
  // search. Sweeping the snoop across the drain finds the cycle in which both come together.
  task automatic case_parity_and_opcode_same_cycle();
    line_t line;
    line_t snooped;
    int serial;
    bit [31:0] flags;
    bit [31:0] info;
    int together = 0;
    int parity_first = 0;

    case_begin("parity_and_opcode_same_cycle");
    clean_flags(case_name);
    for (int offset = 0; offset < 14; offset++) begin
      line = fresh_line();
      snooped = miss_line();
      arm_injection();
      sync_clk();
      serial = write_to(line, BE_FULL, cycle + 2);
      void'(send_snoop(line_addr(snooped), 4'b1011, cycle + 2 + offset));
      wait_sent(40, case_name);
      idle(20);
      wait_not_pending(case_name);
      read_flags(flags);
      reg_read(REG_ERR_INFO, info);
      check(flags[1:0] == 2'b11, $sformatf("offset %0d: flags 0x%01h miss an event", offset, flags));
      if (!flags[2]) begin
        together++;
        check(info[1:0] == 2'd1, $sformatf("offset %0d: events in one cycle but ERR_INFO type %0d", offset, info[1:0]));
      end else if (info[1:0] == 2'd1) begin
        parity_first++;
      end
      clean_flags(case_name);
    end
    check(together == 1, $sformatf("%0d offsets gave both events in one cycle", together));
    check(parity_first > 0 && parity_first < 13, "sweep did not cross the drain");
    case_end();
  endtask

  task automatic case_partial_never_poisoned();
    bit [31:0] flags;
    case_begin("partial_line_never_poisoned");
    clean_flags(case_name);
    set_timeout(1);
    for (int i = 0; i < 300; i++) begin
      void'(write_to(fresh_line(), sparse_be(10) & ~64'h1, cycle + 2 + i));
    end
    wait_sent(600, case_name);
    drain_all(case_name);
    read_flags(flags);
    check(flags[0] == 0, "parity error logged from unwritten bytes");
    set_timeout(TIMEOUT_RESET);
    case_end();
  endtask

  task automatic run_regs();
    case_register_reset_values();
    case_register_access();
    case_register_slverr();
    case_ctrl_timeout();
    case_timeout_every_entry();
    case_ctrl_flush();
    case_config_write_during_copy();
    case_error_injection();
    case_errors_consecutive();
    case_parity_and_opcode_same_cycle();
    case_partial_never_poisoned();
  endtask

  // ================================================================
  // RUN reset_core
  // ================================================================
  task automatic start_random_traffic();
    line_t base;
    if (pool.size() == 0) begin
      for (int g = 0; g < 8; g++) begin
        base = {2'b00, 38'(random64())} & ~line_t'(3);
        for (int i = 0; i < 4; i++) begin
          pool.push_back(base + line_t'(i));
        end
      end
    end
    write_mode = WRITE_RANDOM;
    write_idle_percent = 10;
    snoop_mode = SNOOP_RANDOM;
    snoop_percent = 70;
    snoop_pool_percent = 60;
  endtask

  task automatic case_core_reset_mid_traffic();
    bit [31:0] status;
    bit [31:0] data;

    case_begin("core_reset_mid_traffic");
    set_timeout(2);
    start_random_traffic();
    rwd_percent = 70;
    birsp_percent = 80;
    idle(800);
    fork
      core_reset(100.0, 0.3);
      begin
        #(50.0);
        reg_read(REG_ID, data);
        reg_read(REG_STATUS, status);
        check(data == ID_VALUE, "ID read during a core reset");
        check(status[1:0] == 2'b01, $sformatf("STATUS 0x%01h during a core reset, expected CFG_BUSY 1 and ERR_PENDING 0", status[1:0]));
      end
    join
    wait_config_copy();
    wait_core_ready(case_name);
    idle(600);
    drain_all(case_name);
    reg_expect(REG_CTRL, 2, '1, "CTRL after a core reset");
    set_timeout(TIMEOUT_RESET);
    case_end();
  endtask

  // valid held on every port while the reset falls between edges
  task automatic case_core_reset_during_handshake();
    case_begin("core_reset_during_handshake");
    for (int i = 0; i < 4; i++) begin
      rwd_percent = 0;
      for (int j = 0; j < 10; j++) begin
        void'(write_to(fresh_line(), j < 6 ? BE_FULL : sparse_be(30), cycle + 2 + j));
        void'(send_snoop(line_addr(j % 2 == 0 ? miss_line() : fresh_line()), SNP_INV, cycle + 2 + j));
      end
      idle(6);
      core_reset(100.0, 0.15 + 0.2 * i);
      rwd_percent = 100;
      wait_core_ready(case_name);
      idle(100);
      drain_all(case_name);
    end
    case_end();
  endtask

  // the write and the snoop wait at the ports through the reset
  task automatic case_core_access_after_reset();
    int serial;
    int tag;

    case_begin("core_access_after_reset");
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
    #(20.0);
    serial = write_to(fresh_line(), chunks_be(8'h3C), 0);
    tag = send_snoop(line_addr(miss_line()), SNP_CUR, 0);
    #(80.0);
    rst_n = 1'b1;
    wait_written(serial, 40, case_name);
    wait_response(tag, 40, case_name);
    check(write_edge[serial] - core_rise_edge + 1 inside {3, 4},
          $sformatf("first write after reset at edge %0d after the release", write_edge[serial] - core_rise_edge + 1));
    check(snoop_edge[tag] - core_rise_edge + 1 inside {3, 4},
          $sformatf("first snoop after reset at edge %0d after the release", snoop_edge[tag] - core_rise_edge + 1));
    wait_config_copy();
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_ctrl_then_core_reset();
    longint allocated;
    longint shown;

    case_begin("ctrl_then_core_reset");
    set_timeout(2);
    core_reset(RESET_MIN, 0.5);
    wait_config_copy();
    wait_core_ready(case_name);
    timed_line(200, allocated, shown);
    check(timeout_window(allocated, shown, 2),
          $sformatf("TIMEOUT 2 before a core reset: line written at edge %0d presented at edge %0d", allocated, shown));
    set_timeout(0);
    core_reset(RESET_MIN, 0.5);
    wait_config_copy();
    wait_core_ready(case_name);
    timed_line(1200, allocated, shown);
    check(shown < 0, "TIMEOUT 0 before a core reset: line closed by a timeout");
    set_timeout(TIMEOUT_RESET);
    drain_all(case_name);
    case_end();
  endtask

  // reserved opcodes give errors without any write traffic
  task automatic opcode_errors(int count);
    longint at = cycle + 3;
    for (int i = 0; i < count; i++) begin
      void'(send_snoop(line_addr(miss_line()), 4'b1001, at + 2 * i));
    end
    wait_sent(100, "opcode errors");
    idle(10);
  endtask

  task automatic case_core_reset_after_odd_errors();
    case_begin("core_reset_after_odd_errors");
    clean_flags(case_name);
    opcode_errors(1);
    wait_flags(FLAG_OPCODE, "one error");
    clean_flags(case_name);
    core_reset(RESET_MIN, 0.5);
    wait_core_ready(case_name);
    wait_config_copy();
    idle(200);
    wait_flags(0, "no error logged by a core reset after one event");

    opcode_errors(3);
    wait_not_pending(case_name);
    core_reset(RESET_MIN, 0.5);
    wait_core_ready(case_name);
    wait_config_copy();
    idle(200);
    wait_flags(FLAG_OPCODE | FLAG_OVERFLOW, "flags of three events kept over a core reset");
    clean_flags(case_name);
    idle(100);
    wait_flags(0, "no error logged by a core reset after three events");
    opcode_errors(1);
    wait_flags(FLAG_OPCODE, "an error after the core reset");
    clean_flags(case_name);
    case_end();
  endtask

  // an injection that the core has taken is lost with the core reset
  task automatic case_injection_lost_on_core_reset();
    int serial;
    case_begin("injection_lost_on_core_reset");
    clean_flags(case_name);
    arm_injection();
    core_reset(RESET_MIN, 0.5);
    inject_next = 0;
    wait_core_ready(case_name);
    wait_config_copy();
    serial = write_to(fresh_line(), BE_FULL, cycle + 2);
    wait_written(serial, 50, case_name);
    idle(20);
    wait_flags(0, "no parity error after the core reset");
    drain_all(case_name);
    case_end();
  endtask

  // Requests written while the core is in reset wait for the copy sent after the release. Lines
  // written just after the release are still open when that copy brings the flush.
  task automatic case_requests_held_over_core_reset();
    int serials[3];
    line_t line;
    int serial;

    case_begin("requests_held_over_core_reset");
    clean_flags(case_name);
    @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b0;
    #(20.0);
    reg_write(REG_ERR_INJECT, 32'h1);
    reg_write(REG_CTRL, 32'h100 | 32'(TIMEOUT_RESET));
    reg_expect(REG_STATUS, 32'h1, 32'h1, "CFG_BUSY while the core is in reset");
    #(30.0);
    rst_n = 1'b1;
    for (int i = 0; i < 3; i++) begin
      serials[i] = write_to(fresh_line(), chunks_be(8'h02), 0);
    end
    wait_sent(40, case_name);
    model.note_flush(cycle);
    wait_config_copy();
    wait_arm_taken();
    idle(FLUSH_DRAIN);
    for (int i = 0; i < 3; i++) begin
      check(group_of(serials[i]) >= 0, "flush written during the core reset was lost");
    end
    line = fresh_line();
    serial = write_to(line, BE_FULL, cycle + 2);
    wait_written(serial, 50, case_name);
    idle(20);
    check(group_of(serial) >= 0 && rwd_log[group_of(serial)].poison, "injection written during the core reset was lost");
    wait_flags(FLAG_PARITY, "parity error after the core reset");
    clean_flags(case_name);
    drain_all(case_name);
    case_end();
  endtask

  task automatic run_reset_core();
    case_core_reset_mid_traffic();
    case_core_reset_during_handshake();
    case_core_access_after_reset();
    case_ctrl_then_core_reset();
    case_core_reset_after_odd_errors();
    case_injection_lost_on_core_reset();
    case_requests_held_over_core_reset();
  endtask

  // ================================================================
  // RUN reset_apb
  // ================================================================
  task automatic case_apb_reset_mid_traffic();
    longint allocated;
    longint shown;
    bit [31:0] data;
    realtime done;
    int edges;

    case_begin("apb_reset_mid_traffic");
    clean_flags(case_name);
    set_timeout(2);
    start_random_traffic();
    rwd_percent = 80;
    idle(500);
    fork
      apb_reset(100.0, 0.35);
      begin
        // an access held in its access phase over the release
        #(40.0);
        apb_wait_allowed = 1;
        reg_read(REG_ID, data);
        done = $realtime;
        apb_wait_allowed = 0;
      end
      begin
        // events inside the reset are not logged
        #(45.0);
        sync_clk();
        void'(send_snoop(line_addr(miss_line()), 4'b1101, cycle + 2));
      end
    join
    edges = pclk_edges(apb_rise_time, done);
    check(edges inside {4, 5}, $sformatf("access waiting over the APB reset completed %0d pclk edges after the release", edges));
    check(data == ID_VALUE, "access waiting over the APB reset read the wrong ID");
    idle(300);
    write_mode = WRITE_OFF;
    snoop_mode = SNOOP_OFF;
    wait_sent(500, case_name);
    idle(50);
    reg_expect(REG_CTRL, TIMEOUT_RESET, '1, "CTRL after an APB reset");
    wait_flags(0, "an error during the APB reset was logged");
    wait_config_copy();
    drain_all(case_name);
    timed_line(1200, allocated, shown);
    check(timeout_window(allocated, shown, TIMEOUT_RESET),
          $sformatf("core did not return to the default timeout: written at edge %0d, presented at edge %0d", allocated, shown));
    drain_all(case_name);
    case_end();
  endtask

  task automatic case_apb_access_after_reset();
    bit [31:0] data;
    case_begin("apb_access_after_reset");
    @(posedge pclk);
    #(0.3 * PCLK_PERIOD);
    presetn = 1'b0;
    apb_defaults();
    #(RESET_MIN);
    @(posedge pclk);
    #(0.2 * PCLK_PERIOD);
    presetn = 1'b1;
    apb_wait_allowed = 1;
    reg_read(REG_ID, data);
    apb_wait_allowed = 0;
    check(data == ID_VALUE, "first access after the APB reset");
    reg_expect(REG_CTRL, TIMEOUT_RESET, '1, "CTRL after the APB reset");
    wait_config_copy();
    case_end();
  endtask

  task automatic case_apb_reset_after_odd_errors();
    case_begin("apb_reset_after_odd_errors");
    clean_flags(case_name);
    opcode_errors(1);
    wait_flags(FLAG_OPCODE, "one error");
    apb_reset(RESET_MIN, 0.5);
    idle(20);
    reg_expect(REG_ERR_FLAGS, 0, '1, "flags after an APB reset");
    idle(300);
    reg_expect(REG_ERR_FLAGS, 0, '1, "no error logged by an APB reset after one event");

    opcode_errors(3);
    apb_reset(RESET_MIN, 0.5);
    idle(300);
    clean_flags(case_name);
    idle(100);
    wait_flags(0, "no error logged by an APB reset after three events");
    opcode_errors(1);
    wait_flags(FLAG_OPCODE, "an error after the APB reset");
    clean_flags(case_name);
    wait_config_copy();
    case_end();
  endtask

  // an injection armed in the core stays armed over an APB reset
  task automatic case_injection_kept_over_apb_reset();
    int serial;
    line_t line = fresh_line();
    case_begin("injection_kept_over_apb_reset");
    clean_flags(case_name);
    arm_injection();
    apb_reset(RESET_MIN, 0.5);
    wait_config_copy();
    serial = write_to(line, BE_FULL, cycle + 2);
    wait_written(serial, 50, case_name);
    idle(20);
    check(group_of(serial) >= 0 && rwd_log[group_of(serial)].poison, "armed injection lost with the APB reset");
    wait_flags(FLAG_PARITY, "parity error after the APB reset");
    clean_flags(case_name);
    drain_all(case_name);
    case_end();
  endtask

  task automatic run_reset_apb();
    case_apb_reset_mid_traffic();
    case_apb_access_after_reset();
    case_apb_reset_after_odd_errors();
    case_injection_kept_over_apb_reset();
  endtask

  // ================================================================
  // RUN reset_min
  // ================================================================
  task automatic traffic_check(string what);
    start_random_traffic();
    rwd_percent = 80;
    birsp_percent = 80;
    idle(300);
    drain_all(what);
  endtask

  // the core must act on what CTRL reads: TIMEOUT 1 closes a partial line within 24 cycles
  task automatic expect_core_follows_ctrl(string what);
    bit [31:0] ctrl;
    longint allocated;
    longint shown;
    wait_config_copy();
    reg_read(REG_CTRL, ctrl);
    timed_line(60, allocated, shown);
    if (ctrl[7:0] == 1) begin
      check(timeout_window(allocated, shown, 1), $sformatf("%s: CTRL reads TIMEOUT 1 but the line was presented at %0d for %0d", what, shown, allocated));
    end else begin
      check(shown < 0, $sformatf("%s: CTRL reads TIMEOUT %0d but the core closed the line at once", what, ctrl[7:0]));
    end
    timeout_setting = ctrl[7:0];
    model.note_timeout(ctrl[7:0], cycle);
    drain_all(what);
  endtask

  task automatic case_resets_minimum();
    case_begin("both_resets_minimum");
    wait_config_copy();
    traffic_check(case_name);
    expect_defaults(case_name);
    fork
      core_reset(RESET_MIN, 0.45);
      apb_reset(RESET_MIN, 0.2);
    join
    wait_core_ready(case_name);
    wait_config_copy();
    expect_defaults(case_name);
    traffic_check(case_name);
    case_end();

    case_begin("core_reset_minimum");
    start_random_traffic();
    idle(200);
    core_reset(RESET_MIN, 0.7);
    wait_core_ready(case_name);
    wait_config_copy();
    traffic_check(case_name);
    case_end();

    case_begin("apb_reset_minimum");
    set_timeout(3);
    start_random_traffic();
    idle(100);
    apb_reset(RESET_MIN, 0.6);
    wait_config_copy();
    traffic_check(case_name);
    expect_defaults(case_name);
    case_end();
  endtask

  // a reset at each step across the configuration copy
  task automatic case_reset_during_config_copy(bit core, string name);
    case_begin(name);
    for (int step = 0; step < 16; step++) begin
      realtime delay = 2.1 + step * 4.3;
      set_timeout(TIMEOUT_RESET);
      fork
        reg_write(REG_CTRL, 32'h1);
        begin
          @(posedge pclk);
          #(delay);
          if (core) begin
            rst_n = 1'b0;
            #(RESET_MIN);
            rst_n = 1'b1;
          end else begin
            presetn = 1'b0;
            #(RESET_MIN);
            presetn = 1'b1;
          end
        end
      join
      if (core) begin
        wait_core_ready(case_name);
      end
      expect_core_follows_ctrl($sformatf("%s step %0d", name, step));
    end
    set_timeout(TIMEOUT_RESET);
    case_end();
  endtask

  // a reset at each step across the error record crossing
  task automatic case_reset_during_error_record(bit core, string name);
    bit [31:0] info;
    case_begin(name);
    for (int step = 0; step < 16; step++) begin
      realtime delay = 1.3 + step * 4.7;
      clean_flags(name);
      void'(send_snoop(line_addr(miss_line()), 4'b1010, cycle + 2));
      wait_sent(20, name);
      #(delay);
      if (core) begin
        rst_n = 1'b0;
        #(RESET_MIN);
        rst_n = 1'b1;
        wait_core_ready(case_name);
      end else begin
        presetn = 1'b0;
        apb_defaults();
        #(RESET_MIN);
        presetn = 1'b1;
      end
      wait_config_copy();
      idle(100);
      clean_flags($sformatf("%s step %0d: flags after clearing", name, step));
      void'(send_snoop(line_addr(miss_line()), 4'b1100, cycle + 2));
      wait_sent(20, name);
      wait_flags(FLAG_OPCODE, $sformatf("%s step %0d: an error after the reset", name, step));
      reg_read(REG_ERR_INFO, info);
      check(info[1:0] == 2'd2, $sformatf("step %0d: ERR_INFO type %0d", step, info[1:0]));
    end
    clean_flags(name);
    wait_idle(200, name);
    case_end();
  endtask

  task automatic run_reset_min();
    case_resets_minimum();
    case_reset_during_config_copy(1, "core_reset_during_config_copy");
    case_reset_during_config_copy(0, "apb_reset_during_config_copy");
    case_reset_during_error_record(1, "core_reset_during_error_record");
    case_reset_during_error_record(0, "apb_reset_during_error_record");
  endtask

  // ================================================================
  // RUN timeout
  // ================================================================
  // Lines with seven full chunks and a piece of the eighth, one at a time, each merged once more
  // a few cycles later. The timeout must close each of them inside its window, and the lines take
  // the entries in turn.
  task automatic timed_lines(int lines, int ticks);
    for (int i = 0; i < lines; i++) begin
      line_t line = fresh_line();
      int chunk = i % 8;
      int first = write_to(line, open_be(chunk), cycle + 1);
      int second = write_to(line, piece_be(chunk), cycle + 4);
      int group;
      wait_left(second, 16 * ticks + 80, $sformatf("timeout %0d line %0d", ticks, i));
      group = group_of(second);
      if (group < 0) begin
        break;
      end
      check(group_of(first) == group && rwd_log[group].group == 2,
            $sformatf("timeout %0d line %0d: the two writes left in separate lines", ticks, i));
      check(timeout_window(write_edge[first], presented(line), ticks),
            $sformatf("timeout %0d line %0d: written at edge %0d, presented at edge %0d", ticks, i, write_edge[first],
                      presented(line)));
      sync_clk();
    end
  endtask

  // Every entry in turn gets a line whose chunk k is only written in pieces before a write of the
  // whole chunk closes it. k steps once per pass over the entries, so every pair of entry and
  // chunk is seen.
  task automatic chunk_sweep(int lines);
    line_t group_lines[3];
    int chunks[3];
    int closing[$];
    int failures = 0;

    for (int i = 0; i < lines; i += 3) begin
      for (int j = 0; j < 3; j++) begin
        group_lines[j] = fresh_line();
        chunks[j] = ((i + j) / entry_count) % 8;
        void'(write_to(group_lines[j], open_be(chunks[j]), 0));
      end
      for (int j = 0; j < 3; j++) begin
        void'(write_to(group_lines[j], piece_be(chunks[j]), 0));
      end
      for (int j = 0; j < 3; j++) begin
        closing.push_back(write_to(group_lines[j], chunk_be(chunks[j]), 0));
      end
      while (mesh_queue.size() > 48) begin
        sync_clk();
      end
    end
    drain_all(case_name, ENTRY_FLUSH_DRAIN);
    foreach (closing[n]) begin
      int group = group_of(closing[n]);
      if (failures < 3 && group >= 0 && rwd_log[group].group != 3) begin
        check(0, $sformatf("line %0d: chunk %0d closed the line before it was written whole", n, (n / entry_count) % 8));
        failures++;
      end
    end
  endtask

  task automatic run_timeout();
    case_begin("timeout_merged_lines");
    set_timeout(2);
    timed_lines(entry_count, 2);
    set_timeout(7);
    timed_lines(3, 7);
    case_end();

    case_begin("chunk_close_every_entry");
    set_timeout(0);
    chunk_sweep(8 * entry_count);
    set_timeout(TIMEOUT_RESET);
    case_end();
  endtask

  // ================================================================
  // RUN alloc
  // ================================================================
  // With the timeout off, open lines sit in every second entry while full lines pass through the
  // others and wrap round. After a pause, new lines take the next free entries in turn. Drain order
  // is free at the ports, but after a flush the closed vector drains in circular entry order, so
  // the flushed lines must leave in a rotation of their allocation order.
  task automatic alloc_round(int phase, int pause);
    line_t by_offset[ENTRIES];
    bit open_at[ENTRIES];
    int pointer = 0;
    int first_line;
    line_t expected[$];
    line_t drained[$];
    int start;

    for (int e = 0; e < entry_count; e++) begin
      open_at[e] = 0;
    end
    for (int i = 0; i < entry_count + entry_count / 2 + 12; i++) begin
      bit keep = i < entry_count ? i % 2 == phase : i >= entry_count + entry_count / 2;
      line_t line = fresh_line();
      int offset = pointer;
      while (open_at[offset]) begin
        offset = (offset + 1) % entry_count;
      end
      pointer = (offset + 1) % entry_count;
      if (keep) begin
        open_at[offset] = 1;
        by_offset[offset] = line;
      end
      if (i == entry_count + entry_count / 2) begin
        wait_sent(2000, case_name);
        idle(pause);
      end
      void'(write_to(line, keep ? open_sparse_be() : BE_FULL, 0));
    end
    for (int e = 0; e < entry_count; e++) begin
      if (open_at[e]) begin
        expected.push_back(by_offset[e]);
      end
    end

    wait_sent(2000, case_name);
    idle(20);
    first_line = rwd_log.size();
    drain_all(case_name, ENTRY_FLUSH_DRAIN);
    for (int i = first_line; i < rwd_log.size(); i++) begin
      drained.push_back(rwd_log[i].line);
    end
    if (drained.size() != expected.size()) begin
      check(0, $sformatf("round %0d: %0d lines left after the flush, expected %0d", phase, drained.size(),
                         expected.size()));
      return;
    end
    start = -1;
    foreach (expected[i]) begin
      if (expected[i] == drained[0]) begin
        start = i;
      end
    end
    foreach (drained[i]) begin
      if (start < 0 || drained[i] != expected[(start + i) % expected.size()]) begin
        check(0, $sformatf("round %0d: flushed line %0d is 0x%010h, not in circular allocation order", phase, i,
                           drained[i]));
        break;
      end
    end
  endtask

  // Junk on the mesh port during a core reset must not reach the lines written after it. The
  // first of these lines takes entry 0.
  task automatic reset_then_lines();
    line_t lines[4];
    core_reset(100.0, 0.5);
    wait_core_ready(case_name);
    wait_config_copy();
    set_timeout(0);
    for (int i = 0; i < 4; i++) begin
      lines[i] = fresh_line();
      void'(write_to(lines[i], open_sparse_be(), 0));
    end
    for (int i = 0; i < 4; i++) begin
      void'(write_to(lines[i], open_sparse_be(), 0));
    end
    drain_all(case_name, ENTRY_FLUSH_DRAIN);
    for (int i = 0; i < 4; i++) begin
      check(drained_count(lines[i]) == 1, $sformatf("line %0d left %0d times", i, drained_count(lines[i])));
    end
  endtask

  task automatic run_alloc();
    case_begin("allocation_order");
    set_timeout(0);
    alloc_round(0, 17);
    alloc_round(1, 29);
    case_end();

    case_begin("lines_after_core_reset");
    reset_then_lines();
    set_timeout(TIMEOUT_RESET);
    case_end();
  endtask

  // ================================================================
  // RUN priority
  // ================================================================
  // RwD is held while full lines fill every entry, so the line at the queue head shows where the
  // circular drain starts. Lines from the far end of that order are then promoted by a write and
  // hit by a snoop in pairs, with rwd_ready high. The hit must be presented within the hit limit,
  // and the promoted line within 8 edges of its write, ahead of every closed line.
  task automatic priority_fill(int fill, int pairs);
    line_t lines[ENTRIES];
    int serials[ENTRIES];
    int head = -1;
    int tags[$];
    int hit_serials[$];

    rwd_log.delete();
    rwd_first_valid.delete();
    sync_clk();
    rwd_percent = 0;
    for (int i = 0; i < entry_count; i++) begin
      lines[i] = fresh_line();
      serials[i] = write_to(lines[i], BE_FULL, 0);
    end
    wait_sent(400, case_name);
    idle(12);
    for (int i = 0; i < entry_count; i++) begin
      if (rwd_valid === 1'b1 && rwd_addr[45:6] == lines[i]) begin
        head = i;
      end
    end
    if (head < 0) begin
      check(0, $sformatf("fill %0d: no filled line at the RwD queue head", fill));
      head = 0;
    end

    rwd_percent = 100;
    idle(2);
    for (int p = 0; p < pairs; p++) begin
      int swap = fill % 2;
      int promoted = (head + 2 * entry_count - 1 - 2 * p - swap) % entry_count;
      int snooped = (head + 2 * entry_count - 2 - 2 * p + swap) % entry_count;
      int rewrite = write_to(lines[promoted], BE_FULL, cycle + 1);
      int tag = send_snoop(line_addr(lines[snooped]), SNP_INV, cycle + 1);
      tags.push_back(tag);
      hit_serials.push_back(serials[snooped]);
      wait_left(serials[promoted], 100, $sformatf("fill %0d promoted line", fill));
      wait_left(serials[snooped], 100, $sformatf("fill %0d snooped line", fill));
      if (group_of(serials[snooped]) >= 0 && snoop_edge.exists(tag)) begin
        check(presented(lines[snooped]) <= snoop_edge[tag] + HIT_LIMIT,
              $sformatf("fill %0d pair %0d: snoop at edge %0d, hit line presented at edge %0d", fill, p,
                        snoop_edge[tag], presented(lines[snooped])));
      end
      if (group_of(serials[promoted]) >= 0 && write_edge.exists(rewrite)) begin
        check(presented(lines[promoted]) <= write_edge[rewrite] + 8,
              $sformatf("fill %0d pair %0d: write at edge %0d, promoted line presented at edge %0d", fill, p,
                        write_edge[rewrite], presented(lines[promoted])));
      end
    end
    wait_idle(600, case_name);

    // responses after the handshake
    foreach (tags[i]) begin
      int group = group_of(hit_serials[i]);
      if (response_edge.exists(tags[i]) && group >= 0) begin
        check(response_edge[tags[i]] > rwd_log[group].taken,
              $sformatf("fill %0d: BIRsp for tag 0x%03h before its line left", fill, tags[i]));
      end
    end
  endtask

  task automatic run_priority();
    case_begin("drain_priority");
    set_timeout(0);
    for (int fill = 0; fill < 16; fill++) begin
      priority_fill(fill, 6);
    end
    set_timeout(TIMEOUT_RESET);
    drain_all(case_name, ENTRY_FLUSH_DRAIN);
    case_end();
  endtask

  // ================================================================
  // RUN hit_slots
  // ================================================================
  // RwD is held while seven snoops in a row hit open lines. That is every slot that the reserve
  // behind bisnp_ready lets S1 take, so the eighth snoop must wait at the port until responses
  // free slots. Each round changes the entry order of the snooped lines, the block snoops among
  // them and the way RwD is released. With a closed backlog in the RwD queue the hits all wait in
  // the hit vector and leave in entry order, not in snoop order.
  localparam int HIT_SLOTS = 8;
  localparam int SLOTS_FILLED = 7;
  localparam int BACKLOG_LINES = 8;
  localparam int SWEEP_STEP = 17;              // coprime with every allowed ENTRIES

  task automatic shuffle_lines(ref line_t lines[$]);
    for (int i = lines.size() - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      line_t held = lines[i];
      lines[i] = lines[j];
      lines[j] = held;
    end
  endtask

  task automatic hit_slot_round(int round, bit backlog, int release_percent, int order_kind, bit [7:0] block_mask,
                                int block_size, int shared_at, int allocations = 0);
    line_t owed[HIT_SLOTS][$];
    bit [45:0] addr[HIT_SLOTS];
    bit [3:0] opcode[HIT_SLOTS];
    int tags[HIT_SLOTS];
    longint left[HIT_SLOTS];
    bit ranked[HIT_SLOTS];
    line_t written[$];
    string order_text;
    longint at;

    rwd_log.delete();
    rwd_first_valid.delete();
    sync_clk();

    // snoop plan
    for (int p = 0; p < HIT_SLOTS; p++) begin
      line_t base = fresh_line();
      owed[p].delete();
      if (p == shared_at) begin
        owed[p] = owed[p - 3];
        addr[p] = line_addr(owed[p][0]);
        opcode[p] = SNP_DATA;
      end else if (block_mask[p]) begin
        int skip = block_size == 4 ? random_below(4) : -1;
        for (int i = 0; i < block_size; i++) begin
          if (i != skip) begin
            owed[p].push_back(base + line_t'(i));
            written.push_back(base + line_t'(i));
          end
        end
        addr[p] = block_addr(base, block_size == 2 ? 2'b01 : 2'(2 + random_below(2)));
        opcode[p] = SNP_CUR_BLK + 4'(random_below(3));
      end else begin
        owed[p].push_back(base);
        written.push_back(base);
        addr[p] = line_addr(base);
        opcode[p] = 4'(random_below(3));
      end
    end

    // open lines, then the backlog
    if (order_kind == 1) begin
      written.reverse();
    end else if (order_kind == 2) begin
      shuffle_lines(written);
    end
    foreach (written[i]) begin
      void'(write_to(written[i], open_sparse_be(), 0));
    end
    wait_sent(100, case_name);
    rwd_percent = 0;
    if (backlog) begin
      for (int i = 0; i < BACKLOG_LINES; i++) begin
        void'(write_to(fresh_line(), BE_FULL, 0));
      end
      wait_sent(100, case_name);
    end
    idle(12);

    // snoops in back-to-back cycles
    at = cycle + 3;
    for (int p = 0; p < HIT_SLOTS; p++) begin
      tags[p] = send_snoop(addr[p], opcode[p], at + p);
    end
    wait_until_edge(at + 30);
    for (int p = 0; p < SLOTS_FILLED; p++) begin
      check(snoop_edge.exists(tags[p]) && snoop_edge[tags[p]] == at + p,
            $sformatf("round %0d: snoop %0d not accepted at edge %0d with free hit slots", round, p, at + p));
    end
    check(!snoop_edge.exists(tags[SLOTS_FILLED]),
          $sformatf("round %0d: snoop port took an eighth hit with one slot free", round));
    for (int p = 0; p < HIT_SLOTS; p++) begin
      check(!response_edge.exists(tags[p]), $sformatf("round %0d: snoop %0d answered while RwD was held", round, p));
    end

    // release and wait
    rwd_percent = release_percent;
    for (int p = 0; p < HIT_SLOTS; p++) begin
      wait_response(tags[p], 600, $sformatf("%s round %0d snoop %0d", case_name, round, p));
    end
    rwd_percent = 100;
    wait_idle(600, case_name);

    // Responses leave one a cycle with birsp_ready high, so at most seven other ready slots can
    // go ahead of one whose lines have left.
    for (int p = 0; p < HIT_SLOTS; p++) begin
      left[p] = -1;
      foreach (owed[p][i]) begin
        longint handshake = drained_edge(owed[p][i], 0);
        check(handshake >= 0, $sformatf("round %0d: line 0x%010h of snoop %0d never left", round, owed[p][i], p));
        left[p] = handshake > left[p] ? handshake : left[p];
      end
      if (response_edge.exists(tags[p]) && left[p] >= 0) begin
        check(response_edge[tags[p]] - 1 >= left[p] + 1,
              $sformatf("round %0d: BIRsp of snoop %0d (tag 0x%03h) presented at edge %0d, its last line left at edge %0d",
                        round, p, tags[p], response_edge[tags[p]] - 1, left[p]));
        check(response_edge[tags[p]] - 1 <= left[p] + HIT_SLOTS,
              $sformatf("round %0d: BIRsp of snoop %0d (tag 0x%03h) presented at edge %0d, %0d edges after its last line left",
                        round, p, tags[p], response_edge[tags[p]] - 1, response_edge[tags[p]] - 1 - left[p]));
      end
    end

    // order in which the snoops' last lines left
    order_text = "";
    ranked = '{default: 0};
    for (int n = 0; n < HIT_SLOTS; n++) begin
      int first = -1;
      for (int p = 0; p < HIT_SLOTS; p++) begin
        if (!ranked[p] && (first < 0 || left[p] < left[first])) begin
          first = p;
        end
      end
      ranked[first] = 1;
      order_text = {order_text, $sformatf(" %0d", first)};
    end
    note($sformatf("%s round %0d: snoops done in the order%s", case_name, round, order_text));

    // Full lines pad the round to a fixed number of allocations, which sets where the next
    // round starts in the circular allocation order.
    if (allocations != 0) begin
      for (int i = written.size() + (backlog ? BACKLOG_LINES : 0); i < allocations; i++) begin
        void'(write_to(fresh_line(), BE_FULL, 0));
      end
      wait_sent(100, case_name);
      wait_idle(200, case_name);
    end
  endtask

  task automatic run_hit_slots();
    set_timeout(0);

    case_begin("hit_slots_line_snoops");
    hit_slot_round(0, 0, 100, 0, 8'h00, 2, -1);
    hit_slot_round(1, 1, 100, 1, 8'h00, 2, -1);
    hit_slot_round(2, 1, 40, 2, 8'h00, 2, -1);
    hit_slot_round(3, 0, 20, 1, 8'h00, 2, -1);
    hit_slot_round(4, 1, 100, 2, 8'h00, 2, 5);
    hit_slot_round(5, 1, 60, 1, 8'h00, 2, 6);
    case_end();

    case_begin("hit_slots_block_snoops");
    hit_slot_round(6, 1, 100, 0, 8'h20, 4, -1);
    hit_slot_round(7, 1, 40, 1, 8'h21, 2, -1);
    hit_slot_round(8, 0, 100, 2, 8'h60, 4, -1);
    hit_slot_round(9, 1, 30, 2, 8'h94, 2, -1);
    case_end();

    case_begin("hit_slots_random");
    // A shared line is only snooped while RwD is held, because the waiting snoop could find it gone.
    for (int round = 10; round < 26; round++) begin
      bit [7:0] blocks = 8'(random64()) & 8'(random64());
      int shared_at = chance(30) ? 3 + random_below(SLOTS_FILLED - 3) : -1;
      int percents[4] = '{100, 60, 40, 20};
      if (shared_at >= 0) begin
        blocks[shared_at] = 0;
        blocks[shared_at - 3] = 0;
      end
      hit_slot_round(round, chance(60), percents[random_below(4)], random_below(3), blocks, chance(50) ? 2 : 4, shared_at);
    end
    case_end();

    // The snooped lines take consecutive entries in snoop order, and each round moves the first
    // of them SWEEP_STEP entries on. Over ENTRIES rounds every snoop position, and the hit slot
    // that it takes, is owed on every entry.
    case_begin("hit_slots_entry_sweep");
    for (int round = 0; round < entry_count; round++) begin
      int percents[4] = '{100, 60, 40, 20};
      hit_slot_round(26 + round, chance(50), percents[random_below(4)], 0, 8'h00, 2, -1, SWEEP_STEP);
    end
    set_timeout(TIMEOUT_RESET);
    drain_all(case_name);
    case_end();
  endtask

  // ================================================================
  // MAIN
  // ================================================================
  // TEST LIST
  // A run may name several tests, separated by commas, which then follow each other. This keeps
  // the bench within the twelve runs that sign-off allows.
  string test_list = "workload";
  string test_names[$];

  function automatic void split_test_list();
    int start = 0;
    test_names.delete();
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic realtime test_watchdog(string name);
    case (name)
      "workload": return 40000.0;
      "random": return 60000.0;
      "reset_min": return 300000.0;
      default: return 150000.0;
    endcase
  endfunction

  // TEST PROCESSES
  // Each test is a process of its own, so that the simulator compiles the tests apart.
  event test_start;
  event test_done;

  initial begin
    forever begin
      @(test_start);
      if (test_name == "workload") begin
        run_workload();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "random") begin
        run_random(seed != 1);
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "ordering") begin
        run_ordering();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "pacing") begin
        run_pacing();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "fill") begin
        run_fill();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "regs") begin
        run_regs();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "reset_core") begin
        run_reset_core();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "reset_apb") begin
        run_reset_apb();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "reset_min") begin
        run_reset_min();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "timeout") begin
        run_timeout();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "alloc") begin
        run_alloc();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "priority") begin
        run_priority();
        -> test_done;
      end
    end
  end

  initial begin
    forever begin
      @(test_start);
      if (test_name == "hit_slots") begin
        run_hit_slots();
        -> test_done;
      end
    end
  end

  initial begin
    realtime watchdog;
    realtime power_on_length;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    split_test_list();
    test_name = test_names[0];
    verbose = $test$plusargs("verbose");
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    for (int i = 0; i < 8; i++) begin
      void'(random64());
    end
    fresh_base = {2'b01, 18'(random64()), 20'd0};
    miss_base = {2'b11, 18'(random64()), 20'd0};

    // inputs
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

    watchdog = 0.0;
    foreach (test_names[i]) begin
      watchdog += test_watchdog(test_names[i]);
    end
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog));
        finish_run();
      end
    join_none

    $display("test %s seed %0d clk period %0.3f ns", test_list, seed, period_ns);
    power_on_length = test_name == "reset_min" ? RESET_MIN : 100.0;
    power_on(power_on_length);

    foreach (test_names[i]) begin
      test_name = test_names[i];
      case (test_name)
        "workload", "random", "ordering", "pacing", "fill", "regs", "reset_core", "reset_apb", "reset_min", "timeout",
        "alloc", "priority", "hit_slots": begin
          -> test_start;
          @(test_done);
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    idle(10);
    if (model.pending_writes() != 0 || model.outstanding_snoops() != 0) begin
      model.report_leftovers(cycle);
      while (model.errors.size() != 0) begin
        fail(model.errors.pop_front());
      end
    end
    finish_run();
  end

endmodule
