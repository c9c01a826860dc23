set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan register [$inst getName] has no output"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A chain starts at its scan_in port, or at the pin that SCAN_HEADS names for
# it, such as the scan output of a block whose chain it goes on with.
proc chain_head {chain} {
  set block [ord::get_db_block]
  if {[info exists ::env(SCAN_HEADS)]} {
    foreach entry $::env(SCAN_HEADS) {
      lassign $entry number inst_name pin_name
      if {$number != $chain} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no instance $inst_name for the head of chain $chain"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "no pin $inst_name/$pin_name for the head of chain $chain"
      }
      return [net_of $iterm "scan_head$chain"]
    }
  }
  set scan_in [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "no port $::env(SCAN_IN)\[$chain\] for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  return $net
}

# where the head net is driven, in um
proc source_location {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "the head net [$net getName] has no driver"
  }
  lassign [$driver getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc ends_on {order patterns} {
  set name [[lindex $order end] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Serpentine through bands of one half of a stripe, bottom up or top down.
# A band as high as sqrt(3 A / n) keeps the chain near its shortest.
proc serpentine {registers band upward} {
  set ordered {}
  set rows [dict create]
  foreach entry $registers {
    lassign $entry inst x y
    dict lappend rows [expr {int($y / $band)}] $entry
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# scan registers by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  set enable [$inst findITerm $::env(SCAN_ENABLE_PIN)]
  set input [$inst findITerm $::env(SCAN_IN_PIN)]
  if {$enable eq "NULL" || $input eq "NULL"} continue
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
  set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
  if {[llength $clocks] != 1} {
    error "scan register [$inst getName] is clocked by '$clocks', not one clock"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock [lindex $clocks 0] [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $by_clock $clock]} {
    error "no scan register on clock $clock"
  }
  set registers [lsort -real -index 1 [dict get $by_clock $clock]]
  dict unset by_clock $clock
  set die [$block getDieArea]
  set band [expr {sqrt(3.0 * [$die dx] * [$die dy] / ($dbu * $dbu) / [llength $registers])}]
  set size [expr {int(ceil([llength $registers] / double($count)))}]

  # one vertical stripe a chain: up its west half, down its east half
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set members [lrange $registers [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
                      [serpentine [lrange $members $half end] $band 0]]

    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    if {$scan_out eq "NULL"} {
      error "no port $::env(SCAN_OUT)\[$chain\] for chain $chain"
    }
    set head [chain_head $chain]

    # The chain runs the way that keeps its links to the head and to the
    # scan_out port shorter, as these can lie far apart at a top.
    set from [source_location $head]
    lassign [$scan_out getFirstPinLocation] found pin_x pin_y
    set to [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    set first [lrange [lindex $order 0] 1 2]
    set last [lrange [lindex $order end] 1 2]
    if {[distance $from $last] + [distance $first $to] < [distance $from $first] + [distance $last $to]} {
      set order [lreverse $order]
    }
    set order [lmap entry $order { lindex $entry 0 }]

    # A chain must not end on a synchronizer's first stage (SCAN_NOT_LAST).
    if {[info exists ::env(SCAN_NOT_LAST)]} {
      set turns 0
      while {[ends_on $order $::env(SCAN_NOT_LAST)]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        if {[incr turns] == [llength $order]} {
          error "every register of chain $chain matches SCAN_NOT_LAST"
        }
      }
    }

    set previous $head
    set link 0
    foreach inst $order {
      [$inst findITerm $::env(SCAN_IN_PIN)] connect $previous
      set previous [net_of [scan_output $inst] "scan_chain${chain}_[incr link]"]
    }

    # The RTL ties the scan outputs low. The tie goes, and the tail drives the
    # port through a buffer at the pin, as the other outputs got theirs before.
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
      set driver [$iterm getInst]
      if {[llength [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]] > 0} {
        error "port [$scan_out getName] is driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer$chain"]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $previous
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $port_net
      }
    }
    lassign [$scan_out getFirstPinLocation] found pin_x pin_y
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax])}] [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED

    puts "scan chain $chain on $clock: [llength $order] registers, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr chain
  }
}
if {[dict size $by_clock] > 0} {
  error "scan registers on clocks without chains: [dict keys $by_clock]"
}

# the port buffers made here take their supply pins
global_connect
