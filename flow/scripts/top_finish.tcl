# ============================================================================
# top_finish.tcl : the top's finish stage, finish.tcl with one addition
# ============================================================================

# The pin-access strips (top_place.tcl, PIN_STRIP_WIDTH) are hard
# placement blockages over rows beside the partitions' port groups. They
# keep the placement, the tree, the repairs and the ECO's legalisation out
# of those rows, and would keep the fillers out too: run 155's first
# finish left 384.91 um2 of rows without a cell and stopped at finish.tcl's
# fill check. Every placement blockage that does not come from an
# instance is therefore taken off just before the fillers go in; no cell
# is placed or moved after that but the fillers.
rename filler_placement filler_placement_once
proc filler_placement {args} {
  set removed 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "finish: $removed placement blockages taken off before the fill"
  filler_placement_once {*}$args
}

source [file join [file dirname [info script]] finish.tcl]
