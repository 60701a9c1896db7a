# The router counts a net that reaches a clock gate as a leaf and may take it up to Metal5,
# where it can run over a macro. A gate's output, a net that drives gates alone and, where
# no gate buffer stands between them, a net that drives gates and tree buffers keep to the
# trunk layers, where the place-and-route tool can hold a net to layers. Held on every
# gate's input too, the global route of the dual base overflowed by 2 edges (run
# clock-c7). At one lane a net to three map buffer gates and a tree buffer crossed bank 7
# on Metal5 (run record-2.3).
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
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::clock_cells} {
        lappend nets [$net getName]
        break
      }
    }
  }
  set nets [lsort -unique $nets]
  {*}$::net_layers_command $::clock_trunk_layers [get_nets $nets]
  return [llength $nets]
}
