# Functional ECO on the routed top with spare cells

set micron 1000.0

# Read the routed base at the slow corner, with its constraints, for the router's timing
set ::env(VIEW_CORNER) slow
set ::env(LEVEL) swc_top
source flow/scripts/read_corner.tcl
read_db $::env(ECO_BASE_ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/swc_top.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/lef_via_resistance.tcl
set block [ord::get_db_block]

# Keep every cell's type, place and orientation, to compare after the edits
proc cell_states {} {
  set states [dict create]
  foreach instance [$::block getInsts] {
    dict set states [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation] \
      [$instance getOrient]]
  }
  return $states
}
set start_cells [cell_states]

# Read the patch's cells and where its ports meet the base
set patch_cells {}
set stream [open $::env(ECO_PATCH_CELLS)]
foreach line [split [string trim [read $stream]] "\n"] {
  set fields [split $line "\t"]
  set pins [dict create]
  foreach pin [lrange $fields 2 end] {
    regexp {^([^=]+)=(.*)$} $pin -> name net
    dict set pins $name $net
  }
  lappend patch_cells [list [lindex $fields 0] [lindex $fields 1] $pins]
}
close $stream
set connections [dict create]
set stream [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] port kind object
  dict set connections $port [list $kind $object]
}
close $stream
puts "func_eco: [llength $patch_cells] patch cells, [dict size $connections] connections"

# Write a name as the database keeps it, with its brackets escaped
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Find a register's flip-flop by the name that synthesis gave it
proc register_flop {register} {
  set found {}
  set prefix "[database_name $register]\$"
  foreach instance [$::block getInsts] {
    set name [$instance getName]
    if {[string first $prefix $name] == 0 && [[$instance getMaster] isSequential]} {
      lappend found $instance
    }
  }
  if {[llength $found] != 1} {
    error "func_eco: register $register has [llength $found] flip-flops"
  }
  return [lindex $found 0]
}

proc pin_of {instance pin} {
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "func_eco: [$instance getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {instance pin} {
  set net [[pin_of $instance $pin] getNet]
  if {$net eq "NULL"} {
    error "func_eco: [$instance getName]/$pin is not connected"
  }
  return $net
}

# Net that a port's own input buffer drives
proc port_buffer_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "func_eco: no port $port"
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "func_eco: port $port does not drive exactly one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  return [net_of $buffer X]
}

# Free spares of each type: every output open
set spares [dict create]
foreach instance [$block getInsts] {
  if {![string match spare_* [$instance getName]]} {
    continue
  }
  set used 0
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend spares [[$instance getMaster] getName] $instance
  }
}
dict for {master list} $spares {
  puts "func_eco: [llength $list] free spares of $master"
}

# Copies of a net through buffers and pairs of inverters, the net itself first
# Repair builds long nets from inverter pairs, so a copy of the same sense can lie past an even number
# of inverters.
proc buffered_copies {net {wanted 0}} {
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 0]
  set copies [expr {$wanted ? {} : [list $net]}]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] current inverted
    foreach iterm [$current getITerms] {
      set instance [$iterm getInst]
      set master [[$instance getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        set output X
        set sense $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        set output Y
        set sense [expr {!$inverted}]
      } else {
        continue
      }
      set copy [[$instance findITerm $output] getNet]
      if {$copy eq "NULL" || [dict exists $seen [$copy getName]]} {
        continue
      }
      dict set seen [$copy getName] $sense
      lappend queue [list $copy $sense]
      if {$sense == $wanted} {
        lappend copies $copy
      }
    }
  }
  return $copies
}

# The instance that drives a net, and where it stands
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  return [center $driver]
}

