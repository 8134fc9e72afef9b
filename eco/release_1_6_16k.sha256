# Written by scripts/check_base.tcl -write from the final files of commit b0f88d4, built by make final PART=16k THREADS=8.
# The GDS digest is taken with the dates of its BGNLIB and BGNSTR records as zeros.
72b33884f721b7d6907d793ebf571bf8acbfd8d7fb9dcf5590bbe81c9291ca3e  final.v
24bf254ab97b3630f19b861b6320e71b59e6769a4585e6bfb2eec21510662ccf  final.def
6f20e3b9bfeb954fddabadfb778ce5c120ef249573865a60b8005cafc04a455e  final.gds
