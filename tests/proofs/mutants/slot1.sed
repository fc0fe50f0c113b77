s/\.enable      ((write_enable && write_word == 2'(w)) | ~rst_n),/.enable      ((write_enable \&\& (w == 1 || write_word == 2'(w))) | ~rst_n),/
