# ==============================================================================
# pre_cts.tcl    Clock layers, pin buffer, gates, banks aside, trunk
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ------------------------------------------------------------------------------
# Clock wiring on the upper layers
# ------------------------------------------------------------------------------

# The tree is built and timed with the resistance of the layers that the
# router will give it, not the platform's mean clock wire.
set clock_layers [split $::env(LANE_CLOCK_LAYERS) -]
set_routing_layers -clock $::env(LANE_CLOCK_LAYERS)
set_wire_rc -clock -layers $clock_layers

# ------------------------------------------------------------------------------
# Buffer at the clock pin
# ------------------------------------------------------------------------------

# The pin sits at the south edge, about 1 mm from the root of the tree, so a
# buffer next to it drives that wire rather than the top's leaf. It is made
# in odb, since the tree builder leaves alone a net whose driver the resizer
# inserted.
set clk_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_y [[$block getCoreArea] yMin]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LANE_CLOCK_CELL)] clk_pin_buffer]
$pin_buffer setLocation $pin_x $core_y
$pin_buffer setPlacementStatus PLACED
set pin_net [odb::dbNet_create $block clk_pin]
$pin_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $pin_net
}
[$pin_buffer findITerm A] connect $clk_net
[$pin_buffer findITerm X] connect $pin_net

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------

# Placement leaves each gate next to the logic of its enable, up to 700 um
# from the registers it clocks, and the gate's weak output then drives that
# wire. Each gate moves to the middle of its registers; detailed placement
# after the tree makes it legal.
foreach inst [$block getInsts] {
  if {![string match "*slgcp*" [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} continue
  set from [$inst getLocation]
  $inst setLocation [expr {round($sx / $count)}] [expr {round($sy / $count)}]
  puts [format "pre_cts: %s from (%.0f, %.0f) to (%.0f, %.0f) um, %d registers" [$inst getName] \
    [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] \
    [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}] $count]
}

# ------------------------------------------------------------------------------
# Bank clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder gives the banks a macro tree of their own and balances it
# against the registers with chains of buffers. The banks' clock pins leave
# the clock net here, and post_cts.tcl hangs them on the register tree.
set ::lane_bank_clock_pins {}
foreach iterm [$pin_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::lane_bank_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::lane_bank_clock_pins] bank clock pins set aside, clock on $::env(LANE_CLOCK_LAYERS)"

# ------------------------------------------------------------------------------
# Trunk and band taps
# ------------------------------------------------------------------------------

source $::env(LANE_FLOW)/clock_tree.tcl

# lockup latches where the branches split a chain
source $::env(FLOW_COMMON)/scan_lockups.tcl
global_connect
