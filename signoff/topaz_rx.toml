include = "signoff/topaz_rx.limits.toml"
design = "designs/topaz_rx.json"
patience = 4

[files]
synth = "build/topaz_rx/results/1_2_yosys.v"
odb = "build/topaz_rx/results/6_final.odb"
gds = "build/topaz_rx/results/6_final.gds"

# DECKS
# The kit's extra rules are left out, as a release leaves them out over
# 10,000 cells. On rx-route-1's GDS the flat extra parts ran one thread each:
# seven of them ended with no marker, LU.c and LU.c1 took 5 h 3 min, and the
# largest had not ended after 5 h 30 min (runs/rx-route-1.rst). The main rules
# run in full.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "topaz_ctx"
lef = "build/topaz_ctx/views/topaz_ctx.lef"
gds = "build/topaz_ctx/results/6_final.gds"
lib = { slow = "build/topaz_ctx/views/topaz_ctx_slow.lib", typical = "build/topaz_ctx/views/topaz_ctx_typ.lib", fast = "build/topaz_ctx/views/topaz_ctx_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/topaz_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topaz_rx.shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports are held in functional mode and budgeted like the report link
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["lane*_i", "lane*_q", "lane*_marker", "lane*_valid", "rpt_valid", "rpt_data", "rpt_ready", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]


# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of scan chains 0 to 3 (sg13g2_dllrq_1, RESET_B tied high), transparent while the lane clock is low, which hold each lane segment's last bit in shift until the core-tree tail of its chain has captured it"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_reg_port.u_request_sync.stage1_q"]
reason = "four-phase request from the packet processor, taken through two flip-flops on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.overflow_flag", "g_lane[*].u_lane_rx.read_pointer[4]", "g_lane[*].u_lane_rx.read_pointer_gray", "g_lane[*].u_lane_rx.write_pointer[4]", "g_lane[*].u_lane_rx.write_pointer_gray"]
reason = "Gray-coded elastic buffer pointers and the overflow toggle, each bit through two flip-flops. Bit 4 of a binary pointer equals bit 4 of its Gray pointer, and synthesis keeps one flip-flop for both under the binary name"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.reset_request_n", "g_lane[*].u_lane_rx.flush_held", "g_lane[*].u_lane_rx.reset_ack", "g_lane[*].u_lane_rx.flush_command"]
reason = "four-phase clear handshakes of each lane buffer, levels that each change only after the other side has answered: the clear request and the held flush into the core, the acknowledge and the flush command into the lane, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.g_entry[*].entry_q"]
to = ["g_lane[*].u_lane_rx.entry"]
reason = "elastic buffer words, read on core_clk only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_write"]
reason = "sampled when the synchronized request is first seen high, two core cycles after they are stable"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane*_rst_n"]
to = ["g_lane[*].u_lane_rx.u_write_reset.stage1_q", "g_lane[*].u_lane_rx.u_write_reset.stage2_q", "g_lane[*].u_lane_rx.u_lane_reset.stage1_q", "g_lane[*].u_lane_rx.u_lane_reset.stage2_q", "g_lane[*].u_lane_rx.u_lane_reset_sync.stage1_q"]
reason = "each lane reset is released by two-flop reset synchronizers on its lane clock, one for the write side and one for the clear it owes the core, and taken by a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["g_lane[*].u_lane_rx.u_flag_reset.stage1_q", "g_lane[*].u_lane_rx.u_flag_reset.stage2_q", "g_lane[*].u_lane_rx.u_write_reset.stage1_q", "g_lane[*].u_lane_rx.u_write_reset.stage2_q", "u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "the core reset is released by two-flop reset synchronizers on core_clk and, for the lane write side, on each lane clock"

[[crossing]]
scheme = "static"
from = ["u_ctx*.rpt_data[63]", "u_ctx*.rpt_data[62]", "u_ctx*.rpt_data[59]", "u_ctx*.cfg_rdata[31]"]
reason = "constant outputs of the partition, which its timing model leaves without an arc"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the chains after global placement, and the RTL ties scan_out low"

# COVERAGE
[[coverage.exclude]]
module = "trig_table"
text = ["default: quarter_cos"]
reason = "the step is built from a 6-bit offset and is at most 64, so the default item is never taken"

[[coverage.exclude]]
module = "first_path"
text = ["default: begin"]
reason = "state codes 6 and 7 are never assigned, so the default item is reached only from an upset register"

[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? arst_n"]
reason = "the bypass is used only in scan shift, and the functional bench holds test_mode at 0"
