# Trial of a metal-only fix on release 2.1: spare_47_nand2, 0.22 um away, takes over the NAND2 _11562_ of
# u_lms in group 1. The gate stays placed with its output open. No cell is placed.
disconnect spare_47_nand2 A
connect spare_47_nand2 A _3484_
disconnect spare_47_nand2 B
connect spare_47_nand2 B net5866
disconnect g_group[1].u_lms/_11562_ Y
connect spare_47_nand2 Y g_group[1].u_lms/_05755_
