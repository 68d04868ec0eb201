# Registers that revision 2 rewires, from its connection list
# Returns a dictionary of two lists, each in the list's order: data, the registers whose data input
# revision 2 takes over (old_d, new_d and move_flop), and read, those whose outputs it loads with its own
# gates (q).
proc rev2_registers {file} {
  set registers [dict create data {} read {}]
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] port kind object
    if {$kind in {old_d new_d move_flop}} {
      set role data
    } elseif {$kind eq "q"} {
      set role read
    } else {
      continue
    }
    if {$object ni [dict get $registers $role]} {
      dict lappend registers $role $object
    }
  }
  close $stream
  return $registers
}

# Flip-flops of the registers given, by the names that synthesis gave them (the register's name, a $ and
# the cell's kind); escapes in the names are left out. Returns a dictionary from each register to its
# one flip-flop, and stops with an error for a register that has none or more than one.
proc rev2_flops {caller registers} {
  set flops [dict create]
  foreach cell [get_cells *] {
    set name [string map {\\ ""} [get_full_name $cell]]
    set cut [string first \$ $name]
    if {$cut <= 0} {
      continue
    }
    set register [string range $name 0 [expr {$cut - 1}]]
    if {$register in $registers && [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      dict lappend flops $register $cell
    }
  }
  foreach register $registers {
    if {![dict exists $flops $register] || [llength [dict get $flops $register]] != 1} {
      error "$caller: revision 2's register $register has no single flip-flop"
    }
  }
  return $flops
}
