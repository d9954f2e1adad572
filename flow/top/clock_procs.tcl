# The H-tree's nets, found by name, the rules that they keep, and the
# sizes that its taps choose from

set tap_cells {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc nets_matching {pattern} {
  set found {}
  foreach net [$::block getNets] {
    if {[string match $pattern [$net getName]]} {
      lappend found [$net getName]
    }
  }
  return [lsort -dictionary $found]
}

# The tree's nets keep to M6 and M7 under a rule of twice the width and
# spacing.  The estimates take the width, 65 ps less insertion at SS, but
# the router draws such wires at the least width, since the cuts under
# them must be as wide as the metal: the routed tree is about 100 ps
# slower than estimated before routing, alike on every branch.  The
# estimates see a rule only if it was made in the same session, so each
# stage makes its own copy.
proc keep_htree_rules {} {
  set ::htree_layers M6-M7
  set ::htree_nets [concat clk [nets_matching htree_*]]
  source $::env(PNR_HOOK_HTREE)
  set rule htree_rule_$::stage
  if {[$::block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -width {M6:M7 *2} -spacing {M6:M7 *2}
  }
  foreach net [lrange $::htree_nets 1 end] {
    assign_ndr -ndr $rule -net $net
  }
}
