// Drain order and hit tracker, which owes a BIRsp until its lines have left.
module wcb_order #(
  parameter int ENTRIES   = 96,
  parameter int EB        = $clog2(ENTRIES),
  parameter int HIT_SLOTS = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  // queues from the match array
  input  logic [ENTRIES-1:0]         closed_vec,
  input  logic [ENTRIES-1:0]         hit_vec,
  input  logic [ENTRIES-1:0]         promoted_vec,
  input  logic                       w2_valid,
  input  logic [EB-1:0]              w2_entry,

  // D0 select
  input  logic                       sel_room,
  output logic                       sel_fire,
  output logic [EB-1:0]              sel_entry,
  output logic [ENTRIES-1:0]         sel_onehot,

  // S1 result
  input  logic                       s1_valid,
  input  logic [11:0]                s1_tag,
  input  logic                       s1_block,
  input  logic [ENTRIES-1:0]         s1_hit,
  input  logic [3:0]                 s1_group,
  input  logic                       s1_head_hit,
  input  logic [1:0]                 s1_skid_hit,
  output logic                       s1_miss,

  // W1 transfer of owed responses
  input  logic                       w1_fire,
  input  logic [ENTRIES-1:0]         w1_onehot,
  input  logic                       head_slot,
  output logic                       head_owed,

  // RwD handshake
  input  logic                       hs_fire,
  input  logic [ENTRIES-1:0]         hs_onehot,

  // response slots
  output logic [HIT_SLOTS-1:0]       slot_ready,
  output logic [HIT_SLOTS-1:0][11:0] slot_tag,
  output logic [HIT_SLOTS-1:0]       slot_block,
  input  logic [HIT_SLOTS-1:0]       hit_take,

  // pacing
  output logic                       slots_low,
  output logic                       pace_drop
);

  localparam int GROUPS    = (2 * ENTRIES + 7) / 8;
  localparam int SLOTS_MIN = 4;
  localparam int PACE_WAIT = 8;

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

  // ELIGIBLE ENTRIES
  // The entry in W2 is held back one cycle, so its macro read cannot meet
  // its last macro write. The hold is registered here from the W1 one-hot,
  // which saves a decoder on the select path, and is checked against the
  // write path's own W2 entry.
  logic [ENTRIES-1:0] w2_hold;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] req_hit;
  logic [ENTRIES-1:0] req_promoted;
  logic               any_hit;
  logic               any_promoted;
  logic               any_eligible;
  logic               any_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      w2_hold <= '0;
    end else begin
      w2_hold <= w1_onehot & {ENTRIES{w1_fire}};
    end
  end

  assign eligible     = closed_vec & ~w2_hold;
  assign req_hit      = eligible & hit_vec;
  assign req_promoted = eligible & promoted_vec & ~hit_vec;
  assign any_hit      = |req_hit;
  assign any_promoted = |req_promoted;
  assign any_eligible = |eligible;
  assign any_other    = |(eligible & ~hit_vec);

  // DRAIN SELECT
  logic [ENTRIES-1:0] above_hit_q;
  logic [ENTRIES-1:0] above_promoted_q;
  logic [ENTRIES-1:0] above_closed_q;
  logic [ENTRIES-1:0] pick_hit;
  logic [ENTRIES-1:0] pick_promoted;
  logic [ENTRIES-1:0] pick_closed;
  logic [ENTRIES-1:0] next_above_hit;
  logic [ENTRIES-1:0] next_above_promoted;
  logic [ENTRIES-1:0] next_above_closed;

  assign {next_above_hit, pick_hit}           = rotate_pick(req_hit, above_hit_q);
  assign {next_above_promoted, pick_promoted} = rotate_pick(req_promoted, above_promoted_q);
  assign {next_above_closed, pick_closed}     = rotate_pick(eligible, above_closed_q);

  always_comb begin
    if (any_hit) begin
      sel_onehot = pick_hit;
    end else if (any_promoted) begin
      sel_onehot = pick_promoted;
    end else begin
      sel_onehot = pick_closed;
    end
  end

  // Each pick is encoded before the class select, which keeps the wide
  // select off the path to the D0 register.
  always_comb begin
    if (any_hit) begin
      sel_entry = encode(pick_hit);
    end else if (any_promoted) begin
      sel_entry = encode(pick_promoted);
    end else begin
      sel_entry = encode(pick_closed);
    end
  end

  assign sel_fire = any_eligible & sel_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      above_hit_q      <= '0;
      above_promoted_q <= '0;
      above_closed_q   <= '0;
    end else if (sel_fire) begin
      if (any_hit) begin
        above_hit_q <= next_above_hit;
      end else if (any_promoted) begin
        above_promoted_q <= next_above_promoted;
      end else begin
        above_closed_q <= next_above_closed;
      end
    end
  end

  // DRAIN PACING
  // Counts cycles in which a hit took the drain while another closed entry
  // was eligible. The snoop port then pauses for one cycle.
  logic [2:0] starve_count_q;
  logic       starve_event;

  assign starve_event = sel_fire & any_hit & any_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      starve_count_q <= '0;
      pace_drop      <= 1'b0;
    end else begin
      pace_drop <= starve_event & (starve_count_q == 3'(PACE_WAIT - 1));
      if (sel_fire && !any_hit) begin
        starve_count_q <= '0;
      end else if (starve_event) begin
        starve_count_q <= starve_count_q + 3'd1;
      end
    end
  end

  // RESPONSE SLOTS
  // A slot is ready when no entry and no skid slot owes it any more, so the
  // owed masks are the only count of lines still to leave.
  logic [HIT_SLOTS-1:0] slot_valid_q;
  logic [HIT_SLOTS-1:0] slot_free;
  logic [HIT_SLOTS-1:0] slot_new;
  logic [HIT_SLOTS-1:0] slot_owed;
  logic [3:0]           free_slots;

  always_comb begin
    slot_free  = '0;
    free_slots = '0;
    for (int s = HIT_SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid_q[s]) begin
        slot_free  = HIT_SLOTS'(1) << s;
        free_slots = free_slots + 4'd1;
      end
    end
  end

  assign slots_low  = free_slots < 4'(SLOTS_MIN);
  assign slot_ready = slot_valid_q & ~slot_owed;

  // S1 RESPONSE
  // The entry at the RwD head leaves in this cycle when hs_fire is set, so
  // it counts as a hit only without the handshake.
  logic s1_owes;
  logic s1_take;

  assign s1_owes  = (|s1_group) | (|s1_skid_hit) | (s1_head_hit & ~hs_fire);
  assign s1_take  = s1_valid & s1_owes;
  assign s1_miss  = s1_valid & ~s1_owes;
  assign slot_new = slot_free & {HIT_SLOTS{s1_take}};

  // OWED MASKS
  logic [ENTRIES-1:0][HIT_SLOTS-1:0] owed_q;
  logic [1:0][HIT_SLOTS-1:0]         skid_owed_q;

  always_comb begin
    slot_owed = skid_owed_q[0] | skid_owed_q[1];
    for (int e = 0; e < ENTRIES; e++) begin
      slot_owed = slot_owed | owed_q[e];
    end
  end

  assign head_owed = |skid_owed_q[head_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q      <= '0;
      skid_owed_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (hs_fire && hs_onehot[e]) begin
          owed_q[e] <= '0;
        end else begin
          owed_q[e] <= owed_q[e]
                     | (slot_free & {HIT_SLOTS{s1_valid & s1_hit[e]}})
                     | (skid_owed_q[head_slot] & {HIT_SLOTS{w1_fire & w1_onehot[e]}});
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (w1_fire && head_slot == k[0]) begin
          skid_owed_q[k] <= '0;
        end else begin
          skid_owed_q[k] <= skid_owed_q[k] | (slot_free & {HIT_SLOTS{s1_skid_hit[k]}});
        end
      end
    end
  end

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= (slot_valid_q & ~hit_take) | slot_new;
    end
  end

  // The free slot takes the tag of every snoop in S1, and only a hit makes
  // it valid, which keeps the late hit decision off the tag registers.
  always_ff @(posedge clk) begin
    for (int s = 0; s < HIT_SLOTS; s++) begin
      if (s1_valid && slot_free[s]) begin
        slot_tag[s]   <= s1_tag;
        slot_block[s] <= s1_block;
      end
    end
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

  logic [ENTRIES-1:0] w2_decoded;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      w2_decoded[e] = w2_valid & (w2_entry == EB'(e));
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) w2_decoded == w2_hold);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !s1_take || |slot_free);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (hit_take & ~slot_ready) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !sel_fire || |(sel_onehot & eligible));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(w1_fire && s1_skid_hit[head_slot]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (slot_owed & ~slot_valid_q) == '0);

endmodule
