# Scan flop swap

# Swap every plain flop for its scan twin, scan enable on scan_en
# Until the chains are stitched, each scan data pin reads the flop's own output, so no input floats.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: port scan_en has no net"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name]} continue
  set twin [$db findMaster [dict get $twins $name]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[dict exists $nets Q]} {
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
  } else {
    [$scan_flop findITerm SCD] connect [dict get $nets Q_N]
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"

# Refuse a plain flop left behind
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    error "scan_swap.tcl: [$inst getName] is still a plain flop"
  }
}
