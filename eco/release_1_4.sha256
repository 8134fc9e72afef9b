# Written by scripts/check_base.tcl -write from the final files of commit ff90026, built by make final THREADS=8.
# The GDS digest is taken with the dates of its BGNLIB and BGNSTR records as zeros.
8c42294a3de171cb2072802031c93b3f036b5d230cb4a2aa0ca67c9239c64477  final.v
168d68c1d64bb2744cea4ab1dde9f12a312c1043079bd480dbc18971e905800a  final.def
38cf4567b8b7428353fdc185d6915ebfc5720590be44154644a5f6f577d4259d  final.gds
