# Cells that repair and the clock tree add belong to no group, and the legalizer moves every
# such cell out of all fences, which here leaves only the ends of the south band. Each one
# therefore joins the fence that it stands in. One left over the bank row joins the nearest
# fence, unless it stands in the rows of the middle channel.
proc join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set bank_low {}
  set bank_high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "amu_bank"} continue
    set box [$inst getBBox]
    if {$bank_low eq {} || [$box yMin] < $bank_low} {
      set bank_low [$box yMin]
    }
    if {$bank_high eq {} || [$box yMax] > $bank_high} {
      set bank_high [$box yMax]
    }
  }

  set channel {}
  foreach row [$block getRows] {
    if {![string match channel_row_* [$row getName]]} continue
    set box [$row getBBox]
    if {$channel eq {}} {
      set channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $channel x0 y0 x1 y1
      set channel [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set inside {}
    set nearest {}
    set best {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set inside $group
        break
      }
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set nearest $group
      }
    }
    set in_channel 0
    if {$channel ne {}} {
      lassign $channel x0 y0 x1 y1
      set in_channel [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
    }
    if {$inside eq {} && $y > $bank_low && $y < $bank_high && !$in_channel} {
      set inside $nearest
    }
    if {$inside ne {}} {
      $inside addInst $inst
      incr joined
    }
  }
  puts "cells joined to fences: $joined"
}
