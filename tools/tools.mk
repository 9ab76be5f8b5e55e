# SYNTHESIS
SYNTH_RUN      = gatesyn tools/synth.tcl
SYNTH_VERSION  = $(shell gatesyn --version 2>&1)

# LAYOUT
LAYOUT         = laypnr -threads $(THREADS) -exit
LAYOUT_VERSION = $(shell laypnr -version 2>&1)
OPENROAD       = openroad -threads $(THREADS) -exit
OPENROAD_VERSION = $(shell openroad -version 2>&1)

# SIMULATION
SIM            = poppy sim
SIM_VERILATE   = poppy verilate
SIM_VERSION    = $(shell poppy --version 2>&1)

# EQUIVALENCE
EQUIV_RUN      = sh tools/equiv.sh
EQUIV_VERSION  = $(shell eqcheck --version 2>&1)

# LAYOUT HOOKS
# Steps that use the router's own commands
LAYOUT_HOOKS   = tools/layout_hooks.tcl
export LAYOUT_HOOKS
