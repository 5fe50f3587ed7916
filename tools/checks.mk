# simulator for the gate-level checks, four-state, with the cells' timing paths and checks off
GATE_SIM = poppy sim -nospecify --threads $(THREADS) -f {files} --top {top} --seed {seed}

# the same on one thread, for checks that run many simulations side by side from the design compiled into {cache}
GATE_SIM_SHARED = poppy sim -nospecify --threads 1 --cache {cache} -f {files} --top {top} --seed {seed}

# the same for RTL benches, on one thread a run so that several seeds run side by side, with the macros' functional
# models
RTL_SIM = poppy sim -nospecify +define+FUNCTIONAL --threads 1 -f {files} --top {top} --seed {seed}
