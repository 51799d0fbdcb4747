# gmme_top settings: synthesis

# Synthesis
set abc_delay_ps 850
