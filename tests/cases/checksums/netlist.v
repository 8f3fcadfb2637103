release netlist
