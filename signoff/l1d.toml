include = "signoff/l1d.limits.toml"
design = "design.json"

# the flow's build folder (FLOW_DIR), -D flow=... for another run
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/1_synth.v"
odb = "$flow/results/6_final.odb"
gds = "$flow/results/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement, where scan_in and scan_out replace the RTL's unread inputs and tied outputs"

[[crossing]]
scheme = "synchroniser"
from = ["config_request", "snapshot_request", "config_ack", "snapshot_ack"]
to = ["u_config.u_request_sync.first_stage", "u_counters.u_request_sync.first_stage", "u_apb.u_config_ack_sync.first_stage", "u_apb.u_snapshot_ack_sync.first_stage"]
reason = "toggle handshakes on held data: configuration from pclk to clk, counter and STATUS snapshots from clk to pclk (registers named by the nets they drive in the flat netlist)"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_config_reset_sync.first_stage"]
reason = "the clk-side configuration copy is reset by presetn alone, with synchronous assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous assertion and release through two flops: u_core_reset_sync and u_core_reset_pclk_sync for rst_n, u_apb_reset_sync for presetn"

[[crossing]]
scheme = "qualified"
from = ["held_policy", "held_idle_threshold", "held_break_even", "held_way_disable", "snapshot_select", "snapshot_data"]
reason = "held while the request or acknowledge toggle crosses, and taken only when the synchronised toggle differs"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos",
         "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos", "axi_wstrb"]
reason = "every burst is a four-beat INCR line burst with full strobes and fixed cache, protection and QoS attributes"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word registers that ignore the protection bits, and a transfer starts on psel and is held by pready"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
         "axi_arid[3]", "axi_awid[3]"]
reason = "bursts move whole 64-byte lines, so their addresses are line-aligned, and the AXI IDs are miss entries 0 to 7, so their top bit is 0"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable field lies in bits 15 to 0 (CTRL, IDLE_THRESHOLD, BREAK_EVEN, WAY_DISABLE); the upper half of a written word is reserved and ignored"

[[allow]]
what = "unread_input"
names = ["axi_bid[3]", "axi_rid[3]", "axi_bresp[0]", "axi_rresp[0]", "axi_rlast"]
reason = "responses carry the miss entry (0 to 7) as their ID, so its top bit is 0; SLVERR and DECERR are told from OKAY by bit 1 alone, since no exclusive access is made; the master counts the four beats of each burst by its ID instead of reading rlast"

# sustained miss rate with every victim dirty, one line per eight cycles (run test=miss)
[[goal]]
figure = "bench_dirty_miss_lines_per_cycle"
min = 0.125
