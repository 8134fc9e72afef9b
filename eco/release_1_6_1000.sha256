# Written by scripts/check_base.tcl -write from the final files of commit 19a975c, built by make final GRADE=1000 THREADS=8.
# The GDS digest is taken with the dates of its BGNLIB and BGNSTR records as zeros.
41391b814ec1a1846b56c6d46938dbd0e69f2a5de935a9c064f418f26a6163c7  final.v
6cb5c573efe03b7c08fd55349104d9776a91e3ffbf4b57b93b6959db0ea8fa78  final.def
d22ec21b4e60e5873db03ed2b553cbefca92a6d24e8206fc9c07732a056fff07  final.gds
