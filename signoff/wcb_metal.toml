include = "signoff/wcb_metal.limits.toml"
name = "wcb_metal"
design = "designs/wcb_metal.json"

[files]
synth = "build/synth_metal/wcb.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wcb_func.sdc"]
vars = { PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]

# METAL-ONLY ECO
[frozen]
start = "build/spare/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8"]
except = ["spare_c16_flop"]
reason = "release 1.2 raises the drain pacing limit in metal alone: the changed cones are mapped onto spare cells of the spare-cell layout and only their nets are routed again, so every cell, fill cell, port, pin, the outline and the grid above the signal layers stay as they were; spare_c16_flop becomes the fourth bit of the pacing count and joins the leaf clock net of the other bits, so it is a new sink of the tree, whose cells and places are unchanged"

[[goal]]
figure = "period_ns"
max = 1.111

# A stream of hits with RwD ready and no other line queued
[[goal]]
figure = "bench_hit_snoops_per_cycle"
min = 0.72

# A stream of hits with a closed line waiting in the drain, which release 1.2 raises by its pacing limit
[[goal]]
figure = "bench_hit_snoops_mixed_per_cycle"
min = 0.72

# MACROS
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rwd_addr[0]", "rwd_addr[1]", "rwd_addr[2]", "rwd_addr[3]", "rwd_addr[4]", "rwd_addr[5]"]
reason = "RwD carries whole lines, so the byte offset of rwd_addr is always zero"

[[allow]]
what = "unread_input"
names = ["mesh_wr_addr[0]", "mesh_wr_addr[1]", "mesh_wr_addr[2]", "mesh_wr_addr[3]", "mesh_wr_addr[4]", "mesh_wr_addr[5]",
         "bisnp_addr[0]", "bisnp_addr[1]", "bisnp_addr[2]", "bisnp_addr[3]", "bisnp_addr[4]", "bisnp_addr[5]"]
reason = "the byte offset of a mesh or snoop address is ignored, because entries hold whole lines"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_prot", "apb_strb[2]", "apb_strb[3]",
         "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]",
         "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]",
         "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]",
         "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word aligned and no writable field lies above bit 8, so these address, strobe and data bits have no effect; the protection type is ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each port reset enters its own two-flop reset synchronizer; the test-mode bypass beside it is held off in the functional mode"

[[crossing]]
scheme = "reset"
from = ["u_prst_sync.held", "u_rst_sync.held"]
reason = "each domain's synchronized reset level enters a two-flop synchronizer in the other domain, which returns its half of each handshake to idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.cfg_ack", "u_regs.err_req", "u_regs.err_ack", "u_regs.err_busy"]
reason = "request and acknowledge levels of the configuration copy and the error-record handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_timeout", "u_regs.hold_inject", "u_regs.hold_flush"]
reason = "configuration held stable in the pclk domain from the request until its acknowledgement; the clk side loads it when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rec_type", "u_regs.rec_line", "u_regs.rec_entry", "u_regs.tx_rec", "u_regs.tx_flags"]
reason = "error record and flags held stable in the clk domain while the record is offered; the pclk side loads them when the synchronized request arrives"
