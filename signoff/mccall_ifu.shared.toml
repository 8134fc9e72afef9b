# MACROS
[[macro]]
name = "fakeram_256x128"
lib = "build/macro_views/fakeram_256x128.lib"
model = ["models/macro_memory.v", "models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
lib = "build/macro_views/fakeram_32x46.lib"
model = ["models/macro_memory.v", "models/fakeram_32x46.v"]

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
# The drop is fed at the bumps, not over the whole M9 straps: the lines
# below are the power-grid stage's build/flow/bumps.toml, copied, and make
# check-bump-sources holds them equal.
sources.VDD = [
  ["M9", 112.359, 12.000],
  ["M9", 112.359, 14.000],
  ["M9", 112.359, 16.000],
  ["M9", 112.359, 18.000],
  ["M9", 112.359, 20.000],
  ["M9", 112.359, 22.000],
  ["M9", 112.359, 24.000],
  ["M9", 112.359, 26.000],
  ["M9", 112.359, 28.000],
  ["M9", 119.502, 12.000],
  ["M9", 119.502, 14.000],
  ["M9", 119.502, 16.000],
  ["M9", 119.502, 18.000],
  ["M9", 119.502, 20.000],
  ["M9", 119.502, 22.000],
  ["M9", 119.502, 24.000],
  ["M9", 119.502, 26.000],
  ["M9", 119.502, 28.000],
  ["M9", 12.357, 112.000],
  ["M9", 12.357, 114.000],
  ["M9", 12.357, 116.000],
  ["M9", 12.357, 118.000],
  ["M9", 12.357, 12.000],
  ["M9", 12.357, 120.000],
  ["M9", 12.357, 122.000],
  ["M9", 12.357, 124.000],
  ["M9", 12.357, 126.000],
  ["M9", 12.357, 128.000],
  ["M9", 12.357, 14.000],
  ["M9", 12.357, 16.000],
  ["M9", 12.357, 18.000],
  ["M9", 12.357, 20.000],
  ["M9", 12.357, 22.000],
  ["M9", 12.357, 24.000],
  ["M9", 12.357, 26.000],
  ["M9", 12.357, 28.000],
  ["M9", 126.645, 12.000],
  ["M9", 126.645, 14.000],
  ["M9", 126.645, 16.000],
  ["M9", 126.645, 18.000],
  ["M9", 126.645, 20.000],
  ["M9", 126.645, 22.000],
  ["M9", 126.645, 24.000],
  ["M9", 126.645, 26.000],
  ["M9", 126.645, 28.000],
  ["M9", 162.360, 62.000],
  ["M9", 162.360, 64.000],
  ["M9", 162.360, 66.000],
  ["M9", 162.360, 68.000],
  ["M9", 162.360, 70.000],
  ["M9", 162.360, 72.000],
  ["M9", 162.360, 74.000],
  ["M9", 162.360, 76.000],
  ["M9", 162.360, 78.000],
  ["M9", 169.503, 62.000],
  ["M9", 169.503, 64.000],
  ["M9", 169.503, 66.000],
  ["M9", 169.503, 68.000],
  ["M9", 169.503, 70.000],
  ["M9", 169.503, 72.000],
  ["M9", 169.503, 74.000],
  ["M9", 169.503, 76.000],
  ["M9", 169.503, 78.000],
  ["M9", 176.646, 62.000],
  ["M9", 176.646, 64.000],
  ["M9", 176.646, 66.000],
  ["M9", 176.646, 68.000],
  ["M9", 176.646, 70.000],
  ["M9", 176.646, 72.000],
  ["M9", 176.646, 74.000],
  ["M9", 176.646, 76.000],
  ["M9", 176.646, 78.000],
  ["M9", 19.500, 112.000],
  ["M9", 19.500, 114.000],
  ["M9", 19.500, 116.000],
  ["M9", 19.500, 118.000],
  ["M9", 19.500, 12.000],
  ["M9", 19.500, 120.000],
  ["M9", 19.500, 122.000],
  ["M9", 19.500, 124.000],
  ["M9", 19.500, 126.000],
  ["M9", 19.500, 128.000],
  ["M9", 19.500, 14.000],
  ["M9", 19.500, 16.000],
  ["M9", 19.500, 18.000],
  ["M9", 19.500, 20.000],
  ["M9", 19.500, 22.000],
  ["M9", 19.500, 24.000],
  ["M9", 19.500, 26.000],
  ["M9", 19.500, 28.000],
  ["M9", 26.643, 112.000],
  ["M9", 26.643, 114.000],
  ["M9", 26.643, 116.000],
  ["M9", 26.643, 118.000],
  ["M9", 26.643, 12.000],
  ["M9", 26.643, 120.000],
  ["M9", 26.643, 122.000],
  ["M9", 26.643, 124.000],
  ["M9", 26.643, 126.000],
  ["M9", 26.643, 128.000],
  ["M9", 26.643, 14.000],
  ["M9", 26.643, 16.000],
  ["M9", 26.643, 18.000],
  ["M9", 26.643, 20.000],
  ["M9", 26.643, 22.000],
  ["M9", 26.643, 24.000],
  ["M9", 26.643, 26.000],
  ["M9", 26.643, 28.000],
  ["M9", 62.358, 162.000],
  ["M9", 62.358, 164.000],
  ["M9", 62.358, 166.000],
  ["M9", 62.358, 168.000],
  ["M9", 62.358, 170.000],
  ["M9", 62.358, 172.000],
  ["M9", 62.358, 174.000],
  ["M9", 62.358, 176.000],
  ["M9", 62.358, 178.000],
  ["M9", 62.358, 62.000],
  ["M9", 62.358, 64.000],
  ["M9", 62.358, 66.000],
  ["M9", 62.358, 68.000],
  ["M9", 62.358, 70.000],
  ["M9", 62.358, 72.000],
  ["M9", 62.358, 74.000],
  ["M9", 62.358, 76.000],
  ["M9", 62.358, 78.000],
  ["M9", 69.501, 162.000],
  ["M9", 69.501, 164.000],
  ["M9", 69.501, 166.000],
  ["M9", 69.501, 168.000],
  ["M9", 69.501, 170.000],
  ["M9", 69.501, 172.000],
  ["M9", 69.501, 174.000],
  ["M9", 69.501, 176.000],
  ["M9", 69.501, 178.000],
  ["M9", 69.501, 62.000],
  ["M9", 69.501, 64.000],
  ["M9", 69.501, 66.000],
  ["M9", 69.501, 68.000],
  ["M9", 69.501, 70.000],
  ["M9", 69.501, 72.000],
  ["M9", 69.501, 74.000],
  ["M9", 69.501, 76.000],
  ["M9", 69.501, 78.000],
  ["M9", 76.644, 162.000],
  ["M9", 76.644, 164.000],
  ["M9", 76.644, 166.000],
  ["M9", 76.644, 168.000],
  ["M9", 76.644, 170.000],
  ["M9", 76.644, 172.000],
  ["M9", 76.644, 174.000],
  ["M9", 76.644, 176.000],
  ["M9", 76.644, 178.000],
  ["M9", 76.644, 62.000],
  ["M9", 76.644, 64.000],
  ["M9", 76.644, 66.000],
  ["M9", 76.644, 68.000],
  ["M9", 76.644, 70.000],
  ["M9", 76.644, 72.000],
  ["M9", 76.644, 74.000],
  ["M9", 76.644, 76.000],
  ["M9", 76.644, 78.000]
]
sources.VSS = [
  ["M9", 115.930, 62.000],
  ["M9", 115.930, 64.000],
  ["M9", 115.930, 66.000],
  ["M9", 115.930, 68.000],
  ["M9", 115.930, 70.000],
  ["M9", 115.930, 72.000],
  ["M9", 115.930, 74.000],
  ["M9", 115.930, 76.000],
  ["M9", 115.930, 78.000],
  ["M9", 123.073, 62.000],
  ["M9", 123.073, 64.000],
  ["M9", 123.073, 66.000],
  ["M9", 123.073, 68.000],
  ["M9", 123.073, 70.000],
  ["M9", 123.073, 72.000],
  ["M9", 123.073, 74.000],
  ["M9", 123.073, 76.000],
  ["M9", 123.073, 78.000],
  ["M9", 15.928, 162.000],
  ["M9", 15.928, 164.000],
  ["M9", 15.928, 166.000],
  ["M9", 15.928, 168.000],
  ["M9", 15.928, 170.000],
  ["M9", 15.928, 172.000],
  ["M9", 15.928, 174.000],
  ["M9", 15.928, 176.000],
  ["M9", 15.928, 178.000],
  ["M9", 15.928, 62.000],
  ["M9", 15.928, 64.000],
  ["M9", 15.928, 66.000],
  ["M9", 15.928, 68.000],
  ["M9", 15.928, 70.000],
  ["M9", 15.928, 72.000],
  ["M9", 15.928, 74.000],
  ["M9", 15.928, 76.000],
  ["M9", 15.928, 78.000],
  ["M9", 165.931, 12.000],
  ["M9", 165.931, 14.000],
  ["M9", 165.931, 16.000],
  ["M9", 165.931, 18.000],
  ["M9", 165.931, 20.000],
  ["M9", 165.931, 22.000],
  ["M9", 165.931, 24.000],
  ["M9", 165.931, 26.000],
  ["M9", 165.931, 28.000],
  ["M9", 173.074, 12.000],
  ["M9", 173.074, 14.000],
  ["M9", 173.074, 16.000],
  ["M9", 173.074, 18.000],
  ["M9", 173.074, 20.000],
  ["M9", 173.074, 22.000],
  ["M9", 173.074, 24.000],
  ["M9", 173.074, 26.000],
  ["M9", 173.074, 28.000],
  ["M9", 23.071, 162.000],
  ["M9", 23.071, 164.000],
  ["M9", 23.071, 166.000],
  ["M9", 23.071, 168.000],
  ["M9", 23.071, 170.000],
  ["M9", 23.071, 172.000],
  ["M9", 23.071, 174.000],
  ["M9", 23.071, 176.000],
  ["M9", 23.071, 178.000],
  ["M9", 23.071, 62.000],
  ["M9", 23.071, 64.000],
  ["M9", 23.071, 66.000],
  ["M9", 23.071, 68.000],
  ["M9", 23.071, 70.000],
  ["M9", 23.071, 72.000],
  ["M9", 23.071, 74.000],
  ["M9", 23.071, 76.000],
  ["M9", 23.071, 78.000],
  ["M9", 65.929, 112.000],
  ["M9", 65.929, 114.000],
  ["M9", 65.929, 116.000],
  ["M9", 65.929, 118.000],
  ["M9", 65.929, 12.000],
  ["M9", 65.929, 120.000],
  ["M9", 65.929, 122.000],
  ["M9", 65.929, 124.000],
  ["M9", 65.929, 126.000],
  ["M9", 65.929, 128.000],
  ["M9", 65.929, 14.000],
  ["M9", 65.929, 16.000],
  ["M9", 65.929, 18.000],
  ["M9", 65.929, 20.000],
  ["M9", 65.929, 22.000],
  ["M9", 65.929, 24.000],
  ["M9", 65.929, 26.000],
  ["M9", 65.929, 28.000],
  ["M9", 73.072, 112.000],
  ["M9", 73.072, 114.000],
  ["M9", 73.072, 116.000],
  ["M9", 73.072, 118.000],
  ["M9", 73.072, 12.000],
  ["M9", 73.072, 120.000],
  ["M9", 73.072, 122.000],
  ["M9", 73.072, 124.000],
  ["M9", 73.072, 126.000],
  ["M9", 73.072, 128.000],
  ["M9", 73.072, 14.000],
  ["M9", 73.072, 16.000],
  ["M9", 73.072, 18.000],
  ["M9", 73.072, 20.000],
  ["M9", 73.072, 22.000],
  ["M9", 73.072, 24.000],
  ["M9", 73.072, 26.000],
  ["M9", 73.072, 28.000]
]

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
from = ["u_mbist.result", "u_ring.u_regs.ack_data", "u_ring.u_regs.ack_error"]
reason = "test_mode holds the synchronised request, acknowledge and done idle in capture, so these held fields are never taken in that mode"

# In capture test_mode holds the synchronised ring request idle, so no core
# register takes the request data. The select of the counters' ring write
# and the CTRL gate's access term are then constants, which the qualified
# entry below cannot trace to the synchroniser in that mode.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_ring.u_node.req_data"]
reason = "test_mode holds the synchronised ring request idle in capture, so the core registers never take the request data in that mode"

# The chain that holds the TAP ends on a TCK flop that the stitch order picks
# by placement, so the entry takes any TAP flop into the scan outputs.
[[crossing]]
scheme = "other"
from = ["u_tap.*"]
to = ["scan_out"]
reason = "chain 2 ends in the TCK domain; the scan outputs carry data only in shift, where all clocks come from one tester clock and the path is timed, and they are not read in the other modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q", "u_ring.u_node.req", "u_ring.u_regs.ack_q", "u_ring.u_regs.down", "u_tap.mbist_start", "u_tap.mbist_update"]
reason = "MBIST done into TCK, the ring request into the core, the core's acknowledge and reset state into the ring, and the MBIST start bit and its update pulse into the core, each through ifu_sync; the pulse passes one flop more than the start bit, so with a TCK period of at least two core periods the start bit of each update is synchronised before the update is seen"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result"]
to = ["u_tap.dr", "u_tap.tdo"]
reason = "the fail bits change only inside a run, from its first March element on, long after done fell at the launch; done rises at least 64 core cycles after their last update, and a core reset clears done and leaves them, so TCK captures them only while the synchronised done is high and they are stable"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.req_data", "u_ring.u_node.req_write", "u_ring.u_node.req_addr"]
to = ["u_ring.u_regs.flushes", "u_ring.u_regs.issued", "u_ring.u_regs.misses", "u_ring.u_regs.thread_en_q", "u_ring.u_regs.ack_data", "u_ring.u_regs.ack_error", "u_ring.u_regs.ctrl_q"]
reason = "the request fields are held in the ring domain from before the request is raised until the acknowledge returns, and the core reads them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.ack_data", "u_ring.u_regs.ack_error"]
to = ["u_ring.u_node.req_data", "u_ring.u_node.resp_error"]
reason = "the response fields are held in the core domain from before the acknowledge is raised until the request falls, and the ring reads them only on the synchronised acknowledge"
