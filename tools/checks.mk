# commands of the project's own check scripts, which scripts/checks.mk passes to them

CHECK_THREADS ?= 2

# the kit's cell models are simulated without their delays and timing checks
CHECK_SIM := poppy sim --threads 1 --build-threads $(CHECK_THREADS) -nospecify
CHECK_SIM_TOP := --top

# timing reports run in the place-and-route tool, which takes OpenROAD's commands
CHECK_TIMER := laypnr -exit -no_init -threads $(CHECK_THREADS)

# a timer hook that times each input of a gate on its own, as the Liberty tables do
CHECK_TIMER_TABLES_HOOK := tools/timer_tables.tcl
