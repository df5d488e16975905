# ============================================================================
# spares.tcl : spare and revision cells fixed after legalization
# ============================================================================
source flow/common/open.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# spare cells
# ----------------------------------------------------------------------------
# At 10 ns the clock stage's repair and legalization moved spares by up to
# 113 um, past the 20 um that the spare check allows. Every cell of the
# placement's spare record stays where detailed placement left it, with the
# tie cells' padding already kept.
set record [open $results/spares.txt]
set fixed 0
foreach line [split [read $record] "\n"] {
  if {[string match "#*" $line] || [llength $line] < 3} {
    continue
  }
  set inst [$block findInst [string map {\\ ""} [lindex $line 1]]]
  if {$inst eq "NULL"} {
    error "spare [lindex $line 1] of the record is not in the design"
  }
  $inst setPlacementStatus FIRM
  incr fixed
}
close $record
puts "spares: $fixed spare and revision cells fixed in place"

source flow/common/close.tcl