proc center {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest free spare of a type to a point, taken off the free list
# Spares within ECO_RADIUS_UM of the register that the patch adds are taken first, so that the patch
# stays together where its registers are and a far signal is fetched by one wire, not by several.
proc take_spare {master point {anywhere 0}} {
  if {![dict exists $::spares $master] || [llength [dict get $::spares $master]] == 0} {
    error "func_eco: no free spare of $master is left"
  }
  lassign $point x y
  lassign $::flop_anchor ax ay
  set radius [expr {$::env(ECO_RADIUS_UM) * $::micron}]
  set best ""
  foreach instance [dict get $::spares $master] {
    lassign [center $instance] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {!$anywhere && abs($cx - $ax) + abs($cy - $ay) > $radius} {
      set distance [expr {$distance + 1e9}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $instance
      set best_distance $distance
    }
  }
  dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $best]
  return $best
}

# Resolve each port of the patch to a net of the base, or to a pin that the patch drives
set port_nets [dict create]
set moved_flops [dict create]
set signal_ports [dict create]
set gate_ports [dict create]
set data_chains [dict create]
set driven_pins [dict create]
set anchors [dict create]
set flop_register ""
dict for {port entry} $connections {
  lassign $entry kind object
  switch $kind {
    q {
      set flop [register_flop $object]
      dict set port_nets $port [net_of $flop Q]
      dict set signal_ports $port 0
    }
    pin {
      lassign [split $object /] name pin
      set instance [$block findInst $name]
      if {$instance eq "NULL"} {
        error "func_eco: no instance $name"
      }
      dict set port_nets $port [net_of $instance $pin]
      dict set signal_ports $port 0
    }
    port {
      dict set port_nets $port [port_buffer_net $object]
      dict set signal_ports $port 0
    }
    mux_of {
      # The multiplexer that a register's output, or its inverse, enters: its output carries the
      # selected function, inverted where the register's inverse enters it
      set source [net_of [register_flop $object] Q]
      set found {}
      foreach sense {0 1} {
        foreach copy [buffered_copies $source $sense] {
          foreach iterm [$copy getITerms] {
            set instance [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[$instance getMaster] getName]]
                && [[$iterm getMTerm] getName] in {A0 A1}} {
              lappend found [list $instance $sense]
            }
          }
        }
      }
      if {[llength $found] != 1} {
        error "func_eco: $object enters [llength $found] multiplexers, not one"
      }
      lassign [lindex $found 0] mux sense
      dict set port_nets $port [net_of $mux X]
      dict set signal_ports $port $sense
    }
    driver_in {
      # An input of the gate that drives a register's data pin, named REGISTER/PIN
      regexp {^(.*)/([A-Z0-9]+)$} $object -> register pin
      set flop [register_flop $register]
      set driver [net_driver [net_of $flop D]]
      if {$driver eq ""} {
        error "func_eco: nothing drives the data pin of $register"
      }
      # Look through the buffers and inverter pairs that the repair put between the gate and the register
      set inversions 0
      set chain_input ""
      while {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
        set buffer $driver
        set chain_input [pin_of $buffer A]
        set driver [net_driver [net_of $buffer A]]
        if {$driver eq ""} {
          error "func_eco: nothing drives [$buffer getName] before $register"
        }
        if {$kind eq "inv"} {
          incr inversions
        }
        puts "func_eco: [$buffer getName] stands between the gate and $register"
      }
      if {$inversions % 2} {
        error "func_eco: an odd number of inverters stands between the gate and $register"
      }
      puts "func_eco: $port is pin $pin of [$driver getName] ([[$driver getMaster] getName]), which drives $register"
      dict set port_nets $port [net_of $driver $pin]
      dict set gate_ports $port 0
      # Behind such a chain the patch stands beside the gate and drives the chain, which carries its data on
      if {$chain_input ne ""} {
        dict set data_chains $register $chain_input
        dict set anchors $port [center $driver]
      } else {
        dict set anchors $port [center $flop]
      }
    }
    old_d {
      set flop [register_flop $object]
      dict set port_nets $port [net_of $flop D]
      dict set anchors $port [center $flop]
    }
    new_d {
      set flop [register_flop $object]
      if {[dict exists $data_chains $object]} {
        set chain_input [dict get $data_chains $object]
        dict set driven_pins $port $chain_input
        dict set anchors $port [center [$chain_input getInst]]
      } else {
        dict set driven_pins $port [pin_of $flop D]
        dict set anchors $port [center $flop]
      }
    }
    move_flop {
      # The register moves to a spare flop beside the gate that drives its new data
      dict set moved_flops $port [register_flop $object]
    }
    spare_q - spare_d {
      set flop_register $object
    }
    spare_reset {
      set like_flop [register_flop $object]
      set flop_reset [net_of $like_flop RESET_B]
      set flop_anchor [center $like_flop]
    }
    default {
      error "func_eco: unknown connection kind $kind for $port"
    }
  }
}

