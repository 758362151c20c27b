# Engine scan chains by clock branch
source flow/engine/clock_branches.tcl
clock_geometry

rename chain_strips equal_strips

# Count the chains that groups of flops need at the length limit
proc chain_shares {groups} {
  lmap group $groups {expr {([llength [lindex $group 1]] + $::scan_chain_limit - 1) / $::scan_chain_limit}}
}

# Keep each core chain on one branch of the core clock's trunk where the
# chain count allows, so that neighbours share the trunk down to their
# branch's tap. Other clocks keep the plain cut.
proc chain_strips {clock members count} {
  if {$clock ne "core_clk"} {
    return [equal_strips $clock $members $count]
  }

  # Sort the flops by branch, in trunk order
  set groups {}
  foreach entry $members {
    dict lappend groups [clock_branch [lindex $entry 0] [lindex $entry 1]] $entry
  }
  set order [lsort -dictionary [dict keys $groups]]
  set groups [lmap branch $order {list [list $branch] [dict get $groups $branch]}]

  # Join the smallest group that has a neighbour on its line with the smaller
  # such neighbour, until the chains fit
  while {[tcl::mathop::+ {*}[chain_shares $groups]] > $count} {
    set sizes {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lappend sizes [list $i [llength [lindex $groups $i 1]]]
    }
    set first -1
    foreach entry [lsort -integer -index 1 $sizes] {
      set smallest [lindex $entry 0]
      set line [string trimright [lindex $groups $smallest 0 0] 0123456789]
      set partner -1
      foreach other [list [expr {$smallest - 1}] [expr {$smallest + 1}]] {
        if {$other < 0 || $other >= [llength $groups]} continue
        if {[string trimright [lindex $groups $other 0 0] 0123456789] ne $line} continue
        if {$partner < 0 || [llength [lindex $groups $other 1]] < [llength [lindex $groups $partner 1]]} {
          set partner $other
        }
      }
      if {$partner >= 0} {
        set first [expr {min($smallest, $partner)}]
        break
      }
    }
    if {$first < 0} {
      error "$count chains on $clock cannot hold [tcl::mathop::+ {*}[chain_shares $groups]] groups of branches"
    }
    set joined [list [concat [lindex $groups $first 0] [lindex $groups [expr {$first + 1}] 0]] \
                     [lsort -real -index 0 [concat [lindex $groups $first 1] [lindex $groups [expr {$first + 1}] 1]]]]
    set groups [lreplace $groups $first [expr {$first + 1}] $joined]
  }

  # Give the spare chains to the groups with the longest chains
  set shares [chain_shares $groups]
  while {[tcl::mathop::+ {*}$shares] < $count} {
    set longest 0
    for {set i 1} {$i < [llength $groups]} {incr i} {
      if {double([llength [lindex $groups $i 1]]) / [lindex $shares $i] > double([llength [lindex $groups $longest 1]]) / [lindex $shares $longest]} {
        set longest $i
      }
    }
    lset shares $longest [expr {[lindex $shares $longest] + 1}]
  }

  # Cut each group evenly and tag its flops with their branch for the tree
  set strips {}
  foreach group $groups share $shares {
    lassign $group branches entries
    puts [format "branches %s on %s: %d flops in %d chains" [join $branches +] $clock [llength $entries] $share]
    foreach entry $entries {
      set inst [lindex $entry 2]
      odb::dbStringProperty_create $inst clock_branch [clock_branch [lindex $entry 0] [lindex $entry 1]]
    }
    lappend strips {*}[equal_strips $clock $entries $share]
  }
  return $strips
}
