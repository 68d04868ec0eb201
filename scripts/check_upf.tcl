# Power intent against the routed top

# Run as: openroad -no_init -no_splash -exit scripts/check_upf.tcl, with UPF_FILE, TOP_DEF, SLICE_LEF,
# CLAMP_LIST, PLATFORM_DIR and SRAM_DIR. Every supply port, net, instance, pin and isolation
# signal that the file names must be in the routed top, and every slice output bit in exactly one isolation
# strategy, with the clamp value and isolation register that the clamp list gives it.

source [file join [file dirname [info script]] upf_commands.tcl]
set upf $::env(UPF_FILE)
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Read the views and the routed top
source [file join [file dirname [info script]] read_top_def.tcl]
set block [ord::get_db_block]
puts "check upf: $upf against [$block getName] from $::env(TOP_DEF)"

# Read the clamp list: clamp cell, value and isolation register of each slice output bit
set clamps [dict create]
set channel [open $::env(CLAMP_LIST) r]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "slice_pin,*" $line]} continue
  lassign [split $line ","] slice_pin clamp_instance clamp_bit clamp_cell cell_type clamp_value register
  dict set clamps $slice_pin [list $clamp_cell $clamp_value $register]
}
close $channel
if {[dict size $clamps] == 0} {
  fail "clamp list $::env(CLAMP_LIST) holds no clamp"
}

# Names of the design
proc instance {name} {
  return [$::block findInst $name]
}
proc output_bits {inst port} {
  set bits {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {$name eq $port || ([regexp {^(.+)\[\d+\]$} $name -> base] && $base eq $port)} {
      if {[$mterm getIoType] ne "OUTPUT"} {
        fail "[$inst getName]/$name is [$mterm getIoType], not an output"
      }
      lappend bits "[$inst getName]/$name"
    }
  }
  return $bits
}

