# ==============================================================================
# clock_stage.tcl    A clock cell that takes over some loads
# ==============================================================================

# A cell of master at location (database units), driven from net input, whose
# new clock net (NAME_net) takes over the given load pins. Used by the levels'
# clock balancing and trunk steps.
proc clock_stage { master name location input loads } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $inst
}