# Input pins that a net drives
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# Nearest pin of a signal to a point, over the signal's buffered copies
# A new load joins a net's existing wiring, so every pin of a copy counts, not its driver alone.
# A copy takes new loads only within the library's fanout limit of 8.
proc nearest_pin {net point {wanted 0} {room 1}} {
  lassign $point x y
  set best [list $net [driver_point $net] ""]
  foreach copy [buffered_copies $net $wanted] {
    if {[load_count $copy] + $room > 8} {
      continue
    }
    foreach iterm [$copy getITerms] {
      set pin_point [center [$iterm getInst]]
      set distance [expr {abs([lindex $pin_point 0] - $x) + abs([lindex $pin_point 1] - $y)}]
      if {[lindex $best 2] eq "" || $distance < [lindex $best 2]} {
        set best [list $copy $pin_point $distance]
      }
    }
  }
  return $best
}

# Anchor each signal that the patch reads at its pin nearest the register that the patch adds
dict for {port wanted} $signal_ports {
  dict set anchors $port [lindex [nearest_pin [dict get $port_nets $port] $flop_anchor $wanted 0] 1]
}

# Take the flip-flop nearest the register that it joins
set flop_master sg13g2_sdfrbpq_1
set flop [take_spare $flop_master $flop_anchor]
set flop_ports [dict keys [dict filter $connections script {port entry} {
  expr {[lindex $entry 0] in {spare_q spare_d}}
}]]
foreach port $flop_ports {
  dict set anchors $port [center $flop]
}

