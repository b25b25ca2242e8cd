include = "signoff/wcb_fix.limits.toml"
name = "wcb_fix"
design = "designs/wcb_fix.json"

[files]
synth = "build/synth_fix/wcb.v"
def = "build/fix/final.def"
gds = "build/fix/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wcb_func.sdc"]
vars = { PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]

# DROP-IN FOR THE METAL REVISION
[frozen]
start = "build/metal/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8"]
reason = "release 2.1 is a new layout, timed here at 900 MHz, that drops in for the metal revision of release 1.2, so the top level sees the same abstract: ports, pin shapes and places, pin order, outline and the M8 supply straps stay as in the metal revision, while cells, the clock tree and the signal routing are new"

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
reason = "error record and flags held stable in the clk domain while the record is offered and while the request or its synchronized copy can be seen, also across a core reset; the pclk side loads them when the synchronized request arrives"
