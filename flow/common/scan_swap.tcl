source $::env(FLOW_DIR)/common/setup.tcl

# The constraints are left out, because they would lose the flops that are
# replaced here. Every later stage reads them afresh.
layout::open_stage 4_grid 0

# FLOP SWAP
# The scan flop has two more pins than the plain one, so it cannot take the
# plain flop's master in place: each flop is rebuilt under its own name, in
# its own fence.
set block [ord::get_db_block]
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    set name [$inst getName]
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] "${name}_scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    $scan rename $name
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}

# The kit's scan flops are all rising-edge with only QN and no reset, so any
# other storage cell would leave a hole in the chains.
if {[llength $refused] > 0} {
  error "[llength $refused] storage cells without a scan equivalent, such as [lrange $refused 0 4]"
}
puts "scan: $swapped flops swapped to scan flops"

layout::save_stage 5_scan
