# ============================================================================
# checks.mk : commands of the project's own checks
# ============================================================================

# four-state simulation of RTL and netlists
CHECK_SIM         = poppy sim
CHECK_SIM_TOP     = --top
CHECK_SIM_NETLIST = -nospecify

# timing and layout sessions, OpenROAD commands
CHECK_STA         = laypnr -exit -no_init -no_splash -threads 8
CHECK_SIM_TIMESCALE = --timescale 1ns/1ps
