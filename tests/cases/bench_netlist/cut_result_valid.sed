s/\.Y(result_valid))/.Y(result_valid_cut))/
