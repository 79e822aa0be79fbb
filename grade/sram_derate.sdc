# SRAM derate sensitivity (ps, fF)

# Derate the macros by the slowest SS to TT ratio of the kit's cells
# The macros have a typical view only. The cells' slow corner is 1.36 to 1.46 times their typical delay
# (NAND2x1, BUFx2, AO22x1 and DFFHQNx1 at RVT and LVT, mid-table), so this bounds the macros' slow corner
# if they scale as the cells do. Their setup and hold times get the same factor.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_32x46}]
set_timing_derate -late 1.46 -cell_delay $macros
set_timing_derate -late 1.46 -cell_check $macros
