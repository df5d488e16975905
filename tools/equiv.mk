# ============================================================================
# equiv.mk : eqcheck command of the routed top
# ============================================================================

# folder, top, netlist, RTL folder, liberty files (kit cells first)
EQUIV_TOP_RUN = tools/equiv_top.sh
