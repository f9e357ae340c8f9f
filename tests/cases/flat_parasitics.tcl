# ==============================================================================
# flat_parasitics.tcl    Flat timing with each unannotated driver classified
# ==============================================================================

# flat_sta.tcl reads the top's SPEF ahead of the lanes'. That order matters:
# a lane's port net then joins the top net's network, whereas a top SPEF read
# last replaces the lanes' parts of every boundary net.
source [file join [file dirname [info script]] flat_sta.tcl]

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

proc report_worst {tag args} {
  foreach {side check} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack] 0]
    if {$worst ne ""} {
      set start [get_full_name [get_property $worst startpoint]]
      set end [get_full_name [get_property $worst endpoint]]
      puts "flat: $tag $check [get_property $worst slack] $start $end"
    }
  }
}

report_worst worst

# The SDC counts port budgets from the mean clock arrival over every
# register, which the lanes' registers dominate in a flat session, so port
# paths read differently from the top's own sign-off. Register-to-register
# paths do not depend on it.
set registers [all_registers]
report_worst internal -from $registers -to $registers

if {$top_spef eq "" && $lane_spef eq ""} {
  puts "flat: annotation skipped"
  exit
}

# ------------------------------------------------------------------------------
# Drivers without parasitics
# ------------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# Drivers are indented by one space; a partly annotated driver is followed
# by its pins without parasitics, indented by two.
set section ""
set listed {unannotated {} partial {}}
set pins_missing {}
foreach line [split $report \n] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    dict incr pins_missing $driver
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    dict lappend listed $section $driver
  } else {
    error "flat_parasitics.tcl: unparsed annotation line: $line"
  }
}

# A driver whose pin has no net (a tree's dummy load, an SRAM's unused
# output) loads nothing, so it needs no parasitics. Any other is a miss.
# Loads beyond a hierarchical pin are counted by report_net, which is slow,
# so only where the driver's own segment has no leaf load.
proc load_count {net} {
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]
  if {$loads} {
    return $loads
  }
  sta::redirect_string_begin
  report_net [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Number of loads: (\d+)} $text -> loads]} {
    error "flat_parasitics.tcl: no load count for [get_full_name $net]"
  }
  return $loads
}

foreach name [dict get $listed unannotated] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    # sta gives NULL for a pin without a net
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    error "flat_parasitics.tcl: driver $name not found"
  }
  if {$net in {"" NULL}} {
    puts "flat: driver unconnected $name 0"
  } else {
    set loads [load_count $net]
    puts "flat: driver [expr {$loads ? "loaded" : "unloaded"}] $name $loads"
  }
}
foreach name [dict get $listed partial] {
  puts "flat: driver partial $name [expr {[dict exists $pins_missing $name] ? [dict get $pins_missing $name] : 0}]"
}
puts "flat: annotation end"
