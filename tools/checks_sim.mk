# four-state netlist simulation from all-X, cell timing off
FOUR_STATE_SIM = poppy sim -nospecify --threads 4 --top
