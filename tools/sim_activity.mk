# GATE-LEVEL RUNS FOR POWER
# The cell models run without their specify blocks, so the netlist starts
# from X and settles through its resets. FUNCTIONAL selects the behavioural
# core of the SRAM models.
SIM_ACTIVITY_THREADS ?= 4
SIM_GATE_OPTIONS      = -DFUNCTIONAL -nospecify --threads $(SIM_ACTIVITY_THREADS)

# The simulator's own activity file carries net toggles of one scope only,
# which the power tool can't attach to the pins of a flat netlist. The full
# dump names every cell pin, and the power script cuts the window from it.
# $(1) top, $(2) file list, $(3) test name, $(4) dump file
sim_activity = $(SIM) --top $(1) $(SIM_GATE_OPTIONS) -f $(2) +test=$(3) -vcd $(4)
