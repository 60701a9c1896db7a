# The router counts a net that reaches a clock gate as a leaf and may take it up to Metal5,
# where it can run over a macro. In the two-lane levels a gate's output and a net that
# drives gates alone keep to the trunk layers, where the place-and-route tool can hold a
# net to layers. Held on every gate's input too, the global route of the dual base
# overflowed by 2 edges (run clock-c7).
proc hold_clock_gate_nets {} {
  if {!$::clock_gate_net_layers || ![llength $::net_layers_command]} {
    return 0
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
      continue
    }
    # the gate's output, and an input net that reaches gates alone
    lappend nets [[[$inst findITerm GCLK] getNet] getName]
    set net [[$inst findITerm CLK] getNet]
    set others 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell} {
          incr gates
        } else {
          incr others
        }
      }
    }
    if {$gates > 1 && !$others} {
      lappend nets [$net getName]
    }
  }
  set nets [lsort -unique $nets]
  {*}$::net_layers_command $::clock_trunk_layers [get_nets $nets]
  return [llength $nets]
}
