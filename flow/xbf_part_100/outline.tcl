# ============================================================================
# outline.tcl : partition outline of 238 rows for closure
# ============================================================================
source flow/xbf_part_100/settings.tcl

# The outline rule with the speed grade's own growth, should its cells pass
# 50% of the 2.0 outline in closure.
set core_rows        238
