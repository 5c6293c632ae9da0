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
