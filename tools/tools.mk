# ============================================================================
# tools.mk : commands of synthesis, layout, simulation and equivalence
# ============================================================================

# synthesis
SYNTH           = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --threads 8

# layout, with the commands that a layout script may need beyond OpenROAD's
PNR             = laypnr -exit -no_init -no_splash -threads 8
PNR_HOOKS       = tools/hooks.tcl
export PNR_HOOKS

# simulation
SIM             = poppy sim

# equivalence: folder, top, netlist, synthesis hints, liberty, RTL folder
EQUIV_RUN       = tools/equiv.sh

# messages of a layout log on a constraint that matched nothing: an object
# not found, or an exception left without paths
PNR_UNMATCHED   = STA-0(349|350|351|352|353|354|355|356|357|358|359|360|361|362|363|364|365|366|471|472|473)
