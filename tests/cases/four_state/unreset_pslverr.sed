/pslverr_reg <= 1'b0;/d
