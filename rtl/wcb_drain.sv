// Drain pipeline from the macro read to the RwD output queue.
module wcb_drain #(
  parameter int ENTRIES = 96,
  parameter int EB      = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // D0 select
  input  logic                  sel_fire,
  input  logic [EB-1:0]         sel_entry,
  output logic                  sel_room,
  input  logic [ENTRIES*40-1:0] entry_line,

  // macro read port
  output logic [1:0]            rd_en,
  output logic [5:0]            rd_addr,
  input  logic [1:0][511:0]     rd_data,
  input  logic [1:0][63:0]      rd_mask,
  input  logic [1:0][63:0]      rd_par,

  // RwD
  output logic                  rwd_valid,
  input  logic                  rwd_ready,
  output logic [45:0]           rwd_addr,
  output logic [3:0]            rwd_opcode,
  output logic [511:0]          rwd_data,
  output logic [63:0]           rwd_be,
  output logic                  rwd_poison,

  // handshake to the match array
  output logic                  hs_fire,
  output logic [EB-1:0]         hs_entry,

  // parity error event
  output logic                  par_err_fire,
  output logic [EB-1:0]         par_err_entry,
  output logic [39:0]           par_err_line
);

  localparam int HALF  = ENTRIES / 2;
  localparam int DEPTH = 5;
  localparam int BACK  = DEPTH - 1;

  localparam logic [3:0] MEM_WR     = 4'b0001;
  localparam logic [3:0] MEM_WR_PTL = 4'b0010;

  // D0 READ ADDRESS
  logic          d0_valid;
  logic [EB-1:0] d0_entry;
  logic          d0_bank;
  logic [5:0]    d0_word;
  logic          sel_bank;
  logic [5:0]    sel_word;

  always_comb begin
    sel_bank = 32'(sel_entry) >= HALF;
    sel_word = sel_bank ? 6'(32'(sel_entry) - HALF) : 6'(sel_entry);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d0_valid <= 1'b0;
    end else begin
      d0_valid <= sel_fire;
    end
  end

  always_ff @(posedge clk) begin
    d0_entry <= sel_entry;
    d0_bank  <= sel_bank;
    d0_word  <= sel_word;
  end

  assign rd_en[0] = d0_valid & ~d0_bank;
  assign rd_en[1] = d0_valid & d0_bank;
  assign rd_addr  = d0_word;

  // D1 MACRO READ
  logic          d1_valid;
  logic [EB-1:0] d1_entry;
  logic          d1_bank;
  logic [39:0]   d1_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= d0_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_entry <= d0_entry;
    d1_bank  <= d0_bank;
    d1_line  <= entry_line[40*d0_entry +: 40];
  end

  // D2 CAPTURE
  logic          d2_valid;
  logic          d2_gclk;
  logic [EB-1:0] d2_entry;
  logic [39:0]   d2_line;
  logic [511:0]  d2_data;
  logic [63:0]   d2_mask;
  logic [63:0]   d2_par;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  wcb_clock_gate u_d2_gate (
    .clk     (clk),
    .en      (d1_valid | rst),
    .test_en (scan_en),
    .gclk    (d2_gclk)
  );

  always_ff @(posedge d2_gclk) begin
    d2_entry <= d1_entry;
    d2_line  <= d1_line;
    d2_data  <= rd_data[d1_bank];
    d2_mask  <= rd_mask[d1_bank];
    d2_par   <= rd_par[d1_bank];
  end

  // PARITY CHECK
  // Only written bytes are checked. Unwritten bytes hold stale or power-up
  // contents and leave the block as zeros.
  logic [63:0]  byte_error;
  logic [511:0] d2_bitmask;
  logic         d2_poison;
  logic         d2_full;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      byte_error[byte_index] = (^d2_data[8*byte_index +: 8] ^ d2_par[byte_index]) & d2_mask[byte_index];
      d2_bitmask[8*byte_index +: 8] = {8{d2_mask[byte_index]}};
    end
    d2_poison = |byte_error;
    d2_full   = &d2_mask;
  end

  // D3 LINE
  logic [511:0] d3_data;
  logic [3:0]   d3_opcode;

  assign d3_data   = d2_data & d2_bitmask;
  assign d3_opcode = d2_full ? MEM_WR : MEM_WR_PTL;

  // QUEUE CONTROL
  // The output register holds the queue head and drives the RwD port. The
  // backing places refill it in order, and a line from D3 goes straight to
  // the output register when they are empty. rwd_ready arrives late, so it
  // only steers the output gate, the pointers and the counts.
  logic             out_valid;
  logic             out_take;
  logic             out_load;
  logic [BACK-1:0]  back_head;
  logic [BACK-1:0]  back_tail;
  logic [2:0]       back_count;
  logic             back_any;
  logic             back_push;
  logic             back_pop;
  logic [EB-1:0]    out_entry;
  logic [39:0]      out_line;

  assign rwd_valid = out_valid & ~rst;
  assign hs_fire   = rwd_valid & rwd_ready;
  assign back_any  = back_count != 3'd0;
  assign out_take  = ~out_valid | rwd_ready;
  assign out_load  = out_take & (back_any | d2_valid);
  assign back_pop  = out_take & back_any;
  assign back_push = d2_valid & (back_any | ~out_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      back_head  <= BACK'(1);
      back_tail  <= BACK'(1);
      back_count <= '0;
    end else begin
      out_valid <= (out_valid & ~rwd_ready) | back_any | d2_valid;
      if (back_pop) begin
        back_head <= {back_head[BACK-2:0], back_head[BACK-1]};
      end
      if (back_push) begin
        back_tail <= {back_tail[BACK-2:0], back_tail[BACK-1]};
      end
      back_count <= back_count + 3'(back_push) - 3'(back_pop);
    end
  end

  // ROOM FOR ONE MORE READ
  // Every read in flight already owns a queue place. The late select and
  // handshake only pick one of three precomputed compares.
  logic [2:0] occupied;
  logic       room_hold;
  logic       room_after_select;
  logic       room_after_handshake;

  always_comb begin
    occupied             = 3'(out_valid) + back_count + 3'(d0_valid) + 3'(d1_valid) + 3'(d2_valid);
    room_hold            = occupied <= 3'(DEPTH - 1);
    room_after_select    = occupied <= 3'(DEPTH - 2);
    room_after_handshake = occupied <= 3'(DEPTH);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_room <= 1'b1;
    end else if (sel_fire && !hs_fire) begin
      sel_room <= room_after_select;
    end else if (hs_fire && !sel_fire) begin
      sel_room <= room_after_handshake;
    end else begin
      sel_room <= room_hold;
    end
  end

  // BACKING PLACES
  // The tail place takes every line from D3 and keeps it only on a push.
  // The room rule leaves the tail place free whenever D2 holds a line.
  logic [BACK-1:0][511:0]  back_data;
  logic [BACK-1:0][63:0]   back_be;
  logic [BACK-1:0][39:0]   back_line;
  logic [BACK-1:0][EB-1:0] back_entry;
  logic [BACK-1:0]         back_poison;
  logic [BACK-1:0][3:0]    back_opcode;

  for (genvar slot = 0; slot < BACK; slot++) begin : g_slot
    logic          slot_gclk;
    logic [511:0]  data_q;
    logic [63:0]   be_q;
    logic [39:0]   line_q;
    logic [EB-1:0] entry_q;
    logic          poison_q;
    logic [3:0]    opcode_q;

    wcb_clock_gate u_slot_gate (
      .clk     (clk),
      .en      ((d2_valid & back_tail[slot]) | rst),
      .test_en (scan_en),
      .gclk    (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      data_q   <= d3_data;
      be_q     <= d2_mask;
      line_q   <= d2_line;
      entry_q  <= d2_entry;
      poison_q <= d2_poison;
      opcode_q <= d3_opcode;
    end

    assign back_data[slot]   = data_q;
    assign back_be[slot]     = be_q;
    assign back_line[slot]   = line_q;
    assign back_entry[slot]  = entry_q;
    assign back_poison[slot] = poison_q;
    assign back_opcode[slot] = opcode_q;
  end

  // REFILL SELECT
  // The head place is chosen by a registered pointer and the source by a
  // registered count, so the refill value is ready early in the cycle.
  logic [511:0]  fill_data;
  logic [63:0]   fill_be;
  logic [39:0]   fill_line;
  logic [EB-1:0] fill_entry;
  logic          fill_poison;
  logic [3:0]    fill_opcode;

  always_comb begin
    fill_data   = '0;
    fill_be     = '0;
    fill_line   = '0;
    fill_entry  = '0;
    fill_poison = 1'b0;
    fill_opcode = '0;
    if (back_any) begin
      for (int slot = 0; slot < BACK; slot++) begin
        fill_data   = fill_data   | (back_data[slot]   & {512{back_head[slot]}});
        fill_be     = fill_be     | (back_be[slot]     & {64{back_head[slot]}});
        fill_line   = fill_line   | (back_line[slot]   & {40{back_head[slot]}});
        fill_entry  = fill_entry  | (back_entry[slot]  & {EB{back_head[slot]}});
        fill_poison = fill_poison | (back_poison[slot] & back_head[slot]);
        fill_opcode = fill_opcode | (back_opcode[slot] & {4{back_head[slot]}});
      end
    end else begin
      fill_data   = d3_data;
      fill_be     = d2_mask;
      fill_line   = d2_line;
      fill_entry  = d2_entry;
      fill_poison = d2_poison;
      fill_opcode = d3_opcode;
    end
  end

  // OUTPUT REGISTER
  logic out_gclk;

  wcb_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load | rst),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    rwd_data   <= fill_data;
    rwd_be     <= fill_be;
    out_line   <= fill_line;
    out_entry  <= fill_entry;
    rwd_poison <= fill_poison;
    rwd_opcode <= fill_opcode;
  end

  assign rwd_addr = {out_line, 6'b0};
  assign hs_entry = out_entry;

  // PARITY ERROR EVENT
  // The event is taken at the handshake, so the error record follows the
  // lines seen on RwD.
  always_ff @(posedge clk) begin
    if (rst) begin
      par_err_fire <= 1'b0;
    end else begin
      par_err_fire <= hs_fire & rwd_poison;
    end
  end

  always_ff @(posedge clk) begin
    par_err_entry <= out_entry;
    par_err_line  <= out_line;
  end

  // QUEUE CHECKS
  // Registers start at random in a two-state simulation, so the checks wait until this domain's
  // reset has been seen.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(back_push && back_count == 3'(BACK)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(back_any && !out_valid));

endmodule
