# four-state simulator for the testbench runs
SIM4_RUN = poppy sim --threads 4
