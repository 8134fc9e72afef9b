# MACROS
[[macro]]
name = "fakeram_256x128"
lib = "build/macro_views/fakeram_256x128.lib"
model = ["models/macro_memory.v", "models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_64x22"
lib = "build/macro_views/fakeram_64x22.lib"
model = ["models/macro_memory.v", "models/fakeram_64x22.v"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/macro_views/fakeram7_256x32.lib"
model = ["models/macro_memory.v", "models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/macro_views/fakeregfile_64x64.lib"
model = ["models/macro_memory.v", "models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in placement order after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[power]
workload = "test=workload"
# Averaged over the measured four-thread window, after reset and warm-up.
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The drop is fed at the bumps: sources.VDD and sources.VSS are the power-grid
# stage's build/part_16k/flow/bumps.toml, copied, and make check-bump-sources
# PART=16k holds them equal.

[[allow]]
what = "unread_input"
names = ["redir_branch_pc[22]", "redir_branch_pc[23]", "redir_branch_pc[24]", "redir_branch_pc[25]", "redir_branch_pc[26]", "redir_branch_pc[27]", "redir_branch_pc[28]", "redir_branch_pc[29]", "redir_target[15]", "redir_target[16]", "redir_target[17]", "redir_target[18]", "redir_target[19]", "redir_target[20]", "redir_target[21]", "redir_target[22]", "redir_target[23]", "redir_target[24]", "redir_target[25]", "redir_target[26]", "redir_target[27]", "redir_target[28]", "redir_target[29]"]
reason = "the BTB keeps a partial tag (word address bits 21:10) and a partial target (bits 14:0), while the redirect port carries whole addresses as the cluster resolves them"

# CROSSINGS
# In capture, test_mode holds each handshake's synchronised qualifier idle, so
# the held fields are never taken and capture does not depend on another clock.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_ifu.u_mbist.result", "u_ifu.u_ring.u_regs.ack_data", "u_ifu.u_ring.u_regs.ack_error"]
reason = "test_mode holds the synchronised request, acknowledge and done idle in capture, so these held fields are never taken in that mode"

# In capture test_mode holds the synchronised ring request idle, so no core
# register takes the request data. The select of the counters' ring write
# and the CTRL gate's access term are then constants, which the qualified
# entry below cannot trace to the synchroniser in that mode.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_ifu.u_ring.u_node.req_data"]
reason = "test_mode holds the synchronised ring request idle in capture, so the core registers never take the request data in that mode"

# The chain that holds the TAP ends on a TCK flop that the stitch order picks
# by placement, so the entry takes any TAP flop into the scan outputs.
[[crossing]]
scheme = "other"
from = ["u_ifu.u_tap.*"]
to = ["scan_out"]
reason = "a chain may end in the TCK domain; the scan outputs carry data only in shift, where all clocks come from one tester clock and the path is timed, and they are not read in the other modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ifu.u_mbist.done_q", "u_ifu.u_ring.u_node.req", "u_ifu.u_ring.u_regs.ack_q", "u_ifu.u_ring.u_regs.down", "u_ifu.u_tap.mbist_start"]
reason = "MBIST done into TCK, the ring request into the core, the core's acknowledge and reset state into the ring, and the MBIST start into the core, each through ifu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ifu.u_mbist.result"]
to = ["u_ifu.u_tap.dr", "u_ifu.u_tap.tdo"]
reason = "the fail bits are captured in TCK only while the synchronised done is high, and done rises at least 64 core cycles after their last update"

[[crossing]]
scheme = "qualified"
from = ["u_ifu.u_ring.u_node.req_data", "u_ifu.u_ring.u_node.req_write", "u_ifu.u_ring.u_node.req_addr"]
to = ["u_ifu.u_ring.u_regs.flushes", "u_ifu.u_ring.u_regs.issued", "u_ifu.u_ring.u_regs.misses", "u_ifu.u_ring.u_regs.thread_en_q", "u_ifu.u_ring.u_regs.ack_data", "u_ifu.u_ring.u_regs.ack_error", "u_ifu.u_ring.u_regs.ctrl_q"]
reason = "the request fields are held in the ring domain from before the request is raised until the acknowledge returns, and the core reads them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ifu.u_ring.u_regs.ack_data", "u_ifu.u_ring.u_regs.ack_error"]
to = ["u_ifu.u_ring.u_node.req_data", "u_ifu.u_ring.u_node.resp_error"]
reason = "the response fields are held in the core domain from before the acknowledge is raised until the request falls, and the ring reads them only on the synchronised acknowledge"
