# Clock tree preparation

# Bar the kit's removed cells
set_dont_use $::env(DONT_USE_CELLS)

# Build the tree from its root with the kit's LVT clock cells alone
set_cts_config -root_buf $::env(LZD_CLOCK_ROOT_BUFFER) -buf_list $::env(CTS_BUF_LIST)

# Take the SRAM clock pins off the clock net. The tree builder would otherwise give the SRAMs a macro tree of their
# own, clocked well before the registers, and hold repair would pay for the difference. They join the register tree
# after it is built.
set block [ord::get_db_block]
set ::lzd_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend ::lzd_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::lzd_sram_clocks] SRAM clock pins held off the tree"
