# Chains are stitched from the global placement, one clock domain at a time,
# with the domain's scan_in bits taken in order. A domain's flops are cut into
# vertical bands, one per chain, and each chain runs down the west half of its
# band and back up the east half, so both ends stay near the north pins.
set scan_bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend scan_bits $bit
  }
}
set chain_ports [dict create core_clk [lsort -integer $scan_bits]]
if {[info exists ::env(SCAN_DOMAINS)]} {
  set chain_ports $::env(SCAN_DOMAINS)
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops snake through bins of 4 um in y, alternating their direction in x.
proc snake {flops downward} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set bin [expr {$y / 4000}]
    lappend keyed [list $bin [expr {$bin % 2 == 0 ? $x : -$x}] $inst]
  }
  set order [lsort -integer -index 1 $keyed]
  set order [lsort -integer -index 0 {*}[expr {$downward ? "-decreasing" : ""}] $order]
  return [lmap item $order {lindex $item 2}]
}

proc is_synchroniser_input {inst} {
  return [regexp {(^|[./])stage1(\$|$)} [$inst getName]]
}

set chained 0
dict for {clock bits} $chain_ports {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set chains [llength $bits]
  if {$chains == 0 || [llength $flops] == 0} {
    error "scan: clock $clock has [llength $flops] scan flops and $chains chains"
  }

  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]]
  set per_chain [expr {int(ceil([llength $by_x] / double($chains)))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lmap item [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $item 1}]
    set half [expr {[llength $band] / 2}]
    set order [concat [snake [lrange $band 0 [expr {$half - 1}]] 1] [snake [lrange $band $half end] 0]]

    # A chain never ends on a synchroniser's first stage.
    if {[llength $order] > 1 && [is_synchroniser_input [lindex $order end]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set bit [lindex $bits $chain]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous [$output getNet]
    }

    # The constant that drove scan_out goes with its tie cell once unused.
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
    puts "Scan: chain $bit on $clock has [llength $order] flops"
    incr chained [llength $order]
  }
}

set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unchained
  }
}
if {$unchained > 0} {
  error "scan: $unchained scan flops are on no chain"
}
