# A shift model whose scan_clk is not marked as a clock
/^    pin("scan_clk") {$/,/^    }$/{/^ *clock : true;$/d}
