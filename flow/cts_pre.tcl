set block [ord::get_db_block]

# SPARE FLIP-FLOPS
# The spare flip-flops give up their mark and leave the clock net until the
# tree is built, and then join the leaves of their nearest registers
# (spare_keep.tcl, cts_post.tcl).
source $::env(FLOW_DIR)/spare_keep.tcl
mark_spare_flops 0
detach_spare_clocks

# MACRO CLOCK BUFFERS
# The tree builder would put the queue macros on a tree of their own and clock
# them well ahead of the flip-flops, which costs hold buffers at every macro
# input. Each macro clock pin gets a buffer of its own beside it instead, so
# that the tree reaches a buffer input like any other sink and balances the
# macro with the registers. A macro clock pin loads 25 fF, as much as 40
# flip-flops, too much for a leaf net under the 50 ps clock slew limit.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set clock [$iterm getNet]
    if {$clock eq "NULL"} {
      continue
    }
    set name "[$inst getName]_$pin"
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
  }
}
global_connect
detailed_placement
