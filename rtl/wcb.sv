// Write-combining buffer of one CXL root port.
module wcb #(
  parameter int ENTRIES = 96
) (
  // clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // mesh write
  input  logic         mesh_wr_valid,
  output logic         mesh_wr_ready,
  input  logic [45:0]  mesh_wr_addr,
  input  logic [511:0] mesh_wr_data,
  input  logic [63:0]  mesh_wr_be,

  // BISnp
  input  logic         bisnp_valid,
  output logic         bisnp_ready,
  input  logic [45:0]  bisnp_addr,
  input  logic [3:0]   bisnp_opcode,
  input  logic [11:0]  bisnp_tag,

  // BIRsp
  output logic         birsp_valid,
  input  logic         birsp_ready,
  output logic [3:0]   birsp_opcode,
  output logic [11:0]  birsp_tag,

  // M2S RwD
  output logic         rwd_valid,
  input  logic         rwd_ready,
  output logic [45:0]  rwd_addr,
  output logic [3:0]   rwd_opcode,
  output logic [511:0] rwd_data,
  output logic [63:0]  rwd_be,
  output logic         rwd_poison,

  // APB4
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  input  logic [2:0]   apb_prot,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr
);

  localparam int EB        = $clog2(ENTRIES);
  localparam int HIT_SLOTS = 8;

  // Scan chains are stitched in the layout. The scan inputs and apb_prot
  // have no function here.
  assign scan_out = '0;

  // RESETS
  logic rst;
  logic prst;

  wcb_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  wcb_reset_sync u_prst_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // WIRES
  logic                       head_valid;
  logic                       head_slot;
  logic [39:0]                head_line;
  logic [511:0]               head_data;
  logic [63:0]                head_be;
  logic [7:0]                 head_chunks;
  logic                       head_owed;
  logic [1:0]                 slot_valid;
  logic [79:0]                slot_line;

  logic                       w1_fire;
  logic [EB-1:0]              w1_entry;
  logic                       w1_alloc;
  logic [ENTRIES-1:0]         w1_onehot;
  logic                       w2_valid;
  logic [EB-1:0]              w2_entry;

  logic                       s1_valid;
  logic [39:0]                s1_line;
  logic [1:0]                 s1_care;
  logic [11:0]                s1_tag;
  logic                       s1_block;
  logic                       s1_miss;
  logic [ENTRIES-1:0]         s1_hit;
  logic [3:0]                 s1_group;
  logic                       s1_head_hit;
  logic [1:0]                 s1_skid_hit;

  logic                       sel_fire;
  logic [EB-1:0]              sel_entry;
  logic [ENTRIES-1:0]         sel_onehot;
  logic                       sel_room;
  logic                       hs_fire;
  logic [EB-1:0]              hs_entry;
  logic [ENTRIES-1:0]         hs_onehot;
  logic [ENTRIES*40-1:0]      entry_line;

  logic [ENTRIES-1:0]         closed_vec;
  logic [ENTRIES-1:0]         hit_vec;
  logic [ENTRIES-1:0]         promoted_vec;

  logic [HIT_SLOTS-1:0]       slot_ready;
  logic [HIT_SLOTS-1:0][11:0] slot_tag;
  logic [HIT_SLOTS-1:0]       slot_block;
  logic [HIT_SLOTS-1:0]       hit_take;
  logic                       slots_low;
  logic                       pace_drop;

  logic [7:0]                 cfg_timeout;
  logic                       flush_pulse;
  logic                       inject_pulse;
  logic                       par_err_fire;
  logic [EB-1:0]              par_err_entry;
  logic [39:0]                par_err_line;
  logic                       opc_err_fire;
  logic [39:0]                opc_err_line;

  logic [1:0]                 wr_en;
  logic [5:0]                 wr_addr;
  logic [511:0]               wr_data;
  logic [511:0]               wr_bitmask;
  logic [63:0]                mask_wdata;
  logic [63:0]                mask_wmask;
  logic [63:0]                par_wdata;
  logic [63:0]                par_wmask;
  logic [1:0]                 rd_en;
  logic [5:0]                 rd_addr;
  logic [1:0][511:0]          rd_data;
  logic [1:0][63:0]           rd_mask;
  logic [1:0][63:0]           rd_par;

  // MESH INPUT
  wcb_mesh_in u_mesh_in (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .mesh_wr_valid (mesh_wr_valid),
    .mesh_wr_ready (mesh_wr_ready),
    .mesh_wr_line  (mesh_wr_addr[45:6]),
    .mesh_wr_data  (mesh_wr_data),
    .mesh_wr_be    (mesh_wr_be),
    .pop           (w1_fire),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_line     (head_line),
    .head_data     (head_data),
    .head_be       (head_be),
    .head_chunks   (head_chunks),
    .slot_valid    (slot_valid),
    .slot_line     (slot_line)
  );

  // MATCH ARRAY
  wcb_match #(
    .ENTRIES (ENTRIES)
  ) u_match (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_line    (head_line),
    .head_chunks  (head_chunks),
    .head_owed    (head_owed),
    .slot_valid   (slot_valid),
    .slot_line    (slot_line),
    .w1_fire      (w1_fire),
    .w1_entry     (w1_entry),
    .w1_alloc     (w1_alloc),
    .w1_onehot    (w1_onehot),
    .s1_valid     (s1_valid),
    .s1_line      (s1_line),
    .s1_care      (s1_care),
    .s1_hit       (s1_hit),
    .s1_group     (s1_group),
    .s1_head_hit  (s1_head_hit),
    .s1_skid_hit  (s1_skid_hit),
    .sel_fire     (sel_fire),
    .sel_onehot   (sel_onehot),
    .hs_fire      (hs_fire),
    .hs_entry     (hs_entry),
    .hs_onehot    (hs_onehot),
    .entry_line   (entry_line),
    .closed_vec   (closed_vec),
    .hit_vec      (hit_vec),
    .promoted_vec (promoted_vec),
    .cfg_timeout  (cfg_timeout),
    .flush_pulse  (flush_pulse)
  );

  // DRAIN ORDER AND HIT TRACKER
  wcb_order #(
    .ENTRIES   (ENTRIES),
    .HIT_SLOTS (HIT_SLOTS)
  ) u_order (
    .clk          (clk),
    .rst          (rst),
    .closed_vec   (closed_vec),
    .hit_vec      (hit_vec),
    .promoted_vec (promoted_vec),
    .w2_valid     (w2_valid),
    .w2_entry     (w2_entry),
    .sel_room     (sel_room),
    .sel_fire     (sel_fire),
    .sel_entry    (sel_entry),
    .sel_onehot   (sel_onehot),
    .s1_valid     (s1_valid),
    .s1_tag       (s1_tag),
    .s1_block     (s1_block),
    .s1_hit       (s1_hit),
    .s1_group     (s1_group),
    .s1_head_hit  (s1_head_hit),
    .s1_skid_hit  (s1_skid_hit),
    .s1_miss      (s1_miss),
    .w1_fire      (w1_fire),
    .w1_onehot    (w1_onehot),
    .head_slot    (head_slot),
    .head_owed    (head_owed),
    .hs_fire      (hs_fire),
    .hs_onehot    (hs_onehot),
    .slot_ready   (slot_ready),
    .slot_tag     (slot_tag),
    .slot_block   (slot_block),
    .hit_take     (hit_take),
    .slots_low    (slots_low),
    .pace_drop    (pace_drop)
  );

  // SNOOP PORT
  wcb_snoop #(
    .HIT_SLOTS (HIT_SLOTS)
  ) u_snoop (
    .clk          (clk),
    .rst          (rst),
    .bisnp_valid  (bisnp_valid),
    .bisnp_ready  (bisnp_ready),
    .bisnp_line   (bisnp_addr[45:6]),
    .bisnp_opcode (bisnp_opcode),
    .bisnp_tag    (bisnp_tag),
    .birsp_valid  (birsp_valid),
    .birsp_ready  (birsp_ready),
    .birsp_opcode (birsp_opcode),
    .birsp_tag    (birsp_tag),
    .s1_valid     (s1_valid),
    .s1_line      (s1_line),
    .s1_care      (s1_care),
    .s1_tag       (s1_tag),
    .s1_block     (s1_block),
    .s1_miss      (s1_miss),
    .slot_ready   (slot_ready),
    .slot_tag     (slot_tag),
    .slot_block   (slot_block),
    .hit_take     (hit_take),
    .slots_low    (slots_low),
    .pace_drop    (pace_drop),
    .opc_err_fire (opc_err_fire),
    .opc_err_line (opc_err_line)
  );

  // WRITE PATH
  wcb_write_path #(
    .ENTRIES (ENTRIES)
  ) u_write_path (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_be      (head_be),
    .w1_fire      (w1_fire),
    .w1_entry     (w1_entry),
    .w1_alloc     (w1_alloc),
    .inject_pulse (inject_pulse),
    .w2_valid     (w2_valid),
    .w2_entry     (w2_entry),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_bitmask   (wr_bitmask),
    .mask_wdata   (mask_wdata),
    .mask_wmask   (mask_wmask),
    .par_wdata    (par_wdata),
    .par_wmask    (par_wmask)
  );

  // LINE STORE
  wcb_store u_store (
    .clk        (clk),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_bitmask (wr_bitmask),
    .mask_wdata (mask_wdata),
    .mask_wmask (mask_wmask),
    .par_wdata  (par_wdata),
    .par_wmask  (par_wmask),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .rd_mask    (rd_mask),
    .rd_par     (rd_par)
  );

  // DRAIN
  wcb_drain #(
    .ENTRIES (ENTRIES)
  ) u_drain (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sel_fire      (sel_fire),
    .sel_entry     (sel_entry),
    .sel_room      (sel_room),
    .entry_line    (entry_line),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_mask       (rd_mask),
    .rd_par        (rd_par),
    .rwd_valid     (rwd_valid),
    .rwd_ready     (rwd_ready),
    .rwd_addr      (rwd_addr),
    .rwd_opcode    (rwd_opcode),
    .rwd_data      (rwd_data),
    .rwd_be        (rwd_be),
    .rwd_poison    (rwd_poison),
    .hs_fire       (hs_fire),
    .hs_entry      (hs_entry),
    .par_err_fire  (par_err_fire),
    .par_err_entry (par_err_entry),
    .par_err_line  (par_err_line)
  );

  // REGISTERS
  wcb_regs #(
    .ENTRIES (ENTRIES)
  ) u_regs (
    .pclk          (pclk),
    .prst          (prst),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_strb      (apb_strb),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .clk           (clk),
    .rst           (rst),
    .cfg_timeout   (cfg_timeout),
    .flush_pulse   (flush_pulse),
    .inject_pulse  (inject_pulse),
    .par_err_fire  (par_err_fire),
    .par_err_entry (par_err_entry),
    .par_err_line  (par_err_line),
    .opc_err_fire  (opc_err_fire),
    .opc_err_line  (opc_err_line)
  );

endmodule
