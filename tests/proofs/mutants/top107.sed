s/\.enable      ((write_enable && write_word == 2'(w)) | ~rst_n),/.enable      ((write_enable \&\& write_word == 2'(w)) | (w == 2 ? 1'b0 : ~rst_n)),/
