# Tools of the project's checks

# Simulate in four states, with the cells' timing left out, on one thread.
CHECK_SIMULATE = poppy sim --threads 1 -nospecify --timescale 1ns/1ps

# place and route tool on the flow's databases
CHECK_PNR_SHELL = $(PNR_EXE) -exit -no_init -threads 1
