# ============================================================================
# tools.mk : commands of synthesis, layout, simulation and equivalence
# ============================================================================

# synthesis
SYNTH           = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --threads 8

# layout
PNR             = laypnr -exit -no_init -no_splash -threads 8

# simulation
SIM             = poppy sim

# equivalence
EQUIV           = eqcheck --config
EQUIV_JOB       = tools/eqcheck_job.sh

# messages in a layout log that mark a constraint that matched nothing
PNR_UNMATCHED   = STA-0(337|338|339|340|341|342|343|344|345|346|347|348|349|350|351|352|353|354|355|356|357|358|359|360|361|362|363|364|365|366|367|368|369|370|371|372|373|374|375|376)
