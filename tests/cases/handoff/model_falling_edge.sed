/^    pin("dec_forward\[3\]") {$/,/^    }$/ s/timing_type : rising_edge;/timing_type : falling_edge;/
