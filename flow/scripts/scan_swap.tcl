# swap_map: regexp and replacement pairs from flop to scan flop masters; enable_port: scan enable port; returns the count
proc scan_swap_flops {swap_map enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_name ""
    foreach {from to} $swap_map {
      if {[regexp -- $from $master_name]} {
        regsub -- $from $master_name $to scan_name
        break
      }
    }
    if {$scan_name eq ""} {
      continue
    }
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no scan flop $scan_name for $master_name"
    }

    # The scan flop takes the old flop's name, so that equivalence and ECO
    # scripts still find the register. Scan inputs stay open for the stitch.
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![flow_is_supply [$iterm getMTerm]]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      set iterm [$scan findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan flop $scan_name has no pin $pin of $master_name"
      }
      $iterm connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation $x $y
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}
