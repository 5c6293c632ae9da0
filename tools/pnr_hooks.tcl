# LAYOUT TOOL SETTINGS
# Sourced by every layout stage once its design is open.

# At the top, laypnr's repair_design buffers the nets into and over the
# hardened slices against crosstalk (RSZ-9972), which no limit of the
# specification asks for. On the global routes of skb_top it added 5,944
# buffers, seven of them into one carry chain of the prefetch scheduler,
# and took the worst setup slack from -3.6 to -122 ps. Its noise cures are
# turned off there. The slice keeps the default.
if {$::env(DESIGN) eq "skb_top"} {
  set_signoff_parts -noise_cures 0
}

# The wires between a slice's north pins and their repeaters hang on the
# slice's small output buffers, whose slew limit they reach at about 40 fF.
# Detours around the crowded pins made some of them 270 um long, so the
# router takes them first and keeps them short.
if {$::env(DESIGN) eq "skb_top"} {
  set north_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match slice_*_north_* [$net getName]]} {
      lappend north_nets [$net getName]
    }
  }
  if {[llength $north_nets] > 0} {
    set_net_routing -max_length 170 [get_nets $north_nets]
  }
}