# Walk the commands
set supply_ports {}
set supply_nets {}
set supply_sets [dict create]
set domains [dict create]
set port_states [dict create]
set psts [dict create]
set isolated [dict create]
set commands [upf_commands $upf]
puts "check upf: [llength $commands] commands"
foreach command $commands {
  set name [lindex $command 0]
  set object [lindex $command 1]
  set options [upf_options $command {-include_scope -no_isolation -no_shift}]
  switch $name {
    upf_version {}
    create_supply_port {
      set bterm [$block findBTerm $object]
      if {$bterm eq "NULL"} {
        fail "supply port $object is not a pin of the top"
      } elseif {[$bterm getSigType] ni {POWER GROUND}} {
        fail "supply port $object is a [$bterm getSigType] pin"
      }
      lappend supply_ports $object
    }
    create_supply_net {
      set net [$block findNet $object]
      if {$net eq "NULL"} {
        fail "supply net $object is not in the top"
      } elseif {[$net getSigType] ni {POWER GROUND}} {
        fail "supply net $object is a [$net getSigType] net"
      }
      lappend supply_nets $object
    }
    connect_supply_net {
      if {$object ni $supply_nets} {
        fail "connect_supply_net names $object, which is no supply net of the file"
      }
      foreach port [lindex [dict get $options -ports] 0] {
        if {[regexp {^(.+)/([^/]+)$} $port -> inst_name pin]} {
          set inst [instance $inst_name]
          if {$inst eq "NULL"} {
            fail "connect_supply_net: no instance $inst_name"
            continue
          }
          set iterm [$inst findITerm $pin]
          if {$iterm eq "NULL"} {
            fail "connect_supply_net: $inst_name has no pin $pin"
          } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $object} {
            fail "connect_supply_net: $port is not on $object"
          }
        } else {
          set bterm [$block findBTerm $port]
          if {$bterm eq "NULL"} {
            fail "connect_supply_net: no pin $port"
          } elseif {[[$bterm getNet] getName] ne $object} {
            fail "connect_supply_net: pin $port is not on $object"
          }
        }
      }
    }
    create_supply_set {
      foreach function [dict get $options -function] {
        lassign $function role net
        if {$net ni $supply_nets} {
          fail "supply set $object: $role $net is no supply net of the file"
        }
        dict set supply_sets $object $role $net
      }
    }
    create_power_domain {
      set primary [lindex [lindex [dict get $options -supply] 0] 1]
      if {![dict exists $supply_sets $primary]} {
        fail "domain $object: primary supply $primary is no supply set of the file"
      }
      set elements {}
      if {[dict exists $options -elements]} {
        set elements [lindex [dict get $options -elements] 0]
      }
      foreach element $elements {
        if {[instance $element] eq "NULL"} {
          fail "domain $object: no instance $element"
        }
      }
      dict set domains $object [dict create supply $primary elements $elements \
        scope [dict exists $options -include_scope]]
    }
    add_port_state {
      if {$object ni $supply_ports} {
        fail "add_port_state names $object, which is no supply port of the file"
      }
      foreach state [dict get $options -state] {
        dict lappend port_states $object [lindex $state 0]
      }
    }
    create_pst {
      set supplies [lindex [dict get $options -supplies] 0]
      foreach supply $supplies {
        if {$supply ni $supply_ports && $supply ni $supply_nets} {
          fail "power state table $object: $supply is no supply of the file"
        }
      }
      dict set psts $object $supplies
    }
    add_pst_state {
      set table [lindex [dict get $options -pst] 0]
      if {![dict exists $psts $table]} {
        fail "state $object: no power state table $table"
        continue
      }
      set states [lindex [dict get $options -state] 0]
      if {[llength $states] != [llength [dict get $psts $table]]} {
        fail "state $object: [llength $states] states for [llength [dict get $psts $table]] supplies"
        continue
      }
      foreach supply [dict get $psts $table] state $states {
        if {![dict exists $port_states $supply] || $state ni [dict get $port_states $supply]} {
          fail "state $object: $supply has no state $state"
        }
      }
    }
    set_isolation {
      set domain [lindex [dict get $options -domain] 0]
      if {![dict exists $domains $domain]} {
        fail "isolation $object: no domain $domain"
        continue
      }
      if {[dict exists $options -no_isolation]} continue
      set supply [lindex [dict get $options -isolation_supply] 0]
      if {![dict exists $supply_sets $supply]} {
        fail "isolation $object: isolation supply $supply is no supply set of the file"
      }

      # Find the isolation signal, a net or else the register that synthesis named after it
      set signal [lindex [dict get $options -isolation_signal] 0]
      # The routed database keeps the escapes of bus brackets in its names.
      set register ""
      if {[$block findNet [string map {[ \\[ ] \\]} $signal]] eq "NULL" && [$block findNet $signal] eq "NULL"} {
        set prefix "$signal\$_"
        foreach inst [$block getInsts] {
          set inst_name [string map {\\ ""} [$inst getName]]
          if {[string equal -length [string length $prefix] $prefix $inst_name] && [string match *DFF* $inst_name]} {
            set register $inst_name
            break
          }
        }
        if {$register eq ""} {
          fail "isolation $object: no net $signal and no register named after it"
        }
      }

      # Check each element bit: an output of the domain, isolated once, as the clamp list has it
      set value [lindex [dict get $options -clamp_value] 0]
      foreach element [lindex [dict get $options -elements] 0] {
        if {![regexp {^(.+)/([^/]+)$} $element -> inst_name port]} {
          fail "isolation $object: element $element is not INSTANCE/PORT"
          continue
        }
        if {$inst_name ni [dict get $domains $domain elements]} {
          fail "isolation $object: $inst_name is not in $domain"
        }
        set inst [instance $inst_name]
        if {$inst eq "NULL"} {
          fail "isolation $object: no instance $inst_name"
          continue
        }
        set bits [output_bits $inst $port]
        if {[llength $bits] == 0} {
          fail "isolation $object: $inst_name has no output $port"
        }
        foreach bit $bits {
          if {[dict exists $isolated $bit]} {
            fail "isolation $object: $bit is isolated by [dict get $isolated $bit] too"
          }
          dict set isolated $bit $object
          if {![dict exists $clamps $bit]} {
            fail "isolation $object: $bit has no clamp in the clamp list"
            continue
          }
          lassign [dict get $clamps $bit] clamp_cell clamp_value clamp_register
          if {$clamp_value ne $value} {
            fail "isolation $object: $bit clamps to $clamp_value in the clamp list, not $value"
          }
          if {$clamp_register ne $signal} {
            fail "isolation $object: $bit is isolated by $clamp_register in the clamp list, not $signal"
          }
        }
      }
    }
    set_level_shifter {
      set domain [lindex [dict get $options -domain] 0]
      if {![dict exists $domains $domain]} {
        fail "level shifter $object: no domain $domain"
      }
    }
    default {
      fail "command $name is not checked here"
    }
  }
}

# Every output bit of every switched instance is isolated
set scoped ""
set switched [dict create]
dict for {domain settings} $domains {
  if {[dict get $settings scope]} {
    set scoped $domain
  }
  foreach element [dict get $settings elements] {
    dict set switched $element $domain
  }
}
foreach inst_name [dict keys $switched] {
  set inst [instance $inst_name]
  if {$inst eq "NULL"} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    set bit "$inst_name/[$mterm getName]"
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} && ![dict exists $isolated $bit]} {
      fail "output $bit of [dict get $switched $inst_name] is in no isolation strategy"
    }
  }
}

# Every instance takes its supplies from its domain's supply set
if {$scoped eq ""} {
  fail "no domain holds the top's own scope"
}
set wrong 0
foreach inst [$block getInsts] {
  set domain [expr {[dict exists $switched [$inst getName]] ? [dict get $switched [$inst getName]] : $scoped}]
  if {$domain eq ""} continue
  set supply [dict get $domains $domain supply]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set expected [dict get $supply_sets $supply [expr {$type eq "POWER" ? "power" : "ground"}]]
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$found ne $expected} {
      incr wrong
      if {$wrong <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] of $domain is on $found, not $expected"
      }
    }
  }
}
if {$wrong > 10} {
  fail "[expr {$wrong - 10}] more supply pins off their domain's supply"
}

# Report and fail
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check upf: $upf failed [llength $failures] checks"
  exit 1
}
puts "check upf: $upf passed, [dict size $isolated] isolated output bits, [llength [$block getInsts]] instances on their supplies"
