# Workload activity of atu_slice, cut short in the middle of line 7
set "::so::activity(core_clk)" {1.8e+09 0.5}
set "::so::activity(core_rst_n)" {1.2e+05 0.999}
set "::so::activity(cfg_valid)" {7.8e+06 0.004}
set "::so::activity(ing_valid)" {2.1e+06 0.2}
set "::so::activity(egr_ready)" {1.2e+05 0.999}
set "::so::activity(u_splitter.skid_valid\$_DFF_P_.D)" {8.9e+07
