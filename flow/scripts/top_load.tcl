source [file join [file dirname [info script]] load.tcl]

# The asynchronous resets carry no input delay. They are bounded by their
# set_max_delay alone, so only they may be missing one.
set bounded_inputs {core_rst_n fab_rst_n}

proc check_top_constraints {} {
  with_output_to_variable findings {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
  }
  with_output_to_variable missing { check_setup -verbose -no_input_delay }
  set unbounded {}
  foreach line [split $missing "\n"] {
    set port [string trim $line]
    if {[regexp {^[\w\[\]]+$} $port] && $port ni $::bounded_inputs} {
      lappend unbounded $port
    }
  }
  if {[string trim $findings] ne "" || [llength $unbounded] > 0} {
    puts $findings
    puts "Inputs without an input delay or a bound: $unbounded"
    error "check_setup found unconstrained or unclocked timing (see above)"
  }
}

# Every placeable cell belongs to one fence. A cell the flow has added
# (tie, repair or scan buffer) joins the fence it stands in, or else the
# fence of the first grouped cell on its nets.
proc join_fences {} {
  set boxes {}
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$inst getRegion] ne "NULL" || [$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
      continue
    }
    set home NULL
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
      foreach box $boxes {
        lassign $box region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          set home $region
          break
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {$home ne "NULL"} {
        break
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set region [[$other getInst] getRegion]
        if {$region ne "NULL"} {
          set home $region
          break
        }
      }
    }
    if {$home eq "NULL"} {
      error "[$inst getName] is in no fence and touches no fenced cell"
    }
    $home addInst $inst
    incr joined
  }
  puts "Fences: $joined added cells joined a fence"
}
