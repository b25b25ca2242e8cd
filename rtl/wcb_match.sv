// Match array holding the line address and state of every entry.
module wcb_match #(
  parameter int ENTRIES = 96,
  parameter int EB      = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // write head
  input  logic                  head_valid,
  input  logic [39:0]           head_line,
  input  logic [7:0]            head_chunks,
  input  logic                  head_owed,
  input  logic [1:0]            slot_valid,
  input  logic [79:0]           slot_line,

  // W1 result
  output logic                  w1_fire,
  output logic [EB-1:0]         w1_entry,
  output logic                  w1_alloc,
  output logic [ENTRIES-1:0]    w1_onehot,

  // S1 search
  input  logic                  s1_valid,
  input  logic [39:0]           s1_line,
  input  logic [1:0]            s1_care,
  output logic [ENTRIES-1:0]    s1_hit,
  output logic [3:0]            s1_group,
  output logic                  s1_head_hit,
  output logic [1:0]            s1_skid_hit,

  // drain
  input  logic                  sel_fire,
  input  logic [ENTRIES-1:0]    sel_onehot,
  input  logic                  hs_fire,
  input  logic [EB-1:0]         hs_entry,
  output logic [ENTRIES-1:0]    hs_onehot,
  output logic [ENTRIES*40-1:0] entry_line,

  // queues for the drain select
  output logic [ENTRIES-1:0]    closed_vec,
  output logic [ENTRIES-1:0]    hit_vec,
  output logic [ENTRIES-1:0]    promoted_vec,

  // configuration
  input  logic [7:0]            cfg_timeout,
  input  logic                  flush_pulse
);

  localparam int GROUPS    = (2 * ENTRIES + 7) / 8;
  localparam int SPACE_LOW = 8;

  // FUNCTIONS
  // Bit i of the result is the OR of v[i-1:0]: eight-bit groups first, then
  // a prefix over the group flags. It is sized for the doubled vector of a
  // rotating search.
  function automatic logic [2*ENTRIES-1:0] lower_or(input logic [2*ENTRIES-1:0] v);
    logic [GROUPS*8-1:0] padded;
    logic [GROUPS*8-1:0] result;
    logic [GROUPS-1:0]   group_any;
    logic [GROUPS-1:0]   group_below;
    logic                run;
    padded = (GROUPS*8)'(v);
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[8*g +: 8];
    end
    group_below = group_any << 1;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      group_below = group_below | (group_below << step);
    end
    for (int g = 0; g < GROUPS; g++) begin
      run = 1'b0;
      for (int i = 0; i < 8; i++) begin
        result[8*g+i] = group_below[g] | run;
        run = run | padded[8*g+i];
      end
    end
    return result[2*ENTRIES-1:0];
  endfunction

  // First set bit at or after the rotation point, searched as one doubled
  // vector so that no wide select follows the prefix. The upper half of the
  // result is the rotation mask that the pick leaves behind.
  function automatic logic [2*ENTRIES-1:0] rotate_pick(input logic [ENTRIES-1:0] v, input logic [ENTRIES-1:0] above);
    logic [2*ENTRIES-1:0] doubled;
    logic [2*ENTRIES-1:0] below;
    logic [2*ENTRIES-1:0] first;
    logic [ENTRIES-1:0]   pick;
    logic [ENTRIES-1:0]   next_above;
    doubled    = {v, v & above};
    below      = lower_or(doubled);
    first      = doubled & ~below;
    pick       = first[ENTRIES-1:0] | first[2*ENTRIES-1:ENTRIES];
    next_above = below[ENTRIES] ? below[ENTRIES-1:0] : below[2*ENTRIES-1:ENTRIES];
    return {next_above, pick};
  endfunction

  function automatic logic [EB-1:0] encode(input logic [ENTRIES-1:0] v);
    logic [EB-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index = index | (EB'(e) & {EB{v[e]}});
    end
    return index;
  endfunction

  // ENTRY STATE
  logic [ENTRIES-1:0]        open_q;
  logic [ENTRIES-1:0]        closed_q;
  logic [ENTRIES-1:0]        reading_q;
  logic [ENTRIES-1:0]        hit_q;
  logic [ENTRIES-1:0]        promoted_q;
  logic [ENTRIES-1:0][39:0]  line_q;
  logic [ENTRIES-1:0][7:0]   chunks_q;
  logic [ENTRIES-1:0][7:0]   age_q;
  logic [ENTRIES-1:0]        free_vec;
  logic [ENTRIES-1:0]        live_vec;

  assign free_vec     = ~(open_q | closed_q | reading_q);
  assign live_vec     = ~free_vec;
  assign closed_vec   = closed_q;
  assign hit_vec      = hit_q;
  assign promoted_vec = promoted_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_line_out
    assign entry_line[40*e +: 40] = line_q[e];
  end

  // ALLOCATION CANDIDATE
  // The next free entry is found from registers one cycle ahead, so the
  // loop only ANDs a registered one-hot with the miss. The prefix of the
  // search also gives the rotation mask of the entry that it finds. Without
  // a candidate cand_q is zero, so every free entry is searched.
  logic [ENTRIES-1:0] cand_q;
  logic [ENTRIES-1:0] cand_above_q;
  logic               cand_valid_q;
  logic [ENTRIES-1:0] cand_pool;
  logic [ENTRIES-1:0] cand_search;
  logic [ENTRIES-1:0] cand_search_above;
  logic               cand_found;

  assign cand_pool                        = free_vec & ~cand_q;
  assign {cand_search_above, cand_search} = rotate_pick(cand_pool, cand_above_q);
  assign cand_found                       = |cand_pool;

  // HANDSHAKE DECODE
  logic [ENTRIES-1:0] free_now;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hs_onehot[e] = hs_entry == EB'(e);
    end
  end

  assign free_now = hs_onehot & {ENTRIES{hs_fire}};

  // WRITE SEARCH
  logic               conflict;
  logic               head_ok;
  logic [ENTRIES-1:0] wmatch;
  logic [ENTRIES-1:0] wopen;
  logic               wmatch_any;
  logic               wopen_any;
  logic [39:0]        conflict_diff;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wmatch[e] = live_vec[e] & (line_q[e] == head_line);
    end
  end

  assign conflict_diff = (head_line ^ s1_line) & {38'h3f_ffff_ffff, s1_care};
  assign conflict      = s1_valid & ~|conflict_diff;
  assign head_ok       = head_valid & ~conflict;
  assign wopen         = wmatch & open_q;
  assign wmatch_any    = |wmatch;
  assign wopen_any     = |wopen;

  // W1 RESULT
  logic [ENTRIES-1:0] merge_now;
  logic [ENTRIES-1:0] alloc_now;
  logic               alloc_any;

  assign alloc_any = head_ok & ~wmatch_any & cand_valid_q;
  assign merge_now = wopen & {ENTRIES{head_ok}};
  assign alloc_now = cand_q & {ENTRIES{head_ok & ~wmatch_any}};
  assign w1_fire   = (head_ok & wopen_any) | alloc_any;
  assign w1_alloc  = ~wmatch_any;
  assign w1_onehot = merge_now | alloc_now;
  assign w1_entry  = wmatch_any ? encode(wmatch) : encode(cand_q);

  // SNOOP SEARCH
  logic [1:0] line_low [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [39:0] diff;
      diff      = (line_q[e] ^ s1_line) & {38'h3f_ffff_ffff, s1_care};
      s1_hit[e] = s1_valid & live_vec[e] & ~|diff;
      line_low[e] = line_q[e][1:0];
    end
  end

  // One entry at most can match per line offset within a block. The group
  // flags leave out the entry at the RwD head, whose handshake may free it in
  // this cycle.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [ENTRIES-1:0] member;
      for (int e = 0; e < ENTRIES; e++) begin
        member[e] = line_low[e] == 2'(group);
      end
      s1_group[group] = |(s1_hit & ~hs_onehot & member);
    end
    s1_head_hit = |(s1_hit & hs_onehot);
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [39:0] diff;
      diff              = (slot_line[40*slot +: 40] ^ s1_line) & {38'h3f_ffff_ffff, s1_care};
      s1_skid_hit[slot] = s1_valid & slot_valid[slot] & ~|diff;
    end
  end

  // TIMEOUT TICK
  logic [3:0] tick_q;
  logic       tick;

  assign tick = &tick_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_q <= '0;
    end else begin
      tick_q <= tick_q + 4'd1;
    end
  end

  // CLOSING FOR SPACE
  // The count register is one cycle behind the state and is corrected by the
  // registered allocate and free of the last cycle, which keeps the counter
  // off the match loop.
  logic [EB:0]        free_count_q;
  logic [EB:0]        free_count;
  logic               alloc_q;
  logic               freed_q;
  logic               space_low;
  logic [ENTRIES-1:0] space_pick;
  logic [ENTRIES-1:0] space_search;
  logic [ENTRIES-1:0] space_unused;

  assign free_count                   = free_count_q - (EB+1)'(alloc_q) + (EB+1)'(freed_q);
  assign space_low                    = free_count < (EB+1)'(SPACE_LOW);
  assign {space_unused, space_search} = rotate_pick(open_q, cand_above_q);
  assign space_pick                   = space_search & {ENTRIES{space_low}};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count_q <= (EB+1)'(ENTRIES);
      alloc_q      <= 1'b0;
      freed_q      <= 1'b0;
    end else begin
      free_count_q <= free_count;
      alloc_q      <= alloc_any;
      freed_q      <= hs_fire;
    end
  end

  // AGE AND EXPIRY
  // The expiry flag is registered from the next age, so it matches the
  // registered age without a compare on the state update. Like the line
  // address, age and chunk bits are loaded into the candidate entry in every
  // cycle, so only a merge touches a live entry's chunk bits.
  logic [ENTRIES-1:0][7:0] age_next;
  logic [ENTRIES-1:0]      expired_q;
  logic                    timeout_on;

  assign timeout_on = |cfg_timeout;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (cand_q[e]) begin
        age_next[e] = '0;
      end else if (tick && open_q[e] && !(&age_q[e])) begin
        age_next[e] = age_q[e] + 8'd1;
      end else begin
        age_next[e] = age_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      age_q[e] <= age_next[e];
      if (cand_q[e]) begin
        chunks_q[e] <= head_chunks;
      end else if (merge_now[e]) begin
        chunks_q[e] <= chunks_q[e] | head_chunks;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expired_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        expired_q[e] <= open_q[e] & ~cand_q[e] & timeout_on & (age_next[e] >= cfg_timeout);
      end
    end
  end

  // NEXT STATE
  logic               alloc_close;
  logic [ENTRIES-1:0] open_next;
  logic [ENTRIES-1:0] closed_next;
  logic [ENTRIES-1:0] reading_next;
  logic [ENTRIES-1:0] hit_next;
  logic [ENTRIES-1:0] promoted_next;
  logic [ENTRIES-1:0] sel_now;

  assign alloc_close = head_owed | &head_chunks | flush_pulse;
  assign sel_now     = sel_onehot & {ENTRIES{sel_fire}};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic merge_close;
      logic close_now;
      logic promote;

      merge_close = merge_now[e] & (head_owed | &(chunks_q[e] | head_chunks));
      close_now   = s1_hit[e] | expired_q[e] | flush_pulse | space_pick[e] | merge_close;
      promote     = head_valid & wmatch[e] & closed_q[e];

      open_next[e]     = (open_q[e] & ~close_now) | (alloc_now[e] & ~alloc_close);
      closed_next[e]   = (closed_q[e] & ~sel_now[e]) | (open_q[e] & close_now) | (alloc_now[e] & alloc_close);
      reading_next[e]  = (reading_q[e] & ~free_now[e]) | (closed_q[e] & sel_now[e]);
      hit_next[e]      = (closed_q[e] & ~sel_now[e] & (hit_q[e] | s1_hit[e]))
                       | (open_q[e] & (s1_hit[e] | (merge_now[e] & head_owed)))
                       | (alloc_now[e] & head_owed);
      promoted_next[e] = closed_q[e] & ~sel_now[e] & (promoted_q[e] | promote);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q       <= '0;
      closed_q     <= '0;
      reading_q    <= '0;
      hit_q        <= '0;
      promoted_q   <= '0;
      cand_q       <= ENTRIES'(1);
      cand_above_q <= ~ENTRIES'(1);
      cand_valid_q <= 1'b1;
    end else begin
      open_q       <= open_next;
      closed_q     <= closed_next;
      reading_q    <= reading_next;
      hit_q        <= hit_next;
      promoted_q   <= promoted_next;
      if (!cand_valid_q || alloc_any) begin
        cand_valid_q <= cand_found;
        cand_q <= cand_search;
        if (cand_found) begin
          cand_above_q <= cand_search_above;
        end
      end
    end
  end

  // LINE ADDRESSES
  // The candidate entry takes the head line whether or not the write
  // allocates, which keeps the gate enable off the match loop.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_line
    logic        line_gclk;
    logic [39:0] line;

    wcb_clock_gate u_line_gate (
      .clk     (clk),
      .en      ((head_valid & cand_q[e]) | rst),
      .test_en (scan_en),
      .gclk    (line_gclk)
    );

    always_ff @(posedge line_gclk) begin
      line <= head_line;
    end

    assign line_q[e] = line;
  end

  // CHECKS
  // Registers start at random in a two-state simulation, so the checks wait until this domain's
  // reset has been seen.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !head_valid || $onehot0(wmatch));
  for (genvar group = 0; group < 4; group++) begin : g_group_check
    logic [ENTRIES-1:0] in_group;
    for (genvar e = 0; e < ENTRIES; e++) begin : g_member
      assign in_group[e] = s1_hit[e] & (line_q[e][1:0] == 2'(group));
    end
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(in_group));
  end
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !sel_fire || ($onehot(sel_onehot) && |(sel_onehot & closed_q)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !hs_fire || |(hs_onehot & reading_q));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) cand_valid_q == |(cand_q & free_vec));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) ((open_q & closed_q) | (open_q & reading_q) | (closed_q & reading_q)) == '0);

endmodule
