# Written by scripts/check_base.tcl -write from the final files of commit bd9dc2f, built by make final GRADE=1000 THREADS=8.
# The GDS digest is taken with the dates of its BGNLIB and BGNSTR records as zeros.
dfb0073b5a4f1f0ed73188fcb8038ca9c977960a00fd9dee1f45def9666be5ef  final.v
d69a02473ea8748da63f2a1b6a60133d93d7f6f598f6ae073ccc9ad1192ab496  final.def
3a6d662b65631b30699e8dc1a26190ceb9f80062dbfc83bd9f59ff4ca7215dc5  final.gds
