# Written by scripts/check_base.tcl -write from the final files of commit ff25c84, built by make final GRADE=1000 THREADS=8.
# The GDS digest is taken with the dates of its BGNLIB and BGNSTR records as zeros.
eed28e9d911a0cba86dbac78855bf51ac0aa2e651866d4f1bb7490ebe5c5bc92  final.v
09789efcab69d6e06a9d51bfa3e51d09568038f0ff98f67a615bdbf5cde39c55  final.def
5ef85e7dfd6bd4106d1463e1ee12f8af393d4c9a4a6acb0aeb64cb004574730f  final.gds
