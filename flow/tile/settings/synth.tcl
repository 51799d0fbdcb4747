# gmme_tile settings: synthesis

# Synthesis
# ABC reads its own delays about 100 ps short of OpenSTA's at SS, and a target of 850 ps
# left the multipliers and the reducer fold near 950 ps. At 600 ps it stops near 715 ps
# for the same area, with a quarter of the cells in SLVT.
set abc_delay_ps 600
