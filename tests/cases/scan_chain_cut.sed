# Ties the scan input of the 500th scan flop in the netlist low, which cuts its chain.
/\.SI(/{
  x
  s/^/x/
  /^x\{500\}$/{
    x
    s/\.SI([^)]*)/.SI(1'b0)/
    b
  }
  x
}
