# 1,333 MHZ GRADE (RELEASE 4.0)
# clk_core at 1,333 MHz, read ahead of the functional constraints, which derive their bounds from it
set clk_core_period 750
