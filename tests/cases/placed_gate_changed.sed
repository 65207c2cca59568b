# Bad case of the placed netlist's equivalence proof: the first two-input AND instance outside the spare
# cells (spare_*) becomes an OR with the same pins.
0,/^\( *\)AND2x2_ASAP7_75t_\(R\|L\|SL\) \([^s]\)/s//\1OR2x2_ASAP7_75t_\2 \3/
