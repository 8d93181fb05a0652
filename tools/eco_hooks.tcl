# Functional ECO hooks

# Take in the target netlist with the layout tool's own intake, which keeps every cell that still serves
proc take_netlist {netlist} {
  return [update_netlist $netlist]
}
