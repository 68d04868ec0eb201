# Via resistance from the technology LEF

# Give each cut layer the technology LEF's resistance again
# The platform's RC script lowers it tenfold, and sign-off extracts with the LEF's values. On the
# platform's values one long path of the top read 1.17 ns faster than on sign-off's extraction.
set tech_lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set tech_text [read $tech_lef]
close $tech_lef
foreach {- layer body} [regexp -all -inline {\nLAYER (\S+)\s*\n(.*?)\nEND \1\M} $tech_text] {
  if {[regexp {TYPE\s+CUT} $body] && [regexp {\n\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "lef_via_resistance: $layer $ohms ohm a cut"
  }
}
