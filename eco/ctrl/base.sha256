# Written by scripts/check_base.tcl -write from the final files of commit a100146, built by make final THREADS=8.
# The GDS digest is taken with the dates of its BGNLIB and BGNSTR records as zeros.
37265eabc4650b6344e53c5a29f0384ea2bb48bd815ae347b7ad9f42a2e08db7  final.v
760e361c911cc2018d775e503047bc20df3dcf8f6f1deb0c4c8c71fa740b9159  final.def
1d6f4a184e1c1b3210191835151bd031d954816eba76117b0c766649db70bf97  final.gds
