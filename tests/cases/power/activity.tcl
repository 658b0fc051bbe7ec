set "::so::activity(clk)" {2.8e+09 0.5}
set "::so::activity(col_valid)" {1.4e+07 0.99}
set "::so::activity(u_row_window.main\[0\]\[0\]\$_DFFE_PP_.CLK)" {2.8e+09 0.5}
set "::so::activity(u_row_window.main\[0\]\[0\]\$_DFFE_PP_.QN)" {7.0e+08 0.5}
set "::so::activity(u_row_transform.vector\[0\]\[0\]\[0\]\$_DFFE_PP_.CLK)" {2.8e+09 0.5}
set "::so::activity(u_row_transform.vector\[0\]\[0\]\[0\]\$_DFFE_PP_.QN)" {1.4e+09 0.5}
set "::so::activity(valid\[1\]\$_SDFF_PPN_.CLK)" {2.8e+09 0.5}
set "::so::activity(valid\[1\]\$_SDFF_PPN_.QN)" {0 0}
