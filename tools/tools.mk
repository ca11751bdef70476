SYNTH := gatesyn
PNR := laypnr
SIM := poppy
LEC := eqcheck

SYNTH_EFFORT ?= medium

# synthesis
# $(1) is the level's build folder, and the Makefile passes the SYNTH_ variables
synthesize = $(SYNTH) tools/synth.tcl > $(1)/logs/synth.log 2>&1

# layout
# $(1) is the stage script, $(2) the log
place_and_route = $(PNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1

export FLOW_HOOKS := $(CURDIR)/tools/hooks

# equivalence of the final netlist with the RTL
# $(1) is the level, and the Makefile passes the LEC_ variables
equivalence = tools/lec.sh $(1) $(BUILD) $(THREADS)
