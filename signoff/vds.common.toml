# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
# CROSSINGS, HCLK TO CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.count_en*", "u_ahb_regs.count_clear*"]
to = ["u_perf.u_count_en_sync.stage1*", "u_perf.u_count_clear_sync.stage1*"]
reason = "the CONTROL bits are static settings, each with its own two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req*"]
to = ["u_perf.u_req_sync.stage1*"]
reason = "the counter read request is a four-phase level handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.index*"]
to = ["u_perf.snapshot*"]
reason = "the counter index is held while the request is high, and the snapshot loads only on a newly synchronized request"

# CROSSINGS, CLK TO HCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_perf.ack*"]
to = ["u_ahb_regs.u_ack_sync.stage1*"]
reason = "the acknowledge of the counter read is a four-phase level handshake"

[[crossing]]
scheme = "qualified"
from = ["u_perf.snapshot*"]
to = ["u_ahb_regs.ahb_hrdata*"]
reason = "the snapshot is held while the acknowledge is high, and the read data register loads it only once the acknowledge is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core*"]
to = ["u_ahb_regs.u_core_rst_sync.stage1*"]
reason = "the core reset state is a level that the AHB side reads as STATUS.CORE_RESET"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement, and the RTL leaves scan_in unread and scan_out tied low"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
