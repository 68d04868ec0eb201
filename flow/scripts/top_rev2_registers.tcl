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
