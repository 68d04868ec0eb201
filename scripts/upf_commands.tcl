# Power intent commands of a UPF file

# Run the file in a child interpreter where every command that Tcl does not know is recorded, with its
# words substituted and its loops unrolled, and return the list of those commands
proc upf_commands {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set child [interp create]
  $child eval {rename unknown {}}
  set ::upf_recorded {}
  interp alias $child unknown {} upf_record
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {[catch {$child eval $text} message]} {
    interp delete $child
    error "$path: $message"
  }
  interp delete $child
  return $::upf_recorded
}

proc upf_record {args} {
  lappend ::upf_recorded $args
  return ""
}

# Read the options of one command into a dict, each flag without a value set to 1
proc upf_options {command flags} {
  set options [dict create]
  set words [lrange $command 1 end]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string match -* $word]} {
      if {$word in $flags} {
        dict lappend options $word 1
      } else {
        incr index
        dict lappend options $word [lindex $words $index]
      }
    } else {
      dict lappend options "" $word
    }
  }
  return $options
}
