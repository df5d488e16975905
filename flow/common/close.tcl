# ============================================================================
# close.tcl : database, DEF and netlist at the end of a stage
# ============================================================================
write_db      $results/$stage.odb.tmp
write_def     $results/$stage.def
write_verilog $results/$stage.v
file rename -force $results/$stage.odb.tmp $results/$stage.odb
