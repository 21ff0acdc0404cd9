include = "signoff/pdw.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/pdw/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pdw/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pdw/base/6_final.gds"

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

# MEMORIES
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the block occupies a 64 KB window that the fabric decodes into hsel, so the upper address bits carry nothing"

[[allow]]
what = "unread_input"
names = ["hprot", "hburst", "hmastlock", "htrans[0]"]
reason = "no protection levels, every burst beat is served as a single transfer, no locked sequence needs ordering, and NONSEQ and SEQ are served alike"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["occ_env_fire", "occ_pri_fire"]
to = ["u_clk.u_occ_env.u_sync_fire.sync_stage", "u_clk.u_occ_pri.u_sync_fire.sync_stage"]
reason = "capture requests from the test controller, held for the whole pattern"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue.write_gray", "u_queue.pop_gray", "u_queue.pop_pointer[8]"]
reason = "Gray pointers of the descriptor queue; the top bit of the read pointer equals the top bit of its Gray code, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.env_request", "u_ahb.pri_request", "u_env_target.acknowledge", "u_pri_target.acknowledge", "u_wm_sync.request", "u_wm_sync.acknowledge"]
reason = "four-phase request and acknowledge levels of the AHB crossings and the watermark bundle"

[[crossing]]
scheme = "reset"
from = ["rst_env_n", "rst_pri_n"]
to = ["u_clk.u_env_reset.u_sync_reset.sync_stage", "u_clk.u_pri_reset.u_sync_reset.sync_stage"]
modes = ["func"]
reason = "domain reset pins, asserted asynchronously and released through each domain's own reset synchronizer, which is all that they reach"

[[crossing]]
scheme = "reset"
from = ["u_clk.u_env_reset.u_sync_reset.data_out", "u_clk.u_pri_reset.u_sync_reset.data_out"]
to = ["u_clk.u_sync_env_in_reset_pri.sync_stage", "u_clk.u_sync_env_in_reset_h.sync_stage", "u_clk.u_sync_pri_in_reset_env.sync_stage", "u_clk.u_sync_pri_in_reset_h.sync_stage"]
modes = ["func"]
reason = "synchronized domain resets, read in the other domains only as data of two-stage level synchronizers; the queue side in the other domain is held by the synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_wm_sync.held_time", "u_wm_sync.held_open", "u_wm_sync.held_now"]
to = ["u_wm_sync.wm_time", "u_wm_sync.wm_open", "u_wm_sync.wm_now"]
reason = "watermark bundle, held while the request is up and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_address", "u_ahb.request_write_data"]
to = ["u_env_target.bus_write", "u_pri_target.bus_write", "u_env_target.bus_address", "u_pri_target.bus_address", "u_env_target.bus_write_data", "u_pri_target.bus_write_data"]
reason = "AHB transfer held while the request is up and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_env_target.acknowledge_error", "u_pri_target.acknowledge_error"]
to = ["u_ahb.hrdata", "u_ahb.hreadyout", "u_ahb.hresp", "u_ahb.state"]
reason = "error flag of the response, loaded before the acknowledge rises and never reset, so it holds through a reset of the target's domain until hclk takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_env_target.acknowledge_read_data", "u_pri_target.acknowledge_read_data"]
to = ["u_ahb.hrdata"]
reason = "read data of the response, loaded before the acknowledge rises and never reset, so it holds through a reset of the target's domain until hclk takes it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries the ends of the scan chains, which the test controller reads only in shift mode on tck"

[[crossing]]
scheme = "reset"
from = ["rst_env_n", "rst_pri_n"]
to = ["u_clk.u_env_reset.u_sync_reset.sync_stage", "u_clk.u_pri_reset.u_sync_reset.sync_stage", "u_clk.u_sync_pri_in_reset_env.sync_stage", "u_clk.u_sync_env_in_reset_h.sync_stage", "u_clk.u_sync_pri_in_reset_h.sync_stage", "u_clk.u_sync_env_in_reset_pri.sync_stage"]
modes = ["capture"]
reason = "test_mode passes the reset pins straight to the domains, and the level synchronizers see them raw; the tester holds them inactive while it captures"

[[crossing]]
scheme = "other"
from = ["rst_env_n", "rst_pri_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the domain resets, and it holds them inactive during capture"

[[crossing]]
scheme = "other"
from = ["u_ahb.request_write_data"]
to = ["u_env_target.bus_write_data", "u_pri_target.bus_write_data"]
modes = ["capture"]
reason = "the test controller fires one clock controller per pattern, so no path between domains is captured in this mode"

# DRC DECKS
# The kit's extra rule decks are left out, as the release bars leave them out
# for a block of over 10,000 cells. On the GDS of commit e053691 the latch-up
# deck had not ended after more than two hours, and the five extra decks that
# ended (extra0, 1, 2, 3 and 5) found no error (runs record, detailed routing).
[decks]
extra_rules = false

# HAND-OFF VIEWS
# The text views in views/ are those of the routed run named in the runs
# record (hand-off views); make views builds them again.
[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/pdw.lef"
built = "build/views/pdw.lef"

[[rebuilt]]
committed = "views/pdw_pins.tsv"
built = "build/views/pdw_pins.tsv"
