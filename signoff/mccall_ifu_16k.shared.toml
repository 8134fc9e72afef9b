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
sources.VDD = [
  ["M9", 105.145, 170.000],
  ["M9", 105.145, 172.000],
  ["M9", 105.145, 174.000],
  ["M9", 105.145, 176.000],
  ["M9", 105.145, 178.000],
  ["M9", 105.145, 180.000],
  ["M9", 105.145, 182.000],
  ["M9", 105.145, 184.000],
  ["M9", 105.145, 186.000],
  ["M9", 105.145, 70.000],
  ["M9", 105.145, 72.000],
  ["M9", 105.145, 74.000],
  ["M9", 105.145, 76.000],
  ["M9", 105.145, 78.000],
  ["M9", 105.145, 80.000],
  ["M9", 105.145, 82.000],
  ["M9", 105.145, 84.000],
  ["M9", 105.145, 86.000],
  ["M9", 140.860, 20.000],
  ["M9", 140.860, 22.000],
  ["M9", 140.860, 24.000],
  ["M9", 140.860, 26.000],
  ["M9", 140.860, 28.000],
  ["M9", 140.860, 30.000],
  ["M9", 140.860, 32.000],
  ["M9", 140.860, 34.000],
  ["M9", 140.860, 36.000],
  ["M9", 148.003, 20.000],
  ["M9", 148.003, 22.000],
  ["M9", 148.003, 24.000],
  ["M9", 148.003, 26.000],
  ["M9", 148.003, 28.000],
  ["M9", 148.003, 30.000],
  ["M9", 148.003, 32.000],
  ["M9", 148.003, 34.000],
  ["M9", 148.003, 36.000],
  ["M9", 155.146, 20.000],
  ["M9", 155.146, 22.000],
  ["M9", 155.146, 24.000],
  ["M9", 155.146, 26.000],
  ["M9", 155.146, 28.000],
  ["M9", 155.146, 30.000],
  ["M9", 155.146, 32.000],
  ["M9", 155.146, 34.000],
  ["M9", 155.146, 36.000],
  ["M9", 190.861, 70.000],
  ["M9", 190.861, 72.000],
  ["M9", 190.861, 74.000],
  ["M9", 190.861, 76.000],
  ["M9", 190.861, 78.000],
  ["M9", 190.861, 80.000],
  ["M9", 190.861, 82.000],
  ["M9", 190.861, 84.000],
  ["M9", 190.861, 86.000],
  ["M9", 198.004, 70.000],
  ["M9", 198.004, 72.000],
  ["M9", 198.004, 74.000],
  ["M9", 198.004, 76.000],
  ["M9", 198.004, 78.000],
  ["M9", 198.004, 80.000],
  ["M9", 198.004, 82.000],
  ["M9", 198.004, 84.000],
  ["M9", 198.004, 86.000],
  ["M9", 40.858, 120.000],
  ["M9", 40.858, 122.000],
  ["M9", 40.858, 124.000],
  ["M9", 40.858, 126.000],
  ["M9", 40.858, 128.000],
  ["M9", 40.858, 130.000],
  ["M9", 40.858, 132.000],
  ["M9", 40.858, 134.000],
  ["M9", 40.858, 136.000],
  ["M9", 40.858, 20.000],
  ["M9", 40.858, 22.000],
  ["M9", 40.858, 24.000],
  ["M9", 40.858, 26.000],
  ["M9", 40.858, 28.000],
  ["M9", 40.858, 30.000],
  ["M9", 40.858, 32.000],
  ["M9", 40.858, 34.000],
  ["M9", 40.858, 36.000],
  ["M9", 48.001, 120.000],
  ["M9", 48.001, 122.000],
  ["M9", 48.001, 124.000],
  ["M9", 48.001, 126.000],
  ["M9", 48.001, 128.000],
  ["M9", 48.001, 130.000],
  ["M9", 48.001, 132.000],
  ["M9", 48.001, 134.000],
  ["M9", 48.001, 136.000],
  ["M9", 48.001, 20.000],
  ["M9", 48.001, 22.000],
  ["M9", 48.001, 24.000],
  ["M9", 48.001, 26.000],
  ["M9", 48.001, 28.000],
  ["M9", 48.001, 30.000],
  ["M9", 48.001, 32.000],
  ["M9", 48.001, 34.000],
  ["M9", 48.001, 36.000],
  ["M9", 55.144, 120.000],
  ["M9", 55.144, 122.000],
  ["M9", 55.144, 124.000],
  ["M9", 55.144, 126.000],
  ["M9", 55.144, 128.000],
  ["M9", 55.144, 130.000],
  ["M9", 55.144, 132.000],
  ["M9", 55.144, 134.000],
  ["M9", 55.144, 136.000],
  ["M9", 55.144, 20.000],
  ["M9", 55.144, 22.000],
  ["M9", 55.144, 24.000],
  ["M9", 55.144, 26.000],
  ["M9", 55.144, 28.000],
  ["M9", 55.144, 30.000],
  ["M9", 55.144, 32.000],
  ["M9", 55.144, 34.000],
  ["M9", 55.144, 36.000],
  ["M9", 90.859, 170.000],
  ["M9", 90.859, 172.000],
  ["M9", 90.859, 174.000],
  ["M9", 90.859, 176.000],
  ["M9", 90.859, 178.000],
  ["M9", 90.859, 180.000],
  ["M9", 90.859, 182.000],
  ["M9", 90.859, 184.000],
  ["M9", 90.859, 186.000],
  ["M9", 90.859, 70.000],
  ["M9", 90.859, 72.000],
  ["M9", 90.859, 74.000],
  ["M9", 90.859, 76.000],
  ["M9", 90.859, 78.000],
  ["M9", 90.859, 80.000],
  ["M9", 90.859, 82.000],
  ["M9", 90.859, 84.000],
  ["M9", 90.859, 86.000],
  ["M9", 98.002, 170.000],
  ["M9", 98.002, 172.000],
  ["M9", 98.002, 174.000],
  ["M9", 98.002, 176.000],
  ["M9", 98.002, 178.000],
  ["M9", 98.002, 180.000],
  ["M9", 98.002, 182.000],
  ["M9", 98.002, 184.000],
  ["M9", 98.002, 186.000],
  ["M9", 98.002, 70.000],
  ["M9", 98.002, 72.000],
  ["M9", 98.002, 74.000],
  ["M9", 98.002, 76.000],
  ["M9", 98.002, 78.000],
  ["M9", 98.002, 80.000],
  ["M9", 98.002, 82.000],
  ["M9", 98.002, 84.000],
  ["M9", 98.002, 86.000]
]
sources.VSS = [
  ["M9", 101.573, 120.000],
  ["M9", 101.573, 122.000],
  ["M9", 101.573, 124.000],
  ["M9", 101.573, 126.000],
  ["M9", 101.573, 128.000],
  ["M9", 101.573, 130.000],
  ["M9", 101.573, 132.000],
  ["M9", 101.573, 134.000],
  ["M9", 101.573, 136.000],
  ["M9", 101.573, 20.000],
  ["M9", 101.573, 22.000],
  ["M9", 101.573, 24.000],
  ["M9", 101.573, 26.000],
  ["M9", 101.573, 28.000],
  ["M9", 101.573, 30.000],
  ["M9", 101.573, 32.000],
  ["M9", 101.573, 34.000],
  ["M9", 101.573, 36.000],
  ["M9", 144.431, 70.000],
  ["M9", 144.431, 72.000],
  ["M9", 144.431, 74.000],
  ["M9", 144.431, 76.000],
  ["M9", 144.431, 78.000],
  ["M9", 144.431, 80.000],
  ["M9", 144.431, 82.000],
  ["M9", 144.431, 84.000],
  ["M9", 144.431, 86.000],
  ["M9", 151.574, 70.000],
  ["M9", 151.574, 72.000],
  ["M9", 151.574, 74.000],
  ["M9", 151.574, 76.000],
  ["M9", 151.574, 78.000],
  ["M9", 151.574, 80.000],
  ["M9", 151.574, 82.000],
  ["M9", 151.574, 84.000],
  ["M9", 151.574, 86.000],
  ["M9", 194.432, 20.000],
  ["M9", 194.432, 22.000],
  ["M9", 194.432, 24.000],
  ["M9", 194.432, 26.000],
  ["M9", 194.432, 28.000],
  ["M9", 194.432, 30.000],
  ["M9", 194.432, 32.000],
  ["M9", 194.432, 34.000],
  ["M9", 194.432, 36.000],
  ["M9", 201.575, 20.000],
  ["M9", 201.575, 22.000],
  ["M9", 201.575, 24.000],
  ["M9", 201.575, 26.000],
  ["M9", 201.575, 28.000],
  ["M9", 201.575, 30.000],
  ["M9", 201.575, 32.000],
  ["M9", 201.575, 34.000],
  ["M9", 201.575, 36.000],
  ["M9", 44.429, 170.000],
  ["M9", 44.429, 172.000],
  ["M9", 44.429, 174.000],
  ["M9", 44.429, 176.000],
  ["M9", 44.429, 178.000],
  ["M9", 44.429, 180.000],
  ["M9", 44.429, 182.000],
  ["M9", 44.429, 184.000],
  ["M9", 44.429, 186.000],
  ["M9", 44.429, 70.000],
  ["M9", 44.429, 72.000],
  ["M9", 44.429, 74.000],
  ["M9", 44.429, 76.000],
  ["M9", 44.429, 78.000],
  ["M9", 44.429, 80.000],
  ["M9", 44.429, 82.000],
  ["M9", 44.429, 84.000],
  ["M9", 44.429, 86.000],
  ["M9", 51.572, 170.000],
  ["M9", 51.572, 172.000],
  ["M9", 51.572, 174.000],
  ["M9", 51.572, 176.000],
  ["M9", 51.572, 178.000],
  ["M9", 51.572, 180.000],
  ["M9", 51.572, 182.000],
  ["M9", 51.572, 184.000],
  ["M9", 51.572, 186.000],
  ["M9", 51.572, 70.000],
  ["M9", 51.572, 72.000],
  ["M9", 51.572, 74.000],
  ["M9", 51.572, 76.000],
  ["M9", 51.572, 78.000],
  ["M9", 51.572, 80.000],
  ["M9", 51.572, 82.000],
  ["M9", 51.572, 84.000],
  ["M9", 51.572, 86.000],
  ["M9", 94.430, 120.000],
  ["M9", 94.430, 122.000],
  ["M9", 94.430, 124.000],
  ["M9", 94.430, 126.000],
  ["M9", 94.430, 128.000],
  ["M9", 94.430, 130.000],
  ["M9", 94.430, 132.000],
  ["M9", 94.430, 134.000],
  ["M9", 94.430, 136.000],
  ["M9", 94.430, 20.000],
  ["M9", 94.430, 22.000],
  ["M9", 94.430, 24.000],
  ["M9", 94.430, 26.000],
  ["M9", 94.430, 28.000],
  ["M9", 94.430, 30.000],
  ["M9", 94.430, 32.000],
  ["M9", 94.430, 34.000],
  ["M9", 94.430, 36.000]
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
from = ["u_ifu.u_mbist.done_q", "u_ifu.u_ring.u_node.req", "u_ifu.u_ring.u_regs.ack_q", "u_ifu.u_ring.u_regs.down", "u_ifu.u_tap.mbist_start", "u_ifu.u_tap.mbist_update"]
reason = "MBIST done into TCK, the ring request into the core, the core's acknowledge and reset state into the ring, and the MBIST start bit and its update pulse into the core, each through ifu_sync; the pulse passes one flop more than the start bit, so with a TCK period of at least two core periods the start bit of each update is synchronised before the update is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ifu.u_mbist.result"]
to = ["u_ifu.u_tap.dr", "u_ifu.u_tap.tdo"]
reason = "the fail bits change only inside a run, from its first March element on, long after done fell at the launch; done rises at least 64 core cycles after their last update, and a core reset clears done and leaves them, so TCK captures them only while the synchronised done is high and they are stable"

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
