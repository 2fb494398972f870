include = "signoff/gander_t1d.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/route/6_final.odb"
gds = "build/route/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement; functional mode holds the test controls at 0"

# PORT BUDGETS BEYOND THE LOCKED ONES
# hresetn comes from the fabric master, released synchronously to hclk, so it has the AHB-Lite budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 11.0]

# In shift mode the tester drives and samples every port at the shift clock, with the scan ports' 40%.
[[timing.port]]
name = ["cb_*", "cf_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq", "hresetn", "tms", "tdi", "tdo", "tdo_en"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1) that flow/scan.tcl places where a chain changes clock domain"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "only ID (0x47543144) has fields above bit 15, and these bits are 0 in it"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize"]
reason = "the slave decodes haddr[11:2] only and takes every access as a 32-bit word, so hsize is left unconnected at the top level"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]",
         "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
         "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest writable field is BIST_START bits 9:0, and any write clears BAD_COUNT whatever the data"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ahb_req", "ahb_ack", "tap_req", "tap_ack", "snap_req", "snap_ack"]
reason = "four-phase request and acknowledge levels of the BIST access, TAP start and status snapshot, each into a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_ready", "tap_ready"]
reason = "CORE_RESET flag, !ready into a sync_2ff that the clk-domain reset sets, with two more flops behind it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.g_bad_sync[*].u_sync.d"]
reason = "bad code-block count in Gray code (bad_gray), stepping by at most one per clk cycle, one sync_2ff per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.g_done_sync[*].u_sync.d"]
reason = "BIST completion count in Gray code (done_gray), stepping by at most one per clk cycle, one sync_2ff per bit"

[[crossing]]
scheme = "qualified"
from = ["ahb_sel", "ahb_write", "ahb_wdata"]
reason = "set by the AHB slave before it raises ahb_req and held until ahb_ack comes back, and read in clk only at take, after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["tap_start"]
reason = "start bits held by the TAP while tap_req is high, and read in clk only at take, after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["ahb_rdata"]
reason = "loaded with the rise of ahb_ack and held until the next request, and hclk copies it only once its acknowledge synchroniser shows ack"

[[crossing]]
scheme = "qualified"
from = ["snap_data"]
reason = "BIST status snapshot held while snap_req is high, and the TAP copies it only once its snap_req synchroniser shows the request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.u_release.meta", "u_rst_sync.released"]
reason = "asynchronous core reset, asserted at once and released through the reset synchroniser u_rst_sync"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.released"]
reason = "the clk-domain reset sets the CORE_RESET synchronisers in the AHB slave and the TAP, and their input (!ready) is still 1 when it releases"

# trst_n goes to every TAP flop, not only to synchronisers, so the reset scheme does not fit. With tms high in
# Test-Logic-Reset each of those flops already loads its reset value, so the release edge changes nothing.
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous IEEE 1149.1 TAP reset on the tck flops, released with tms high in Test-Logic-Reset (plan, Clocks, resets and modes)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test_mode u_rst_sync passes rst_n straight through, so for scan capture the pin resets the clk domain and the CORE_RESET flags"
