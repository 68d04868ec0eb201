# Power intent against the routed top

# Run as: openroad -no_init -no_splash -exit scripts/check_upf.tcl, with UPF_FILE, TOP_DEF, SLICE_LEF,
# SLICE_LIB, CLAMP_LIST, PLATFORM_DIR and SRAM_DIR. Every supply port, net, instance, pin and isolation
# signal that the file names must be in the routed top, and every slice output bit in exactly one isolation
# strategy, with the clamp value and isolation register that the clamp list gives it. Each isolation signal
# must reach the enable input of every clamp of its strategies through the test_mode gating, and no other.

source [file join [file dirname [info script]] upf_commands.tcl]
set upf $::env(UPF_FILE)
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Read the slow views, for the cells' functions, and the routed top
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(SLICE_LIB)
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

# Pin that carries an isolation signal, the value it has while the signal is 1, and the signal's register
# Synthesis may keep a register as a flop that holds its complement. Such a flop resets to the opposite of
# the reset value in its name, and its output then carries the signal inverted.
proc signal_source {signal} {
  set nets [get_nets -quiet $signal]
  if {[llength $nets] == 1} {
    set drivers [get_pins -quiet -of_objects $nets -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "net $signal has [llength $drivers] drivers"
      return ""
    }
    return [list [lindex $drivers 0] 1 ""]
  }
  set cells [get_cells -quiet "${signal}\$_*"]
  if {[llength $cells] != 1} {
    return ""
  }
  set register [lindex $cells 0]
  set outputs [get_pins -of_objects $register -filter "direction == output"]
  if {[llength $outputs] != 1} {
    fail "register [get_full_name $register] of $signal has [llength $outputs] outputs"
    return ""
  }
  if {![regexp {\$_[A-Z]*DFF[A-Z]*_[PN]+([01])_$} [get_full_name $register] -> named_reset]} {
    fail "register [get_full_name $register] of $signal has no reset value in its name"
    return ""
  }
  set pins [lmap pin [get_pins -of_objects $register] {get_name $pin}]
  if {"RESET_B" in $pins} {
    set cell_reset 0
  } elseif {"SET_B" in $pins} {
    set cell_reset 1
  } else {
    fail "register [get_full_name $register] of $signal ([get_property $register ref_name]) has no reset pin"
    return ""
  }
  return [list [lindex $outputs 0] [expr {$named_reset == $cell_reset}] $register]
}

# Walk the commands
set supply_ports {}
set supply_nets {}
set supply_sets [dict create]
set domains [dict create]
set port_states [dict create]
set psts [dict create]
set isolated [dict create]
set traces [dict create]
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
      set sense high
      if {[dict exists $options -isolation_sense]} {
        set sense [lindex [dict get $options -isolation_sense] 0]
      }
      if {$sense ni {high low}} {
        fail "isolation $object: sense $sense is not high or low"
      }
      if {![dict exists $traces $signal]} {
        dict set traces $signal [dict create source [signal_source $signal] sense $sense bits {}]
      } elseif {[dict get $traces $signal sense] ne $sense} {
        fail "isolation $object: $signal has sense $sense here and [dict get $traces $signal sense] elsewhere"
      }
      if {[dict get $traces $signal source] eq ""} {
        fail "isolation $object: no net $signal and no register named after it"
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
          dict set traces $signal bits [linsert [dict get $traces $signal bits] end [list $bit $clamp_cell $value]]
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

# Trace each isolation signal to the enable input of its clamps
# The enable input is the clamp's input that its slice output does not drive. It must come from the signal
# and test_mode alone, close the clamp while test_mode is 0 and the signal is at its sense, and leave every
# clamp open while test_mode is 1.
set test_mode [get_ports -quiet test_mode]
if {[llength $test_mode] != 1} {
  fail "no port test_mode"
}
set traced [dict create]
dict for {signal trace} $traces {
  lassign [dict get $trace source] source high_value register
  if {$source eq "" || [llength $test_mode] != 1} continue
  set active [expr {[dict get $trace sense] eq "high" ? $high_value : !$high_value}]

  # Find each clamp's enable input and where it comes from
  set enables {}
  set elsewhere 0
  foreach entry [dict get $trace bits] {
    lassign $entry bit clamp_cell value
    set cell [get_cells -quiet $clamp_cell]
    if {[llength $cell] != 1} {
      fail "$signal: no clamp cell $clamp_cell for $bit"
      continue
    }
    set type [get_property $cell ref_name]
    if {[string match sg13g2_and2_* $type]} {
      set closed 0
    } elseif {[string match sg13g2_or2_* $type]} {
      set closed 1
    } else {
      fail "$signal: clamp $clamp_cell of $bit is a $type, not an and2 or or2"
      continue
    }
    if {$closed != $value} {
      fail "$signal: clamp $clamp_cell ($type) cannot hold $bit at $value"
    }
    set found {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set drivers [lmap driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] \
        {get_full_name $driver}]
      if {$bit ni $drivers} {
        lappend found $pin
      }
    }
    if {[llength $found] != 1} {
      fail "$signal: clamp $clamp_cell has [llength $found] inputs not driven by $bit"
      continue
    }
    set enable [lindex $found 0]
    if {$register ne ""} {
      set starts [lsort [lmap start [get_fanin -to $enable -flat -startpoints_only] {get_full_name $start}]]
      set expected [lsort [list test_mode "[get_full_name $register]/CLK"]]
      if {$starts ne $expected && [incr elsewhere] <= 3} {
        fail "$signal: [get_full_name $enable] comes from [join $starts {, }], not from [join $expected { and }]"
      }
    }
    lappend enables [list $enable $closed]
    dict set traced $bit $signal
  }
  if {$elsewhere > 3} {
    fail "$signal: [expr {$elsewhere - 3}] more enable inputs from elsewhere"
  }

  # Set test_mode and the signal to each value, and read every enable input
  set wrong 0
  set off [dict create]
  foreach mode {0 1} {
    set_case_analysis $mode $test_mode
    foreach level {0 1} {
      set_case_analysis $level $source
      set closing [expr {$mode == 0 && $level == $active}]
      foreach entry $enables {
        lassign $entry enable closed
        set expected [expr {$closing ? $closed : !$closed}]
        set found [sta::pin_sim_logic_value $enable]
        if {$found ne $expected} {
          dict set off $enable 1
          if {[incr wrong] <= 3} {
            fail "$signal: [get_full_name $enable] is $found, not $expected, with test_mode $mode and [get_full_name $source] $level"
          }
        }
      }
      unset_case_analysis $source
    }
    unset_case_analysis $test_mode
  }
  if {$wrong > 3} {
    fail "$signal: [expr {$wrong - 3}] more values wrong"
  }
  puts "check upf: $signal at [get_full_name $source], closing at $active with test_mode 0,\
    [expr {[llength $enables] - [dict size $off]}] of [llength $enables] clamp enables as expected"
}

# Every clamp of the list is reached
dict for {bit clamp} $clamps {
  if {![dict exists $traced $bit]} {
    fail "clamp [lindex $clamp 0] of $bit is reached by no isolation signal"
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
puts "check upf: $upf passed, [dict size $isolated] isolated output bits, [dict size $traced] clamp enables traced,\
  [llength [$block getInsts]] instances on their supplies"
