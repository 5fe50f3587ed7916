# simulator for the gate-level checks, four-state, with the cells' timing paths and checks off
GATE_SIM = poppy sim -nospecify --threads $(THREADS) -f {files} --top {top} --seed {seed}
