# Top grid additions

# Add the pin strip's VSS stripe, then the channel straps that feed the strip
source [file join [file dirname [info script]] top_strip_vss.tcl]
source [file join [file dirname [info script]] top_channel_straps.tcl]
