# RESET BYPASS MULTIPLEXERS
# Synthesis maps the test_mode multiplexer of each reset synchronizer (the core's u_reset_sync
# and the APB's, whose multiplexer lands among the cells of u_apb_regs) to an OA222 whose third
# term, (pin | synchronized), is the consensus of the other two. It changes no value, but it
# is a path from the raw reset pin to the reset network that test_mode = 0 does not cut, so a
# structural crossing check sees the asynchronous pin reach every register. The cell becomes
# an OA22 of the first two terms, after a check that the third is their consensus:
#   (A1 | A2) & (B1 | B2) & (C1 | C2), with A1 = !B1, C1 = A2 and C2 = B2.
# The function stays the same, which the equivalence check of the routed netlist shows.

proc reset_mux_driver_input {net} {
  # The net that an inverter driving $net reads, or NULL.
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match INVx* [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
    }
  }
  return NULL
}

proc reset_mux_rewrite {block reset_ports} {
  set db [ord::get_db]
  set reset_nets {}
  foreach port $reset_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "reset port $port is missing or drives nothing"
    }
    lappend reset_nets [$bterm getNet]
  }
  set rewritten 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^OA222x2_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
      continue
    }
    set nets {}
    foreach pin {A1 A2 B1 B2 C1 C2 Y} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    # Only the cells that read a reset port directly: the bypass multiplexers.
    if {[lsearch -exact $reset_nets [dict get $nets A2]] < 0 && [lsearch -exact $reset_nets [dict get $nets B2]] < 0} {
      continue
    }
    set a1 [dict get $nets A1]
    set b1 [dict get $nets B1]
    set consensus [expr {[dict get $nets C1] eq [dict get $nets A2] &&
                         [dict get $nets C2] eq [dict get $nets B2]}]
    set select [expr {[reset_mux_driver_input $a1] eq $b1 || [reset_mux_driver_input $b1] eq $a1}]
    if {!$consensus || !$select} {
      error "$name is an OA222 whose third term is not the consensus of a multiplexer"
    }
    set location [$inst getLocation]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set new_inst [odb::dbInst_create $block [$db findMaster OA22x2_ASAP7_75t_$vt] $name]
    if {$group ne "NULL"} {
      $group addInst $new_inst
    }
    foreach pin {A1 A2 B1 B2 Y} {
      [$new_inst findITerm $pin] connect [dict get $nets $pin]
    }
    incr rewritten
    puts "reset multiplexer $name: OA222 with a consensus term became OA22"
  }
  return $rewritten
}

set reset_muxes [reset_mux_rewrite $block {rst_n presetn}]
puts "reset multiplexers rewritten: $reset_muxes"