# Weighted mean point of a patch cell's neighbours: the base's cells and the other patch cells on its
# nets. A gate on a data pin that the patch takes over goes beside that register, so that the old
# driver's wire stays short.
proc neighbour_point {name pins placed} {
  # A gate on a data pin that the patch takes over stands beside that register alone
  dict for {pin net} $pins {
    if {[dict exists $::data_ports $net]} {
      return [dict get $::anchors $net]
    }
  }
  set points {}
  dict for {pin net} $pins {
    if {[dict exists $::anchors $net]} {
      lappend points [list {*}[dict get $::anchors $net] 1]
    }
    if {[dict exists $placed $net]} {
      foreach entry [dict get $placed $net] {
        lassign $entry other point
        if {$other ne $name} {
          lappend points [list {*}$point 2]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    return $::flop_anchor
  }
  set x 0
  set y 0
  set total 0
  foreach point $points {
    lassign $point px py weight
    set x [expr {$x + $weight * $px}]
    set y [expr {$y + $weight * $py}]
    incr total $weight
  }
  return [list [expr {$x / $total}] [expr {$y / $total}]]
}

# Take the gates on the data pins that the patch takes over first, then the rest in the patch's
# order; then once more with every neighbour known, so that gates taken early follow later ones
set data_ports [dict filter $connections script {port entry} {expr {[lindex $entry 0] in {old_d new_d driver_in}}}]
set ordered [concat \
  [lmap entry $patch_cells {expr {[llength [dict filter [lindex $entry 2] script {pin net} {dict exists $data_ports $net}]] ? $entry : [continue]}}] \
  [lmap entry $patch_cells {expr {[llength [dict filter [lindex $entry 2] script {pin net} {dict exists $data_ports $net}]] ? [continue] : $entry}}]]
set free_start $spares
set placed [dict create]
foreach pass {first second} {
  set spares $free_start
  set assigned [dict create]
  set taken [dict create]
  foreach entry $ordered {
    lassign $entry name master pins
    set known [expr {$pass eq "first" ? $taken : $placed}]
    # A gate on a data pin that the patch takes over may stand beyond the radius, beside its register
    set on_data [llength [dict filter $pins script {pin net} {dict exists $::data_ports $net}]]
    set spare [take_spare $master [neighbour_point $name $pins $known] $on_data]
    dict set assigned $name $spare
    dict for {pin net} $pins {
      dict lappend taken $net [list $name [center $spare]]
    }
  }
  set placed $taken
}

# Open the router's edit session ahead of the edits
source flow/scripts/top_fastroute.tcl
follow_edits

# Make the patch's own nets, and the register's output net under the register's name
set patch_nets [dict create]
proc patch_net {name} {
  if {[dict exists $::port_nets $name]} {
    return [dict get $::port_nets $name]
  }
  if {![dict exists $::patch_nets $name]} {
    set net [odb::dbNet_create $::block "eco_rev2_[string trim [string map {[ _ ] _} $name] _]"]
    if {$net eq "NULL"} {
      error "func_eco: cannot make net for $name"
    }
    dict set ::patch_nets $name $net
  }
  return [dict get $::patch_nets $name]
}
set flop_q [odb::dbNet_create $block [database_name $flop_register]]
if {$flop_q eq "NULL"} {
  error "func_eco: a net $flop_register is already there"
}
dict for {port entry} $connections {
  switch [lindex $entry 0] {
    spare_q { dict set port_nets $port $flop_q }
    spare_d { set flop_data_port $port }
  }
}
set touched [dict create]

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Free spares of a cell
proc free_spares {master} {
  return [expr {[dict exists $::spares $master] ? [dict get $::spares $master] : {}}]
}

# Nearest free repeater to a point, with its distance: a spare buffer within ECO_BUFFER_UM, else the
# nearest two free inverters of one group, measured by the nearer of them, else the nearest buffer
proc nearest_repeater {point} {
  set buffer ""
  foreach instance [free_spares sg13g2_buf_2] {
    set distance [point_distance [center $instance] $point]
    if {$buffer eq "" || $distance < $buffer_distance} {
      set buffer $instance
      set buffer_distance $distance
    }
  }
  if {$buffer ne "" && $buffer_distance <= $::env(ECO_BUFFER_UM) * $::micron} {
    return [list [list $buffer A X] $buffer_distance]
  }
  set groups [dict create]
  foreach instance [free_spares sg13g2_inv_1] {
    dict lappend groups [regsub {_inv[0-9]+$} [$instance getName] ""] $instance
  }
  set pair ""
  dict for {group members} $groups {
    if {[llength $members] < 2} {
      continue
    }
    set members [lrange $members 0 1]
    set distance [tcl::mathfunc::min {*}[lmap instance $members {point_distance [center $instance] $point}]]
    if {$pair eq "" || $distance < $pair_distance} {
      set pair $members
      set pair_distance $distance
    }
  }
  if {$pair ne ""} {
    return [list [list [lindex $pair 0] A Y [lindex $pair 1] A Y] $pair_distance]
  }
  if {$buffer ne ""} {
    return [list [list $buffer A X] $buffer_distance]
  }
  return [list {} ""]
}

# Drive a net on from the nearest free repeater to a point; return the new net
proc repeat {driven point name role} {
  lassign [nearest_repeater $point] stages distance
  if {![llength $stages]} {
    error "func_eco: no free spare buffer or inverter pair is left"
  }
  foreach {instance input output} $stages {
    set master [[$instance getMaster] getName]
    dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $instance]
  }
  set index 0
  foreach {instance input output} $stages {
    set net [odb::dbNet_create $::block "$name[expr {$index ? "_$index" : ""}]"]
    $instance setDoNotTouch 0
    reconnect [pin_of $instance $input] $driven
    reconnect [pin_of $instance $output] $net
    $instance setDoNotTouch 1
    set driven $net
    lappend ::used [list [$instance getName] [[$instance getMaster] getName] "repeater, $role" {*}[center $instance]]
    incr index
  }
  return $driven
}

proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Fetch each signal that the patch reads from its nearest pin, through spare buffers from beside that
# pin where the patch's gates stand over ECO_BUFFER_UM away, so that no base driver takes a long new wire
# The inputs of a gate that the repair's buffers keep far from its register are fetched the same way.
set used {}
set fetched [dict create]
dict for {port wanted} [dict merge $signal_ports $gate_ports] {
  set readers {}
  foreach entry $patch_cells {
    lassign $entry name master pins
    if {$port in [dict values $pins]} {
      lappend readers [center [dict get $assigned $name]]
    }
  }
  if {[llength $readers] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach point $readers {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set point [list [expr {$x / [llength $readers]}] [expr {$y / [llength $readers]}]]
  lassign [nearest_pin [dict get $port_nets $port] $point $wanted [llength $readers]] copy pin_point distance
  if {$distance eq ""} {
    # Every copy of this sense drives its fanout limit: take the nearest copy of the other sense that
    # has room, through a spare inverter beside its pin
    lassign [nearest_pin [dict get $port_nets $port] $point [expr {!$wanted}] 1] other pin_point distance
    if {$distance ne ""} {
      set inverter [take_spare sg13g2_inv_1 $pin_point 1]
      set copy [odb::dbNet_create $block "eco_rev2_[string map {[ _ ] {}} $port]_inverted"]
      $inverter setDoNotTouch 0
      reconnect [pin_of $inverter A] $other
      reconnect [pin_of $inverter Y] $copy
      $inverter setDoNotTouch 1
      lappend used [list [$inverter getName] sg13g2_inv_1 "inverter of $port" {*}[center $inverter]]
      set pin_point [center $inverter]
      set distance [point_distance $pin_point $point]
    }
  }
  if {$distance eq ""} {
    # Every copy of either sense drives its fanout limit: on the nearest copy of this sense, move the
    # load nearest the gates behind a spare repeater beside it, and take the repeater's output as well
    lassign [nearest_pin [dict get $port_nets $port] $point $wanted 0] full pin_point distance
    set moved ""
    foreach iterm [$full getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load_distance [point_distance [center [$iterm getInst]] $point]
      if {$moved eq "" || $load_distance < $moved_distance} {
        set moved $iterm
        set moved_distance $load_distance
      }
    }
    if {$moved eq "" || [llength $readers] > 7} {
      error "func_eco: no copy of $port of either sense has room for another load"
    }
    set pin_point [center [$moved getInst]]
    set copy [repeat $full $pin_point "eco_rev2_[string map {[ _ ] {}} $port]_split" "split of $port"]
    reconnect $moved $copy
    set distance [point_distance $pin_point $point]
  }
  if {$distance <= $::env(ECO_BUFFER_UM) * $micron} {
    dict set fetched $port $copy
    continue
  }

  # Chain spare buffers from the pin toward the gates, one for every ECO_REPEAT_UM of the way
  # A stage with no free repeater within ECO_BUFFER_UM is left out, as on the patch's own long nets: a
  # repeater farther off would lengthen the wire it is there to cut.
  set stages [expr {int(ceil($distance / ($::env(ECO_REPEAT_UM) * $micron)))}]
  lassign $pin_point px py
  lassign $point gx gy
  set driven $copy
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set stage_point [list [expr {$px + $share * ($gx - $px)}] [expr {$py + $share * ($gy - $py)}]]
    lassign [nearest_repeater $stage_point] repeater nearest
    if {$nearest eq "" || $nearest > $::env(ECO_BUFFER_UM) * $micron} {
      puts "func_eco: no free repeater near stage $stage of $port"
      continue
    }
    set name "eco_rev2_[string map {[ _ ] {}} $port]_fetched$stage"
    set driven [repeat $driven $stage_point $name "stage $stage of $port"]
  }
  dict set fetched $port $driven
}

# Wire each spare as its patch cell
# The spare gates are dont_touch against the repairs, so each is freed for its wiring and held again.
foreach entry $patch_cells {
  lassign $entry name master pins
  set spare [dict get $assigned $name]
  set held_spare [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  dict for {pin net} $pins {
    if {[dict exists $fetched $net]} {
      set target [dict get $fetched $net]
    } else {
      set target [patch_net $net]
    }
    reconnect [pin_of $spare $pin] $target
  }
  $spare setDoNotTouch $held_spare
  lappend used [list [$spare getName] $master $name {*}[center $spare]]
}

# Wire the flip-flop: data from the patch, reset as its neighbour, output under the register's name
reconnect [pin_of $flop D] [patch_net $flop_data_port]
set reset_root $flop_reset
while {1} {
  set driver [net_driver $reset_root]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    break
  }
  set reset_root [net_of $driver A]
}
lassign [nearest_pin $reset_root [center $flop] 0 1] reset_copy reset_point reset_distance
if {$reset_distance eq ""} {
  error "func_eco: no copy of the reset of $flop_register has room for another load"
}
reconnect [pin_of $flop RESET_B] $reset_copy
reconnect [pin_of $flop Q] $flop_q
lappend used [list [$flop getName] $flop_master $flop_register {*}[center $flop]]

# Nearest spare tie-low net with room for another load
proc spare_tie_low {point} {
  set best ""
  foreach net [$::block getNets] {
    if {![string match spare_*_tielo*_net [$net getName]]} {
      continue
    }
    if {[load_count $net] >= 8} {
      continue
    }
    set distance [point_distance [driver_point $net] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "func_eco: no spare tie-low net has room for another load"
  }
  return $best
}

# Move a register to a spare flop beside the gate that drives its new data: the spare takes the
# register's data, scan and reset nets and its output net, and the old flop's inputs are tied low
# but for its clock, which stays on its leaf like a spare flop's
# Both flops keep their names, since a renamed cell counts as moved at sign-off. The revision's
# sign-off configuration therefore lists the register as retimed for the RTL and netlist comparisons.
dict for {port old_flop} $moved_flops {
  set register [lindex [dict get $connections $port] 1]
  if {[dict exists $data_chains $register]} {
    puts "func_eco: $register stays on [$old_flop getName], since the repair's buffers carry its new data to it"
    continue
  }
  set feeder ""
  foreach entry $patch_cells {
    lassign $entry name master pins
    dict for {pin net} $pins {
      if {[dict exists $driven_pins $net] && [[dict get $driven_pins $net] getInst] eq $old_flop} {
        set feeder [dict get $assigned $name]
        set data_port $net
      }
    }
  }
  if {$feeder eq ""} {
    error "func_eco: no patch gate drives the new data of $register"
  }
  set new_flop [take_spare $flop_master [center $feeder] 1]
  foreach pin {SCD SCE RESET_B Q} {
    set net [[pin_of $old_flop $pin] getNet]
    [pin_of $old_flop $pin] disconnect
    reconnect [pin_of $new_flop $pin] $net
  }
  dict set driven_pins $data_port [pin_of $new_flop D]
  set old_data [[pin_of $old_flop D] getNet]
  dict set touched [$old_data getName] 1
  [pin_of $old_flop D] disconnect
  foreach pin {D SCD SCE RESET_B} {
    reconnect [pin_of $old_flop $pin] [spare_tie_low [center $old_flop]]
  }
  lappend used [list [$new_flop getName] $flop_master "$register, moved from [$old_flop getName]" {*}[center $new_flop]]
  puts "func_eco: $register moves from [$old_flop getName] to the spare flop [$new_flop getName]; both keep their names, and the old flop has its inputs but its clock tied low"
  set moved_data($data_port) $old_data
}

# Move the changed registers' data pins onto the patch's outputs, and take off a net that this leaves
# without a load, with its driver's output
dict for {port iterm} $driven_pins {
  set old [$iterm getNet]
  if {[info exists moved_data($port)]} {
    set old $moved_data($port)
  }
  reconnect $iterm [patch_net $port]
  if {[load_count $old] == 0} {
    foreach other [$old getITerms] {
      set dead [$other getInst]
      puts "func_eco: [$dead getName] drives nothing now, its output is left open and its inputs tied low"
      $other disconnect
    }
    odb::dbNet_destroy $old

    # Tie the dead gate's inputs to the nearest spare tie-low net with room, so that it loads no
    # signal, the late one least of all
    foreach iterm [$dead getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      reconnect $iterm [spare_tie_low [center $dead]]
    }
  }
}

# Drive each patch net on through spare buffers toward its loads that stand over ECO_BUFFER_UM from its
# driver, one for every ECO_REPEAT_UM of the way, so that no spare gate takes a long wire
# A stage with no free repeater within ECO_BUFFER_UM of its point is left out, since a repeater from
# elsewhere would lead the wire away from its loads.
dict for {name net} $patch_nets {
  set driver [net_driver $net]
  set far {}
  if {$driver eq ""} {
    continue
  }
  set origin [center $driver]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [point_distance [center [$iterm getInst]] $origin] > $::env(ECO_BUFFER_UM) * $micron} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $far {
    lassign [center [$iterm getInst]] lx ly
    set x [expr {$x + $lx}]
    set y [expr {$y + $ly}]
  }
  set target [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
  set stages [expr {int(ceil([point_distance $origin $target] / ($::env(ECO_REPEAT_UM) * $micron)))}]
  lassign $origin ox oy
  lassign $target tx ty
  set driven $net
  set repeaters 0
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set stage_point [list [expr {$ox + $share * ($tx - $ox)}] [expr {$oy + $share * ($ty - $oy)}]]
    lassign [nearest_repeater $stage_point] repeater nearest
    if {$nearest eq "" || $nearest > $::env(ECO_BUFFER_UM) * $micron} {
      puts "func_eco: no free repeater near stage $stage of $name"
      continue
    }
    set driven [repeat $driven $stage_point "[$net getName]_repeated$stage" "stage $stage of $name"]
    incr repeaters
  }
  if {!$repeaters} {
    continue
  }
  foreach iterm $far {
    set load [$iterm getInst]
    set held_load [$load isDoNotTouch]
    $load setDoNotTouch 0
    reconnect $iterm $driven
    $load setDoNotTouch $held_load
  }
  puts "func_eco: $name drives [llength $far] loads [format %.0f [expr {[point_distance $origin $target] / $micron}]] um away through $repeaters of $stages repeaters"
}

# Hold every cell, fill included, where it stands, and route the changed nets
set held {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $instance [$instance getPlacementStatus]]
    $instance setPlacementStatus LOCKED
  }
}
set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -lef_res]]
puts "func_eco: follow_edits $result"
# Global overflow on the few changed nets is left to the detailed router; its violations stop the stage.
if {[dict get $result violations] > 0} {
  error "func_eco: the changed nets route with [dict get $result violations] violations"
}
global_route -end_incremental
foreach entry $held {
  lassign $entry instance status
  $instance setPlacementStatus $status
}

