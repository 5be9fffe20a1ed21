# Simulator runs of the project's own checks

# Four-state run of a bench from unknown, with no cell delays or timing checks
# Arguments: bench module, sources, plusargs, log, time-out in seconds.
# The run exits non-zero on an $error in the bench, and with 124 when the time-out cuts it off.
simulate = timeout $(5) $(SIM) sim $(2) --top $(1) --timescale 1ns/1ps -nospecify \
	--threads $(THREADS) --build-threads $(THREADS) $(3) > $(4) 2>&1
