# Cell kinds and master families

# Sort a cell into a kind by its master and the name that the step gave it
proc cell_kind {name master type} {
  if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} $master]} {
    return fill
  }
  if {[string match BLOCK* $type] || [string match PAD* $type]} { return block }
  if {[string match CORE_TIE* $type] || [string match TIE* $master]} { return tie }
  if {[info exists ::synthesized($name)]} { return synthesized }
  switch -regexp -- $name {
    {^(input|output)[0-9]+$} { return port }
    {^(load_slew|max_cap|fanout|wire|max_length|gain)[0-9]+$} { return limit }
    {^rebuffer[0-9]+$} { return rebuffer }
    {^split[0-9]+$} { return split }
    {^(remap|clone|gate_clone)[0-9]+} { return logic }
    {^hold[0-9]+$} { return hold }
    {^(clkbuf|clkload|cts|delaybuf|clkgate)} { return clock }
    {^(ctl_clk_delay|sram_clock_buffer)_[0-9]+$} { return clock }
    {^u_lane_[0-9]+_clk_delay_[0-9]+$} { return clock }
  }
  return other
}

# Sort a master into a family
proc master_family {master} {
  switch -regexp -- $master {
    {^BUF} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^HB} { return delay }
    {^TIE} { return tie }
    {^(S?DFF|SDF|DHL|DLL|ICG)} { return sequential }
  }
  return logic
}
