# 1,200 MHZ GRADE
# clk_core at 1.2 GHz, read ahead of the functional constraints, which derive their bounds from it
set clk_core_period 833
