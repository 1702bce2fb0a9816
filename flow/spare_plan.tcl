# Reedmace-XBAR spare cell plan

# Group points
# Sixteen columns at the vault pitch in four rows, in um from the core's
# lower left corner: the ingress band, the read sides above the macros and
# two rows in the vault band. Each read side, the allocator and the
# AXI4-Lite registers also get a group at the median point of their
# registers, in their own region, because the head-length stores and the
# packet counters share the band above the macros with them.
set spare_columns 16
set spare_rows {14.0 64.0 93.0 119.0}
set spare_centroid_groups {
  read0 g_link[0].u_read.
  read1 g_link[1].u_read.
  read2 g_link[2].u_read.
  read3 g_link[3].u_read.
  alloc u_allocator.
  ctl u_ctl_regs.
}

# Region of a group
# A group on the grid takes the region that most of its 24 nearest registers
# belong to, by the first pattern that a register's name matches. Ties go to
# the region whose name sorts first.
set spare_region_neighbours 24
set spare_region_patterns {
  {^g_link\[(\d)\]\.u_ingress\.} lnk
  {^g_link\[(\d)\]\.u_read\.} read
  {^g_vault\[\d+\]\.u_port\.} vault
  {^g_vault\[\d+\]\.u_pool\.} alloc
  {^u_allocator\.} alloc
  {^u_counters\.} alloc
  {^u_core_reset\.} alloc
  {^u_clock_ctrl\.} alloc
  {^u_ctl_regs\.} ctl
}

# Clock domain of each region
set spare_domains {
  lnk clk_lnk
  read clk_core
  alloc clk_core
  vault clk_core
  ctl clk_ctl
}

# Mix of a group
# Every group holds the base mix. The buffer drives a long hop, and the two
# delay cells are the hold repair's own, for a new path that misses hold. The
# async-reset flop goes only where the region has reset synchronizers (the
# links, the control registers and the core reset among the allocator's
# registers), and the OA222 only to the vault queues, whose crossbar selects
# use it.
set spare_mix_base {
  INVx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  OR3x1_ASAP7_75t_L 1
  AND4x1_ASAP7_75t_L 1
  OR4x1_ASAP7_75t_L 1
  AO21x1_ASAP7_75t_L 2
  OA21x2_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  OA211x2_ASAP7_75t_L 1
  XNOR2x2_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  HB4xp67_ASAP7_75t_R 1
  HB1xp67_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_L 2
}
set spare_mix_extra {
  lnk {DFFASRHQNx1_ASAP7_75t_L 1}
  ctl {DFFASRHQNx1_ASAP7_75t_L 1}
  vault {OA222x2_ASAP7_75t_L 1}
  read {}
  alloc {DFFASRHQNx1_ASAP7_75t_L 1}
}

# Tie cells
# One TIELO per group drives every data and clock input, and one TIEHI the
# set and reset pins of the async-reset flop, where the group has one.
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_high_pins {SETN RESETN}

# Names
# A group is spare_<region><link>_<index>, for example spare_lnk2_09 or
# spare_vault_40. Its cells append the master's short name and a count
# (spare_vault_40_NAND2x1_0), its ties _TIELO and _TIEHI, and its tie nets
# _lo and _hi.
set spare_prefix spare_

# Distance
# No standard cell may lie farther than this from a spare of each kind that
# its nearest group holds.
set spare_max_distance 40.0
