// Two-slot skid buffer for mesh writes, with the ready taken from a flop.
module wcb_mesh_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // mesh write port
  input  logic         mesh_wr_valid,
  output logic         mesh_wr_ready,
  input  logic [39:0]  mesh_wr_line,
  input  logic [511:0] mesh_wr_data,
  input  logic [63:0]  mesh_wr_be,

  // head to W1
  input  logic         pop,
  output logic         head_valid,
  output logic         head_slot,
  output logic [39:0]  head_line,
  output logic [511:0] head_data,
  output logic [63:0]  head_be,
  output logic [7:0]   head_chunks,

  // both slots for the snoop compare
  output logic [1:0]   slot_valid,
  output logic [79:0]  slot_line
);

  // POINTERS AND READY
  logic ready_q;
  logic head_q;
  logic tail_q;
  logic accept;

  assign accept        = mesh_wr_valid & mesh_wr_ready;
  assign mesh_wr_ready = ready_q & ~rst;

  // A slot keeps its index from accept to pop, so that the snoop side can
  // mark a waiting write by slot number.
  logic [1:0] slot_valid_next;

  always_comb begin
    slot_valid_next = slot_valid;
    if (pop) begin
      slot_valid_next[head_q] = 1'b0;
    end
    if (accept) begin
      slot_valid_next[tail_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
      head_q     <= 1'b0;
      tail_q     <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      slot_valid <= slot_valid_next;
      head_q     <= head_q ^ pop;
      tail_q     <= tail_q ^ accept;
      ready_q    <= ~&slot_valid_next;
    end
  end

  // CHUNK-FULL BITS
  logic [7:0] wr_chunks;

  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      wr_chunks[chunk] = &mesh_wr_be[8*chunk +: 8];
    end
  end

  // SLOT STORAGE
  logic [1:0][39:0]  line_q;
  logic [1:0][511:0] data_q;
  logic [1:0][63:0]  be_q;
  logic [1:0][7:0]   chunks_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_gclk;
    logic [39:0]  line;
    logic [511:0] data;
    logic [63:0]  be;
    logic [7:0]   chunks;

    wcb_clock_gate u_slot_gate (
      .clk     (clk),
      .en      ((accept & (tail_q == slot[0])) | rst),
      .test_en (scan_en),
      .gclk    (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      line   <= mesh_wr_line;
      data   <= mesh_wr_data;
      be     <= mesh_wr_be;
      chunks <= wr_chunks;
    end

    assign line_q[slot]   = line;
    assign data_q[slot]   = data;
    assign be_q[slot]     = be;
    assign chunks_q[slot] = chunks;
  end

  // HEAD
  // The head line and chunk bits also sit in their own registers, loaded
  // with whatever slot is the head after the edge. The match loop then
  // starts at a flop instead of a slot select.
  logic [1:0][39:0] line_after;
  logic [1:0][7:0]  chunks_after;
  logic [39:0]      head_line_q;
  logic [7:0]       head_chunks_q;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (accept && tail_q == slot[0]) begin
        line_after[slot]   = mesh_wr_line;
        chunks_after[slot] = wr_chunks;
      end else begin
        line_after[slot]   = line_q[slot];
        chunks_after[slot] = chunks_q[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_line_q   <= line_after[head_q ^ pop];
    head_chunks_q <= chunks_after[head_q ^ pop];
  end

  assign head_valid  = slot_valid[head_q];
  assign head_slot   = head_q;
  assign head_line   = head_line_q;
  assign head_data   = data_q[head_q];
  assign head_be     = be_q[head_q];
  assign head_chunks = head_chunks_q;
  assign slot_line   = {line_q[1], line_q[0]};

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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(pop && !head_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(accept && slot_valid[tail_q]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !head_valid || (head_line_q == line_q[head_q] && head_chunks_q == chunks_q[head_q]));

endmodule
