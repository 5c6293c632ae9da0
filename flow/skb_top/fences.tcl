# PORT BUFFERS
# A port buffer joins the fence of the cell on its other side, so that
# global placement keeps it beside its pin
proc layout::fence_port_buffers {ports} {
  set block [ord::get_db_block]
  set fenced 0
  foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set buffer [$iterm getInst]
      foreach pin [$buffer getITerms] {
        if {[$pin getNet] eq "NULL" || [$pin getNet] eq [$iterm getNet]} {
          continue
        }
        foreach other [[$pin getNet] getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
            $group addInst $buffer
            incr fenced
          }
        }
      }
    }
  }
  puts "ports: $fenced port buffers fenced beside their cells"
}

# FENCES DOWN
# The legalizer keeps every cell outside a fence out of it, so the cells
# that repair adds to the nets of fenced cells would be pushed out of the
# column. Once global placement has put the fenced cells in place, the
# fences come down before legalization.
proc layout::drop_fences {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
    incr count
  }
  puts "fences: $count taken down"
}

# PORT BUFFERS KEPT
# Setup repair takes out buffers that cost time. On the routed top of
# release 1.2 it took out the buffer of the input dec_tag[4], whose pin now
# feeds the look-ahead's compare at the pins, and the port then met an XNOR
# and a register directly. The net between each named port and its own
# buffer is held as it is, so that no later step takes the buffer out; the
# buffer itself may still be sized. Holding every port's net instead changed
# the repair of the whole top: the pass-through crossings missed setup by
# 160 ps and 112 of their buffers were rebuilt as inverters at the ports.
proc layout::hold_port_buffers {ports} {
  set block [ord::get_db_block]
  set held 0
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      error "ports: $port has no lone buffer to hold"
    }
    $net setDoNotTouch 1
    incr held
  }
  puts "ports: $held port nets held with their buffers"
  return $held
}
