# Written by scripts/check_base.tcl -write from the final files of commit 4a4633f, built by make final THREADS=8.
# The GDS digest is taken with the dates of its BGNLIB and BGNSTR records as zeros.
275e9b638ccb9d9f2f73c718da69444a4a961bc390c27c9f60c37d0093145dac  final.v
ccba7c692df033a3a185cfc1826043883d4d66a1612fd1abffca97912ff022b0  final.def
7ec81bac273418f15a9d3feda35b007f9a35c898f3c8e3432e8c6ced82e84d84  final.gds
