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
  ["M9", 100.573, 178.000],
  ["M9", 100.573, 180.000],
  ["M9", 100.573, 182.000],
  ["M9", 100.573, 184.000],
  ["M9", 100.573, 186.000],
  ["M9", 100.573, 188.000],
  ["M9", 100.573, 190.000],
  ["M9", 100.573, 192.000],
  ["M9", 100.573, 194.000],
  ["M9", 100.573, 78.000],
  ["M9", 100.573, 80.000],
  ["M9", 100.573, 82.000],
  ["M9", 100.573, 84.000],
  ["M9", 100.573, 86.000],
  ["M9", 100.573, 88.000],
  ["M9", 100.573, 90.000],
  ["M9", 100.573, 92.000],
  ["M9", 100.573, 94.000],
  ["M9", 114.859, 28.000],
  ["M9", 114.859, 30.000],
  ["M9", 114.859, 32.000],
  ["M9", 114.859, 34.000],
  ["M9", 114.859, 36.000],
  ["M9", 114.859, 38.000],
  ["M9", 114.859, 40.000],
  ["M9", 114.859, 42.000],
  ["M9", 114.859, 44.000],
  ["M9", 122.002, 28.000],
  ["M9", 122.002, 30.000],
  ["M9", 122.002, 32.000],
  ["M9", 122.002, 34.000],
  ["M9", 122.002, 36.000],
  ["M9", 122.002, 38.000],
  ["M9", 122.002, 40.000],
  ["M9", 122.002, 42.000],
  ["M9", 122.002, 44.000],
  ["M9", 129.145, 28.000],
  ["M9", 129.145, 30.000],
  ["M9", 129.145, 32.000],
  ["M9", 129.145, 34.000],
  ["M9", 129.145, 36.000],
  ["M9", 129.145, 38.000],
  ["M9", 129.145, 40.000],
  ["M9", 129.145, 42.000],
  ["M9", 129.145, 44.000],
  ["M9", 14.857, 128.000],
  ["M9", 14.857, 130.000],
  ["M9", 14.857, 132.000],
  ["M9", 14.857, 134.000],
  ["M9", 14.857, 136.000],
  ["M9", 14.857, 138.000],
  ["M9", 14.857, 140.000],
  ["M9", 14.857, 142.000],
  ["M9", 14.857, 144.000],
  ["M9", 14.857, 28.000],
  ["M9", 14.857, 30.000],
  ["M9", 14.857, 32.000],
  ["M9", 14.857, 34.000],
  ["M9", 14.857, 36.000],
  ["M9", 14.857, 38.000],
  ["M9", 14.857, 40.000],
  ["M9", 14.857, 42.000],
  ["M9", 14.857, 44.000],
  ["M9", 143.431, 78.000],
  ["M9", 143.431, 80.000],
  ["M9", 143.431, 82.000],
  ["M9", 143.431, 84.000],
  ["M9", 143.431, 86.000],
  ["M9", 143.431, 88.000],
  ["M9", 143.431, 90.000],
  ["M9", 143.431, 92.000],
  ["M9", 143.431, 94.000],
  ["M9", 150.574, 78.000],
  ["M9", 150.574, 80.000],
  ["M9", 150.574, 82.000],
  ["M9", 150.574, 84.000],
  ["M9", 150.574, 86.000],
  ["M9", 150.574, 88.000],
  ["M9", 150.574, 90.000],
  ["M9", 150.574, 92.000],
  ["M9", 150.574, 94.000],
  ["M9", 164.860, 28.000],
  ["M9", 164.860, 30.000],
  ["M9", 164.860, 32.000],
  ["M9", 164.860, 34.000],
  ["M9", 164.860, 36.000],
  ["M9", 164.860, 38.000],
  ["M9", 164.860, 40.000],
  ["M9", 164.860, 42.000],
  ["M9", 164.860, 44.000],
  ["M9", 172.003, 28.000],
  ["M9", 172.003, 30.000],
  ["M9", 172.003, 32.000],
  ["M9", 172.003, 34.000],
  ["M9", 172.003, 36.000],
  ["M9", 172.003, 38.000],
  ["M9", 172.003, 40.000],
  ["M9", 172.003, 42.000],
  ["M9", 172.003, 44.000],
  ["M9", 179.146, 28.000],
  ["M9", 179.146, 30.000],
  ["M9", 179.146, 32.000],
  ["M9", 179.146, 34.000],
  ["M9", 179.146, 36.000],
  ["M9", 179.146, 38.000],
  ["M9", 179.146, 40.000],
  ["M9", 179.146, 42.000],
  ["M9", 179.146, 44.000],
  ["M9", 193.432, 78.000],
  ["M9", 193.432, 80.000],
  ["M9", 193.432, 82.000],
  ["M9", 193.432, 84.000],
  ["M9", 193.432, 86.000],
  ["M9", 193.432, 88.000],
  ["M9", 193.432, 90.000],
  ["M9", 193.432, 92.000],
  ["M9", 193.432, 94.000],
  ["M9", 200.575, 78.000],
  ["M9", 200.575, 80.000],
  ["M9", 200.575, 82.000],
  ["M9", 200.575, 84.000],
  ["M9", 200.575, 86.000],
  ["M9", 200.575, 88.000],
  ["M9", 200.575, 90.000],
  ["M9", 200.575, 92.000],
  ["M9", 200.575, 94.000],
  ["M9", 22.000, 128.000],
  ["M9", 22.000, 130.000],
  ["M9", 22.000, 132.000],
  ["M9", 22.000, 134.000],
  ["M9", 22.000, 136.000],
  ["M9", 22.000, 138.000],
  ["M9", 22.000, 140.000],
  ["M9", 22.000, 142.000],
  ["M9", 22.000, 144.000],
  ["M9", 22.000, 28.000],
  ["M9", 22.000, 30.000],
  ["M9", 22.000, 32.000],
  ["M9", 22.000, 34.000],
  ["M9", 22.000, 36.000],
  ["M9", 22.000, 38.000],
  ["M9", 22.000, 40.000],
  ["M9", 22.000, 42.000],
  ["M9", 22.000, 44.000],
  ["M9", 29.143, 128.000],
  ["M9", 29.143, 130.000],
  ["M9", 29.143, 132.000],
  ["M9", 29.143, 134.000],
  ["M9", 29.143, 136.000],
  ["M9", 29.143, 138.000],
  ["M9", 29.143, 140.000],
  ["M9", 29.143, 142.000],
  ["M9", 29.143, 144.000],
  ["M9", 29.143, 28.000],
  ["M9", 29.143, 30.000],
  ["M9", 29.143, 32.000],
  ["M9", 29.143, 34.000],
  ["M9", 29.143, 36.000],
  ["M9", 29.143, 38.000],
  ["M9", 29.143, 40.000],
  ["M9", 29.143, 42.000],
  ["M9", 29.143, 44.000],
  ["M9", 43.429, 178.000],
  ["M9", 43.429, 180.000],
  ["M9", 43.429, 182.000],
  ["M9", 43.429, 184.000],
  ["M9", 43.429, 186.000],
  ["M9", 43.429, 188.000],
  ["M9", 43.429, 190.000],
  ["M9", 43.429, 192.000],
  ["M9", 43.429, 194.000],
  ["M9", 43.429, 78.000],
  ["M9", 43.429, 80.000],
  ["M9", 43.429, 82.000],
  ["M9", 43.429, 84.000],
  ["M9", 43.429, 86.000],
  ["M9", 43.429, 88.000],
  ["M9", 43.429, 90.000],
  ["M9", 43.429, 92.000],
  ["M9", 43.429, 94.000],
  ["M9", 50.572, 178.000],
  ["M9", 50.572, 180.000],
  ["M9", 50.572, 182.000],
  ["M9", 50.572, 184.000],
  ["M9", 50.572, 186.000],
  ["M9", 50.572, 188.000],
  ["M9", 50.572, 190.000],
  ["M9", 50.572, 192.000],
  ["M9", 50.572, 194.000],
  ["M9", 50.572, 78.000],
  ["M9", 50.572, 80.000],
  ["M9", 50.572, 82.000],
  ["M9", 50.572, 84.000],
  ["M9", 50.572, 86.000],
  ["M9", 50.572, 88.000],
  ["M9", 50.572, 90.000],
  ["M9", 50.572, 92.000],
  ["M9", 50.572, 94.000],
  ["M9", 64.858, 128.000],
  ["M9", 64.858, 130.000],
  ["M9", 64.858, 132.000],
  ["M9", 64.858, 134.000],
  ["M9", 64.858, 136.000],
  ["M9", 64.858, 138.000],
  ["M9", 64.858, 140.000],
  ["M9", 64.858, 142.000],
  ["M9", 64.858, 144.000],
  ["M9", 64.858, 28.000],
  ["M9", 64.858, 30.000],
  ["M9", 64.858, 32.000],
  ["M9", 64.858, 34.000],
  ["M9", 64.858, 36.000],
  ["M9", 64.858, 38.000],
  ["M9", 64.858, 40.000],
  ["M9", 64.858, 42.000],
  ["M9", 64.858, 44.000],
  ["M9", 72.001, 128.000],
  ["M9", 72.001, 130.000],
  ["M9", 72.001, 132.000],
  ["M9", 72.001, 134.000],
  ["M9", 72.001, 136.000],
  ["M9", 72.001, 138.000],
  ["M9", 72.001, 140.000],
  ["M9", 72.001, 142.000],
  ["M9", 72.001, 144.000],
  ["M9", 72.001, 28.000],
  ["M9", 72.001, 30.000],
  ["M9", 72.001, 32.000],
  ["M9", 72.001, 34.000],
  ["M9", 72.001, 36.000],
  ["M9", 72.001, 38.000],
  ["M9", 72.001, 40.000],
  ["M9", 72.001, 42.000],
  ["M9", 72.001, 44.000],
  ["M9", 79.144, 128.000],
  ["M9", 79.144, 130.000],
  ["M9", 79.144, 132.000],
  ["M9", 79.144, 134.000],
  ["M9", 79.144, 136.000],
  ["M9", 79.144, 138.000],
  ["M9", 79.144, 140.000],
  ["M9", 79.144, 142.000],
  ["M9", 79.144, 144.000],
  ["M9", 79.144, 28.000],
  ["M9", 79.144, 30.000],
  ["M9", 79.144, 32.000],
  ["M9", 79.144, 34.000],
  ["M9", 79.144, 36.000],
  ["M9", 79.144, 38.000],
  ["M9", 79.144, 40.000],
  ["M9", 79.144, 42.000],
  ["M9", 79.144, 44.000],
  ["M9", 93.430, 178.000],
  ["M9", 93.430, 180.000],
  ["M9", 93.430, 182.000],
  ["M9", 93.430, 184.000],
  ["M9", 93.430, 186.000],
  ["M9", 93.430, 188.000],
  ["M9", 93.430, 190.000],
  ["M9", 93.430, 192.000],
  ["M9", 93.430, 194.000],
  ["M9", 93.430, 78.000],
  ["M9", 93.430, 80.000],
  ["M9", 93.430, 82.000],
  ["M9", 93.430, 84.000],
  ["M9", 93.430, 86.000],
  ["M9", 93.430, 88.000],
  ["M9", 93.430, 90.000],
  ["M9", 93.430, 92.000],
  ["M9", 93.430, 94.000]
]
sources.VSS = [
  ["M9", 104.144, 128.000],
  ["M9", 104.144, 130.000],
  ["M9", 104.144, 132.000],
  ["M9", 104.144, 134.000],
  ["M9", 104.144, 136.000],
  ["M9", 104.144, 138.000],
  ["M9", 104.144, 140.000],
  ["M9", 104.144, 142.000],
  ["M9", 104.144, 144.000],
  ["M9", 104.144, 28.000],
  ["M9", 104.144, 30.000],
  ["M9", 104.144, 32.000],
  ["M9", 104.144, 34.000],
  ["M9", 104.144, 36.000],
  ["M9", 104.144, 38.000],
  ["M9", 104.144, 40.000],
  ["M9", 104.144, 42.000],
  ["M9", 104.144, 44.000],
  ["M9", 118.430, 78.000],
  ["M9", 118.430, 80.000],
  ["M9", 118.430, 82.000],
  ["M9", 118.430, 84.000],
  ["M9", 118.430, 86.000],
  ["M9", 118.430, 88.000],
  ["M9", 118.430, 90.000],
  ["M9", 118.430, 92.000],
  ["M9", 118.430, 94.000],
  ["M9", 125.573, 78.000],
  ["M9", 125.573, 80.000],
  ["M9", 125.573, 82.000],
  ["M9", 125.573, 84.000],
  ["M9", 125.573, 86.000],
  ["M9", 125.573, 88.000],
  ["M9", 125.573, 90.000],
  ["M9", 125.573, 92.000],
  ["M9", 125.573, 94.000],
  ["M9", 139.859, 28.000],
  ["M9", 139.859, 30.000],
  ["M9", 139.859, 32.000],
  ["M9", 139.859, 34.000],
  ["M9", 139.859, 36.000],
  ["M9", 139.859, 38.000],
  ["M9", 139.859, 40.000],
  ["M9", 139.859, 42.000],
  ["M9", 139.859, 44.000],
  ["M9", 147.002, 28.000],
  ["M9", 147.002, 30.000],
  ["M9", 147.002, 32.000],
  ["M9", 147.002, 34.000],
  ["M9", 147.002, 36.000],
  ["M9", 147.002, 38.000],
  ["M9", 147.002, 40.000],
  ["M9", 147.002, 42.000],
  ["M9", 147.002, 44.000],
  ["M9", 154.145, 28.000],
  ["M9", 154.145, 30.000],
  ["M9", 154.145, 32.000],
  ["M9", 154.145, 34.000],
  ["M9", 154.145, 36.000],
  ["M9", 154.145, 38.000],
  ["M9", 154.145, 40.000],
  ["M9", 154.145, 42.000],
  ["M9", 154.145, 44.000],
  ["M9", 168.431, 78.000],
  ["M9", 168.431, 80.000],
  ["M9", 168.431, 82.000],
  ["M9", 168.431, 84.000],
  ["M9", 168.431, 86.000],
  ["M9", 168.431, 88.000],
  ["M9", 168.431, 90.000],
  ["M9", 168.431, 92.000],
  ["M9", 168.431, 94.000],
  ["M9", 175.574, 78.000],
  ["M9", 175.574, 80.000],
  ["M9", 175.574, 82.000],
  ["M9", 175.574, 84.000],
  ["M9", 175.574, 86.000],
  ["M9", 175.574, 88.000],
  ["M9", 175.574, 90.000],
  ["M9", 175.574, 92.000],
  ["M9", 175.574, 94.000],
  ["M9", 18.428, 178.000],
  ["M9", 18.428, 180.000],
  ["M9", 18.428, 182.000],
  ["M9", 18.428, 184.000],
  ["M9", 18.428, 186.000],
  ["M9", 18.428, 188.000],
  ["M9", 18.428, 190.000],
  ["M9", 18.428, 192.000],
  ["M9", 18.428, 194.000],
  ["M9", 18.428, 78.000],
  ["M9", 18.428, 80.000],
  ["M9", 18.428, 82.000],
  ["M9", 18.428, 84.000],
  ["M9", 18.428, 86.000],
  ["M9", 18.428, 88.000],
  ["M9", 18.428, 90.000],
  ["M9", 18.428, 92.000],
  ["M9", 18.428, 94.000],
  ["M9", 189.860, 28.000],
  ["M9", 189.860, 30.000],
  ["M9", 189.860, 32.000],
  ["M9", 189.860, 34.000],
  ["M9", 189.860, 36.000],
  ["M9", 189.860, 38.000],
  ["M9", 189.860, 40.000],
  ["M9", 189.860, 42.000],
  ["M9", 189.860, 44.000],
  ["M9", 197.003, 28.000],
  ["M9", 197.003, 30.000],
  ["M9", 197.003, 32.000],
  ["M9", 197.003, 34.000],
  ["M9", 197.003, 36.000],
  ["M9", 197.003, 38.000],
  ["M9", 197.003, 40.000],
  ["M9", 197.003, 42.000],
  ["M9", 197.003, 44.000],
  ["M9", 204.146, 28.000],
  ["M9", 204.146, 30.000],
  ["M9", 204.146, 32.000],
  ["M9", 204.146, 34.000],
  ["M9", 204.146, 36.000],
  ["M9", 204.146, 38.000],
  ["M9", 204.146, 40.000],
  ["M9", 204.146, 42.000],
  ["M9", 204.146, 44.000],
  ["M9", 25.571, 178.000],
  ["M9", 25.571, 180.000],
  ["M9", 25.571, 182.000],
  ["M9", 25.571, 184.000],
  ["M9", 25.571, 186.000],
  ["M9", 25.571, 188.000],
  ["M9", 25.571, 190.000],
  ["M9", 25.571, 192.000],
  ["M9", 25.571, 194.000],
  ["M9", 25.571, 78.000],
  ["M9", 25.571, 80.000],
  ["M9", 25.571, 82.000],
  ["M9", 25.571, 84.000],
  ["M9", 25.571, 86.000],
  ["M9", 25.571, 88.000],
  ["M9", 25.571, 90.000],
  ["M9", 25.571, 92.000],
  ["M9", 25.571, 94.000],
  ["M9", 39.857, 128.000],
  ["M9", 39.857, 130.000],
  ["M9", 39.857, 132.000],
  ["M9", 39.857, 134.000],
  ["M9", 39.857, 136.000],
  ["M9", 39.857, 138.000],
  ["M9", 39.857, 140.000],
  ["M9", 39.857, 142.000],
  ["M9", 39.857, 144.000],
  ["M9", 39.857, 28.000],
  ["M9", 39.857, 30.000],
  ["M9", 39.857, 32.000],
  ["M9", 39.857, 34.000],
  ["M9", 39.857, 36.000],
  ["M9", 39.857, 38.000],
  ["M9", 39.857, 40.000],
  ["M9", 39.857, 42.000],
  ["M9", 39.857, 44.000],
  ["M9", 47.000, 128.000],
  ["M9", 47.000, 130.000],
  ["M9", 47.000, 132.000],
  ["M9", 47.000, 134.000],
  ["M9", 47.000, 136.000],
  ["M9", 47.000, 138.000],
  ["M9", 47.000, 140.000],
  ["M9", 47.000, 142.000],
  ["M9", 47.000, 144.000],
  ["M9", 47.000, 28.000],
  ["M9", 47.000, 30.000],
  ["M9", 47.000, 32.000],
  ["M9", 47.000, 34.000],
  ["M9", 47.000, 36.000],
  ["M9", 47.000, 38.000],
  ["M9", 47.000, 40.000],
  ["M9", 47.000, 42.000],
  ["M9", 47.000, 44.000],
  ["M9", 54.143, 128.000],
  ["M9", 54.143, 130.000],
  ["M9", 54.143, 132.000],
  ["M9", 54.143, 134.000],
  ["M9", 54.143, 136.000],
  ["M9", 54.143, 138.000],
  ["M9", 54.143, 140.000],
  ["M9", 54.143, 142.000],
  ["M9", 54.143, 144.000],
  ["M9", 54.143, 28.000],
  ["M9", 54.143, 30.000],
  ["M9", 54.143, 32.000],
  ["M9", 54.143, 34.000],
  ["M9", 54.143, 36.000],
  ["M9", 54.143, 38.000],
  ["M9", 54.143, 40.000],
  ["M9", 54.143, 42.000],
  ["M9", 54.143, 44.000],
  ["M9", 68.429, 178.000],
  ["M9", 68.429, 180.000],
  ["M9", 68.429, 182.000],
  ["M9", 68.429, 184.000],
  ["M9", 68.429, 186.000],
  ["M9", 68.429, 188.000],
  ["M9", 68.429, 190.000],
  ["M9", 68.429, 192.000],
  ["M9", 68.429, 194.000],
  ["M9", 68.429, 78.000],
  ["M9", 68.429, 80.000],
  ["M9", 68.429, 82.000],
  ["M9", 68.429, 84.000],
  ["M9", 68.429, 86.000],
  ["M9", 68.429, 88.000],
  ["M9", 68.429, 90.000],
  ["M9", 68.429, 92.000],
  ["M9", 68.429, 94.000],
  ["M9", 75.572, 178.000],
  ["M9", 75.572, 180.000],
  ["M9", 75.572, 182.000],
  ["M9", 75.572, 184.000],
  ["M9", 75.572, 186.000],
  ["M9", 75.572, 188.000],
  ["M9", 75.572, 190.000],
  ["M9", 75.572, 192.000],
  ["M9", 75.572, 194.000],
  ["M9", 75.572, 78.000],
  ["M9", 75.572, 80.000],
  ["M9", 75.572, 82.000],
  ["M9", 75.572, 84.000],
  ["M9", 75.572, 86.000],
  ["M9", 75.572, 88.000],
  ["M9", 75.572, 90.000],
  ["M9", 75.572, 92.000],
  ["M9", 75.572, 94.000],
  ["M9", 89.858, 128.000],
  ["M9", 89.858, 130.000],
  ["M9", 89.858, 132.000],
  ["M9", 89.858, 134.000],
  ["M9", 89.858, 136.000],
  ["M9", 89.858, 138.000],
  ["M9", 89.858, 140.000],
  ["M9", 89.858, 142.000],
  ["M9", 89.858, 144.000],
  ["M9", 89.858, 28.000],
  ["M9", 89.858, 30.000],
  ["M9", 89.858, 32.000],
  ["M9", 89.858, 34.000],
  ["M9", 89.858, 36.000],
  ["M9", 89.858, 38.000],
  ["M9", 89.858, 40.000],
  ["M9", 89.858, 42.000],
  ["M9", 89.858, 44.000],
  ["M9", 97.001, 128.000],
  ["M9", 97.001, 130.000],
  ["M9", 97.001, 132.000],
  ["M9", 97.001, 134.000],
  ["M9", 97.001, 136.000],
  ["M9", 97.001, 138.000],
  ["M9", 97.001, 140.000],
  ["M9", 97.001, 142.000],
  ["M9", 97.001, 144.000],
  ["M9", 97.001, 28.000],
  ["M9", 97.001, 30.000],
  ["M9", 97.001, 32.000],
  ["M9", 97.001, 34.000],
  ["M9", 97.001, 36.000],
  ["M9", 97.001, 38.000],
  ["M9", 97.001, 40.000],
  ["M9", 97.001, 42.000],
  ["M9", 97.001, 44.000]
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
