# Simulator runs of the project's own checks

# Four-state run of a bench from unknown, with no cell delays or timing checks
# Arguments: bench module, sources, plusargs, log, time-out in seconds.
# The run exits non-zero on an $error in the bench, and with 124 when the time-out cuts it off.
simulate = timeout $(5) $(SIM) sim $(2) --top $(1) --timescale 1ns/1ps -nospecify \
	--threads $(THREADS) --build-threads $(THREADS) $(3) > $(4) 2>&1

# Two-state bench build whose runs start every register at a random value
# Arguments: bench module, file list, build folder, log.
# The kit's cell models need FUNCTIONAL and an empty UNIT_DELAY.
verilate_bench = $(SIM) verilate --binary --timing --timescale 1ns/1ps --top-module $(1) -f $(2) -Itb \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --Mdir $(3) -o bench > $(4) 2>&1 \
	|| { tail -n 20 $(4); false; }

# Plusargs of that build's run from random state N, written {state}
RANDOM_STATE_ARGS := +verilator+rand+reset+2 +verilator+seed+{state}
