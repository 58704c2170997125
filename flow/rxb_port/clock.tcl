# Port partition clock trees

# build both trees with LVT buffers and a bound on skew
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW)

# give every clock gate's branch a tree
# The builder may leave a gate that drives few registers with none, and a
# register on a bare gate output counts as an ideal clock at sign-off.
set bare 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp $::env(SCAN_CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$inst getMaster] && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers > 0} {
    insert_buffer -net [$net getName] -buffer_cell $::env(GATED_BRANCH_BUFFER) \
      -buffer_name [$inst getName]_branch -net_name [$net getName]_branch
    incr bare
  }
}
puts "clock: $bare gated branches without a tree got a buffer"