# Stop on any cell added, removed, moved, turned or resized
set end_cells [cell_states]
set changes {}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend changes "$name removed"
  } elseif {[dict get $end_cells $name] ne $state} {
    lappend changes "$name changed from $state to [dict get $end_cells $name]"
  }
}
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend changes "$name added"
  }
}
if {[llength $changes] > 0} {
  error "func_eco: cells changed: [join [lrange $changes 0 19] {; }]"
}
check_placement -verbose
set faults [check_wiring]
if {$faults > 0} {
  error "func_eco: $faults wiring faults after the ECO"
}

# List the spares used and the rerouted nets, and write the design
write_db $::env(ECO_OUT_ODB)
set report [open $::env(ECO_REPORT) w]
foreach entry $used {
  lassign $entry spare master role x y
  puts $report [format "spare\t%s\t%s\t%s\t%.2f\t%.2f" $spare $master $role [expr {$x / $micron}] [expr {$y / $micron}]]
  puts [format "func_eco: spare %s (%s) at %.2f %.2f is %s" $spare $master [expr {$x / $micron}] [expr {$y / $micron}] $role]
}
foreach net [lsort [dict keys $touched]] {
  puts $report "net\t$net"
  puts "func_eco: net $net rerouted"
}
close $report
puts "func_eco: wrote $::env(ECO_OUT_ODB) with [llength $used] spares used and [dict size $touched] nets rerouted"
