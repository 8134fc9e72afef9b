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
  ["M9", 104.859, 14.000],
  ["M9", 104.859, 16.000],
  ["M9", 104.859, 18.000],
  ["M9", 104.859, 20.000],
  ["M9", 104.859, 22.000],
  ["M9", 104.859, 24.000],
  ["M9", 104.859, 26.000],
  ["M9", 104.859, 28.000],
  ["M9", 104.859, 30.000],
  ["M9", 112.002, 14.000],
  ["M9", 112.002, 16.000],
  ["M9", 112.002, 18.000],
  ["M9", 112.002, 20.000],
  ["M9", 112.002, 22.000],
  ["M9", 112.002, 24.000],
  ["M9", 112.002, 26.000],
  ["M9", 112.002, 28.000],
  ["M9", 112.002, 30.000],
  ["M9", 119.145, 14.000],
  ["M9", 119.145, 16.000],
  ["M9", 119.145, 18.000],
  ["M9", 119.145, 20.000],
  ["M9", 119.145, 22.000],
  ["M9", 119.145, 24.000],
  ["M9", 119.145, 26.000],
  ["M9", 119.145, 28.000],
  ["M9", 119.145, 30.000],
  ["M9", 12.000, 114.000],
  ["M9", 12.000, 116.000],
  ["M9", 12.000, 118.000],
  ["M9", 12.000, 120.000],
  ["M9", 12.000, 122.000],
  ["M9", 12.000, 124.000],
  ["M9", 12.000, 126.000],
  ["M9", 12.000, 128.000],
  ["M9", 12.000, 130.000],
  ["M9", 12.000, 14.000],
  ["M9", 12.000, 16.000],
  ["M9", 12.000, 18.000],
  ["M9", 12.000, 20.000],
  ["M9", 12.000, 22.000],
  ["M9", 12.000, 24.000],
  ["M9", 12.000, 26.000],
  ["M9", 12.000, 28.000],
  ["M9", 12.000, 30.000],
  ["M9", 133.431, 64.000],
  ["M9", 133.431, 66.000],
  ["M9", 133.431, 68.000],
  ["M9", 133.431, 70.000],
  ["M9", 133.431, 72.000],
  ["M9", 133.431, 74.000],
  ["M9", 133.431, 76.000],
  ["M9", 133.431, 78.000],
  ["M9", 133.431, 80.000],
  ["M9", 140.574, 64.000],
  ["M9", 140.574, 66.000],
  ["M9", 140.574, 68.000],
  ["M9", 140.574, 70.000],
  ["M9", 140.574, 72.000],
  ["M9", 140.574, 74.000],
  ["M9", 140.574, 76.000],
  ["M9", 140.574, 78.000],
  ["M9", 140.574, 80.000],
  ["M9", 154.860, 14.000],
  ["M9", 154.860, 16.000],
  ["M9", 154.860, 18.000],
  ["M9", 154.860, 20.000],
  ["M9", 154.860, 22.000],
  ["M9", 154.860, 24.000],
  ["M9", 154.860, 26.000],
  ["M9", 154.860, 28.000],
  ["M9", 154.860, 30.000],
  ["M9", 162.003, 14.000],
  ["M9", 162.003, 16.000],
  ["M9", 162.003, 18.000],
  ["M9", 162.003, 20.000],
  ["M9", 162.003, 22.000],
  ["M9", 162.003, 24.000],
  ["M9", 162.003, 26.000],
  ["M9", 162.003, 28.000],
  ["M9", 162.003, 30.000],
  ["M9", 169.146, 14.000],
  ["M9", 169.146, 16.000],
  ["M9", 169.146, 18.000],
  ["M9", 169.146, 20.000],
  ["M9", 169.146, 22.000],
  ["M9", 169.146, 24.000],
  ["M9", 169.146, 26.000],
  ["M9", 169.146, 28.000],
  ["M9", 169.146, 30.000],
  ["M9", 19.143, 114.000],
  ["M9", 19.143, 116.000],
  ["M9", 19.143, 118.000],
  ["M9", 19.143, 120.000],
  ["M9", 19.143, 122.000],
  ["M9", 19.143, 124.000],
  ["M9", 19.143, 126.000],
  ["M9", 19.143, 128.000],
  ["M9", 19.143, 130.000],
  ["M9", 19.143, 14.000],
  ["M9", 19.143, 16.000],
  ["M9", 19.143, 18.000],
  ["M9", 19.143, 20.000],
  ["M9", 19.143, 22.000],
  ["M9", 19.143, 24.000],
  ["M9", 19.143, 26.000],
  ["M9", 19.143, 28.000],
  ["M9", 19.143, 30.000],
  ["M9", 33.429, 164.000],
  ["M9", 33.429, 166.000],
  ["M9", 33.429, 168.000],
  ["M9", 33.429, 170.000],
  ["M9", 33.429, 172.000],
  ["M9", 33.429, 174.000],
  ["M9", 33.429, 176.000],
  ["M9", 33.429, 178.000],
  ["M9", 33.429, 180.000],
  ["M9", 33.429, 64.000],
  ["M9", 33.429, 66.000],
  ["M9", 33.429, 68.000],
  ["M9", 33.429, 70.000],
  ["M9", 33.429, 72.000],
  ["M9", 33.429, 74.000],
  ["M9", 33.429, 76.000],
  ["M9", 33.429, 78.000],
  ["M9", 33.429, 80.000],
  ["M9", 4.857, 114.000],
  ["M9", 4.857, 116.000],
  ["M9", 4.857, 118.000],
  ["M9", 4.857, 120.000],
  ["M9", 4.857, 122.000],
  ["M9", 4.857, 124.000],
  ["M9", 4.857, 126.000],
  ["M9", 4.857, 128.000],
  ["M9", 4.857, 130.000],
  ["M9", 4.857, 14.000],
  ["M9", 4.857, 16.000],
  ["M9", 4.857, 18.000],
  ["M9", 4.857, 20.000],
  ["M9", 4.857, 22.000],
  ["M9", 4.857, 24.000],
  ["M9", 4.857, 26.000],
  ["M9", 4.857, 28.000],
  ["M9", 4.857, 30.000],
  ["M9", 40.572, 164.000],
  ["M9", 40.572, 166.000],
  ["M9", 40.572, 168.000],
  ["M9", 40.572, 170.000],
  ["M9", 40.572, 172.000],
  ["M9", 40.572, 174.000],
  ["M9", 40.572, 176.000],
  ["M9", 40.572, 178.000],
  ["M9", 40.572, 180.000],
  ["M9", 40.572, 64.000],
  ["M9", 40.572, 66.000],
  ["M9", 40.572, 68.000],
  ["M9", 40.572, 70.000],
  ["M9", 40.572, 72.000],
  ["M9", 40.572, 74.000],
  ["M9", 40.572, 76.000],
  ["M9", 40.572, 78.000],
  ["M9", 40.572, 80.000],
  ["M9", 54.858, 114.000],
  ["M9", 54.858, 116.000],
  ["M9", 54.858, 118.000],
  ["M9", 54.858, 120.000],
  ["M9", 54.858, 122.000],
  ["M9", 54.858, 124.000],
  ["M9", 54.858, 126.000],
  ["M9", 54.858, 128.000],
  ["M9", 54.858, 130.000],
  ["M9", 54.858, 14.000],
  ["M9", 54.858, 16.000],
  ["M9", 54.858, 18.000],
  ["M9", 54.858, 20.000],
  ["M9", 54.858, 22.000],
  ["M9", 54.858, 24.000],
  ["M9", 54.858, 26.000],
  ["M9", 54.858, 28.000],
  ["M9", 54.858, 30.000],
  ["M9", 62.001, 114.000],
  ["M9", 62.001, 116.000],
  ["M9", 62.001, 118.000],
  ["M9", 62.001, 120.000],
  ["M9", 62.001, 122.000],
  ["M9", 62.001, 124.000],
  ["M9", 62.001, 126.000],
  ["M9", 62.001, 128.000],
  ["M9", 62.001, 130.000],
  ["M9", 62.001, 14.000],
  ["M9", 62.001, 16.000],
  ["M9", 62.001, 18.000],
  ["M9", 62.001, 20.000],
  ["M9", 62.001, 22.000],
  ["M9", 62.001, 24.000],
  ["M9", 62.001, 26.000],
  ["M9", 62.001, 28.000],
  ["M9", 62.001, 30.000],
  ["M9", 69.144, 114.000],
  ["M9", 69.144, 116.000],
  ["M9", 69.144, 118.000],
  ["M9", 69.144, 120.000],
  ["M9", 69.144, 122.000],
  ["M9", 69.144, 124.000],
  ["M9", 69.144, 126.000],
  ["M9", 69.144, 128.000],
  ["M9", 69.144, 130.000],
  ["M9", 69.144, 14.000],
  ["M9", 69.144, 16.000],
  ["M9", 69.144, 18.000],
  ["M9", 69.144, 20.000],
  ["M9", 69.144, 22.000],
  ["M9", 69.144, 24.000],
  ["M9", 69.144, 26.000],
  ["M9", 69.144, 28.000],
  ["M9", 69.144, 30.000],
  ["M9", 83.430, 164.000],
  ["M9", 83.430, 166.000],
  ["M9", 83.430, 168.000],
  ["M9", 83.430, 170.000],
  ["M9", 83.430, 172.000],
  ["M9", 83.430, 174.000],
  ["M9", 83.430, 176.000],
  ["M9", 83.430, 178.000],
  ["M9", 83.430, 180.000],
  ["M9", 83.430, 64.000],
  ["M9", 83.430, 66.000],
  ["M9", 83.430, 68.000],
  ["M9", 83.430, 70.000],
  ["M9", 83.430, 72.000],
  ["M9", 83.430, 74.000],
  ["M9", 83.430, 76.000],
  ["M9", 83.430, 78.000],
  ["M9", 83.430, 80.000],
  ["M9", 90.573, 164.000],
  ["M9", 90.573, 166.000],
  ["M9", 90.573, 168.000],
  ["M9", 90.573, 170.000],
  ["M9", 90.573, 172.000],
  ["M9", 90.573, 174.000],
  ["M9", 90.573, 176.000],
  ["M9", 90.573, 178.000],
  ["M9", 90.573, 180.000],
  ["M9", 90.573, 64.000],
  ["M9", 90.573, 66.000],
  ["M9", 90.573, 68.000],
  ["M9", 90.573, 70.000],
  ["M9", 90.573, 72.000],
  ["M9", 90.573, 74.000],
  ["M9", 90.573, 76.000],
  ["M9", 90.573, 78.000],
  ["M9", 90.573, 80.000]
]
sources.VSS = [
  ["M9", 108.430, 64.000],
  ["M9", 108.430, 66.000],
  ["M9", 108.430, 68.000],
  ["M9", 108.430, 70.000],
  ["M9", 108.430, 72.000],
  ["M9", 108.430, 74.000],
  ["M9", 108.430, 76.000],
  ["M9", 108.430, 78.000],
  ["M9", 108.430, 80.000],
  ["M9", 115.573, 64.000],
  ["M9", 115.573, 66.000],
  ["M9", 115.573, 68.000],
  ["M9", 115.573, 70.000],
  ["M9", 115.573, 72.000],
  ["M9", 115.573, 74.000],
  ["M9", 115.573, 76.000],
  ["M9", 115.573, 78.000],
  ["M9", 115.573, 80.000],
  ["M9", 129.859, 14.000],
  ["M9", 129.859, 16.000],
  ["M9", 129.859, 18.000],
  ["M9", 129.859, 20.000],
  ["M9", 129.859, 22.000],
  ["M9", 129.859, 24.000],
  ["M9", 129.859, 26.000],
  ["M9", 129.859, 28.000],
  ["M9", 129.859, 30.000],
  ["M9", 137.002, 14.000],
  ["M9", 137.002, 16.000],
  ["M9", 137.002, 18.000],
  ["M9", 137.002, 20.000],
  ["M9", 137.002, 22.000],
  ["M9", 137.002, 24.000],
  ["M9", 137.002, 26.000],
  ["M9", 137.002, 28.000],
  ["M9", 137.002, 30.000],
  ["M9", 144.145, 14.000],
  ["M9", 144.145, 16.000],
  ["M9", 144.145, 18.000],
  ["M9", 144.145, 20.000],
  ["M9", 144.145, 22.000],
  ["M9", 144.145, 24.000],
  ["M9", 144.145, 26.000],
  ["M9", 144.145, 28.000],
  ["M9", 144.145, 30.000],
  ["M9", 15.571, 164.000],
  ["M9", 15.571, 166.000],
  ["M9", 15.571, 168.000],
  ["M9", 15.571, 170.000],
  ["M9", 15.571, 172.000],
  ["M9", 15.571, 174.000],
  ["M9", 15.571, 176.000],
  ["M9", 15.571, 178.000],
  ["M9", 15.571, 180.000],
  ["M9", 15.571, 64.000],
  ["M9", 15.571, 66.000],
  ["M9", 15.571, 68.000],
  ["M9", 15.571, 70.000],
  ["M9", 15.571, 72.000],
  ["M9", 15.571, 74.000],
  ["M9", 15.571, 76.000],
  ["M9", 15.571, 78.000],
  ["M9", 15.571, 80.000],
  ["M9", 158.431, 64.000],
  ["M9", 158.431, 66.000],
  ["M9", 158.431, 68.000],
  ["M9", 158.431, 70.000],
  ["M9", 158.431, 72.000],
  ["M9", 158.431, 74.000],
  ["M9", 158.431, 76.000],
  ["M9", 158.431, 78.000],
  ["M9", 158.431, 80.000],
  ["M9", 165.574, 64.000],
  ["M9", 165.574, 66.000],
  ["M9", 165.574, 68.000],
  ["M9", 165.574, 70.000],
  ["M9", 165.574, 72.000],
  ["M9", 165.574, 74.000],
  ["M9", 165.574, 76.000],
  ["M9", 165.574, 78.000],
  ["M9", 165.574, 80.000],
  ["M9", 29.857, 114.000],
  ["M9", 29.857, 116.000],
  ["M9", 29.857, 118.000],
  ["M9", 29.857, 120.000],
  ["M9", 29.857, 122.000],
  ["M9", 29.857, 124.000],
  ["M9", 29.857, 126.000],
  ["M9", 29.857, 128.000],
  ["M9", 29.857, 130.000],
  ["M9", 29.857, 14.000],
  ["M9", 29.857, 16.000],
  ["M9", 29.857, 18.000],
  ["M9", 29.857, 20.000],
  ["M9", 29.857, 22.000],
  ["M9", 29.857, 24.000],
  ["M9", 29.857, 26.000],
  ["M9", 29.857, 28.000],
  ["M9", 29.857, 30.000],
  ["M9", 37.000, 114.000],
  ["M9", 37.000, 116.000],
  ["M9", 37.000, 118.000],
  ["M9", 37.000, 120.000],
  ["M9", 37.000, 122.000],
  ["M9", 37.000, 124.000],
  ["M9", 37.000, 126.000],
  ["M9", 37.000, 128.000],
  ["M9", 37.000, 130.000],
  ["M9", 37.000, 14.000],
  ["M9", 37.000, 16.000],
  ["M9", 37.000, 18.000],
  ["M9", 37.000, 20.000],
  ["M9", 37.000, 22.000],
  ["M9", 37.000, 24.000],
  ["M9", 37.000, 26.000],
  ["M9", 37.000, 28.000],
  ["M9", 37.000, 30.000],
  ["M9", 44.143, 114.000],
  ["M9", 44.143, 116.000],
  ["M9", 44.143, 118.000],
  ["M9", 44.143, 120.000],
  ["M9", 44.143, 122.000],
  ["M9", 44.143, 124.000],
  ["M9", 44.143, 126.000],
  ["M9", 44.143, 128.000],
  ["M9", 44.143, 130.000],
  ["M9", 44.143, 14.000],
  ["M9", 44.143, 16.000],
  ["M9", 44.143, 18.000],
  ["M9", 44.143, 20.000],
  ["M9", 44.143, 22.000],
  ["M9", 44.143, 24.000],
  ["M9", 44.143, 26.000],
  ["M9", 44.143, 28.000],
  ["M9", 44.143, 30.000],
  ["M9", 58.429, 164.000],
  ["M9", 58.429, 166.000],
  ["M9", 58.429, 168.000],
  ["M9", 58.429, 170.000],
  ["M9", 58.429, 172.000],
  ["M9", 58.429, 174.000],
  ["M9", 58.429, 176.000],
  ["M9", 58.429, 178.000],
  ["M9", 58.429, 180.000],
  ["M9", 58.429, 64.000],
  ["M9", 58.429, 66.000],
  ["M9", 58.429, 68.000],
  ["M9", 58.429, 70.000],
  ["M9", 58.429, 72.000],
  ["M9", 58.429, 74.000],
  ["M9", 58.429, 76.000],
  ["M9", 58.429, 78.000],
  ["M9", 58.429, 80.000],
  ["M9", 65.572, 164.000],
  ["M9", 65.572, 166.000],
  ["M9", 65.572, 168.000],
  ["M9", 65.572, 170.000],
  ["M9", 65.572, 172.000],
  ["M9", 65.572, 174.000],
  ["M9", 65.572, 176.000],
  ["M9", 65.572, 178.000],
  ["M9", 65.572, 180.000],
  ["M9", 65.572, 64.000],
  ["M9", 65.572, 66.000],
  ["M9", 65.572, 68.000],
  ["M9", 65.572, 70.000],
  ["M9", 65.572, 72.000],
  ["M9", 65.572, 74.000],
  ["M9", 65.572, 76.000],
  ["M9", 65.572, 78.000],
  ["M9", 65.572, 80.000],
  ["M9", 79.858, 114.000],
  ["M9", 79.858, 116.000],
  ["M9", 79.858, 118.000],
  ["M9", 79.858, 120.000],
  ["M9", 79.858, 122.000],
  ["M9", 79.858, 124.000],
  ["M9", 79.858, 126.000],
  ["M9", 79.858, 128.000],
  ["M9", 79.858, 130.000],
  ["M9", 79.858, 14.000],
  ["M9", 79.858, 16.000],
  ["M9", 79.858, 18.000],
  ["M9", 79.858, 20.000],
  ["M9", 79.858, 22.000],
  ["M9", 79.858, 24.000],
  ["M9", 79.858, 26.000],
  ["M9", 79.858, 28.000],
  ["M9", 79.858, 30.000],
  ["M9", 8.428, 164.000],
  ["M9", 8.428, 166.000],
  ["M9", 8.428, 168.000],
  ["M9", 8.428, 170.000],
  ["M9", 8.428, 172.000],
  ["M9", 8.428, 174.000],
  ["M9", 8.428, 176.000],
  ["M9", 8.428, 178.000],
  ["M9", 8.428, 180.000],
  ["M9", 8.428, 64.000],
  ["M9", 8.428, 66.000],
  ["M9", 8.428, 68.000],
  ["M9", 8.428, 70.000],
  ["M9", 8.428, 72.000],
  ["M9", 8.428, 74.000],
  ["M9", 8.428, 76.000],
  ["M9", 8.428, 78.000],
  ["M9", 8.428, 80.000],
  ["M9", 87.001, 114.000],
  ["M9", 87.001, 116.000],
  ["M9", 87.001, 118.000],
  ["M9", 87.001, 120.000],
  ["M9", 87.001, 122.000],
  ["M9", 87.001, 124.000],
  ["M9", 87.001, 126.000],
  ["M9", 87.001, 128.000],
  ["M9", 87.001, 130.000],
  ["M9", 87.001, 14.000],
  ["M9", 87.001, 16.000],
  ["M9", 87.001, 18.000],
  ["M9", 87.001, 20.000],
  ["M9", 87.001, 22.000],
  ["M9", 87.001, 24.000],
  ["M9", 87.001, 26.000],
  ["M9", 87.001, 28.000],
  ["M9", 87.001, 30.000],
  ["M9", 94.144, 114.000],
  ["M9", 94.144, 116.000],
  ["M9", 94.144, 118.000],
  ["M9", 94.144, 120.000],
  ["M9", 94.144, 122.000],
  ["M9", 94.144, 124.000],
  ["M9", 94.144, 126.000],
  ["M9", 94.144, 128.000],
  ["M9", 94.144, 130.000],
  ["M9", 94.144, 14.000],
  ["M9", 94.144, 16.000],
  ["M9", 94.144, 18.000],
  ["M9", 94.144, 20.000],
  ["M9", 94.144, 22.000],
  ["M9", 94.144, 24.000],
  ["M9", 94.144, 26.000],
  ["M9", 94.144, 28.000],
  ["M9", 94.144, 30.000]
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
