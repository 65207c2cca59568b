# One track north for chn_xi[5] in a DEF, as a rebuild that let the pin placer move it would do
/^    - chn_xi\[5\] + NET/,/FIXED/s/+ FIXED ( 42 61212 ) N ;/+ FIXED ( 42 61260 ) N ;/
