# Four-state simulation of the own checks
SIM_FOUR_STATE = $(SIM_TOOL) sim --threads 2 --build-threads 2
