# deliberate test bug: the first scan input of the netlist is tied low, which cuts one hop of one chain
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
