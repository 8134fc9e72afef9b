# One bump site per rail, both in the south-west corner of the L.
set bump_pad_size 16.0
set bump_sites(VDD) {{8.000 8.000}}
set bump_sites(VSS) {{33.000 8.000}}
