// Snoop port: BISnp input register, miss queue and BIRsp register.
module wcb_snoop #(
  parameter int HIT_SLOTS = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  // BISnp
  input  logic                       bisnp_valid,
  output logic                       bisnp_ready,
  input  logic [39:0]                bisnp_line,
  input  logic [3:0]                 bisnp_opcode,
  input  logic [11:0]                bisnp_tag,

  // BIRsp
  output logic                       birsp_valid,
  input  logic                       birsp_ready,
  output logic [3:0]                 birsp_opcode,
  output logic [11:0]                birsp_tag,

  // S1 search
  output logic                       s1_valid,
  output logic [39:0]                s1_line,
  output logic [1:0]                 s1_care,
  output logic [11:0]                s1_tag,
  output logic                       s1_block,
  input  logic                       s1_miss,

  // response slots
  input  logic [HIT_SLOTS-1:0]       slot_ready,
  input  logic [HIT_SLOTS-1:0][11:0] slot_tag,
  input  logic [HIT_SLOTS-1:0]       slot_block,
  output logic [HIT_SLOTS-1:0]       hit_take,

  // pacing
  input  logic                       slots_low,
  input  logic                       pace_drop,

  // opcode error event
  output logic                       opc_err_fire,
  output logic [39:0]                opc_err_line
);

  localparam int MISS_DEPTH = 4;
  localparam int PACE_WAIT  = 8;

  localparam logic [3:0] BIRSP_I     = 4'b0000;
  localparam logic [3:0] BIRSP_I_BLK = 4'b0100;

  // OPCODE DECODE
  // Bit 2 selects the block form. Line bits [1:0] (address bits [7:6]) of a
  // block snoop give its size, and the reserved size 00 is searched as four
  // lines.
  logic [39:0] in_line;
  logic [1:0]  in_care;
  logic        in_block;
  logic        in_err;

  always_comb begin
    in_line  = bisnp_line;
    in_block = bisnp_opcode[2];
    if (!in_block) begin
      in_care = 2'b11;
    end else if (bisnp_line[1:0] == 2'b01) begin
      in_care = 2'b10;
    end else begin
      in_care = 2'b00;
    end
    in_err = bisnp_opcode[3] | (&bisnp_opcode[1:0]) | (in_block & (bisnp_line[1:0] == 2'b00));
  end

  // INPUT REGISTER
  // The input register is the S1 presentation, so the search operands come
  // straight from flops. S1 never waits, because the ready rule keeps room
  // for every snoop still on its way in the hit tracker and the miss queue.
  logic ready_q;
  logic accept;
  logic head_err;
  logic miss_low;
  logic pace_hit;

  assign bisnp_ready = ready_q & ~rst;
  assign accept      = bisnp_valid & bisnp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      ready_q  <= 1'b1;
    end else begin
      s1_valid <= accept;
      ready_q  <= ~slots_low & ~pace_drop & ~pace_hit & ~miss_low;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s1_line  <= in_line;
      s1_care  <= in_care;
      s1_tag   <= bisnp_tag;
      s1_block <= in_block;
      head_err <= in_err;
    end
  end

  assign opc_err_fire = s1_valid & head_err;
  assign opc_err_line = s1_line;

  // MISS QUEUE
  logic [MISS_DEPTH-1:0][11:0] miss_tag;
  logic [MISS_DEPTH-1:0]       miss_block;
  logic [1:0]                  miss_head_q;
  logic [1:0]                  miss_tail_q;
  logic [2:0]                  miss_count_q;
  logic                        miss_any;
  logic                        miss_pop;

  // The port stops while fewer than three places are free, which covers the
  // snoops still on their way to S1, so S1 never waits for the queue.
  assign miss_any = miss_count_q != 3'd0;
  assign miss_low = miss_count_q > 3'(MISS_DEPTH - 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_head_q  <= '0;
      miss_tail_q  <= '0;
      miss_count_q <= '0;
    end else begin
      if (s1_miss) begin
        miss_tail_q <= miss_tail_q + 2'd1;
      end
      if (miss_pop) begin
        miss_head_q <= miss_head_q + 2'd1;
      end
      if (s1_miss && !miss_pop) begin
        miss_count_q <= miss_count_q + 3'd1;
      end else if (miss_pop && !s1_miss) begin
        miss_count_q <= miss_count_q - 3'd1;
      end
    end
  end

  // The tail place is written by every snoop in S1 and kept only by a miss,
  // so the late miss decision moves the pointer alone. The ready rule keeps
  // the tail place free whenever a snoop is in S1.
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      miss_tag[miss_tail_q]   <= s1_tag;
      miss_block[miss_tail_q] <= s1_block;
    end
  end

  // BIRSP REGISTER
  // Misses go first. A ready hit response takes the register only when no
  // miss waits.
  logic                 rsp_valid_q;
  logic                 rsp_load;
  logic                 hit_any;
  logic [HIT_SLOTS-1:0] hit_first;
  logic [11:0]          hit_tag;
  logic                 hit_block;

  always_comb begin
    hit_first = '0;
    for (int s = HIT_SLOTS - 1; s >= 0; s--) begin
      if (slot_ready[s]) begin
        hit_first = HIT_SLOTS'(1) << s;
      end
    end
    hit_tag   = '0;
    hit_block = 1'b0;
    for (int s = 0; s < HIT_SLOTS; s++) begin
      hit_tag   = hit_tag | (slot_tag[s] & {12{hit_first[s]}});
      hit_block = hit_block | (slot_block[s] & hit_first[s]);
    end
  end

  assign hit_any     = |slot_ready;
  assign birsp_valid = rsp_valid_q & ~rst;
  assign rsp_load    = ~rsp_valid_q | birsp_ready;
  assign miss_pop    = rsp_load & miss_any;
  assign hit_take    = hit_first & {HIT_SLOTS{rsp_load & ~miss_any}};

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
    end else if (rsp_load) begin
      rsp_valid_q <= miss_any | hit_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      birsp_tag    <= '0;
      birsp_opcode <= '0;
    end else if (rsp_load) begin
      if (miss_any) begin
        birsp_tag    <= miss_tag[miss_head_q];
        birsp_opcode <= miss_block[miss_head_q] ? BIRSP_I_BLK : BIRSP_I;
      end else begin
        birsp_tag    <= hit_tag;
        birsp_opcode <= hit_block ? BIRSP_I_BLK : BIRSP_I;
      end
    end
  end

  // RESPONSE PACING
  // Counts cycles in which a miss took the register over a ready hit
  // response. At the eighth the snoop port pauses for one cycle.
  logic [2:0] hit_wait_q;
  logic       hit_wait_event;

  assign hit_wait_event = miss_pop & hit_any;
  assign pace_hit       = hit_wait_event & (hit_wait_q == 3'(PACE_WAIT - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_wait_q <= '0;
    end else if (|hit_take) begin
      hit_wait_q <= '0;
    end else if (hit_wait_event) begin
      hit_wait_q <= hit_wait_q + 3'd1;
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(s1_miss && !s1_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(s1_valid && miss_count_q == 3'(MISS_DEPTH)));

endmodule
