# ============================================================================
# reset_paths.tcl : worst recovery and removal of each reset region
# ============================================================================
set ::clock_tree_built 1
set mode_as_written 1
source flow/common/open.tcl

set corner [lindex $corners 0]
read_spef $::env(RESET_SPEF)

# ----------------------------------------------------------------------------
# regions
# ----------------------------------------------------------------------------
# Each region by the reset pins of its registers, which the 1.1 top and the
# revision name alike. The merger's lanes have registers of their own only
# in the revision.
set regions {
  west0    {u_west0.*}
  west1    {u_west1.*}
  slice0   {u_slice0.*}
  slice1   {u_slice1.*}
  slice2   {u_slice2.*}
  slice3   {u_slice3.*}
  bank0    {u_bank0.*}
  bank1    {u_bank1.*}
  bank2    {u_bank2.*}
  bank3    {u_bank3.*}
  weights  {u_weights.*}
  merger   {u_merger.*}
  dump     {u_dump.*}
}

foreach {region pattern} $regions {
  set pins {}
  foreach pin [get_pins -hierarchical $pattern/RESET_B] {
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "reset paths: no reset pin in $region"
  }
  set line [format "reset: %-5s %-8s %4d pins" $corner $region [llength $pins]]
  foreach {check flag} {recovery max removal min} {
    set paths [find_timing_paths -to $pins -path_delay $flag -group_path_count 1 -path_group asynchronous]
    if {[llength $paths] == 0} {
      error "reset paths: no $check path into $region"
    }
    set path [lindex $paths 0]
    append line [format "  %s %+7.3f ns from %s" $check [get_property $path slack] \
      [get_full_name [get_property [get_property $path startpoint] instance]]]
  }
  puts $line
}

# ----------------------------------------------------------------------------
# worst setup path
# ----------------------------------------------------------------------------
set path ""
foreach candidate [find_timing_paths -path_delay max -group_path_count 1] {
  if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
    set path $candidate
  }
}
puts [format "reset: %-5s worst setup %+7.3f ns, arrival %.3f ns, %s -> %s" $corner [get_property $path slack] \
  [get_property $path arrival] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

